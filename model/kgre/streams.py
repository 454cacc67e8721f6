# Stream beats

from .fixed import to_signed
from .gram import BEAMS, USERS
from .tile import SIZE

CHANNEL_BEATS = 512
ENTRIES = 36


def pack_complex(value):
    return (value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16


def unpack_complex(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def channel_beats(channel):
    # Pack four beams of one user a beat, user by user
    beats = []
    for n in range(CHANNEL_BEATS):
        user = n // 8
        beat = 0
        for k in range(4):
            beam = 4 * (n % 8) + k
            entry = (int(channel[user, beam, 0]), int(channel[user, beam, 1]))
            beat |= pack_complex(entry) << (32 * k)
        beats.append(beat)
    return beats


def unpack_channel(beats):
    channel = [[None] * BEAMS for _ in range(USERS)]
    for n, beat in enumerate(beats):
        for k in range(4):
            channel[n // 8][4 * (n % 8) + k] = unpack_complex(beat >> (32 * k))
    return channel


def group_beat(users, tag):
    beat = tag << 48
    for k, user in enumerate(users):
        beat |= user << (6 * k)
    return beat


def unpack_group(beat):
    return [(beat >> (6 * k)) & 0x3F for k in range(SIZE)], beat >> 48


def entry_order():
    # List the diagonals, then the lower triangle column by column
    order = [(a, a) for a in range(SIZE)]
    for b in range(SIZE):
        order += [(a, b) for a in range(b + 1, SIZE)]
    return order


def tile_beats(matrix, tag, noise, cap):
    header = tag | noise << 16 | cap << 32
    beats = [header]
    order = entry_order()
    for k in range(ENTRIES // 4):
        beat = 0
        for e in range(4 * k, 4 * k + 4):
            a, b = order[e]
            beat |= pack_complex(matrix[a][b]) << (32 * (e % 4))
        beats.append(beat)
    return beats


def unpack_tile_beats(beats):
    header = beats[0]
    tag = header & 0xFFFF
    noise = (header >> 16) & 0x7FFF
    cap = (header >> 32) & 0x7FFF
    matrix = [[None] * SIZE for _ in range(SIZE)]
    for e, (a, b) in enumerate(entry_order()):
        matrix[a][b] = unpack_complex(beats[1 + e // 4] >> (32 * (e % 4)))
    return matrix, tag, noise, cap


def result_beat(tag, rate):
    return tag << 16 | rate


def tile_out_word(tag, rate, clamp):
    return int(clamp) << 32 | tag << 16 | rate
