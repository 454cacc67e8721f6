#!/usr/bin/env python3
# Clock trees of a finished level: levels, buffers, wire and the power of their loads

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

import layout_roles


def read_pin_capacitance(paths):
    """Return {(cell, pin): capacitance in fF} and the nominal voltage from Liberty files."""
    capacitance = {}
    voltage = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"^(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell, pin = match.group(2), None
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r"^capacitance\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and pin:
                    capacitance.setdefault((cell, pin), float(match.group(1)))
                match = re.match(r"^nom_voltage\s*:\s*([0-9.]+)", line)
                if match and voltage is None:
                    voltage = float(match.group(1))
    return capacitance, voltage


def read_spef_capacitance(path, nets):
    """Return the total capacitance in fF of each named net of a SPEF file."""
    names = {}
    found = {}
    unit = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
            elif line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2 and line[1].isdigit():
                key, name = line.split()
                name = name.replace("\\", "")
                if name in nets:
                    names[key] = name
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key.replace("\\", ""))
                if name in nets:
                    found[name] = float(total) * unit
    return found


def read_def_wire(path, nets):
    """Return the routed length in um of each named net of a DEF file, by layer."""
    lengths = defaultdict(Counter)
    scale = 1000.0
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                words = line.split()
                if words and words[0] == "-":
                    name = words[1].replace("\\", "")
                if name not in nets or ("ROUTED" not in words and "NEW" not in words):
                    continue
                start = words.index("ROUTED" if "ROUTED" in words else "NEW")
                layer = words[start + 1]
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    if previous:
                        lengths[name][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
                    previous = (x, y)
    return lengths


def read_activity(path):
    """Return the toggle density of each pin of the sign-off's activity file."""
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                density[match.group(1).replace("\\", "")] = float(match.group(2))
    return density


def walk(netlist, port):
    """Return the tree of one clock port: nets with their level, and the tree's cells."""
    level_of = {port: 0}
    cells = {}
    front = [port]
    while front:
        net = front.pop(0)
        for instance, pin in netlist.loads.get(net, ()):
            cell = netlist.cells[instance]
            if instance in cells or not (layout_roles.BUFFER_OR_INVERTER.match(cell) or cell.startswith("ICG")):
                continue
            if cell.startswith("ICG") and pin != "CLK":
                continue
            cells[instance] = level_of[net] + (0 if cell.startswith("ICG") else 1)
            for output in layout_roles.output_nets(netlist, instance):
                level_of[output] = cells[instance]
                front.append(output)
    return level_of, cells


def sink_kind(cell):
    if cell == "kgre_tile":
        return "tile clock pins"
    if cell.startswith("fakeram"):
        return "SRAM clock pins"
    if cell.startswith("ICG"):
        return "clock gate pins"
    if layout_roles.REGISTER.match(cell):
        return "register clock pins"
    return "tree buffer inputs"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--spef", required=True, help="parasitics at the corner of the power figure")
    parser.add_argument("--activity", required=True, help="activity file of the sign-off's power check")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file at the corner of the power figure")
    parser.add_argument("--clock", action="append", default=[])
    args = parser.parse_args()

    print(f"reading {args.netlist}", file=sys.stderr)
    lef = layout_roles.read_lef(args.lef)
    netlist = layout_roles.read_netlist(args.netlist, lef)
    capacitance, voltage = read_pin_capacitance(args.liberty)
    density = read_activity(args.activity)
    trees = {clock: walk(netlist, clock) for clock in args.clock}
    nets = {net for level_of, _ in trees.values() for net in level_of}
    print(f"reading {args.spef} and {args.def_file} for {len(nets)} clock nets", file=sys.stderr)
    wire_capacitance = read_spef_capacitance(args.spef, nets)
    wire_length = read_def_wire(args.def_file, nets)

    status = 0
    for clock, (level_of, cells) in trees.items():
        buffers = [name for name in cells if not netlist.cells[name].startswith("ICG")]
        masters = Counter(netlist.cells[name].split("_ASAP7")[0] for name in buffers)
        sinks = Counter()
        sink_levels = defaultdict(Counter)
        power = Counter()
        load = Counter()
        length = Counter()
        missing = []
        for net, level in level_of.items():
            driver = netlist.driver.get(net)
            key = net if driver is None or driver[0] is None else f"{driver[0]}.{driver[1]}"
            if key not in density:
                missing.append(key)
                continue
            # Power of one net is half its capacitance times V squared times its toggle density
            factor = 0.5 * voltage * voltage * density[key] * 1e-15 * 1e3
            wire = wire_capacitance.get(net)
            if wire is None:
                missing.append(net)
                continue
            power["wire"] += wire * factor
            load["wire"] += wire
            length.update(wire_length.get(net, {}))
            for instance, pin in netlist.loads.get(net, ()):
                cell = netlist.cells[instance]
                kind = sink_kind(cell)
                if kind == "tree buffer inputs" and instance not in cells:
                    kind = "other pins"
                pin_cap = capacitance.get((cell, pin))
                if pin_cap is None:
                    missing.append(f"{cell}/{pin}")
                    continue
                power[kind] += pin_cap * factor
                load[kind] += pin_cap
                if kind not in ("tree buffer inputs", "clock gate pins"):
                    sinks[kind] += 1
                    sink_levels[kind][level] += 1
        print(f"\n{clock}: {len(buffers)} buffers and inverters ({', '.join(f'{n} {m}' for m, n in masters.most_common())}), "
              f"{len(cells) - len(buffers)} clock gates, {len(level_of)} nets")
        for kind, levels in sink_levels.items():
            spread = ", ".join(f"{number} at {level}" for level, number in sorted(levels.items()))
            print(f"  {kind}: {sinks[kind]}, buffer levels from the root: {spread}")
        print(f"  routed wire {sum(length.values()):.1f} um ({', '.join(f'{layer} {value:.0f}' for layer, value in sorted(length.items()))})")
        print(f"  switching power of the clock nets at {voltage} V with the workload's activity")
        for kind in ("wire", "register clock pins", "tile clock pins", "SRAM clock pins", "clock gate pins",
                     "tree buffer inputs", "other pins"):
            if load[kind]:
                print(f"    {kind:22} {load[kind] / 1000.0:9.3f} pF {power[kind]:8.4f} mW")
        print(f"    {'all':22} {sum(load.values()) / 1000.0:9.3f} pF {sum(power.values()):8.4f} mW")
        if missing:
            print(f"  FAIL {len(missing)} nets or pins without activity or capacitance, first {missing[0]}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
