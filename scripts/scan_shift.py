#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]
SRAM_MODEL = PROJECT / "tb/models/fakeram_256x128.sv"
BENCH = "scan_shift_tb"
PERIOD_NS = 10.0
FABRIC_OFFSET_NS = 2.5
FLOP_DELAY_NS = 0.02
EXTRA_CYCLES = 256
SEED = 20261224
SHOWN_ERRORS = 20
SNAPSHOTS = 16
SIMULATION_LIMIT_SECONDS = 1800


def say(text):
    print(f"scan: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def reference(name):
    # Write a name as a Verilog identifier, escaped where it needs it
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def read_chains(path):
    # Read the chain report: "chain N COUNT", then the flops from scan input to output
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"chain (\d+) (\d+)", line.strip())
        if match:
            current = int(match.group(1))
            if current in chains:
                fail(f"{path} line {number}: chain {current} is listed twice")
            chains[current] = {"count": int(match.group(2)), "flops": []}
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            chains[current]["flops"].append(unescape(line.strip()))
        else:
            fail(f"{path} line {number} is not understood: {line!r}")
    if not chains:
        fail(f"{path} lists no chain")
    for chain, entry in chains.items():
        if entry["count"] != len(entry["flops"]):
            fail(f"{path}: chain {chain} says {entry['count']} flops and lists {len(entry['flops'])}")
    return chains


def read_netlist(path, module):
    # Read one module of a netlist: its ports and its instances by cell
    text = Path(path).read_text()
    match = re.search(rf"^module {re.escape(module)}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {module}")
    body = match.group(0)
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = cell
    return ports, instances


def check_flops(chains, instances, label):
    # Hold the chain report to the netlist's scan flops
    scan_flops = {name for name, cell in instances.items() if cell.startswith("SDFH")}
    listed = [name for entry in chains.values() for name in entry["flops"]]
    missing = [name for name in listed if name not in scan_flops]
    unlisted = scan_flops - set(listed)
    if len(set(listed)) != len(listed):
        fail(f"{label}: the chain report lists a flop twice")
    if missing:
        fail(f"{label}: {len(missing)} listed flops are no scan flops of the netlist, first {missing[0]}")
    if unlisted:
        fail(f"{label}: {len(unlisted)} scan flops of the netlist are on no chain, first {sorted(unlisted)[0]}")
    say(f"{label}: {len(scan_flops)} scan flops, every one on exactly one chain of the report")


def write_cells(cell_dir, used, out):
    # Copy the kit's models of the used cells under each threshold's name
    # Each flop's output gets a 20 ps delay in this copy, so that no flop can
    # take its neighbour's new value at the same edge, whatever order the
    # simulator settles the zero-delay clock tree and clock gates in. The
    # timing blocks stay, and the simulator is run with them off.
    primitives = {}
    modules = {}
    for file_name in CELL_FILES:
        path = Path(cell_dir) / file_name
        if not path.exists():
            fail(f"no cell models {path}")
        text = path.read_text()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    lines = ["`timescale 1ns/1ps", "`celldefine"]
    lines += primitives.values()
    missing = []
    for cell in sorted(used):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", cell)
        if not match or match.group(1) not in modules:
            missing.append(cell)
            continue
        text = modules[match.group(1)].replace("_ASAP7_75t_R", f"_ASAP7_75t_{match.group(2)}", 1)
        if re.match(r"(SDF|DFF)", cell):
            text, count = re.subn(r"\bbuf \((QN?), ", rf"buf #({FLOP_DELAY_NS}) (\1, ", text)
            if count != 1:
                fail(f"the model of {cell} has no single output buffer to delay")
        lines.append(text)
    lines.append("`endcelldefine")
    if missing:
        fail(f"no kit model for {', '.join(missing)}")
    out.write_text("\n\n".join(lines) + "\n")
    say(f"models of {len(used)} cells written to {out}")


