# Gram gather

from .fixed import c_conj

CLASSES = 16
BANKS = 4
GROUP_SIZE = 8


def user_class(user):
    return user % CLASSES


def read_row(user_a, user_b, equal_class_row="higher"):
    """Return the user whose Gram row is read for the pair (user_a, user_b).

    equal_class_row "lower" is the other tie choice, kept for the search.
    """
    class_a = user_class(user_a)
    class_b = user_class(user_b)
    if (class_a - class_b) % 2:
        return user_a if class_a < class_b else user_b
    if class_a != class_b:
        return user_a if class_a > class_b else user_b
    if equal_class_row == "higher":
        return max(user_a, user_b)
    return min(user_a, user_b)


def word_bank(row, column_class):
    return (row + column_class // 4) % BANKS


def word_address(row, column_class):
    return 4 * row + column_class % 4


def pairs():
    return [(a, b) for b in range(GROUP_SIZE) for a in range(b + 1, GROUP_SIZE)]


def pair_words(users, equal_class_row="higher"):
    # List the bank word (row, column class) of each pair, in pair order
    words = []
    for a, b in pairs():
        row = read_row(users[a], users[b], equal_class_row)
        column = users[b] if row == users[a] else users[a]
        words.append((row, user_class(column)))
    return words


def group_words(users, equal_class_row="higher"):
    # List the distinct bank words that the 28 pairs read
    return set(pair_words(users, equal_class_row))


def bank_read_counts(users, equal_class_row="higher"):
    counts = [0] * BANKS
    for row, column_class in group_words(users, equal_class_row):
        counts[word_bank(row, column_class)] += 1
    return counts


def gather_cycles(users, equal_class_row="higher"):
    return max(bank_read_counts(users, equal_class_row))


def busiest_bank(users):
    # The bank that serves the most pairs, the lowest of several
    banks = [word_bank(row, column_class) for row, column_class in pair_words(users)]
    return max(range(BANKS), key=lambda b: (banks.count(b), -b))


def read_time(users, ports=4):
    """Return the cycles in which the dispatcher's read stage is busy with one group.

    Each cycle every bank reads the word of its lowest pending pair, which serves
    every pending pair of that word. In the next cycle the capture ports go to the
    served pairs of the bank that holds the most pairs (the lowest such bank), then
    to the others, each in pair order. A bank whose pairs found no port reads the
    same word again in that cycle in place of a new one. The stage ends in the
    cycle in which nothing is pending or left without a port and the eighth
    diagonal is read. Every group starts from the same state, since a group ends
    with nothing pending.
    """
    words = pair_words(users)
    banks = [word_bank(row, column_class) for row, column_class in words]
    same_word = [sum(1 << other for other, word in enumerate(words) if word == words[pair])
                 for pair in range(len(words))]
    bank_pairs = [sum(1 << pair for pair, bank in enumerate(banks) if bank == b) for b in range(BANKS)]
    busiest = busiest_bank(users)
    pending = (1 << len(words)) - 1
    served_before = 0
    cycle = 0
    while True:
        cycle += 1
        order = [pair for pair in range(len(words)) if served_before >> pair & 1]
        order.sort(key=lambda pair: banks[pair] != busiest)
        left = sum(1 << pair for pair in order[ports:])
        if not pending and not left and cycle >= GROUP_SIZE:
            return cycle
        served = 0
        for b in range(BANKS):
            if left & bank_pairs[b]:
                continue
            waiting = pending & bank_pairs[b]
            if waiting:
                lowest = (waiting & -waiting).bit_length() - 1
                served |= pending & same_word[lowest]
        pending &= ~served
        served_before = served | left


def is_repeated(users):
    return len(set(users)) != len(users)


def gather_matrix(gram, users):
    """Return the group matrix A[a][b] for a >= b as (real, imaginary) pairs.

    Each off-diagonal entry is read from the row that the class rule picks and
    conjugated when that row belongs to the column user u_b.
    """
    matrix = [[None] * GROUP_SIZE for _ in range(GROUP_SIZE)]
    for a in range(GROUP_SIZE):
        matrix[a][a] = (int(gram[users[a], users[a], 0]), 0)
    for a, b in pairs():
        row = read_row(users[a], users[b])
        column = users[b] if row == users[a] else users[a]
        entry = (int(gram[row, column, 0]), int(gram[row, column, 1]))
        if row != users[a]:
            entry = c_conj(entry)
        matrix[a][b] = entry
    return matrix
