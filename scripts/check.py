# Continuous integration checks

import argparse
import os
import subprocess
import sys
import time
from collections import namedtuple
from concurrent.futures import FIRST_COMPLETED, ThreadPoolExecutor, wait

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "check")

# Threads that the steps may take at once, the machine's cores
CORES = 15

# A step waits for the steps in after to finish, and is not run when one in
# needs has failed.
Step = namedtuple("Step", "name command threads after needs", defaults=((), ()))

FLOW = "make --no-print-directory THREADS=4 "
STEPS = [
    # Flow, whose top lane is the longest path
    # Each lane adds a one-thread floorplan check to its four-thread steps.
    Step("flow_tile", FLOW + "ci-flow-tile", 4),
    Step("flow_top", FLOW + "ci-flow-top", 5, needs=("flow_tile",)),
    Step("flow_tile_checks", FLOW + "ci-flow-tile-checks", 5, needs=("flow_tile",)),
    Step("flow", FLOW + "ci-flow-summary", 0, after=("flow_tile", "flow_top", "flow_tile_checks")),

    # Benches, four threads each
    Step("top_bench", "signoff run signoff/kgre_top.toml --only lock,design,bench,coverage"
                      " --out build/check/signoff_top -j 4", 4),
    Step("tile_bench", "signoff run signoff/kgre_tile.toml --only lock,design,bench,mutants,coverage"
                       " --out build/check/signoff_tile -j 4", 4),
    Step("four_state", "make --no-print-directory sim-tile-four-state sim-top-four-state reset-x", 4),
    Step("stream_bench", "make --no-print-directory sim-top-stream", 4),

    # Quick model steps, one after another
    Step("model_tests", "python3 model/test_model.py", 1),
    Step("gather_search", "python3 model/gather_search.py", 1, after=("model_tests",)),
    Step("tile_schedule", "python3 model/tile_schedule.py --output build/check/kgre_tile_schedule.sv"
                          " && cmp build/check/kgre_tile_schedule.sv rtl/kgre_tile_schedule.sv", 1,
         after=("gather_search",)),
    Step("configurations", " && ".join(f"signoff validate signoff/{name}.toml"
                                       for name in ("kgre_tile", "kgre_tile_1g10", "kgre_top", "kgre_top_1g10")),
         1, after=("tile_schedule",)),
]


def run_step(name, command):
    log_path = os.path.join(LOGS, name + ".log")
    start = time.time()
    print(f"start {name}: {command}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log_path) as log:
        tail = log.read().splitlines()[-18:]
    return name, result.returncode, seconds, tail


def report(name, code, seconds, tail):
    verdict = "PASS" if code == 0 else "FAIL"
    print(f"{verdict} {name} ({seconds:.0f} s, exit {code})", flush=True)
    for line in tail:
        print(f"    {line}")


# Start each step, in list order, once the steps before it have finished and
# its threads fit in the cores left
def run_all(steps):
    names = {step.name for step in steps}
    pending = list(steps)
    running = {}
    codes = {}
    results = []
    free = CORES
    with ThreadPoolExecutor(max_workers=len(steps) or 1) as pool:
        while pending or running:
            skipped = True
            while skipped:
                skipped = False
                for step in list(pending):
                    before = [name for name in step.after + step.needs if name in names]
                    if any(name not in codes for name in before):
                        continue
                    failed = [name for name in step.needs if codes.get(name, 0) != 0]
                    if failed:
                        pending.remove(step)
                        outcome = (step.name, 1, 0.0, [f"not run, because {', '.join(failed)} failed"])
                        report(*outcome)
                        results.append(outcome)
                        codes[step.name] = 1
                        skipped = True
                    elif step.threads <= free:
                        pending.remove(step)
                        free -= step.threads
                        running[pool.submit(run_step, step.name, step.command)] = step
            if not running:
                if pending:
                    sys.exit("check: " + ", ".join(step.name for step in pending) + " can never start")
                continue
            done, _ = wait(running, return_when=FIRST_COMPLETED)
            for future in done:
                step = running.pop(future)
                free += step.threads
                outcome = future.result()
                report(*outcome)
                results.append(outcome)
                codes[step.name] = outcome[1]
    return results


def main():
    parser = argparse.ArgumentParser(description="Run the continuous integration checks")
    parser.add_argument("--only", default="",
                        help="comma-separated step names; a name also takes the steps named NAME_*")
    arguments = parser.parse_args()
    os.makedirs(LOGS, exist_ok=True)

    steps = STEPS
    selected = set(filter(None, arguments.only.split(",")))
    if selected:
        steps = [step for step in steps
                 if any(step.name == name or step.name.startswith(name + "_") for name in selected)]

    start = time.time()
    results = run_all(steps)
    passed = sum(1 for outcome in results if outcome[1] == 0)
    failed = len(results) - passed
    print(f"check: all steps took {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
