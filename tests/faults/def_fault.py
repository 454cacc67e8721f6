# Deliberate test bug: a finished DEF that breaks a layout target

import argparse
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L)$")
COMPONENT = re.compile(r"^(\s*- \S+ )(\S+)( .*)$")
PLACED = re.compile(r"\+ PLACED \( -?\d+ -?\d+ \) \S+")


def rewrite(path, change):
    # Replace the file rather than write into it, since a copied build may share it
    temporary = f"{path}.fault"
    with open(path) as source, open(temporary, "w") as target:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                line = change(line)
            target.write(line)
    os.replace(temporary, path)


def swap_to_slvt(args):
    counts = {"cells": 0, "swapped": 0}

    # Swap every second standard cell to its SLVT twin
    def change(line):
        match = COMPONENT.match(line)
        if match is None or PHYSICAL.match(match.group(2)) or not VT_SUFFIX.search(match.group(2)):
            return line
        counts["cells"] += 1
        if counts["cells"] % args.every:
            return line
        counts["swapped"] += 1
        master = VT_SUFFIX.sub("_ASAP7_75t_SL", match.group(2))
        return f"{match.group(1)}{master}{match.group(3)}\n"

    rewrite(args.def_file, change)
    print(f"fault: {counts['swapped']} of {counts['cells']} RVT and LVT cells swapped to SLVT")


def die_corner(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return int(match.group(3)), int(match.group(4))
    sys.exit(f"fault: no DIEAREA in {path}")


def move_into_keep_out(args):
    x_max, y_max = die_corner(args.def_file)
    moved = []

    # Move the first placed standard cell into the middle of the corner
    def change(line):
        match = COMPONENT.match(line)
        if moved or match is None or PHYSICAL.match(match.group(2)) or not PLACED.search(line):
            return line
        moved.append(match.group(1).split()[1])
        return PLACED.sub(f"+ PLACED ( {x_max - args.inset} {y_max - args.inset} ) N", line)

    rewrite(args.def_file, change)
    if not moved:
        sys.exit("fault: no placed standard cell to move")
    print(f"fault: {moved[0]} moved to ({x_max - args.inset}, {y_max - args.inset}) in database units")


def main():
    parser = argparse.ArgumentParser(description="break a layout target in a finished DEF")
    commands = parser.add_subparsers(dest="command", required=True)

    slvt = commands.add_parser("slvt", help="swap standard cells to SLVT")
    slvt.add_argument("def_file")
    slvt.add_argument("--every", type=int, default=2, help="swap one cell in this many")

    keep_out = commands.add_parser("keep-out", help="move a cell into the northeast keep-out")
    keep_out.add_argument("def_file")
    keep_out.add_argument("--inset", type=int, default=30000, help="distance from the die corner in database units")

    args = parser.parse_args()
    if args.command == "slvt":
        swap_to_slvt(args)
    else:
        move_into_keep_out(args)


if __name__ == "__main__":
    main()
