#!/usr/bin/env python3
# Equivalence check of a netlist

import argparse
import os
import shutil
import subprocess
import sys
import time


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def job_folder(path):
    # Lay out the inputs one folder below the real working folder
    # eqcheck refuses paths through a symbolic link and inputs beside its job.
    folder = os.path.realpath(path)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    return folder, inputs


def write_job(folder, job, holds):
    # Hold the given ports at constants in both designs
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in holds))
    if constants:
        job = job + [f"constants: {{{constants}}}"]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")


def run_job(folder, timeout, preexec_fn=None):
    # Stop a run that outlives its budget; it then has no answer.
    with open(os.path.join(folder, "run.log"), "w") as log:
        try:
            result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout, preexec_fn=preexec_fn)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = 2
    verdict = "no verdict line"
    with open(os.path.join(folder, "run.log")) as log:
        for line in log:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    return code, verdict


def main():
    parser = argparse.ArgumentParser(description="prove a netlist equal to the RTL with eqcheck")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="synthesis stages, the proof's hints")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of the reference")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900, help="time budget in seconds")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    started = time.time()

    folder, inputs = job_folder(args.folder)
    shutil.copy(args.netlist, os.path.join(inputs, "net.v"))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Write the reference from the RTL
    print(f"equivalence: reference of {args.top} from {len(args.rtl)} RTL files", flush=True)
    command = ["gatesyn", "ref", "--top", args.top, "-o", "in/ref.v", "--findings", "in/ref.findings"]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.abspath(path) for path in args.rtl]
    with open(os.path.join(folder, "ref.log"), "w") as log:
        result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"equivalence: FAIL, the reference was not written (exit {result.returncode}, see {folder}/ref.log)")
        return 1
    kinds = {}
    with open(os.path.join(inputs, "ref.findings")) as findings:
        for line in findings:
            kind = line.split()[0] if line.strip() else ""
            if kind not in ("", "wire", "memory", "module", "file", "box"):
                kinds[kind] = kinds.get(kind, 0) + 1
    if kinds:
        print("equivalence: reference findings " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # Write the job
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    write_job(folder, job, args.hold)

    # Prove
    print(f"equivalence: proving {args.netlist} against the RTL, {args.wall} s budget", flush=True)
    code, verdict = run_job(folder, args.wall + 120)
    seconds = time.time() - started
    status = "pass" if code == 0 else "FAIL"
    print(f"equivalence: {status} after {seconds:.0f} s, exit {code}: {verdict}")
    return 0 if code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
