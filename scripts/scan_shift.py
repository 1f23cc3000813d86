#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched gate-level netlist."""

import argparse
import hashlib
import random
import re
import subprocess
import sys
import time
from pathlib import Path

from gate_cells import two_state_models

PROJECT = Path(__file__).resolve().parent.parent
CHAINS = 16
EXTRA_CYCLES = 1024
THREADS = 4
BUILD_SECONDS = 1500
RUN_SECONDS = 300

# Chain ends and elements
SCAN_FLOP = re.compile(r"^SDF[HL]")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]")

# Cells that a chain passes through: input pin, output pin, inverting
THROUGH_CELLS = [
    (re.compile(r"^(BUF|HB\d)"), "A", "Y", False),
    (re.compile(r"^(INV|CKINV)"), "A", "Y", True),
    (re.compile(r"^(DLL|DHL)"), "D", "Q", False),
]

# Netlist tokens
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) and assigns as (target, source)."""
    tokens = [t for t in TOKEN.findall(path.read_text()) if not t.startswith(("//", "/*"))]
    instances = []
    assigns = []
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "endmodule":
            i += 1
            continue
        end = tokens.index(";", i)
        if word == "assign":
            equal = tokens.index("=", i)
            assigns.append(("".join(tokens[i + 1:equal]), "".join(tokens[equal + 1:end])))
        elif word not in KEYWORDS and end > i + 2 and tokens[i + 2] == "(":
            pins = {}
            j = i + 3
            while j < end:
                if tokens[j] == ".":
                    depth = 0
                    k = j + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[k], 0)
                        if depth == 0:
                            break
                        k += 1
                    if k > j + 3:
                        pins[tokens[j + 1]] = "".join(tokens[j + 3:k])
                    j = k
                j += 1
            instances.append((word, tokens[i + 1], pins))
        i = end + 1
    return instances, assigns


def through_cell(cell):
    for pattern, input_pin, output_pin, inverting in THROUGH_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverting
    return None


class Netlist:
    def __init__(self, path):
        self.instances, assigns = read_netlist(path)
        self.loads = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            if SCAN_FLOP.match(cell):
                pin = "SI"
            else:
                through = through_cell(cell)
                if through is None:
                    continue
                pin = through[0]
            if pin in pins:
                self.loads.setdefault(pins[pin], []).append(index)
        self.aliases = {}
        for target, source in assigns:
            self.aliases.setdefault(source, []).append(target)

    def next_stops(self, start):
        """Scan inputs and scan_out ports that start reaches through buffers, inverters and latches."""
        stops = []
        queue = [(start, False, 0)]
        seen = {start}
        while queue:
            net, inverted, latches = queue.pop()
            port = SCAN_OUT.fullmatch(net)
            if port:
                stops.append(("port", int(port.group(1)), inverted, latches))
                continue
            following = []
            for index in self.loads.get(net, ()):
                cell, name, pins = self.instances[index]
                if SCAN_FLOP.match(cell):
                    stops.append(("flop", index, inverted, latches))
                    continue
                input_pin, output_pin, inverting = through_cell(cell)
                is_latch = input_pin == "D"
                if output_pin in pins:
                    following.append((pins[output_pin], inverted ^ inverting, latches + is_latch))
            following += [(target, inverted, latches) for target in self.aliases.get(net, ())]
            for item in following:
                if item[0] not in seen:
                    seen.add(item[0])
                    queue.append(item)
        return stops

    def trace(self, chain, claimed):
        """Flip-flops of one chain in shift order, its inversion, lockup latches and any fault."""
        flops = []
        inverted = False
        latches = 0
        net = f"scan_in[{chain}]"
        where = f"scan_in[{chain}]"
        while True:
            stops = self.next_stops(net)
            if not stops:
                return flops, inverted, latches, f"ends after {where}: no scan input or scan_out follows"
            if len(stops) > 1:
                return flops, inverted, latches, f"forks after {where} into {len(stops)} branches"
            kind, target, step_inverted, step_latches = stops[0]
            inverted ^= step_inverted
            latches += step_latches
            if kind == "port":
                if target != chain:
                    return flops, inverted, latches, f"reaches scan_out[{target}] instead"
                return flops, inverted, latches, None
            cell, name, pins = self.instances[target]
            if name in claimed:
                return flops, inverted, latches, f"meets {name} a second time (chain {claimed[name]})"
            claimed[name] = chain
            flops.append(name)
            inverted = not inverted
            if "QN" not in pins:
                return flops, inverted, latches, f"ends at {name}, whose QN is open"
            net = pins["QN"]
            where = name


def failed(text):
    print(f"SCAN SHIFT FAIL: {text}")
    sys.exit(1)


def cell_models(work):
    """Two-state cell models and the SRAM models."""
    try:
        return two_state_models(work / "cells") + sorted((PROJECT / "tb/models").glob("*.v"))
    except FileNotFoundError as error:
        failed(str(error))


def build(netlist, work):
    """Verilator model of the shift bench, rebuilt only when its inputs change."""
    sources = cell_models(work) + [netlist, PROJECT / "tb/scan/scan_shift_tb.sv"]
    digest = hashlib.sha256()
    for source in sources:
        digest.update(source.read_bytes())
    binary = work / "obj/scan_shift"
    stamp = work / "obj/inputs.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"Model: {binary} is up to date")
        return binary

    # The bench runs a few thousand cycles once, so an unoptimized C++ build is faster overall.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "--top-module", "scan_shift_tb",
               "-j", str(THREADS), "--build-jobs", str(THREADS), "-Mdir", str(work / "obj"), "-o", "scan_shift",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + [str(s) for s in sources]
    start = time.time()
    log = work / "verilator.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        failed(f"Verilator ran past {BUILD_SECONDS} s, see {log}")
    if result.returncode != 0 or not binary.exists():
        print("".join(log.read_text().splitlines(keepends=True)[-20:]))
        failed(f"Verilator stopped with code {result.returncode}, see {log}")
    stamp.write_text(digest.hexdigest())
    print(f"Model: built in {time.time() - start:.0f} s")
    return binary


def bits_of(words, chain):
    """One chain's bit stream as an integer, cycle c at bit c."""
    value = 0
    for cycle, word in enumerate(words):
        value |= ((word >> chain) & 1) << cycle
    return value


