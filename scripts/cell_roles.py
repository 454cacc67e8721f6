#!/usr/bin/env python3
# Cells and area of a finished level by role, and the paths of its hold buffers

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

import layout_roles

SCAN_PINS = {"SI", "scan_in", "scan_out"}
BUS_STAGE = re.compile(r"^(column_data\[|g_tile\[\d+\]\.(?!u_tile$))")


def sink_kind(netlist, instance, pin):
    """Name the kind of pin that a hold buffer chain ends at."""
    if instance is None:
        return "scan output port" if pin.startswith("scan_out") else "output port"
    cell = netlist.cells[instance]
    if cell == "kgre_tile":
        return "tile scan_in" if pin.startswith("scan_in") else "tile input"
    if cell.startswith("fakeram"):
        return "SRAM input"
    if cell.startswith("ICG"):
        return "clock gate enable"
    if layout_roles.REGISTER.match(cell):
        return {"SI": "register SI", "D": "register D", "SE": "register SE"}.get(pin, "register other")
    return "logic"


def source_kind(netlist, net):
    """Name the kind of driver that a hold buffer chain starts from."""
    driver = netlist.driver.get(net)
    if driver is None:
        return "undriven"
    instance, pin = driver
    if instance is None:
        return "input port"
    cell = netlist.cells[instance]
    if cell == "kgre_tile":
        return "tile scan_out" if pin.startswith("scan_out") else "tile output"
    if cell.startswith("fakeram"):
        return "SRAM output"
    if layout_roles.REGISTER.match(cell):
        return "register"
    return "logic"


def hold_chains(netlist):
    """Yield each chain of hold buffers: its buffers, source net and ends.

    The walk passes through the repair's repeaters on both sides, so a chain
    ends at the pins that the path really serves.
    """
    is_hold = {name for name in netlist.cells if name.startswith("hold") and name[4:].isdigit()}
    passes = {name for name, cell in netlist.cells.items()
              if cell.startswith("BUF") and layout_roles.role(name, cell).startswith(("hold", "repeaters"))}
    for head in sorted(is_hold):
        input_net = netlist.pins[head]["A"][0]
        driver = netlist.driver.get(input_net)
        while driver and driver[0] in passes:
            if driver[0] in is_hold:
                break
            input_net = netlist.pins[driver[0]]["A"][0]
            driver = netlist.driver.get(input_net)
        if driver and driver[0] in is_hold:
            continue
        members = []
        ends = []
        front = [head]
        seen = set()
        while front:
            buffer = front.pop()
            if buffer in seen:
                continue
            seen.add(buffer)
            if buffer in is_hold:
                members.append(buffer)
            for net in layout_roles.output_nets(netlist, buffer):
                for instance, pin in netlist.loads.get(net, ()):
                    if instance in passes:
                        front.append(instance)
                    else:
                        ends.append((instance, pin))
        yield members, input_net, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instance list with masters, as the sign-off's power check wrote it")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF file of the cells and macros")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--csv", help="file for the hold buffer chains")
    args = parser.parse_args()

    print(f"reading {args.netlist}", file=sys.stderr)
    lef = layout_roles.read_lef(args.lef)
    netlist = layout_roles.read_netlist(args.netlist, lef)
    clock_cells, _ = layout_roles.clock_network(netlist, args.clock)

    # Count cells and area by role
    count = Counter()
    area = defaultdict(float)
    missing = set()
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            if cell not in lef:
                missing.add(cell)
                continue
            group = layout_roles.role(row["instance"], cell, clock_cells)
            count[group] += 1
            area[group] += lef[cell][0] * lef[cell][1]
    if missing:
        sys.exit(f"FAIL no LEF size of {', '.join(sorted(missing))}")
    print(f"{'role':24} {'cells':>7} {'area_um2':>11}")
    for group in layout_roles.ROLES:
        if count[group]:
            print(f"{group:24} {count[group]:7d} {area[group]:11.2f}")
    standard = [group for group in layout_roles.ROLES if group not in ("tiles", "SRAMs", "physical only")]
    print(f"{'standard cells':24} {sum(count[group] for group in standard):7d} "
          f"{sum(area[group] for group in standard):11.2f}")

    # Classify each hold buffer chain by the pins it ends at and its driver
    chains = list(hold_chains(netlist))
    if not chains:
        print("no hold buffers")
        return 0
    by_path = Counter()
    by_place = Counter()
    by_sink = Counter()
    rows = []
    for members, input_net, ends in chains:
        sinks = Counter(sink_kind(netlist, instance, pin) for instance, pin in ends)
        source = source_kind(netlist, input_net)
        scan = {"register SI", "tile scan_in", "scan output port"}
        if set(sinks) <= scan:
            path = "scan shift only"
        elif not set(sinks) & scan:
            path = "functional"
        else:
            path = "both"
        by_path[path] += len(members)
        for kind in sinks:
            by_sink[kind] += len(members)

        # Tag the chains of the top's tile ports, bus stages and scan links
        places = []
        if source == "tile scan_out" or "tile scan_in" in sinks:
            places.append("scan link between tiles" if source == "tile scan_out" and "tile scan_in" in sinks
                          else "scan link at a tile")
        if "tile input" in sinks:
            places.append("into tile inputs")
        if source == "tile output":
            places.append("from tile outputs")
        driver = netlist.driver.get(input_net)
        touched = [instance for instance, _ in ends if instance] + ([driver[0]] if driver and driver[0] else [])
        if any(BUS_STAGE.match(instance) and layout_roles.REGISTER.match(netlist.cells[instance])
               for instance in touched):
            places.append("bus stage registers")
        by_place[" + ".join(places) if places else "other"] += len(members)
        rows.append((members[0], len(members), path, source, " ".join(f"{kind}:{number}" for kind, number in sinks.items()),
                     " + ".join(places)))

    total = sum(len(chain[0]) for chain in chains)
    print(f"\nhold buffers {total} in {len(chains)} chains, longest {max(len(chain[0]) for chain in chains)}")
    print("buffers by the paths they serve")
    for path, number in by_path.most_common():
        print(f"  {path:32} {number:6d}")
    print("buffers by the pins their chain ends at (a chain with several kinds counts under each)")
    for kind, number in by_sink.most_common():
        print(f"  {kind:32} {number:6d}")
    print("buffers by place")
    for place, number in by_place.most_common():
        print(f"  {place:32} {number:6d}")
    if sum(by_path.values()) != total:
        print("FAIL the paths do not account for every hold buffer")
        return 1
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["head", "buffers", "path", "source", "sinks", "place"])
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
