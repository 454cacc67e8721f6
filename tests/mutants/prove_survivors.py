#!/usr/bin/env python3
# Survivor equivalence proofs

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
SURVIVOR_FOLDER = ROOT / "tests" / "mutants" / "survivors"
TEAM_CHECK = ROOT / "tools" / "sequential_equiv.py"
sys.path.insert(0, str(TEAM_CHECK.parent))
from sequential_equiv import compact  # noqa: E402
CELL_LIB = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
CLOCK = "core_clk"
RESET = "core_rst"
HELD = {"test_mode": 0, "scan_en": 0}
RESET_CYCLES = 2

# Units of the survivors
# Survivor 9 needs the sequencer that orders the slot reads, so its unit is the tile with the
# rsqrt and rate units as boxes.
SURVIVORS = {
    8: {"patch": "08_rate_aligned_bit.patch", "top": "kgre_rate", "boxes": [],
        "files": ["kgre_rate.sv", "kgre_clock_gate.sv"]},
    9: {"patch": "09_regs_slot_write.patch", "top": "kgre_tile", "boxes": ["kgre_rsqrt", "kgre_rate"],
        "files": ["kgre_tile.sv", "kgre_tile_seq.sv", "kgre_tile_schedule.sv", "kgre_tile_regs.sv",
                  "kgre_cmac.sv", "kgre_rsqrt.sv", "kgre_rate.sv", "kgre_clock_gate.sv"]},
    10: {"patch": "10_rate_first_reset.patch", "top": "kgre_rate", "boxes": [],
         "files": ["kgre_rate.sv", "kgre_clock_gate.sv"]},
    25: {"patch": "25_cmac_first_reset.patch", "top": "kgre_cmac", "boxes": [],
         "files": ["kgre_cmac.sv", "kgre_clock_gate.sv"]},
}


class SetupError(Exception):
    pass


def say(text):
    print(text, flush=True)


def run(command, folder, log, timeout=None):
    with open(folder / log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def patched_files(patch):
    names = []
    for line in pathlib.Path(patch).read_text().splitlines():
        if line.startswith("+++ "):
            names.append(pathlib.Path(line[4:].split("\t")[0]).name)
    return names


def copy_unit(survivor, folder, patches):
    # Copy the unit's sources and apply the patches to the copy
    (folder / "rtl").mkdir(parents=True)
    for name in survivor["files"]:
        shutil.copy(ROOT / "rtl" / name, folder / "rtl" / name)
    for patch in patches:
        outside = [name for name in patched_files(patch) if name not in survivor["files"]]
        if outside:
            raise SetupError(f"{patch} changes {', '.join(outside)}, which is outside the unit")
        code = run(["patch", "-p1", "--batch", "--no-backup-if-mismatch", "-i", str(patch)], folder,
                   "patch.log")
        if code != 0:
            raise SetupError(f"{patch} does not apply (see {folder}/patch.log)")


def read_unit(survivor, folder):
    # Elaborate the unit with its boxes and write it as JSON
    files = " ".join(f"rtl/{name}" for name in survivor["files"])
    boxes = "".join(f" --blackboxed-module {box}" for box in survivor["boxes"])
    lines = [f"read_liberty -lib {CELL_LIB}",
             f"read_slang {files} --top {survivor['top']}{boxes}",
             f"hierarchy -top {survivor['top']}",
             "proc", "flatten", "memory_map", "opt_clean", "write_json unit.json"]
    (folder / "read.ys").write_text("\n".join(lines) + "\n")
    if run(["yosys", "-q", "read.ys"], folder, "read.log") != 0:
        raise SetupError(f"the unit does not elaborate (see {folder}/read.log)")
    design = json.loads((folder / "unit.json").read_text())
    return design


def label(text):
    return re.sub(r"[^A-Za-z0-9]+", "_", text).strip("_")


def net_bits(bits):
    return [bit for bit in bits if isinstance(bit, int)]


def add_port(module, name, direction, bits):
    if name in module["ports"]:
        raise SetupError(f"cut port {name} is already a port")
    module["ports"][name] = {"direction": direction, "bits": bits}
    module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}


