#!/usr/bin/env python3
# Gather worst-case search

import argparse
import itertools
import random
import sys
import time

import numpy as np

from kgre import gather

CLASSES = gather.CLASSES
GROUP_SIZE = gather.GROUP_SIZE
MAX_PER_CLASS = 4
EXPECTED_MULTISETS = 477258
LIMIT = 18
PAIRS = len(gather.pairs())
PORTS = 4


def class_multisets(size=GROUP_SIZE):
    # Grow count vectors one class at a time, keeping sums of at most size
    counts = np.zeros((1, 0), dtype=np.int64)
    for _ in range(CLASSES):
        grown = [np.hstack([counts, np.full((len(counts), 1), n)]) for n in range(MAX_PER_CLASS + 1)]
        counts = np.vstack(grown)
        counts = counts[counts.sum(axis=1) <= size]
    counts = counts[counts.sum(axis=1) == size]
    return counts[np.lexsort(counts.T[::-1])]


def users_of(counts):
    # Give class c its users c, c + 16, c + 32 and so on
    return [c + CLASSES * q for c in range(CLASSES) for q in range(counts[c])]


def pair_tables(equal_class_row):
    """Return per-bank tables over class pairs.

    reads[bank][c1][c2] is 1 when a user of class c1 reads its own row for a
    column user of class c2 (c1 != c2) and that word lies in the bank.
    own[bank][c] is 1 when word (row of class c, column class c) lies in the bank.
    """
    reads = np.zeros((gather.BANKS, CLASSES, CLASSES), dtype=np.int64)
    own = np.zeros((gather.BANKS, CLASSES), dtype=np.int64)
    for c1 in range(CLASSES):
        own[gather.word_bank(c1, c1), c1] = 1
        for c2 in range(CLASSES):
            if c1 != c2 and gather.read_row(c1, c2, equal_class_row) == c1:
                reads[gather.word_bank(c1, c2), c1, c2] = 1
    return reads, own


def bank_counts(counts, equal_class_row):
    """Return the words read from each bank, one row a multiset.

    Every user of a class reads the same other-class words from its own row.
    Users that share a class read word (own row, own class) once for each user
    but one, whichever tie choice is made, because each row is a separate word.
    """
    reads, own = pair_tables(equal_class_row)
    present = (counts > 0).astype(np.int64)
    shared = np.maximum(counts - 1, 0)
    result = np.zeros((len(counts), gather.BANKS), dtype=np.int64)
    for bank in range(gather.BANKS):
        per_class = present @ reads[bank].T
        result[:, bank] = (counts * per_class).sum(axis=1) + shared @ own[bank]
    return result


def check_sample(counts, banks, equal_class_row, indices):
    # Recount a sample group by group with the model's own gather
    for index in indices:
        users = users_of(counts[index])
        direct = gather.bank_read_counts(users, equal_class_row)
        if direct != list(banks[index]):
            print(f"MISMATCH multiset {index} users {users}: table {list(banks[index])} direct {direct}")
            return False
    return True


def search(equal_class_row, counts, sample_size=3000, seed=1):
    banks = bank_counts(counts, equal_class_row)
    cycles = banks.max(axis=1)
    worst = int(cycles.max())
    worst_index = int(np.argmax(cycles))
    rng = random.Random(seed)
    indices = rng.sample(range(len(counts)), sample_size) + list(np.flatnonzero(cycles == worst)[:200])
    agrees = check_sample(counts, banks, equal_class_row, indices)
    return worst, users_of(counts[worst_index]), cycles, agrees, len(indices)


def worst_group():
    counts = class_multisets()
    worst, users, _, _, _ = search("higher", counts, sample_size=0)
    return worst, users


def last_read(words):
    """Return the latest last read of a bank with this many words that is not the busiest.

    Such a bank reads a word in every cycle until its pairs are captured. A read
    either captures the last pairs of its word, which happens once for each of its
    words, or finds all four ports taken. Those full cycles capture four pairs
    each, of which at most the bank's pairs less its words are its own and the
    rest are the other banks' 28 less the bank's pairs, so there are at most
    (28 - words) / 4 of them.
    """
    return words + (PAIRS - words) // PORTS


