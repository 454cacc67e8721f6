#!/usr/bin/env python3
# Gather worst-case search

import argparse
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


def class_multisets():
    # Grow count vectors one class at a time, keeping sums of at most eight
    counts = np.zeros((1, 0), dtype=np.int64)
    for _ in range(CLASSES):
        grown = [np.hstack([counts, np.full((len(counts), 1), n)]) for n in range(MAX_PER_CLASS + 1)]
        counts = np.vstack(grown)
        counts = counts[counts.sum(axis=1) <= GROUP_SIZE]
    counts = counts[counts.sum(axis=1) == GROUP_SIZE]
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


def main():
    parser = argparse.ArgumentParser(description="Search every class multiset for the worst gather")
    parser.add_argument("--limit", type=int, default=LIMIT, help="fail above this many cycles")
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

    print(f"search took {time.time() - start:.1f} s")
    print("PASS" if failures == 0 else f"FAIL {failures} check(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