def product_name(places, bits, cell):
    # Name a product by the net that holds it, with its place in that net
    if not isinstance(bits[0], int) or bits[0] not in places:
        raise SetupError(f"product of {cell} has no named net")
    name, offset = places[bits[0]]
    return label(name) + (f"_{offset // len(bits)}" if offset else "")


def cut_unit(design, survivor):
    # Cut the multipliers and the boxes out of the unit
    # A cut cell's outputs become inputs shared by both copies, which only widens them, because its inputs are compared too.
    module = design["modules"][survivor["top"]]
    places = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], item[0])):
        for offset, bit in enumerate(net["bits"]):
            places.setdefault(bit, (name, offset))
    cuts = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] == "$mul":
            if not net_bits(cell["connections"]["A"]) or not net_bits(cell["connections"]["B"]):
                continue
            base = "cut_mul_" + product_name(places, cell["connections"]["Y"], name)
            cuts.append((base, name, {"A": "input", "B": "input", "Y": "output"}))
        elif cell["type"] in survivor["boxes"]:
            base = "cut_" + label(name)
            cuts.append((base, name, cell["port_directions"]))
    for base, name, directions in sorted(cuts):
        cell = module["cells"].pop(name)
        for pin, bits in sorted(cell["connections"].items()):
            if directions[pin] == "output":
                add_port(module, f"{base}_{pin}", "input", bits)
            elif net_bits(bits):
                add_port(module, f"{base}_{pin}", "output", net_bits(bits))
    used = {cell["type"] for cell in module["cells"].values()} | {survivor["top"]}
    design["modules"] = {name: body for name, body in design["modules"].items() if name in used}
    return [base for base, _, _ in sorted(cuts)]


def ungate_clocks(design, top):
    # Turn each gated flop into a flop with an enable on the core clock
    # The cell's latch holds its enable while the clock is low, so a rising edge passes exactly
    # when the enable (or the test enable) was high before it.
    module = design["modules"][top]
    clock_bits = module["ports"][CLOCK]["bits"]
    next_bit = 1 + max(bit for cell in module["cells"].values()
                       for bits in cell["connections"].values() for bit in net_bits(bits))
    next_bit = max(next_bit, 1 + max(bit for net in module["netnames"].values() for bit in net_bits(net["bits"])))
    gates = {}
    for name in [name for name, cell in module["cells"].items() if cell["type"].startswith("ICG")]:
        cell = module["cells"].pop(name)
        pins = cell["connections"]
        if pins["CLK"] != clock_bits:
            raise SetupError(f"clock gate {name} is not on {CLOCK}")
        enable = next_bit
        next_bit += 1
        module["cells"][name + "_enable"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]}}
        gates[pins["GCLK"][0]] = enable
    for name, cell in module["cells"].items():
        if cell["type"] != "$dff":
            continue
        clock = cell["connections"]["CLK"]
        if clock == clock_bits:
            continue
        if clock[0] not in gates:
            raise SetupError(f"flop {name} has a clock that is neither {CLOCK} nor a gated clock")
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = clock_bits
        cell["connections"]["EN"] = [gates[clock[0]]]
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["type"] not in ("$dff", "$dffe") or pin != "CLK":
                if any(bit in gates for bit in net_bits(bits)):
                    raise SetupError(f"a gated clock reaches pin {pin} of a {cell['type']} cell")
    design["modules"] = {top: module}
    for cell in module["cells"].values():
        if not cell["type"].startswith("$"):
            raise SetupError(f"cell type {cell['type']} is left in the unit")


def interface(design, top):
    ports = design["modules"][top]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}


