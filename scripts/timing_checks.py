#!/usr/bin/env python3
# Timing check sessions

import argparse
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time

CORNER_KEYS = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES", "typical": "TYPICAL_LIB_FILES"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def read_libraries(path, corner, leave_out):
    """Return the corner's Liberty files from the flow's printed settings."""
    key = CORNER_KEYS[corner]
    with open(path) as handle:
        for line in handle:
            name, _, value = line.partition(":")
            if name.strip() == key:
                files = value.split()
                return [name for name in files if not any(fnmatch.fnmatch(name, pattern) for pattern in leave_out)]
    return None


def run_session(args):
    label = args.label
    problems = []

    # Check the inputs
    for path in args.require:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"missing input {path}")
    libraries = None
    if not os.path.isfile(args.libs_file):
        problems.append(f"missing input {args.libs_file}")
    else:
        libraries = read_libraries(args.libs_file, args.corner, args.leave_out)
        if not libraries:
            problems.append(f"no {CORNER_KEYS[args.corner]} in {args.libs_file}")
        else:
            problems += [f"missing Liberty file {name}" for name in libraries if not os.path.isfile(name)]
    if problems:
        for problem in problems:
            print(f"{label}: FAIL {problem}")
        return 2

    # Run the session
    environment = dict(os.environ)
    environment["TIMING_CORNER"] = args.corner
    environment["TIMING_LIBS"] = " ".join(libraries)
    for item in args.env:
        name, _, value = item.partition("=")
        environment[name] = value
    os.makedirs(environment.get("TIMING_OUT", "."), exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    command = shlex.split(args.session) + [args.script]
    print(f"{label}: session started", flush=True)
    started = time.time()
    figures = []
    misses = []
    errors = []
    finished = False
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            word, _, rest = line.rstrip("\n").partition(" ")
            if word == "step":
                print(f"{label}: {rest}", flush=True)
            elif word == "figure":
                parts = rest.split()
                if len(parts) != 2 or not (NUMBER.match(parts[1]) or parts[1] == "none"):
                    errors.append(f"unreadable figure line: {rest}")
                else:
                    figures.append(parts)
            elif word == "path":
                print(f"{label}: path {rest}", flush=True)
            elif word == "miss":
                misses.append(rest)
            elif word == "error":
                errors.append(rest)
            elif word == "done":
                finished = True
            elif line.startswith("Error"):
                errors.append(line.strip())
        status = process.wait()
        timer.cancel()
    seconds = time.time() - started

    # Write and print the figures
    with open(args.figures, "w") as handle:
        for name, value in figures:
            handle.write(f"{name} {value}\n")
            print(f"{label} {name} {value}")
    print(f"{label}: session took {seconds:.0f} s, log {args.log}")
    if seconds >= args.timeout:
        errors.append(f"the session ran past {args.timeout} s and was stopped")
    if status != 0:
        errors.append(f"the session exited with {status}")
    if not finished:
        errors.append("the session ended before its last section")
    for error in errors:
        print(f"{label}: FAIL {error}")
    for miss in misses:
        print(f"{label}: MISS {miss}")
    if errors:
        return 2
    return 1 if misses else 0


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            figures[name] = None if value == "none" else float(value)
    return figures


def signoff_corner(name):
    name = name.lower()
    if name in ("slow", "ss", "wc", "max"):
        return "slow"
    if name in ("fast", "ff", "bc", "min"):
        return "fast"
    return name


def compare(args):
    """Set the flat figures beside the top's sign-off figures."""
    problems = []
    for path in args.flat + [args.report] + args.layout:
        if not os.path.isfile(path):
            problems.append(f"missing input {path}")
    if not problems:
        # A sign-off run empties its folder and leaves a marker there when it starts
        marker = os.path.join(os.path.dirname(args.report), ".signoff")
        started = os.path.getmtime(marker if os.path.isfile(marker) else args.report)
        for layout in args.layout:
            if started < os.path.getmtime(layout):
                problems.append(f"the run of {args.report} started before {layout} was written, so it judged another layout")
    if problems:
        for problem in problems:
            print(f"compare: FAIL {problem}")
        return 2
    with open(args.report) as handle:
        report = json.load(handle)
    figures_all = report.get("figures", {})
    signoff = {}
    for name, value in figures_all.items():
        match = re.match(r"^(setup|hold)_slack_(\w+?)_(\w+)_ns$", name)
        if match and match.group(2) == args.mode and isinstance(value, (int, float)):
            signoff[(match.group(1), signoff_corner(match.group(3)))] = value * 1000.0
    flat = {}
    for path in args.flat:
        flat[os.path.splitext(os.path.basename(path))[0]] = read_figures(path)
    status = 0
    for check in ("setup", "hold"):
        seen_by_corner = {}
        for corner, figures in flat.items():
            if f"{check}_slack_ps" not in figures:
                continue
            parts = [figures.get(f"{check}_slack_{part}_ps") for part in ("top_endpoints", "outputs", "through_tile_ports")]
            parts = [value for value in parts if value is not None]
            if not parts:
                print(f"compare: FAIL no {check} figure of the paths that the top sees at the {corner} corner")
                status = 2
                continue
            seen_by_corner[corner] = min(parts)
            print(f"compare {check}_{corner}_flat_slack_ps {figures[f'{check}_slack_ps']:.1f}")
            print(f"compare {check}_{corner}_flat_top_paths_slack_ps {min(parts):.1f}")

        # Set each corner beside its sign-off figure, or the worst beside the overall one
        if seen_by_corner and all((check, corner) in signoff for corner in seen_by_corner):
            for corner, seen in seen_by_corner.items():
                print(f"compare {check}_{corner}_signoff_slack_ps {signoff[(check, corner)]:.1f}")
                print(f"compare {check}_{corner}_flat_minus_signoff_ps {seen - signoff[(check, corner)]:.1f}")
        elif seen_by_corner and isinstance(figures_all.get(f"{check}_slack_ns"), (int, float)):
            overall = figures_all[f"{check}_slack_ns"] * 1000.0
            worst = min(seen_by_corner.values())
            print(f"compare {check}_signoff_worst_of_modes_and_corners_ps {overall:.1f}")
            print(f"compare {check}_flat_minus_signoff_worst_ps {worst - overall:.1f}")
        elif seen_by_corner:
            print(f"compare: FAIL {args.report} has no {check} slack")
            status = 2
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    session = commands.add_parser("session", help="run one timing session and read its figures")
    session.add_argument("--session", required=True, help="command that runs a Tcl script")
    session.add_argument("--script", required=True)
    session.add_argument("--label", required=True)
    session.add_argument("--corner", required=True, choices=sorted(CORNER_KEYS))
    session.add_argument("--libs-file", required=True, help="the flow's printed Liberty settings")
    session.add_argument("--leave-out", action="append", default=[], help="pattern of Liberty files not to read")
    session.add_argument("--require", action="append", default=[], help="input file that must exist")
    session.add_argument("--env", action="append", default=[], help="NAME=VALUE for the script")
    session.add_argument("--log", required=True)
    session.add_argument("--figures", required=True)
    session.add_argument("--timeout", type=float, default=1800)

    flat = commands.add_parser("compare", help="set flat figures beside the top's sign-off figures")
    flat.add_argument("--flat", action="append", required=True, help="figures of one flat corner")
    flat.add_argument("--report", required=True, help="the top's sign-off report.json")
    flat.add_argument("--layout", action="append", required=True, help="a file that the report's run must be newer than")
    flat.add_argument("--mode", default="func")

    args = parser.parse_args()
    if args.command == "session":
        return run_session(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
