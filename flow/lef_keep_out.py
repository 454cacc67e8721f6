#!/usr/bin/env python3
"""Keep-out cut from an abstract's obstructions"""

import argparse
import re
import sys


def read_keep_out(def_path):
    units = None
    boxes = []
    in_blockages = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages and "PLACEMENT" in words:
                numbers = [float(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                boxes.append(tuple(value / units for value in numbers[:4]))
    if units is None:
        sys.exit(f"lef_keep_out: no UNITS line in {def_path}")
    return boxes


def subtract(rect, box):
    x1, y1, x2, y2 = rect
    kx1, ky1, kx2, ky2 = box
    if kx1 >= x2 or kx2 <= x1 or ky1 >= y2 or ky2 <= y1:
        return [rect]
    pieces = []
    if ky1 > y1:
        pieces.append((x1, y1, x2, ky1))
    if ky2 < y2:
        pieces.append((x1, ky2, x2, y2))
    low = max(y1, ky1)
    high = min(y2, ky2)
    if kx1 > x1:
        pieces.append((x1, low, kx1, high))
    if kx2 < x2:
        pieces.append((kx2, low, x2, high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    args = parser.parse_args()

    # Take the keep-out from the placement blockage of the final DEF
    boxes = read_keep_out(args.def_file)
    if not boxes:
        sys.exit(f"lef_keep_out: no placement blockage in {args.def_file}")

    # Replace each obstruction by its parts outside the keep-out
    output = []
    in_obs = False
    cut = 0
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["OBS"]:
                in_obs = True
            elif in_obs and words[:1] == ["END"]:
                in_obs = False
            if not (in_obs and words[:1] == ["RECT"]):
                output.append(line)
                continue
            rect = tuple(float(value) for value in words[1:5])
            pieces = [rect]
            for box in boxes:
                pieces = [part for piece in pieces for part in subtract(piece, box)]
            if pieces != [rect]:
                cut += 1
            indent = line[: len(line) - len(line.lstrip())]
            for piece in pieces:
                output.append(indent + "RECT  " + " ".join(f"{value:g}" for value in piece) + " ;\n")
    if cut == 0:
        sys.exit(f"lef_keep_out: no obstruction of {args.lef} overlaps the keep-out")
    with open(args.lef, "w") as handle:
        handle.writelines(output)
    print(f"lef_keep_out: cut {len(boxes)} keep-out box(es) from {cut} obstructions of {args.lef}")


if __name__ == "__main__":
    main()