def write_proof_top(folder, ports):
    # Hold the reset for the first cycles from an all-zero start, then free every input
    inputs = [(name, width) for name, (direction, width) in sorted(ports.items()) if direction == "input"]
    lines = ["module proof_top ("]
    declared = []
    for name, width in inputs:
        if name in HELD:
            continue
        declared.append(f"  input wire [{width - 1}:0] {name}")
    declared.append("  output wire trigger")
    lines.append(",\n".join(declared))
    lines.append(");")
    lines.append(f"  reg [1:0] start_count = 2'd0;")
    lines.append(f"  wire starting = start_count != 2'd{RESET_CYCLES};")
    lines.append(f"  always @(posedge {CLOCK}) if (starting) start_count <= start_count + 2'd1;")
    lines.append("  miter u_miter (")
    connections = []
    for name, width in inputs:
        if name in HELD:
            connections.append(f"    .in_{name}({width}'d{HELD[name]})")
        elif name == RESET:
            connections.append(f"    .in_{name}({name} | starting)")
        else:
            connections.append(f"    .in_{name}({name})")
    connections.append("    .trigger(trigger)")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    (folder / "proof_top.v").write_text("\n".join(lines) + "\n")


def build_miter(folder, top):
    # Join both copies in a miter and write it as AIGER
    lines = ["read_json original_formal.json", f"rename {top} gold",
             "read_json mutant_formal.json", f"rename {top} gate",
             "miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter",
             "hierarchy -top miter", "setundef -undriven -zero", "write_json miter.json",
             "read_verilog proof_top.v", "hierarchy -top proof_top", "proc", "flatten", "opt_clean",
             "write_json proof.json",
             "techmap", "opt -fast", "dffunmap", "setundef -zero", "setundef -init -zero", "aigmap", "opt_clean",
             "write_aiger -zinit -map proof.aim proof.aig"]
    (folder / "miter.ys").write_text("\n".join(lines) + "\n")
    if run(["yosys", "-q", "miter.ys"], folder, "miter.log") != 0:
        raise SetupError(f"the miter was not built (see {folder}/miter.log)")


def run_abc(folder, script, log, wall):
    started = time.time()
    code = run(["yosys-abc", "-c", script], folder, log, timeout=wall)
    text = (folder / log).read_text() if (folder / log).exists() else ""
    return code, text, time.time() - started


