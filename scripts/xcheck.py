#!/usr/bin/env python3
"""Four-state reset run of a gate-level netlist in Icarus, with no control output unknown afterwards."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from gate_cells import four_state_models

PROJECT = Path(__file__).resolve().parent.parent
CONTROLS = ["pix_ready", "prev_ready", "dec_valid", "wb_valid", "ring_out_valid"]
COMPILE_SECONDS = 900
RUN_SECONDS = 900


def failed(text):
    print(f"XCHECK FAIL: {text}")
    sys.exit(1)


def cell_models(work):
    """The kit's four-state cell models and the SRAM models."""
    try:
        return four_state_models(work / "cells") + sorted((PROJECT / "tb/models").glob("*.v"))
    except FileNotFoundError as error:
        failed(str(error))


def run(command, log, seconds):
    try:
        with open(log, "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        failed(f"{command[0]} ran past {seconds} s, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=PROJECT / "build/xcheck")
    parser.add_argument("--cycles", type=int, default=400)
    args = parser.parse_args()
    if not args.netlist.is_file():
        failed(f"no netlist at {args.netlist}")
    args.work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Compile
    image = args.work / "xcheck.vvp"
    image.unlink(missing_ok=True)
    sources = cell_models(args.work) + [args.netlist.resolve(), PROJECT / "tb/scan/xcheck_tb.sv"]
    log = args.work / "iverilog.log"
    code = run(["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(image)] + [str(s) for s in sources],
               log, COMPILE_SECONDS)
    if code != 0 or not image.exists():
        print(log.read_text()[-3000:])
        failed(f"iverilog stopped with code {code}, see {log}")
    print(f"Compile: {time.time() - start:.0f} s")

    # Run
    log = args.work / "vvp.log"
    code = run(["vvp", "-n", str(image), f"+cycles={args.cycles}"], log, RUN_SECONDS)
    lines = [line for line in log.read_text().splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    print(f"Run: {time.time() - start:.0f} s in all")

    # Verdict
    if code != 0:
        failed(f"vvp stopped with code {code}, see {log}")
    missing = [name for name in CONTROLS if not any(re.match(rf"XCHECK {name}: .*: pass$", line) for line in lines)]
    if missing:
        failed(f"{', '.join(missing)} unknown after reset, see {log}")
    if not any(re.match(r"XCHECK done, .*: pass$", line) for line in lines):
        failed(f"no closing pass line from the bench, see {log}")
    print(f"XCHECK PASS: {', '.join(CONTROLS)} known after reset, {args.cycles} clk cycles after release")


if __name__ == "__main__":
    main()
