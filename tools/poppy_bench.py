#!/usr/bin/env python3
# Four-state bench runs in Poppy

import argparse
import json
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x128.sv"]
RUN_LIMIT_SECONDS = 900


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def simulate(design, file_list, out, plusargs, period):
    # Compile and run one bench run, one thread each, and judge its log
    name = run_name(plusargs)
    log = out / f"{name}.log"
    bench = design["bench"]
    command = ["poppy", "sim", "-f", str(file_list), "--top", bench["top"],
               "--timescale", bench.get("timescale", "1ns/1ps"), "--seed", "1",
               "--threads", "1", "--build-threads", "1", *plusargs.split(), f"+period_ns={period}"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, cwd=PROJECT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=RUN_LIMIT_SECONDS).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.time() - start
    lines = [line.strip() for line in log.read_text().splitlines() if line.strip()]
    passed = code == 0 and lines[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in lines)
    verdict = "PASS" if passed else f"FAIL (exit {code}, last line: {lines[-1] if lines else 'none'})"
    print(f"{name}: {verdict} in {seconds:.1f} s, log {log}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Run every bench run of a design in Poppy, four states")
    parser.add_argument("design", help="design description, such as designs/kgre_top.json")
    parser.add_argument("--extra", action="append", default=[], help="more bench files, such as bind checks")
    parser.add_argument("--out", required=True, help="folder of the file list and the logs")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    args = parser.parse_args()

    design = json.loads((PROJECT / args.design).read_text())
    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("\n".join(MODELS + design["files"] + design["bench"]["files"] + args.extra) + "\n")
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    print(f"{design['bench']['top']}: {len(runs)} runs in Poppy, {args.jobs} at a time", flush=True)

    start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusargs: simulate(design, file_list, out, plusargs, period), runs))
    failed = results.count(False)
    print(f"{design['bench']['top']}: {len(runs) - failed} of {len(runs)} runs passed in {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