def search_miter(folder, wall):
    # Look for a short counterexample first, with a quarter of the time
    # PDR alone missed an 11-cycle difference in two minutes on the rate unit, where BMC finds it
    # at once.
    bmc_wall = max(10, wall // 4)
    code, text, bmc_seconds = run_abc(folder, f"read_aiger proof.aig; strash; bmc3 -T {bmc_wall}", "bmc3.log",
                                      bmc_wall + 10)
    match = re.search(r"was asserted in frame (\d+)", text)
    if match:
        return "differs", "BMC found a counterexample", int(match.group(1))
    frames = re.findall(r"No output asserted in (\d+) frames", text)
    depth = f", none in {frames[-1]} frames" if frames else ""

    # Merge the registers that signal correspondence proves equal in both copies, then run PDR
    pdr_wall = max(10, int(wall - bmc_seconds))
    pdr_wall = max(10, pdr_wall - 15)
    code, text, _ = run_abc(folder, f"read_aiger proof.aig; &get -n; &scorr; &put; print_stats; pdr -T {pdr_wall}",
                            "pdr.log", pdr_wall + 15)
    if code is None:
        return "undecided", f"PDR stopped at its wall limit{depth}", None
    if "Property proved" in text:
        return "proved", "PDR found an inductive invariant", None
    match = re.search(r"was asserted in frame (\d+)", text)
    if match:
        return "differs", "PDR found a counterexample", int(match.group(1))
    if code != 0:
        return "undecided", f"PDR exited with {code}{depth}", None
    return "undecided", f"PDR gave no answer in {pdr_wall} s{depth}", None


def read_trace(path):
    # Read a VCD trace of the SAT run, one block of values per cycle
    codes = {}
    cycles = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$var" and len(words) == 6:
                codes[words[3]] = words[4].lstrip("\\").removeprefix("u_miter.")
            elif words[0].startswith("#"):
                cycles.append(dict(cycles[-1]) if cycles else {})
            elif not cycles:
                continue
            elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
                cycles[-1][codes[words[1]]] = words[0][1:]
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                cycles[-1][codes[words[0][1:]]] = words[0][0]
    return cycles


def explain_difference(folder, frame, wall, ports):
    # Replay the counterexample with a bounded SAT run and name its key inputs
    outputs = [name for name, (direction, _) in sorted(ports.items()) if direction == "output"]
    shown = ",".join(["trigger"] + [f"\\u_miter.{side}_{name}" for name in outputs for side in ("gold", "gate")])
    command = ["yosys", "-q", "-p",
               f"read_json proof.json; hierarchy -top proof_top; "
               f"sat -seq {frame + 1} -prove trigger 0 -set-init-zero -timeout {wall} "
               f"-dump_vcd difference.vcd -show-inputs -show {shown} proof_top"]
    code = run(command, folder, "replay.log", timeout=wall + 30)
    trace = folder / "difference.vcd"
    if code is None or not trace.exists():
        return None
    cycles = read_trace(trace)
    hits = [index for index, values in enumerate(cycles) if values.get("trigger") == "1"]
    if not hits:
        return None
    cycle = hits[0]
    differing = [name for name in outputs
                 if cycles[cycle].get(f"gold_{name}") != cycles[cycle].get(f"gate_{name}")]

    # Name the cycles in which each narrow control input was high
    notes = []
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or width > 5 or name in HELD or name == CLOCK or name.startswith("cut_"):
            continue
        active = [index for index in range(cycle + 1) if cycles[index].get(name, "0").strip("0x") != ""]
        if active:
            notes.append(f"{name} at {compact(active)}")
    return cycle, differing, notes


def prove(number, survivor, build, patches, wall, threads):
    started = time.time()
    folder = build / f"survivor_{number:02d}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    say(f"survivor {number}: unit {survivor['top']}"
        + (f" with {', '.join(survivor['boxes'])} as boxes" if survivor["boxes"] else "")
        + f", build folder {folder}")

    # Build the original and the mutated unit
    units = {}
    for role, role_patches in (("original", []), ("mutant", patches)):
        copy_unit(survivor, folder / role, role_patches)
        design = read_unit(survivor, folder / role)
        cuts = cut_unit(design, survivor)
        (folder / f"{role}_cut.json").write_text(json.dumps(design))
        ungate_clocks(design, survivor["top"])
        (folder / f"{role}_formal.json").write_text(json.dumps(design))
        units[role] = (design, cuts)
    if interface(units["original"][0], survivor["top"]) != interface(units["mutant"][0], survivor["top"]):
        raise SetupError("the original and the mutated unit have different ports after the cuts")
    ports = interface(units["original"][0], survivor["top"])
    say(f"survivor {number}: {len(units['original'][1])} cells cut, "
        f"{sum(1 for direction, _ in ports.values() if direction == 'input')} inputs, "
        f"{sum(1 for direction, _ in ports.values() if direction == 'output')} outputs compared")

    # Try the team's equivalence tool first
    share = max(30, wall // 2)
    command = [sys.executable, str(TEAM_CHECK), "--golden", str(folder / "original_cut.json"),
               "--candidate", str(folder / "mutant_cut.json"), "--unit", survivor["top"],
               "--lib", CELL_LIB, "--folder", str(folder / "team"), "--clock", CLOCK,
               "--reset", f"{RESET}=1", "--reset-cycles", str(RESET_CYCLES),
               "--threads", str(threads), "--wall", str(share)]
    for name, value in HELD.items():
        if name in ports:
            command += ["--hold", f"{name}={value}"]
    say(f"survivor {number}: team check, {share} s budget")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=share + 120)
        code = result.returncode
        summary = (result.stdout.strip().splitlines() or ["no output"])[-1]
    except subprocess.TimeoutExpired:
        code = 2
        summary = f"stopped after {share + 120} s"
    say(f"survivor {number}: {summary}")
    seconds = time.time() - started
    team = f"team check gave no answer in {share} s" if code == 2 else f"team check could not run (exit {code})"
    if code == 0:
        return (f"PROVED equivalent (team check from {RESET_CYCLES} reset cycles with free inputs, "
                f"{seconds:.0f} s)")
    if code == 1:
        match = re.search(r"differs at cycle (\d+) at (\S+) .*\(inputs high: (.*); trace (\S+)\)", summary)
        if match is None:
            return f"DIFFERS at an unknown cycle (team check gave no trace, {seconds:.0f} s)"
        cycle, place, inputs, trace = match.groups()
        return (f"DIFFERS at cycle {cycle} (output {place}; inputs high: {inputs}; trace {trace}; "
                f"team check, {seconds:.0f} s)")

    # Stand in with the open tools where the team check gave no answer
    remaining = int(wall - (time.time() - started))
    if remaining < 10:
        return f"UNDECIDED ({team}, no time left for BMC and PDR, {seconds:.0f} s)"
    write_proof_top(folder, ports)
    build_miter(folder, survivor["top"])
    say(f"survivor {number}: BMC and PDR on the miter, {remaining} s budget")
    outcome, reason, frame = search_miter(folder, remaining)
    seconds = time.time() - started
    if outcome == "proved":
        return (f"PROVED equivalent ({reason}; {team}; from {RESET_CYCLES} reset cycles with free inputs, "
                f"{seconds:.0f} s)")
    if outcome == "differs":
        remaining = max(30, int(wall - (time.time() - started)))
        detail = explain_difference(folder, frame, remaining, ports)
        seconds = time.time() - started
        if detail is None:
            return f"DIFFERS at cycle {frame} ({reason}, not replayed, {seconds:.0f} s)"
        cycle, outputs, notes = detail
        return (f"DIFFERS at cycle {cycle} (outputs {', '.join(outputs) or 'unnamed'}; reset held in cycles "
                f"0-{RESET_CYCLES - 1}; inputs high: {'; '.join(notes) or 'none'}; {reason}; "
                f"trace {folder}/difference.vcd, {seconds:.0f} s)")
    return f"UNDECIDED ({team}, {reason}, {seconds:.0f} s)"


