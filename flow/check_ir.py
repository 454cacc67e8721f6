# Static IR drop across the levels

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Share of the 3% static drop per rail
DROP_LIMIT_PCT = {"tile": 0.75, "top": 2.25}
TOTAL_LIMIT_PCT = 3.0
SRAM_MASTER = "fakeram_256x128"
SRAM_POWER_MW = 2.0
SRAM_COUNT = 6
DESIGN = {"tile": "kgre_tile", "top": "kgre_top"}
LAYOUT_SUFFIXES = (".def", ".gds")

results = []
listed = []

# Suffix of a speed grade's configuration names, empty for the 1.06 GHz grade
grade_suffix = ""


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as pending:
            for line in pending:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.add(fields[0])
    return keys


pending_keys = read_pending(os.path.join(PROJECT, "signoff", "pending"))


def figure(key, name, value, limit, passed, text):
    print(f"{name} {value} {limit} {'pass' if passed else 'fail'}", flush=True)
    if not passed and key in pending_keys:
        listed.append(key)
        text += f" (listed as {key} in signoff/pending)"
    else:
        results.append(passed)
    print(f"  {text}", flush=True)


def number(value):
    if isinstance(value, dict):
        value = value.get("value")
    return float(value) if isinstance(value, (int, float)) else None


def read_figures(report):
    figures = {name: number(value) for name, value in report.get("figures", {}).items()}
    for check in report.get("checks", {}).values():
        for name, value in (check.get("figures") or {}).items():
            figures.setdefault(name, number(value))
    return figures


def rail_drops(figures):
    # The worst rail's drop is ir_drop_pct; a figure per net, where given, is taken per rail
    rails = {}
    for name, value in figures.items():
        match = (re.fullmatch(r"ir_drop_(\w+)_pct", name) or re.fullmatch(r"ir_drop_pct[_:/](\w+)", name)
                 or re.fullmatch(r"(V\w*)_ir_drop_pct", name))
        if match and value is not None:
            rails[match.group(1)] = value
    return figures.get("ir_drop_pct"), rails


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(level, path):
    if not os.path.isfile(path):
        figure("ir_reports", f"{level}_ir_report", "missing", "=present", False, f"no sign-off report at {path}")
        return None
    with open(path) as handle:
        report = json.load(handle)
    name = report.get("name", "unnamed")
    status = report.get("checks", {}).get("ir", {}).get("status", "not run")
    expected = DESIGN[level] + grade_suffix
    whole = name == expected and not report.get("early", False)
    figure("ir_reports", f"{level}_ir_report", name, f"={expected}", whole,
           f"{path}: verdict {report.get('verdict', 'none')}, ir check {status}"
           + ("" if whole else ", which is an early run or another design"))

    # Hold the report to the layout that is there now
    changed = []
    layouts = [path for path in report.get("inputs", {}) if path.endswith(LAYOUT_SUFFIXES)]
    for input_path, digest in report.get("inputs", {}).items():
        if input_path in layouts:
            full = os.path.join(PROJECT, input_path)
            if not os.path.isfile(full) or file_hash(full) != digest:
                changed.append(input_path)
    figure("ir_reports", f"{level}_ir_report_layouts_changed", str(len(changed)), "=0",
           bool(layouts) and not changed,
           f"{len(layouts)} DEF and GDS inputs of the run, {len(changed)} changed or gone since"
           + (f", for example {changed[:2]}" if changed else ""))
    return report


def read_config(path, seen=None):
    seen = seen or set()
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    seen.add(os.path.abspath(path))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        include_path = os.path.join(PROJECT, name)
        if os.path.abspath(include_path) not in seen:
            child = read_config(include_path, seen)
            for key, value in child.items():
                if isinstance(value, dict) and isinstance(config.get(key), dict):
                    config[key] = {**value, **config[key]}
                elif isinstance(value, list) and isinstance(config.get(key), list):
                    config[key] = value + config[key]
                else:
                    config.setdefault(key, value)
    return config