def mismatches(sent, seen, cycles, delay, inverted):
    """Samples from cycle delay on that differ from the sent stream delayed by delay cycles."""
    count = cycles - delay
    mask = (1 << count) - 1
    expected = sent & mask
    if inverted:
        expected ^= mask
    return ((seen >> delay) ^ expected).bit_count()


def best_fit(sent, seen, cycles, longest):
    """The delay and inversion that the observed stream fits best, for the failure text."""
    best = (cycles, 0, False)
    for delay in range(1, longest + 1):
        count = cycles - delay
        wrong = mismatches(sent, seen, cycles, delay, False)
        best = min(best, (wrong / count, delay, False), (1 - wrong / count, delay, True))
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=PROJECT / "build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.netlist.is_file():
        failed(f"no netlist at {args.netlist}")
    args.work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Trace
    netlist = Netlist(args.netlist)
    scan_flops = {name for cell, name, pins in netlist.instances if SCAN_FLOP.match(cell)}
    claimed = {}
    chains = [netlist.trace(chain, claimed) for chain in range(CHAINS)]
    untraced = sorted(scan_flops - set(claimed))
    print(f"Trace: {len(scan_flops)} scan flip-flops, {len(claimed)} on the chains, {time.time() - start:.0f} s")

    # Shift
    longest = max([len(flops) for flops, *rest in chains] + [1])
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_file = args.work / "patterns.hex"
    sample_file = args.work / "samples.hex"
    pattern_file.write_text("".join(f"{word:04x}\n" for word in patterns))
    sample_file.unlink(missing_ok=True)
    binary = build(args.netlist.resolve(), args.work)
    try:
        result = subprocess.run([str(binary), f"+patterns={pattern_file}", f"+samples={sample_file}",
                                 f"+cycles={cycles}"], capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        failed(f"simulation ran past {RUN_SECONDS} s")
    lines = sample_file.read_text().split() if sample_file.exists() else []
    readable = len(lines) == cycles and all(re.fullmatch(r"[0-9a-f]{4}", line) for line in lines)
    if result.returncode != 0 or not readable:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        failed(f"simulation gave {len(lines)} valid samples of {cycles}")
    samples = [int(line, 16) for line in lines]

    # Compare
    faults = []
    for chain, (flops, inverted, latches, fault) in enumerate(chains):
        sent = bits_of(patterns, chain)
        seen = bits_of(samples, chain)
        figures = (f"chain {chain:2d}: {len(flops):5d} flip-flops, {latches} lockup latch{'es' if latches != 1 else ''}, "
                   f"{'inverting' if inverted else 'non-inverting'}")
        if fault:
            faults.append(f"chain {chain} trace")
            print(f"{figures}, trace {fault}: FAIL")
            continue
        wrong = mismatches(sent, seen, cycles, len(flops), inverted)
        if wrong:
            ratio, delay, fit_inverted = best_fit(sent, seen, cycles, longest)
            faults.append(f"chain {chain} shift")
            print(f"{figures}, {wrong} of {cycles - len(flops)} samples wrong; best fit delay {delay} "
                  f"{'inverting' if fit_inverted else 'non-inverting'} with {ratio:.1%} wrong: FAIL")
        else:
            print(f"{figures}, delay {len(flops)} cycles, {cycles - len(flops)} samples exact: pass")
    if untraced:
        faults.append(f"{len(untraced)} scan flip-flops on no chain")
        print(f"Scan flip-flops on no chain: {len(untraced)}, first {', '.join(untraced[:3])}")

    lengths = [len(flops) for flops, *rest in chains]
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    print(f"Lengths: {min(lengths)} to {max(lengths)}, spread {spread:.1%}, {time.time() - start:.0f} s in all")
    if faults:
        failed(", ".join(faults))
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {len(claimed)} of {len(scan_flops)} scan flip-flops, "
          f"each chain its traced length and inversion")


if __name__ == "__main__":
    main()