def pair_counts(counts, equal_class_row):
    # Count the pairs that each bank serves, one row a multiset
    reads, own = pair_tables(equal_class_row)
    result = np.zeros((len(counts), gather.BANKS), dtype=np.int64)
    for bank in range(gather.BANKS):
        cross = np.einsum("mi,ij,mj->m", counts, reads[bank], counts)
        result[:, bank] = cross + (counts * (counts - 1) // 2) @ own[bank]
    return result


def busiest_reads(users):
    # Count the reads of the busiest bank, whose words take the ports first
    words = gather.pair_words(users)
    busiest = gather.busiest_bank(users)
    sizes = [words.count(word) for word in set(words) if gather.word_bank(*word) == busiest]
    return sum(-(-size // PORTS) for size in sizes)


def repeated_groups(least_words):
    """Yield the groups with repeated users whose busiest bank reads least_words words or more.

    A second copy of a user adds one word, its own row and class, and only where no
    other user of its class in the group lies below it, since otherwise that word is
    read already. The groups are given in canonical users, in sorted order.
    """
    for distinct in range(2, GROUP_SIZE):
        counts = class_multisets(distinct)
        words = bank_counts(counts, "higher")
        own_bank = np.array([gather.word_bank(c, c) for c in range(CLASSES)])
        present = counts > 0
        extra = np.stack([(present & (own_bank == bank)).sum(axis=1) for bank in range(gather.BANKS)], axis=1)
        most = (words + np.minimum(extra, GROUP_SIZE - distinct)).max(axis=1)
        for index in np.flatnonzero(most >= least_words):
            users = users_of(counts[index])
            for copies in itertools.combinations_with_replacement(users, GROUP_SIZE - distinct):
                group = sorted(users + list(copies))
                if max(gather.bank_read_counts(group)) >= least_words:
                    yield group


def read_time_bound(counts, equal_class_row, seed=1, sample_size=3000):
    """Bound the read time of every group, repeated users included.

    The busiest bank by pairs takes the capture ports first, so it reads each word
    once for every four of its pairs. Every other bank holds at most 14 pairs and
    so at most 14 words, and its last read is bounded by last_read. The stage ends
    one cycle after the last read and not before the eighth diagonal. With distinct
    users a word serves at most four pairs, so the busiest bank reads its words once
    each. With repeated users a bank of 14 words or fewer reads in at most
    last_read(14) cycles either way, and the groups with more are counted one by one.
    A random sample checks the bound against the read time of the group itself.
    """
    failures = 0
    words = bank_counts(counts, equal_class_row)
    pairs = pair_counts(counts, equal_class_row)
    busiest = np.argmax(pairs, axis=1)
    rows = np.arange(len(counts))
    others = words.copy()
    others[rows, busiest] = 0
    bound = np.maximum(words[rows, busiest], np.vectorize(last_read)(others).max(axis=1)) + 1
    bound = np.maximum(bound, GROUP_SIZE)
    worst = int(bound.max())
    print(f"  read time bound over the multisets {worst} cycles, "
          f"other banks hold at most {int((pairs * (np.arange(gather.BANKS) != busiest[:, None])).max())} pairs")

    # Count the busiest bank's reads where repeated users give it 15 words or more
    listed = list(repeated_groups(15))
    for users in listed:
        worst = max(worst, busiest_reads(users) + 1)
    worst = max(worst, last_read(14) + 1)
    print(f"  repeated users: {len(listed)} groups with 15 words or more in a bank, "
          f"the others at most {last_read(14) + 1} cycles")

    # Check the bound on random groups, and the pair counts against the group's own
    rng = random.Random(seed)
    for _ in range(sample_size):
        index = rng.randrange(len(counts))
        users = users_of(counts[index])
        rng.shuffle(users)
        direct = [sum(1 for word in gather.pair_words(users) if gather.word_bank(*word) == bank)
                  for bank in range(gather.BANKS)]
        if gather.read_time(users) > bound[index] or direct != list(pairs[index]):
            print(f"  MISMATCH users {users}: read time {gather.read_time(users)}, bound {bound[index]}, "
                  f"pairs {list(pairs[index])} direct {direct}")
            failures += 1
    for _ in range(sample_size):
        users = [rng.randrange(64) for _ in range(GROUP_SIZE)]
        if gather.read_time(users) > worst:
            print(f"  MISMATCH users {users}: read time {gather.read_time(users)} above {worst}")
            failures += 1
    print(f"  bound checked on {2 * sample_size} random groups: {'holds' if failures == 0 else 'FAILS'}")
    return worst, failures


def main():
    parser = argparse.ArgumentParser(description="Search every class multiset for the worst gather")
    parser.add_argument("--limit", type=int, default=LIMIT, help="fail above this many cycles")
    parser.add_argument("--read-limit", type=int, default=LIMIT, help="fail above this read time")
    args = parser.parse_args()
    start = time.time()
    failures = 0

    # Enumerate the class multisets
    counts = class_multisets()
    print(f"multisets of {GROUP_SIZE} classes with at most {MAX_PER_CLASS} users a class: {len(counts)}")
    if len(counts) != EXPECTED_MULTISETS:
        print(f"FAIL expected {EXPECTED_MULTISETS} multisets")
        failures += 1

    # Search under the specified rule and under the other tie choice
    for rule, label in (("higher", "equal classes read the higher index"),
                        ("lower", "equal classes read the lower index")):
        worst, users, cycles, agrees, checked = search(rule, counts)
        histogram = np.bincount(cycles)
        spread = ", ".join(f"{n}: {histogram[n]}" for n in range(len(histogram)) if histogram[n])
        print(f"rule: {label}")
        print(f"  cycles histogram {spread}")
        print(f"  worst {worst} cycles, example group {users}, banks {gather.bank_read_counts(users, rule)}")
        print(f"  direct recount of {checked} multisets {'agrees' if agrees else 'DISAGREES'}")
        if not agrees:
            failures += 1
        if rule == "higher":
            print(f"FIGURE gather_worst_cycles {worst}")
            if worst > args.limit:
                print(f"FAIL worst gather {worst} cycles is above the limit of {args.limit}")
                failures += 1

            # Bound the read time under the specified rule
            bound, mismatches = read_time_bound(counts, rule)
            failures += mismatches
            print(f"FIGURE gather_read_time_bound {bound}")
            if bound > args.read_limit:
                print(f"FAIL read time bound {bound} cycles is above the limit of {args.read_limit}")
                failures += 1

    print(f"search took {time.time() - start:.1f} s")
    print("PASS" if failures == 0 else f"FAIL {failures} check(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
