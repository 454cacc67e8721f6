#!/usr/bin/env python3
# Gather read time: a cycle count of the dispatcher's read stage

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

from kgre import gather


def groups_of(path):
    # One 64-bit group beat a line, user k in bits 6k+5:6k
    groups = []
    for line in Path(path).read_text().split():
        beat = int(line, 16)
        groups.append([(beat >> (6 * k)) & 63 for k in range(gather.GROUP_SIZE)])
    return groups


def climb(seed, restarts, steps):
    # Hill-climb single-user changes, swaps and lane moves towards a longer read
    rng = random.Random(seed)
    best, best_users = 0, None
    for _ in range(restarts):
        users = rng.sample(range(64), gather.GROUP_SIZE)
        cycles = gather.read_time(users)
        for _ in range(steps):
            trial = users[:]
            move = rng.random()
            if move < 0.5:
                trial[rng.randrange(len(trial))] = rng.randrange(64)
            elif move < 0.8:
                i, j = rng.sample(range(len(trial)), 2)
                trial[i], trial[j] = trial[j], trial[i]
            else:
                i = rng.randrange(len(trial))
                trial[i] = (trial[i] + gather.CLASSES * rng.randint(1, 3)) % 64
            trial_cycles = gather.read_time(trial)
            if trial_cycles >= cycles:
                users, cycles = trial, trial_cycles
        if cycles > best:
            best, best_users = cycles, users
    return best, best_users


def main():
    parser = argparse.ArgumentParser(description="Count the read time of the dispatcher's gather")
    parser.add_argument("--groups", action="append", default=[], help="groups.hex of a test case")
    parser.add_argument("--users", type=int, nargs=gather.GROUP_SIZE, help="one group's user indices")
    parser.add_argument("--search", type=int, default=0, help="hill-climbing restarts")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.users:
        print(f"users {args.users}: read time {gather.read_time(args.users)} cycles")
    for path in args.groups:
        counts = Counter(gather.read_time(users) for users in groups_of(path))
        spread = ", ".join(f"{cycles}: {counts[cycles]}" for cycles in sorted(counts))
        print(f"{path}: {sum(counts.values())} groups, read time histogram {spread}")
    if args.search:
        worst, users = climb(args.seed, args.search, 3000)
        print(f"search of {args.search} restarts, seed {args.seed}: worst read time {worst} cycles, users {users}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
