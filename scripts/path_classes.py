#!/usr/bin/env python3
"""Group the failing endpoints that a timing session listed into classes.

Each line of a list reads "SLACK_PS STARTPOINT ENDPOINT". A path's class is
its start and end register groups: the hierarchy of each name without the tile
copy's index, and the register's name without its bit index and the
synthesis suffix. A port stays as it is, without its bit index.
"""

import argparse
import collections
import re
import sys


def group(name):
    name = re.sub(r"^g_tile\[\d+\]\.u_tile/", "tile/", name)
    name = re.sub(r"/[A-Z]+[A-Za-z0-9]*$", "", name)        # the register's pin
    name = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)           # the synthesis suffix
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lists", nargs="+", help="failing endpoint lists")
    parser.add_argument("--top", type=int, default=20, help="classes to print")
    args = parser.parse_args()
    status = 0
    for path in args.lists:
        classes = collections.defaultdict(list)
        lines = 0
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3:
                    print(f"{path}:{number}: FAIL unreadable line: {line.rstrip()}")
                    status = 1
                    continue
                lines += 1
                classes[(group(fields[1]), group(fields[2]))].append(float(fields[0]))
        print(f"{path}: {lines} failing endpoints in {len(classes)} classes")
        ranked = sorted(classes.items(), key=lambda item: min(item[1]))
        for (start, end), slacks in ranked[:args.top]:
            print(f"  {min(slacks):8.1f} ps {len(slacks):6d}  {start} -> {end}")
        if len(ranked) > args.top:
            print(f"  ... {len(ranked) - args.top} more classes")
    return status


if __name__ == "__main__":
    sys.exit(main())
