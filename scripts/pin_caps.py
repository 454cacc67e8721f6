# Input pin capacitance of two timing views

import argparse
import re
import sys

PIN = re.compile(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+);(?:\s*clock\s*:\s*true;)?\s*capacitance\s*:\s*([0-9.eE+-]+);')


def read_caps(path):
    with open(path) as handle:
        text = handle.read()
    return {name: float(cap) for name, direction, cap in PIN.findall(text) if direction == "input"}


def main():
    parser = argparse.ArgumentParser(description="hold a view's input pin capacitance to an earlier view's")
    parser.add_argument("earlier", help="Liberty view of the earlier release")
    parser.add_argument("later", help="Liberty view that must not load its driver more")
    args = parser.parse_args()
    earlier = read_caps(args.earlier)
    later = read_caps(args.later)
    print(f"pin_caps: {len(earlier)} input pins in {args.earlier}, {len(later)} in {args.later}", flush=True)
    if not earlier or set(earlier) != set(later):
        print(f"pin_caps: FAIL, the views' input pins differ: {sorted(set(earlier) ^ set(later))[:5]}")
        return 1

    # Compare pin by pin
    over = [name for name in sorted(earlier) if later[name] > earlier[name]]
    print(f"core_clk {earlier['core_clk']:.4f} -> {later['core_clk']:.4f} fF", flush=True)
    rest = [pin for pin in earlier if pin != "core_clk"]
    worst = max(rest, key=lambda pin: later[pin] - earlier[pin])
    print(f"inputs: largest {max(earlier[p] for p in rest):.4f} -> {max(later[p] for p in rest):.4f} fF, "
          f"most grown {worst} {earlier[worst]:.4f} -> {later[worst]:.4f} fF", flush=True)
    if over:
        print(f"pin_caps: FAIL, {len(over)} pins load more than before, first {over[0]} "
              f"{earlier[over[0]]:.4f} -> {later[over[0]]:.4f} fF")
        return 1
    print("pin_caps: PASS, no input pin loads more than before")
    return 0


if __name__ == "__main__":
    sys.exit(main())
