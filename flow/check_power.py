# Power of the top's own cells

import argparse
import csv
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_ir  # noqa: E402
from check_ir import figure, file_hash, read_figures  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Budget of the top's own cells at each speed grade, in mW
OWN_BUDGET_MW = {"": 8.2, "1g10": 8.5}
TILE_MASTER = "kgre_tile"
TILE_COUNT = 16
SRAM_MASTER = "fakeram_256x128"
SRAM_COUNT = 6
SRAM_EXTRA_MW = 2.0
# Rounding between the instance table and the report's figures
AGREEMENT_MW = 0.01
LAYOUT_SUFFIXES = (".def", ".gds")


def read_report(level, path, expected):
    if not os.path.isfile(path):
        figure("power_reports", f"{level}_power_report", "missing", f"={expected}", False,
               f"no sign-off report at {path}")
        return None
    with open(path) as handle:
        report = json.load(handle)
    name = report.get("name", "unnamed")
    status = report.get("checks", {}).get("power", {}).get("status", "not run")
    whole = name == expected and status == "pass" and not report.get("early", False)
    figure("power_reports", f"{level}_power_report", name, f"={expected}", whole,
           f"{path}: verdict {report.get('verdict', 'none')}, power check {status}")
    return report


def check_layouts(report):
    # Hold the report to the layout that is there now
    layouts = [path for path in report.get("inputs", {}) if path.endswith(LAYOUT_SUFFIXES)]
    changed = []
    for path in layouts:
        full = os.path.join(PROJECT, path)
        if not os.path.isfile(full) or file_hash(full) != report["inputs"][path]:
            changed.append(path)
    figure("power_reports", "top_power_report_layouts_changed", str(len(changed)), "=0",
           bool(layouts) and not changed,
           f"{len(layouts)} DEF and GDS inputs of the top's run, {len(changed)} changed or gone since"
           + (f", for example {changed[:2]}" if changed else ""))


def read_instances(path):
    # Sum the instance table by kind: tiles, SRAMs and the top's own cells
    sums = {"tiles": 0.0, "srams": 0.0, "own": 0.0}
    counts = {"tiles": 0, "srams": 0, "own": 0}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            raise ValueError(f"{path} has no instance, cell and total_w columns")
        for row in rows:
            kind = {TILE_MASTER: "tiles", SRAM_MASTER: "srams"}.get(row["cell"], "own")
            sums[kind] += float(row["total_w"]) * 1e3
            counts[kind] += 1
    return sums, counts


def main():
    parser = argparse.ArgumentParser(description="hold the power of the top's own cells to its budget")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--grade", default="", help="a speed grade other than 1.06 GHz, such as 1g10")
    args = parser.parse_args()
    suffix = f"_{args.grade}" if args.grade else ""
    budget = OWN_BUDGET_MW.get(args.grade)
    if budget is None:
        print(f"check_power: no budget for the speed grade {args.grade}", flush=True)
        return 1

    # Reports of the top's and the tile's runs at this grade
    print(f"check_power: sign-off reports of the grade {args.grade or '1g06'}", flush=True)
    top = read_report("top", args.top_report, f"kgre_top{suffix}")
    tile = read_report("tile", args.tile_report, f"kgre_tile{suffix}")
    if top is None:
        print("check_power: 0 checks can run without the top's report", flush=True)
        return 1
    check_layouts(top)
    top_figures = read_figures(top)
    tile_figures = read_figures(tile) if tile is not None else {}
    power = top_figures.get("power_mw")
    macro_power = top_figures.get("macro_power_mw")
    tile_power = tile_figures.get("power_mw")

    # Instance table of the same run
    table = os.path.join(os.path.dirname(args.top_report), "power", "instances.tsv")
    try:
        sums, counts = read_instances(table)
    except (OSError, ValueError) as error:
        figure("power_instances", "top_power_instances", "unread", "=read", False, str(error))
        sums, counts = None, None

    # The top's own cells, from the table and from the report's figures
    print("check_power: the top's own cells", flush=True)
    if sums is not None:
        figure("power_instances", "top_power_instances", f"{counts['tiles']}/{counts['srams']}",
               f"={TILE_COUNT}/{SRAM_COUNT}", counts["tiles"] in (0, TILE_COUNT) and counts["srams"] == SRAM_COUNT,
               f"{table}: tiles and SRAMs among {sum(counts.values())} instances")
        own = sums["own"]
        figure("power_own_cells", "top_own_cells_mw", f"{own:.3f}", f"<={budget}", own <= budget,
               f"{counts['own']} instances of the top's own cells at TT in the workload")
    if None in (power, macro_power) or sums is None:
        figure("power_own_cells", "top_own_cells_agree", "missing", f"<={AGREEMENT_MW}", False,
               "the report lacks power_mw or macro_power_mw, or the table was not read")
    else:
        difference = abs((power - macro_power) - sums["own"])
        figure("power_own_cells", "top_own_cells_agree", f"{difference:.4f}", f"<={AGREEMENT_MW}",
               difference <= AGREEMENT_MW,
               f"power_mw {power:.3f} less macro_power_mw {macro_power:.3f} against the table's own cells")

    # The macros as the budget counts them
    if None in (macro_power, tile_power) or sums is None:
        figure("power_macros", "top_macro_power_agree", "missing", f"<={AGREEMENT_MW}", False,
               "the tile's power_mw, the top's macro_power_mw or the table is missing")
    else:
        expected = TILE_COUNT * tile_power + sums["srams"] + SRAM_COUNT * SRAM_EXTRA_MW
        difference = abs(macro_power - expected)
        figure("power_macros", "top_macro_power_agree", f"{difference:.4f}", f"<={AGREEMENT_MW}",
               difference <= AGREEMENT_MW,
               f"macro_power_mw {macro_power:.3f} against {TILE_COUNT} tiles at {tile_power:.3f}, "
               f"SRAMs at {sums['srams']:.3f} and {SRAM_COUNT} x {SRAM_EXTRA_MW} mW")

    results = check_ir.results
    failed = results.count(False)
    print(f"check_power: {len(results) - failed} of {len(results)} checks pass, {len(check_ir.listed)} listed misses",
          flush=True)
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
