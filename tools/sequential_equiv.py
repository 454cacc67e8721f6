#!/usr/bin/env python3
# Sequential equivalence of two units

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from equiv import job_folder, quoted, run_job, write_job

def pinned(threads):
    # Keep the run on as many processors as it has threads
    # eqcheck starts more workers than its thread count, so the count alone does not hold it.
    allowed = sorted(os.sched_getaffinity(0))
    chosen = set(allowed[:max(1, threads)])
    return lambda: os.sched_setaffinity(0, chosen)


def write_views(golden, candidate, folder):
    # Write the golden in Yosys's word cells and the candidate in its gate cells
    # eqcheck takes word cells only in the golden; an x in the candidate is set to 0, which
    # only narrows what the candidate may do.
    script = os.path.join(folder, "views.ys")
    with open(script, "w") as handle:
        handle.write(f"read_json {golden}\n")
        handle.write("write_verilog -noexpr -noattr in/golden.v\n")
        handle.write("design -reset\n")
        handle.write(f"read_json {candidate}\n")
        handle.write("techmap\n")
        handle.write("opt -fast\n")
        handle.write("dfflegalize -cell $_DFF_P_ 01\n")
        handle.write("setundef -zero\n")
        handle.write("opt_clean\n")
        handle.write("write_verilog -noexpr -noattr in/candidate.v\n")
    with open(os.path.join(folder, "views.log"), "w") as log:
        result = subprocess.run(["yosys", "-q", "views.ys"], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def read_difference(trace, clock, controls):
    # Read the golden's side of the trace, cycle by cycle of the clock
    if not os.path.exists(trace):
        return None
    codes = {}
    place = ""
    scope = []
    current = {}
    sampled = []
    with open(trace) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$comment" and "difference at" in line:
                place = line.split("difference at", 1)[1].replace("$end", "").strip()
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == ["golden"]:
                codes[words[3]] = words[4]
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                name = codes[words[0][1:]]
                if name == clock and words[0][0] == "1" and current.get(clock) == "0":
                    sampled.append(dict(current))
                current[name] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
                current[codes[words[1]]] = words[0][1:]

    # Name the cycles in which each control input was high
    notes = []
    for name in controls:
        steps = [step for step, values in enumerate(sampled) if values.get(name) == "1"]
        if steps:
            notes.append(f"{name} at {compact(steps)}")
    return len(sampled), place, notes


def compact(steps):
    ranges = []
    for step in steps:
        if ranges and step == ranges[-1][1] + 1:
            ranges[-1][1] = step
        else:
            ranges.append([step, step])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in ranges)


def control_inputs(unit_json, unit, clock, held):
    # List the narrow inputs, bit by bit, that a counterexample is told by
    with open(unit_json) as handle:
        ports = json.load(handle)["modules"][unit]["ports"]
    names = []
    for name, port in sorted(ports.items()):
        width = len(port["bits"])
        if port["direction"] != "input" or width > 5 or name in (clock, *held) or name.startswith("cut_"):
            continue
        names += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
    return names


def main():
    parser = argparse.ArgumentParser(description="prove two units equal from reset with eqcheck")
    parser.add_argument("--golden", required=True, help="the original unit as Yosys JSON")
    parser.add_argument("--candidate", required=True, help="the changed unit as Yosys JSON")
    parser.add_argument("--unit", required=True, help="module name of the unit in both files")
    parser.add_argument("--lib", required=True, help="Liberty file with the clock gate cell")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", required=True, help="PORT=VALUE, the active level of the reset")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both units")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=300, help="time budget in seconds")
    args = parser.parse_args()
    started = time.time()

    folder, inputs = job_folder(args.folder)
    shutil.copy(args.lib, os.path.join(inputs, "cells.lib"))
    shutil.copy(args.golden, os.path.join(inputs, "golden.json"))
    shutil.copy(args.candidate, os.path.join(inputs, "candidate.json"))

    # Write both views
    print(f"sequential equivalence: writing the views of {args.unit}", flush=True)
    if not write_views("in/golden.json", "in/candidate.json", folder):
        print(f"sequential equivalence: could not run, the views were not written (see {folder}/views.log)")
        return 3

    # Write the job
    reset_name, reset_value = args.reset.split("=", 1)
    job = [
        "input_paths:",
        "  - ['in/golden.v']",
        "  - ['in/candidate.v']",
        f"verilog_design1_top: '{args.unit}'",
        f"verilog_design2_top: '{args.unit}'",
        "liberty_files: ['in/cells.lib']",
        "mode: reset",
        f"reset: {{{reset_name}: {reset_value}}}",
        f"reset_cycles: {args.reset_cycles}",
        "coarse_cells: true",
        "fine_cells: both",
        "golden_x: free",
        f"clock: {quoted([args.clock])}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    write_job(folder, job, args.hold)

    # Prove
    print(f"sequential equivalence: eqcheck in mode reset, {args.wall} s budget, {args.threads} threads",
          flush=True)
    code, verdict = run_job(folder, args.wall + 30, preexec_fn=pinned(args.threads))
    seconds = time.time() - started

    # Report in the caller's terms
    if code == 0:
        print(f"sequential equivalence: equivalent after {seconds:.0f} s: {verdict}")
        return 0
    if code == 1:
        held = [item.split("=", 1)[0] for item in args.hold]
        controls = control_inputs(args.golden, args.unit, args.clock, held)
        difference = read_difference(os.path.join(folder, "difference.vcd"), args.clock, controls)
        if difference is None:
            print(f"sequential equivalence: differs after {seconds:.0f} s, no trace: {verdict}")
            return 1
        ticks, place, notes = difference
        print(f"sequential equivalence: differs at cycle {ticks} at {place or 'an output'} after {seconds:.0f} s "
              f"(inputs high: {'; '.join(notes) or 'none'}; trace {folder}/difference.vcd)")
        return 1
    reason = re.sub(r"\s+", " ", verdict)[:300]
    print(f"sequential equivalence: no answer after {seconds:.0f} s, exit {code}: {reason}")
    return 2 if code == 2 else 3


if __name__ == "__main__":
    sys.exit(main())
