# Deliberate test bug: damaged parasitics of one net

import argparse
import os
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_names(path):
    # Map each name of the name map to its index
    indices = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                inside = True
            elif inside and re.match(r"^\*\d+ ", line):
                index, name = line.split(maxsplit=1)
                indices[unescape(name.strip())] = index
            elif inside and re.match(r"^\*[A-Z]", line):
                break
    return indices


def find_net(path, args, indices):
    # Give the net's SPEF name, found by name or by a pin on it
    if args.net:
        return indices.get(args.net, args.net)
    instance, _, pin = args.pin.rpartition("/")
    instances = [name for name in indices if name == instance or name.startswith(f"{instance}$")]
    if len(instances) != 1:
        sys.exit(f"fault: {len(instances)} names of {path} match {instance}, not one")
    connection = f"*I {indices[instances[0]]}:{pin} "
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                net = line.split()[1]
            elif line.startswith(connection):
                return net
    sys.exit(f"fault: no net of {path} reaches {args.pin}")


def rewrite(path, net, change):
    # Replace the file rather than write into it, since a copied build may share it
    temporary = f"{path}.fault"
    found = False
    with open(path) as source, open(temporary, "w") as target:
        section = []
        for line in source:
            if line.startswith(f"*D_NET {net} "):
                section = [line]
                continue
            if section:
                section.append(line)
                if line.startswith("*END"):
                    target.writelines(change(section))
                    section = []
                    found = True
                continue
            target.write(line)
    if not found:
        os.remove(temporary)
        sys.exit(f"fault: no D_NET {net} in {path}")
    os.replace(temporary, path)


def add_load(section, farads):
    # Add the load at the net's first capacitance node and to its total
    header = section[0].split()
    header[2] = f"{float(header[2]) + farads:g}"
    lines = [" ".join(header) + "\n"]
    first = True
    in_caps = False
    for line in section[1:]:
        if line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*"):
            in_caps = False
        elif in_caps and first and len(line.split()) == 3:
            number, node, value = line.split()
            line = f"{number} {node} {float(value) + farads:g}\n"
            first = False
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="damage the parasitics of one net in a SPEF file")
    parser.add_argument("action", choices=["load", "drop"], help="add a load to the net, or drop its parasitics")
    parser.add_argument("spef")
    parser.add_argument("--net", help="net name")
    parser.add_argument("--pin", help="INSTANCE/PIN on the net, in place of its name; a suffix of the instance from $ on may be left out")
    parser.add_argument("--ff", type=float, default=0.0, help="load to add in fF")
    args = parser.parse_args()
    if bool(args.net) == bool(args.pin):
        parser.error("give either --net or --pin")

    # Find the net, then change or drop its section
    indices = read_names(args.spef)
    net = find_net(args.spef, args, indices)
    with open(args.spef) as handle:
        unit = next((line.split()[1:] for line in handle if line.startswith("*C_UNIT")), None)
    if unit is None:
        sys.exit(f"fault: no *C_UNIT in {args.spef}")
    scale = float(unit[0]) * {"PF": 1e-12, "FF": 1e-15}[unit[1].upper()]
    if args.action == "load":
        rewrite(args.spef, net, lambda section: add_load(section, args.ff * 1e-15 / scale))
        print(f"fault: {args.ff:g} fF added to net {net} ({args.net or args.pin}) in {args.spef}")
    else:
        rewrite(args.spef, net, lambda section: [])
        print(f"fault: parasitics of net {net} ({args.net or args.pin}) dropped from {args.spef}")


if __name__ == "__main__":
    main()
