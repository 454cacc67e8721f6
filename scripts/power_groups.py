#!/usr/bin/env python3
# Power of a finished level by group of cells

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

import layout_roles

PARTS = ("internal_w", "switching_w", "leakage_w", "total_w")


def contributor(name, group, clock_of):
    """Return the group of an instance with its clock or its place in the design."""
    if group == "clock tree":
        stage = "leaf buffers" if name.startswith("clkbuf_leaf_") else "trunk buffers"
        return f"clock tree of {clock_of.get(name, 'an unknown clock')}, {stage}"
    if group in ("registers", "clock gates"):
        place = re.sub(r"\[\d+\]", "[]", name.split("$")[0]).split(".")
        if place[0] == "column_data[]" or (place[0] == "g_tile[]" and len(place) > 1):
            return f"{group} of the column bus stages"
        return f"{group} in {place[0] if len(place) > 1 else 'the level itself'}"
    return group


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power of every instance, as the sign-off's power check wrote it")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF file of the cells and macros")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--tile-report", help="report.json of the tile's run at the same grade")
    parser.add_argument("--sram-mw", type=float, default=0.0, help="power that the sign-off adds to each SRAM")
    parser.add_argument("--top", type=int, default=10, help="length of the list of largest contributors")
    parser.add_argument("--contributors", type=int, default=10, help="length of the list of largest groups")
    parser.add_argument("--csv", help="file for the group table")
    args = parser.parse_args()

    # Find the clock tree's buffers from the netlist
    # Fill, decap and tap cells are left out of the netlist and counted from the table alone.
    print(f"reading {args.netlist}", file=sys.stderr)
    lef = layout_roles.read_lef(args.lef)
    netlist = layout_roles.read_netlist(args.netlist, lef)
    clock_of = {}
    for clock in args.clock:
        cells, _ = layout_roles.clock_network(netlist, [clock])
        clock_of.update((name, clock) for name in cells)
    clock_cells = frozenset(clock_of)

    # Add up each group
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    instances = []
    contributors = defaultdict(float)
    unknown = 0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"]
            group = layout_roles.role(name, row["cell"], clock_cells)
            if name not in netlist.cells and group != "physical only":
                unknown += 1
            values = [float(row[part]) * 1000.0 for part in PARTS]
            total = groups[group]
            total[0] += 1
            for index, value in enumerate(values):
                total[index + 1] += value
            instances.append((values[3], name, row["cell"], group))
            contributors[contributor(name, group, clock_of)] += values[3]
    if unknown:
        sys.exit(f"FAIL {unknown} instances of {args.instances} are not in {args.netlist}")
    named = sum(1 for name in clock_cells if not name.startswith("clkbuf_"))
    print(f"clock tree cells found on the clock nets: {len(clock_cells)}, of them {named} not named by the tree builder",
          file=sys.stderr)

    # Add what the sign-off counts outside the table
    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    extra = {}
    if groups["tiles"][0]:
        if not args.tile_report:
            sys.exit("FAIL the level holds tiles, so --tile-report is needed")
        with open(args.tile_report) as handle:
            tile_mw = json.load(handle)["figures"]["power_mw"]
        extra["tiles"] = groups["tiles"][0] * tile_mw
    if groups["SRAMs"][0]:
        extra["SRAMs"] = groups["SRAMs"][0] * args.sram_mw

    # Print the table in mW
    rows = []
    for group in layout_roles.ROLES:
        if group not in groups:
            continue
        count, internal, switching, leakage, total = groups[group]
        added = extra.get(group, 0.0)
        rows.append((group, count, internal, switching, leakage, added, total + added))
    listed = sum(row[6] for row in rows)
    own = sum(row[6] for row in rows if row[0] not in ("tiles", "SRAMs"))
    print(f"{'group':24} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'added':>8} {'total':>9}")
    for group, count, internal, switching, leakage, added, total in rows:
        print(f"{group:24} {count:7d} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {added:8.3f} {total:9.4f}")
    print(f"{'sum of groups':24} {sum(row[1] for row in rows):7d} {sum(row[2] for row in rows):9.4f} "
          f"{sum(row[3] for row in rows):9.4f} {sum(row[4] for row in rows):9.4f} {sum(row[5] for row in rows):8.3f} "
          f"{listed:9.4f}")
    print(f"own cells (without tiles and SRAMs) {own:.4f} mW")
    print(f"report power_mw {figures['power_mw']:.4f}, sum of groups less report {listed - figures['power_mw']:+.6f} mW")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "added_mw", "total_mw"])
            writer.writerows(rows)

    # List the largest contributors that the layout can change
    print(f"\nlargest {args.top} instances that the layout can change")
    fixed = ("tiles", "SRAMs", "physical only")
    for total, name, cell, group in sorted(instances, reverse=True):
        if group in fixed:
            continue
        print(f"{total:8.4f} mW  {group:20} {cell:24} {name}")
        args.top -= 1
        if args.top == 0:
            break
    # List the largest contributors by group and place in the design
    print(f"\nlargest {args.contributors} contributors that the layout can change")
    ranked = sorted(((power, key) for key, power in contributors.items() if not key.startswith(fixed)), reverse=True)
    for power, key in ranked[:args.contributors]:
        print(f"{power:8.4f} mW  {key}")

    if abs(listed - figures["power_mw"]) > 0.01:
        print("FAIL the groups do not add up to the report's power")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
