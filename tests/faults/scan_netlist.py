# Deliberate test bug: a broken scan chain in a finished netlist

import argparse
import os
import re
import sys
from pathlib import Path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statement(text, instance):
    # Find an instance statement by its name, escaped or plain
    plain = re.escape(instance)
    pattern = rf"(?:\\{plain}\s|\b{plain}\s)\s*\((.*?)\);"
    match = re.search(pattern, text, re.S)
    if match is None:
        sys.exit(f"fault: no instance {instance} in the netlist")
    return match


def read_chain(path, number):
    flops = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            if flops is not None:
                break
            if int(line.split()[1]) == number:
                flops = []
        elif flops is not None and line.startswith("  "):
            flops.append(unescape(line.strip()))
    if not flops:
        sys.exit(f"fault: chain {number} is not in {path}")
    return flops


def write(path, text):
    # Replace the file rather than write into it, since a copied build may share it
    temporary = f"{path}.fault"
    Path(temporary).write_text(text)
    os.replace(temporary, path)


def skip_flop(args):
    text = Path(args.netlist).read_text()
    flops = read_chain(args.chains, args.chain)
    skipped, following = flops[args.position - 1], flops[args.position]

    # Feed the next flop from the scan input of the skipped one
    first = statement(text, skipped)
    source = re.search(r"\.SI\(([^()]*)\)", first.group(1)).group(1)
    second = statement(text, following)
    body = re.sub(r"\.SI\([^()]*\)", f".SI({source})", second.group(1), count=1)
    text = text[:second.start(1)] + body + text[second.end(1):]
    write(args.netlist, text)
    print(f"fault: chain {args.chain} skips flop {args.position} ({skipped}), "
          f"the next one now takes {source}")


def cross_tiles(args):
    text = Path(args.netlist).read_text()
    names = [args.tile.format(k=number) for number in args.tiles]

    # Swap the first scan input bit of two tiles
    bits = []
    for name in names:
        match = statement(text, name)
        scan_in = re.search(r"\.scan_in\(\{([^{}]*)\}\)", match.group(1))
        nets = [net.strip() for net in scan_in.group(1).split(",")]
        bits.append((match.start(1) + scan_in.start(1), match.start(1) + scan_in.end(1), nets))
    (start_a, end_a, nets_a), (start_b, end_b, nets_b) = bits
    nets_a[-1], nets_b[-1] = nets_b[-1], nets_a[-1]
    edits = sorted([(start_a, end_a, nets_a), (start_b, end_b, nets_b)], reverse=True)
    for start, end, nets in edits:
        text = text[:start] + ", ".join(nets) + text[end:]
    write(args.netlist, text)
    print(f"fault: scan_in[0] of {names[0]} and {names[1]} crossed")


def main():
    parser = argparse.ArgumentParser(description="break a scan chain of a finished netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    skip = commands.add_parser("skip", help="leave one flop out of its chain")
    skip.add_argument("netlist")
    skip.add_argument("chains", help="chain report of the netlist")
    skip.add_argument("chain", type=int)
    skip.add_argument("position", type=int, help="flop to leave out, counted from the scan input")

    cross = commands.add_parser("cross", help="cross the scan inputs of two tiles")
    cross.add_argument("netlist")
    cross.add_argument("tiles", type=int, nargs=2)
    cross.add_argument("--tile", default="g_tile[{k}].u_tile", help="name of tile k")

    args = parser.parse_args()
    if args.command == "skip":
        skip_flop(args)
    else:
        cross_tiles(args)


if __name__ == "__main__":
    main()
