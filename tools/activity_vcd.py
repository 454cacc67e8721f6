#!/usr/bin/env python3
# Port activity of a workload run, for synthesis

import argparse
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from poppy_bench import MODELS, PROJECT  # noqa: E402

DUMP_MODULE = """module activity_dump;
  initial begin
    $dumpfile("{vcd}");
    $dumpvars(1, {scope});
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="dump a design's ports in one bench run as a VCD")
    parser.add_argument("design", help="design description, such as designs/kgre_tile.json")
    parser.add_argument("--run", default="+test=workload", help="plusargs of the bench run")
    parser.add_argument("--instance", default="dut", help="the design's instance in the bench")
    parser.add_argument("--out", required=True, help="VCD to write")
    args = parser.parse_args()

    # Write a module that dumps the design's top scope, and the file list
    design = json.loads((PROJECT / args.design).read_text())
    out = Path(args.out).absolute()
    out.parent.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]
    scope = f"{bench['top']}.{args.instance}"
    dump = out.with_suffix(".dump.sv")
    dump.write_text(DUMP_MODULE.format(vcd=out, scope=scope))
    file_list = out.with_suffix(".f")
    file_list.write_text("\n".join(MODELS + design["files"] + bench["files"] + [str(dump)]) + "\n")

    # Run the bench at the design's period, one thread, fixed seed
    period = design["clocks"][0]["period_ns"]
    command = ["poppy", "sim", "-f", str(file_list), "--top", bench["top"], "--top", "activity_dump",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--seed", "1", "--threads", "1",
               "--build-threads", "1", *args.run.split(), f"+period_ns={period}"]
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        code = subprocess.run(command, cwd=PROJECT, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = [line.strip() for line in log.read_text().splitlines() if line.strip()]
    if code != 0 or not lines or lines[-1] != "BENCH PASS" or not out.is_file():
        print(f"activity: FAIL, {args.run} of {args.design} (exit {code}), see {log}", flush=True)
        return 1
    print(f"activity: {scope} in {args.run} written to {out} ({out.stat().st_size} bytes)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
