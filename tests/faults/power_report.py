# Deliberate test bug: a top whose own cells exceed their power budget

import argparse
import json
import os

TILE_COUNT = 16
SRAM_COUNT = 6
SRAM_LIBERTY_MW = 3.0
SRAM_EXTRA_MW = 2.0


def write_report(folder, name, figures):
    os.makedirs(folder, exist_ok=True)
    report = {"name": name, "verdict": "FAIL", "inputs": {},
              "checks": {"power": {"status": "pass", "figures": figures}}}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description="write the reports of a top run over its own-cell budget")
    parser.add_argument("--grade", default="")
    parser.add_argument("--own-mw", type=float, default=9.12)
    parser.add_argument("--tile-mw", type=float, default=6.0)
    args = parser.parse_args()
    suffix = f"_{args.grade}" if args.grade else ""

    # Tile run at its budget
    write_report(os.path.join("build", "signoff", f"kgre_tile{suffix}"), f"kgre_tile{suffix}",
                 {"power_mw": {"value": args.tile_mw}})

    # Top run whose macros add up and whose own cells are too many
    folder = os.path.join("build", "signoff", f"kgre_top{suffix}")
    macro_mw = TILE_COUNT * args.tile_mw + SRAM_COUNT * (SRAM_LIBERTY_MW + SRAM_EXTRA_MW)
    write_report(folder, f"kgre_top{suffix}",
                 {"power_mw": {"value": macro_mw + args.own_mw}, "macro_power_mw": {"value": macro_mw}})
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as table:
        table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for index in range(TILE_COUNT):
            table.write(f"g_tile[{index}].u_tile\tkgre_tile\t0\t0\t0\t0\n")
        for index in range(SRAM_COUNT):
            watts = SRAM_LIBERTY_MW / 1e3
            table.write(f"u_bank{index}\tfakeram_256x128\t{watts}\t0\t0\t{watts}\n")
        for index in range(4):
            watts = args.own_mw / 4 / 1e3
            table.write(f"cell{index}\tBUFx2_ASAP7_75t_R\t{watts}\t0\t0\t{watts}\n")
    print(f"power_report: top at {args.own_mw} mW of own cells, tile at {args.tile_mw} mW, in {folder}")


if __name__ == "__main__":
    main()
