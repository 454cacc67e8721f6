#!/usr/bin/env python3
"""Show whether one bit of the rsqrt unit's seed-times-Newton product can reach the root.

The tile's rsqrt unit (rtl/kgre_rsqrt.sv) forms R from a clamped pivot D in [256, 2^17 - 1]
in four steps: the seed table, the mantissa times the squared seed in two halves, the Newton
factor u, and the seed times u with a rounding bit, shifted by 14 - k. This script follows
those steps with the RTL's own widths and its own seed table, read from the RTL source (the
normalization is the model's, which the RTL's priority chain equals), for every clamped pivot, and checks first that it gives the reference model's R for each one.
It then holds the chosen product bit at 0 and counts the pivots whose root changes.

Exit 0 when no pivot's root changes (the bit cannot reach R), 1 when some do, 2 when the
RTL's table cannot be read or the steps do not give the model's R.
"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from kgre import rsqrt as model  # noqa: E402
from kgre.fixed import clamp  # noqa: E402

PIVOT_MIN = model.D_MIN
PIVOT_MAX = model.D_MAX
ROOT_MAX = model.R_MAX
NEWTON_THREE = 3 << 16


def read_table(path):
    text = path.read_text()
    rows = re.findall(r"6'd(\d+): table_entry = \{10'd(\d+), 20'd(\d+)\};", text)
    table = {int(index): (int(seed), int(square)) for index, seed, square in rows}
    if sorted(table) != list(range(16, 64)):
        raise ValueError(f"seed table in {path} has entries {sorted(table)}, not 16 to 63")
    return table


def mask(width):
    return (1 << width) - 1


def rtl_root(table, clamped, stuck_bit=None):
    # The priority chain on bit pairs gives the model's k and mantissa
    shift, mantissa = model.normalize(clamped)
    seed, square = table[mantissa >> 12]

    # Mantissa times the squared seed in two halves, the low half's bottom 10 bits dropped
    low = ((mantissa * (square & mask(10))) & mask(28)) >> 10
    high = (mantissa * (square >> 10)) & mask(27)
    scaled = (high + low) & mask(28)
    newton = (NEWTON_THREE - (scaled >> 10)) & mask(18)

    # Seed times the Newton factor, the rounding bit of 14 - k, then the shift
    product = (seed * newton) & mask(28)
    if stuck_bit is not None:
        product &= ~(1 << stuck_bit)
    refined = (product + (1 << (13 - shift))) & mask(28)
    return clamp(refined >> (14 - shift), 1, ROOT_MAX)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bit", type=int, default=4, help="product bit held at 0 (default 4)")
    args = parser.parse_args()

    try:
        table = read_table(ROOT / "rtl" / "kgre_rsqrt.sv")
    except (OSError, ValueError) as error:
        print(f"RSQRT BIT ERROR: {error}")
        return 2

    mismatches = [d for d in range(PIVOT_MIN, PIVOT_MAX + 1) if rtl_root(table, d) != model.rsqrt(d)[0]]
    if mismatches:
        print(f"RSQRT BIT ERROR: the RTL's steps differ from the model at {len(mismatches)} pivots, "
              f"first {mismatches[0]}")
        return 2

    changed = [d for d in range(PIVOT_MIN, PIVOT_MAX + 1)
               if rtl_root(table, d, args.bit) != rtl_root(table, d)]
    count = PIVOT_MAX + 1 - PIVOT_MIN
    if changed:
        print(f"RSQRT BIT REACHES R: product bit {args.bit} held at 0 changes R at {len(changed)} "
              f"of {count} pivots, first {changed[0]}")
        return 1
    print(f"RSQRT BIT UNSEEN: product bit {args.bit} held at 0 changes R at none of {count} pivots")
    return 0


if __name__ == "__main__":
    sys.exit(main())
