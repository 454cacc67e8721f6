# Continuous integration checks

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "check")


def run_step(name, command):
    log_path = os.path.join(LOGS, name + ".log")
    start = time.time()
    print(f"start {name}: {command}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log_path) as log:
        tail = log.read().splitlines()[-12:]
    return name, result.returncode, seconds, tail


def report(name, code, seconds, tail):
    verdict = "PASS" if code == 0 else "FAIL"
    print(f"{verdict} {name} ({seconds:.0f} s, exit {code})", flush=True)
    for line in tail:
        print(f"    {line}")


def main():
    parser = argparse.ArgumentParser(description="Run the continuous integration checks")
    parser.add_argument("--only", default="", help="comma-separated step names")
    arguments = parser.parse_args()
    os.makedirs(LOGS, exist_ok=True)

    # Quick model steps, one after another
    quick = [
        ("model_tests", "python3 model/test_model.py"),
        ("gather_search", "python3 model/gather_search.py"),
        ("tile_schedule", "python3 model/tile_schedule.py --output build/check/kgre_tile_schedule.sv"
                          " && cmp build/check/kgre_tile_schedule.sv rtl/kgre_tile_schedule.sv"),
        ("configurations", " && ".join(f"signoff validate signoff/{name}.toml"
                                       for name in ("kgre_tile", "kgre_tile_1g10", "kgre_top", "kgre_top_1g10"))),
    ]

    # Long steps, side by side at four threads each
    long = [
        ("tile_bench", "signoff run signoff/kgre_tile.toml --only lock,design,bench,mutants,coverage"
                       " --out build/check/signoff_tile -j 4"),
        ("top_bench", "signoff run signoff/kgre_top.toml --only lock,design,bench,coverage"
                      " --out build/check/signoff_top -j 4"),
        ("four_state", "make --no-print-directory sim-tile-four-state sim-top-four-state reset-x"),
        ("flow", "make --no-print-directory ci-flow THREADS=4"),
    ]

    selected = set(filter(None, arguments.only.split(",")))
    if selected:
        quick = [step for step in quick if step[0] in selected]
        long = [step for step in long if step[0] in selected]

    results = []
    for name, command in quick:
        outcome = run_step(name, command)
        report(*outcome)
        results.append(outcome)
    with ThreadPoolExecutor(max_workers=len(long) or 1) as pool:
        futures = [pool.submit(run_step, name, command) for name, command in long]
        for future in futures:
            outcome = future.result()
            report(*outcome)
            results.append(outcome)

    passed = sum(1 for outcome in results if outcome[1] == 0)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
