# Group evaluation

from dataclasses import dataclass

from . import gather, streams, tile
from .gram import build_gram


@dataclass
class GroupResult:
    users: list
    tag: int
    sum_rate: int
    repeated: bool
    clamp: bool
    matrix: list
    trace: tile.TileTrace

    @property
    def flags(self):
        return int(self.repeated) | int(self.clamp) << 1

    @property
    def result_beat(self):
        return streams.result_beat(self.tag, self.sum_rate)

    @property
    def tile_out(self):
        return streams.tile_out_word(self.tag, self.sum_rate, self.clamp)


def tile_trace(matrix, noise, cap):
    return tile.evaluate(matrix, noise, cap)


def evaluate_group(gram, noise, cap, users, tag):
    matrix = gather.gather_matrix(gram, users)
    trace = tile.evaluate(matrix, noise, cap)
    return GroupResult(users=list(users), tag=tag, sum_rate=trace.sum_rate,
                       repeated=gather.is_repeated(users), clamp=trace.clamp,
                       matrix=matrix, trace=trace)


def evaluate_subband(channel, scale, noise, cap, groups):
    """Build the Gram of one subband and evaluate (users, tag) groups on it."""
    gram = build_gram(channel, scale, noise)
    return gram, [evaluate_group(gram, noise, cap, users, tag) for users, tag in groups]