def check_config(level, path):
    if not os.path.isfile(path):
        figure("ir_sram_power", f"{level}_ir_config", "missing", "=present", False, f"no configuration at {path}")
        return
    config = read_config(path)
    limit = config.get("limits", {}).get("ir_drop_pct")
    figure("ir_sram_power", f"{level}_ir_limit_pct", limit, f"={DROP_LIMIT_PCT[level]}",
           limit == DROP_LIMIT_PCT[level], f"ir_drop_pct in the limits of {path}")
    macro_power = config.get("power", {}).get("macro_mw", {})
    srams = [macro["name"] for macro in config.get("macro", []) if macro.get("name", "").startswith("fakeram")]
    if not srams:
        print(f"  {level}: no SRAM among the macros of {path}", flush=True)
    for sram in srams:
        power = macro_power.get(sram)
        figure("ir_sram_power", f"{level}_sram_power_mw_{sram}", power if power is not None else "missing",
               f"={SRAM_POWER_MW}", power == SRAM_POWER_MW, f"[power] macro_mw.{sram} of {path}")
    if level == "top" and SRAM_MASTER not in srams:
        figure("ir_sram_power", f"top_sram_power_mw_{SRAM_MASTER}", "missing", f"={SRAM_POWER_MW}", False,
               f"{path} names no {SRAM_MASTER} macro")


def main():
    parser = argparse.ArgumentParser(description="add the levels' static drop per rail and check the SRAM power")
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-config", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--grade", default="", help="a speed grade other than 1.06 GHz, such as 1g10")
    args = parser.parse_args()
    global grade_suffix
    grade_suffix = f"_{args.grade}" if args.grade else ""

    # Configurations
    print("check_ir: configurations", flush=True)
    check_config("tile", args.tile_config)
    check_config("top", args.top_config)

    # Reports and their figures
    print("check_ir: sign-off reports", flush=True)
    drops = {}
    top_figures = {}
    for level, path in (("tile", args.tile_report), ("top", args.top_report)):
        report = read_report(level, path)
        figures = read_figures(report) if report is not None else {}
        drops[level] = rail_drops(figures)
        if level == "top":
            top_figures = figures

    # SRAM power in the top's run
    macro_power = top_figures.get("macro_power_mw")
    floor = SRAM_COUNT * SRAM_POWER_MW
    figure("ir_sram_power", "top_macro_power_mw", f"{macro_power:.3f}" if macro_power is not None else "missing",
           f">={floor:.1f}", macro_power is not None and macro_power >= floor,
           f"macro power of the top's run, which holds {SRAM_COUNT} SRAMs at {SRAM_POWER_MW} mW besides the tiles")

    # Drop of each level and their sum, rail by rail
    # Without a figure per net the worst rail's drop stands for every rail.
    print("check_ir: static drop per rail", flush=True)
    rails = sorted(set(drops["tile"][1]) | set(drops["top"][1])) or ["worst"]
    for rail in rails:
        total = 0.0
        complete = True
        for level in ("tile", "top"):
            worst, per_rail = drops[level]
            value = per_rail.get(rail, worst)
            source = f"the drop on {rail}" if rail in per_rail else "ir_drop_pct, the worst rail"
            if value is None:
                complete = False
                figure("ir_drop_levels", f"ir_drop_{level}_pct_{rail}", "missing", f"<={DROP_LIMIT_PCT[level]}",
                       False, f"the {level}'s report gives no ir_drop_pct")
                continue
            total += value
            figure("ir_drop_levels", f"ir_drop_{level}_pct_{rail}", f"{value:.3f}", f"<={DROP_LIMIT_PCT[level]}",
                   value <= DROP_LIMIT_PCT[level], f"{source} of the {level}'s run")
        figure("ir_drop_levels", f"ir_drop_sum_pct_{rail}", f"{total:.3f}" if complete else "missing",
               f"<={TOTAL_LIMIT_PCT}", complete and total <= TOTAL_LIMIT_PCT,
               "the tile's drop and the top's drop add, since the tile is fed through the top's grid")

    failed = results.count(False)
    print(f"check_ir: {len(results) - failed} of {len(results)} checks pass, {len(listed)} listed misses", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