def main():
    parser = argparse.ArgumentParser(description="prove the listed mutant survivors equivalent")
    parser.add_argument("--only", type=int, action="append", help="survivor number (repeatable)")
    parser.add_argument("--patch", action="append", default=[], help="further change applied to each mutant")
    parser.add_argument("--build", default="/var/cache/kgre/h_proofs", help="build folder")
    parser.add_argument("--wall", type=int, default=600, help="wall seconds for each survivor")
    parser.add_argument("--threads", type=int, default=4, help="threads of the team check")
    args = parser.parse_args()

    # Check the tools and the patches
    numbers = args.only or sorted(SURVIVORS)
    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            say(f"setup error: {tool} is not on PATH")
            return 2
    unknown = [number for number in numbers if number not in SURVIVORS]
    if unknown:
        say(f"setup error: no survivor {', '.join(map(str, unknown))}")
        return 2
    extra = [pathlib.Path(patch).resolve() for patch in args.patch]
    for patch in extra:
        if not patch.is_file():
            say(f"setup error: no patch {patch}")
            return 2
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # Prove each survivor
    verdicts = {}
    for number in numbers:
        survivor = SURVIVORS[number]
        patches = [SURVIVOR_FOLDER / survivor["patch"]] + extra
        try:
            verdicts[number] = prove(number, survivor, build, patches, args.wall, args.threads)
        except SetupError as error:
            say(f"setup error: survivor {number}: {error}")
            return 2
        say(f"survivor {number}: {verdicts[number]}")

    # Summarize
    say("")
    for number, verdict in verdicts.items():
        say(f"survivor {number}: {verdict}")
    return 0 if all(verdict.startswith("PROVED") for verdict in verdicts.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