def write_tile_model(ports, chains, out):
    # Write the tile as two inverting shift registers of the report's lengths
    lines = ["// Tile scan model", "", "module kgre_tile ("]
    lines.append(",\n".join(f"  {ports[name][0]} logic [{ports[name][1] - 1}:0] {name}" for name in ports))
    lines += [");", ""]
    for chain, entry in sorted(chains.items()):
        length = entry["count"]
        lines.append(f"  logic [{length - 1}:0] stage_{chain};")
        lines.append(f"  always @(posedge core_clk) if (scan_en) stage_{chain} <= #({FLOP_DELAY_NS}) "
                     + (f"{{~stage_{chain}[{length - 2}:0], ~scan_in[{chain}]}};" if length > 1
                        else f"~scan_in[{chain}];"))
        lines.append(f"  assign scan_out[{chain}] = stage_{chain}[{length - 1}];")
    for name, (direction, width) in ports.items():
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines += ["", "endmodule", ""]
    out.write_text("\n".join(lines))


def pattern_literal(bits):
    value = sum(bit << index for index, bit in enumerate(bits))
    return f"{len(bits)}'h{value:x}"


def write_bench(top, ports, chains, cycles, patterns, flop_checks, out):
    # Write the bench: shift mode, resets off, one pattern into every chain
    scan_width = ports["scan_in"][1]
    lines = ["// Scan shift bench", "", f"module {BENCH};", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  logic core_clk = 1'b0;")
    lines.append("  logic fab_clk = 1'b0;")
    lines.append(f"  logic [{scan_width - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{scan_width - 1}:0] scan_out;")
    lines.append(f"  logic [CYCLES-1:0] pattern [{scan_width}];")
    lines.append(f"  logic [CYCLES-1:0] seen [{scan_width}];")
    lines.append("  int errors = 0;")
    lines.append("  int shown = 0;")
    lines.append("  int mismatches;")
    lines.append("")
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("core_clk", "fab_clk", "scan_in", "scan_out"):
            value = name
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name.endswith("_rst_n"):
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    lines.append("  // Run both clocks at the shift period, the fabric clock a quarter period late")
    lines.append(f"  always #{PERIOD_NS / 2} core_clk = ~core_clk;")
    lines.append(f"  initial begin #{FABRIC_OFFSET_NS}; forever #{PERIOD_NS / 2} fab_clk = ~fab_clk; end")
    lines.append("")
    lines.append("  // Compare one flop with its bit of the pattern at cycle n")
    lines.append("  // Flop i from the scan input holds bit n - i, inverted i times.")
    lines.append("  task automatic flop(int chain, int position, logic value, int n);")
    lines.append("    logic expected;")
    lines.append("    expected = pattern[chain][n - position] ^ position[0];")
    lines.append("    if (value !== expected) begin")
    lines.append("      errors++;")
    lines.append(f"      if (shown < {SHOWN_ERRORS}) $display(\"ERROR chain %0d flop %0d holds %b at cycle %0d, expected %b\", "
                 "chain, position, value, n, expected);")
    lines.append("      shown++;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic check_flops(int n);")
    for chain, position, path in flop_checks:
        lines.append(f"    flop({chain}, {position}, {path}, n);")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    for chain in sorted(chains):
        lines.append(f"    pattern[{chain}] = {pattern_literal(patterns[chain])};")
    lines.append("")
    lines.append("    // Shift: sample each scan output, then drive the next bit, at the falling edge")
    lines.append("    for (int n = 0; n < CYCLES; n++) begin")
    lines.append("      @(negedge core_clk);")
    lines.append(f"      for (int c = 0; c < {scan_width}; c++) begin")
    lines.append("        seen[c][n] = scan_out[c];")
    lines.append("        scan_in[c] = pattern[c][n];")
    lines.append("      end")
    lines.append(f"      if (n >= CYCLES - {SNAPSHOTS}) check_flops(n);")
    lines.append("      if (n % 1000 == 0) $display(\"cycle %0d of %0d at %0d ns\", n, CYCLES, $time);")
    lines.append("    end")
    lines.append("")
    lines.append("    // Compare each scan output with its pattern after the chain's length")
    for chain, (length, parity) in sorted(chains.items()):
        lines.append("    mismatches = 0;")
        lines.append(f"    for (int m = {length}; m < CYCLES; m++) begin")
        lines.append(f"      if (seen[{chain}][m] !== (pattern[{chain}][m - {length}] ^ 1'b{parity})) mismatches++;")
        lines.append("    end")
        lines.append(f"    $display(\"observed {chain} %b\", seen[{chain}]);")
        lines.append("    if (mismatches == 0) begin")
        lines.append(f"      $display(\"CHAIN {chain} PASS length {length} parity {parity}\");")
        lines.append("    end else begin")
        lines.append(f"      $display(\"CHAIN {chain} FAIL length {length} parity {parity}, %0d of %0d bits differ\", "
                     f"mismatches, CYCLES - {length});")
        lines.append("      errors++;")
        lines.append("    end")
    lines.append("")
    lines.append(f"    $display(\"flops checked: {len(flop_checks)} in each of the last {SNAPSHOTS} cycles\");")
    lines.append("    if (errors == 0) $display(\"SCAN PASS\");")
    lines.append("    else $display(\"SCAN FAIL with %0d errors\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    out.write_text("\n".join(lines) + "\n")


def diagnose(observed, pattern, cycles):
    # Find the delay and polarity at which a chain shows its pattern
    for delay in range(cycles - 32):
        for polarity in (0, 1):
            if all(observed[m] == str(pattern[m - delay] ^ polarity) for m in range(delay, cycles)):
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="gate-level netlist of the level")
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--tile-netlist", help="the tile's netlist, for a top")
    parser.add_argument("--tile-chains", help="the tile's chain report, for a top")
    parser.add_argument("--tile-model", action="store_true",
                        help="replace the tile by shift registers of its report's lengths")
    parser.add_argument("--tile-instance", default="g_tile[{k}].u_tile", help="name of tile k at the top")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} for the bench and {files} for its file list")
    parser.add_argument("--out", required=True, help="folder of the bench, the models and the log")
    args = parser.parse_args()

    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    for label, path in (("netlist", args.netlist), ("chain report", args.chains),
                        ("tile netlist", args.tile_netlist), ("tile chain report", args.tile_chains)):
        if path is not None and not Path(path).is_file():
            fail(f"the {label} {path} does not exist")
    start = time.time()

    # Read the level and its chains
    say(f"reading {args.netlist}")
    ports, instances = read_netlist(args.netlist, args.top)
    for name in ("scan_in", "scan_out", "scan_en", "core_clk"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    chains = read_chains(args.chains)
    say(f"{args.top}: {len(instances)} cells, chains "
        + ", ".join(f"{chain} of {entry['count']}" for chain, entry in sorted(chains.items())))
    check_flops(chains, instances, args.top)
    if sorted(chains) != list(range(ports["scan_out"][1])):
        fail(f"{args.top} has {ports['scan_out'][1]} scan outputs, but the report lists chains {sorted(chains)}")

    # Put each chain together from its segments
    segments = {chain: [("", entry["flops"])] for chain, entry in chains.items()}
    used = set(instances.values())
    files = []
    tile_kind = None
    tiles = [cell for cell in instances.values() if cell == "kgre_tile"]
    if tiles:
        if not (args.tile_netlist and args.tile_chains):
            fail(f"{args.top} holds {len(tiles)} tiles: give the tile's netlist and chain report")
        tile_ports, tile_instances = read_netlist(args.tile_netlist, "kgre_tile")
        tile_chains = read_chains(args.tile_chains)
        check_flops(tile_chains, tile_instances, "kgre_tile")
        for chain in chains:
            tile = args.tile_instance.format(k=chain)
            if tile not in instances:
                continue
            tile_segments = [(f"{reference(tile)}.", tile_chains[number]["flops"]) for number in sorted(tile_chains)]
            segments[chain] = tile_segments + segments[chain]
        placed = sum(1 for chain in chains if args.tile_instance.format(k=chain) in instances)
        if placed != len(tiles):
            fail(f"{len(tiles)} tiles, but only {placed} of them lead a chain of the report")
        if args.tile_model:
            tile_kind = "model"
            model = out / "kgre_tile_scan_model.sv"
            write_tile_model(tile_ports, tile_chains, model)
            files.append(model)
            say(f"NOTE: the top runs with each tile replaced by two inverting shift registers of "
                f"{' and '.join(str(tile_chains[number]['count']) for number in sorted(tile_chains))} "
                f"flops from the tile's chain report, not the tile's netlist")
        else:
            tile_kind = "netlist"
            used |= set(tile_instances.values())
            files.append(Path(args.tile_netlist).absolute())
            say(f"the top runs with the tile's netlist in all {len(tiles)} tiles, "
                f"{len(instances) + len(tiles) * len(tile_instances)} cells in all")
        used.discard("kgre_tile")
    if "fakeram_256x128" in used:
        used.discard("fakeram_256x128")
        files.append(SRAM_MODEL)

    # Write the cell models, the patterns and the bench
    cell_models = out / "cells.v"
    write_cells(args.cells, used, cell_models)
    lengths = {}
    flop_checks = []
    for chain, parts in segments.items():
        lengths[chain] = sum(len(flops) for prefix, flops in parts)
    cycles = max(lengths.values()) + EXTRA_CYCLES
    generator = random.Random(SEED)
    patterns = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in sorted(chains)}
    names = {}
    for chain, parts in segments.items():
        if tile_kind == "model" and len(parts) > 1:
            parts = parts[-1:]
            offset = lengths[chain] - len(parts[0][1])
        else:
            offset = 0
        position = offset
        for prefix, flops in parts:
            for flop in flops:
                position += 1
                flop_checks.append((chain, position, f"dut.{prefix}{reference(flop)}.QN"))
                names[(chain, position)] = f"{prefix}{reference(flop)}".replace("\\", "").strip()
    bench_chains = {chain: (lengths[chain], lengths[chain] & 1) for chain in chains}
    bench = out / f"{BENCH}.sv"
    write_bench(args.top, ports, bench_chains, cycles, patterns, flop_checks, bench)
    say(f"bench {bench}: {cycles} shift cycles of {PERIOD_NS:g} ns, {len(flop_checks)} flops to compare")
    for chain in sorted(chains):
        say(f"chain {chain}: {lengths[chain]} flops ({' + '.join(str(len(flops)) for _, flops in segments[chain])}), "
            f"scan output {'inverted' if lengths[chain] & 1 else 'not inverted'}")
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(path) for path in [cell_models, *files, Path(args.netlist).absolute(), bench])
                         + "\n")

    # Run the simulator
    log = out / "simulation.log"
    command = shlex.split(args.simulator.format(top=BENCH, files=file_list))
    say(f"simulating: {' '.join(command)}")
    began = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=SIMULATION_LIMIT_SECONDS).returncode
        except subprocess.TimeoutExpired:
            code = f"time-out after {SIMULATION_LIMIT_SECONDS} s"
    say(f"simulation ended with exit {code} after {time.time() - began:.0f} s, log {log}")

    # Judge the log
    text = log.read_text()
    verdicts = dict(re.findall(r"^CHAIN (\d+) (PASS|FAIL)", text, re.M))
    observed = dict(re.findall(r"^observed (\d+) ([01xz]+)", text, re.M))
    passed = code == 0 and re.search(r"^SCAN PASS$", text, re.M) is not None
    for chain in sorted(chains):
        verdict = verdicts.get(str(chain))
        if verdict == "PASS":
            say(f"chain {chain}: pattern seen after exactly {lengths[chain]} cycles with the right polarity")
            continue
        passed = False
        if verdict is None:
            say(f"chain {chain}: no result in the log")
            continue
        # Look for its own pattern first, then for another chain's
        bits = observed.get(str(chain), "")[::-1]
        sources = [chain] + [other for other in sorted(chains) if other != chain]
        for source in sources if len(bits) == cycles else []:
            found = diagnose(bits, patterns[source], cycles)
            if found:
                whose = "its pattern" if source == chain else f"the pattern of chain {source}"
                say(f"chain {chain}: FAIL, {whose} shows after {found[0]} cycles "
                    f"{'inverted' if found[1] else 'not inverted'}, not after {lengths[chain]} "
                    f"{'inverted' if lengths[chain] & 1 else 'not inverted'}")
                break
        else:
            say(f"chain {chain}: FAIL, no chain's pattern shows at any delay")
    for chain, position in dict.fromkeys(re.findall(r"^ERROR chain (\d+) flop (\d+)", text, re.M)):
        say(f"chain {chain} flop {position} ({names.get((int(chain), int(position)), '?')}) does not hold "
            f"its bit of the pattern")
    flop_errors = len(re.findall(r"^ERROR chain", text, re.M))
    if flop_errors or re.search(r"^flops checked: \d+ ", text, re.M) is None:
        passed = False
    else:
        say(f"every one of the {len(flop_checks)} flops held its bit of the pattern in each of the last "
            f"{SNAPSHOTS} cycles")
    level = args.top + (f" with the tile as {'shift-register model' if tile_kind == 'model' else 'netlist'}"
                        if tile_kind else "")
    say(f"{level}: {'PASS' if passed else 'FAIL'} in {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
