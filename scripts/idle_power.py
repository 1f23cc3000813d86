#!/usr/bin/env python3
"""Idle against full-load standard-cell power of a netlist over the bench's workload run."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gate_cells import two_state_models

ROOT = Path(__file__).resolve().parent.parent
IDLE_LIMIT = 0.15
MIN_ANNOTATED = 0.90
BUILD_SECONDS = 2 * 3600
SIMULATION_SECONDS = 3600
STA_SECONDS = 3600
WINDOWS = ("full", "idle")
SAIF_SCOPE = "rustaq_rc_tb/dut"
EARLY_STOP = "run ended before its checks were done"

# Threshold flavours of the kit, by cell name suffix
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = (
    "AO_{vt}_TT_nldm_211120.lib.gz",
    "INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "OA_{vt}_TT_nldm_211120.lib.gz",
    "SEQ_{vt}_TT_nldm_220123.lib",
    "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
)


class CheckFailed(Exception):
    pass


def log(message):
    print(message, flush=True)


def require(path, what):
    if not Path(path).is_file():
        raise CheckFailed(f"{what} {path} is missing")
    return Path(path)


def run(command, log_file, seconds, cwd=None, env=None):
    start = time.monotonic()
    with open(log_file, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{Path(command[0]).name} timed out after {seconds} s, see {log_file}")
    return result.returncode, time.monotonic() - start


def tail(log_file, lines=15):
    return "\n".join(Path(log_file).read_text(errors="replace").splitlines()[-lines:])


# Cell models

def flavours_in(netlist_text):
    suffixes = set(re.findall(r"^\s*\w+_ASAP7_75t_(SL|R|L)\s", netlist_text, re.M))
    unknown = suffixes - FLAVOURS.keys()
    if unknown or not suffixes:
        raise CheckFailed(f"no ASAP7 cells of a known threshold flavour in the netlist ({sorted(unknown)})")
    return sorted(suffixes)


def liberty_files(platform, suffixes, macros):
    folder = platform / "lib" / "NLDM"
    files = []
    for suffix in suffixes:
        for group in LIBERTY_GROUPS:
            files.append(require(folder / ("asap7sc7p5t_" + group.format(vt=FLAVOURS[suffix])), "Liberty"))
    for macro in macros:
        files.append(require(folder / f"{macro}.lib", "macro Liberty"))
    return files


# Simulation model

def build_model(design, netlist, cell_models, work, jobs):
    bench = design["bench"]
    sources = [str(require(ROOT / "tb" / "power" / "power.vlt", "Verilator configuration"))]
    sources += [str(path) for path in cell_models]
    sources += [str(require(ROOT / "tb" / "models" / f"{macro}.v", "SRAM model")) for macro in design["macros"]]
    sources.append(str(netlist))
    sources += [str(require(ROOT / name, "bench file")) for name in bench["files"]]
    sources.append(str(require(ROOT / "tb" / "power" / "power_windows.sv", "window module")))

    folder = work / "model"
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", bench["timescale"],
               "--top-module", bench["top"], "-Mdir", str(folder), "-o", "bench", "-j", str(jobs)] + sources

    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "model.sha256"
    binary = folder / "bench"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        log("model    reused (same sources and options)")
        return binary

    stamp.unlink(missing_ok=True)
    shutil.rmtree(folder, ignore_errors=True)
    code, seconds = run(command, work / "model.log", BUILD_SECONDS)
    if code != 0 or not binary.is_file():
        raise CheckFailed(f"Verilator build failed ({code}), see {work / 'model.log'}\n{tail(work / 'model.log')}")
    stamp.write_text(digest.hexdigest())
    log(f"model    built in {seconds:.0f} s")
    return binary


def simulate(binary, window, work):
    saif = work / f"{window}_nets.saif"
    saif.unlink(missing_ok=True)
    log_file = work / f"{window}_sim.log"
    command = [str(binary), "+test=workload", f"+power_window={window}", f"+power_saif={saif}"]
    code, seconds = run(command, log_file, SIMULATION_SECONDS, cwd=ROOT)
    return check_run(window, log_file, saif, code) | {"seconds": seconds, "saif": saif}


def check_run(window, log_file, saif, code):
    text = log_file.read_text(errors="replace")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
    edges = dict(re.findall(rf"^POWER window {window} (start_ns|end_ns) ([\d.]+)$", text, re.M))
    verdict = re.search(r"^BENCH (PASS|FAIL)(.*)$", text, re.M)

    # The window module stops the run at the end of its window, before the bench's last checks.
    if not verdict or verdict.group(1) != "FAIL" or verdict.group(2).strip() != EARLY_STOP:
        found = verdict.group(0) if verdict else f"no BENCH line (exit code {code})"
        raise CheckFailed(f"{window} run: {found}, see {log_file}")
    for name in ("cycles_per_block", "idle_start_ns"):
        if name not in figures:
            raise CheckFailed(f"{window} run printed no FIGURE {name}, see {log_file}")
    if set(edges) != {"start_ns", "end_ns"}:
        raise CheckFailed(f"{window} run printed no window edges, see {log_file}")
    if not saif.is_file() or not saif.read_text(errors="replace").rstrip().endswith(")"):
        raise CheckFailed(f"{window} run wrote no complete activity file {saif}")

    # Window edges against the bench's own figures
    start = float(edges["start_ns"])
    end = float(edges["end_ns"]) - 0.001
    if window == "full":
        bench_edges = [(end, "idle_start_ns")]
    else:
        bench_edges = [(start, "idle_start_ns"), (end, "idle_end_ns")]
    for value, name in bench_edges:
        if name not in figures:
            raise CheckFailed(f"{window} run printed no FIGURE {name}, see {log_file}")
        if abs(value - float(figures[name])) > 0.0005:
            raise CheckFailed(f"{window} window edge {value:.3f} ns differs from the bench's {name} {figures[name]}")
    if end <= start:
        raise CheckFailed(f"{window} window is empty ({start:.3f} to {end:.3f} ns)")
    return {"start_ns": start, "end_ns": end, "close_ns": float(edges["end_ns"]),
            "cycles_per_block": figures["cycles_per_block"]}


# Activity of cell pins

def netlist_pins(netlist_text):
    """Ports of the top, and the net on every cell pin, from a flat netlist."""
    body = netlist_text.split("endmodule")[0]
    ports = set()
    pins = {}
    for statement in body.split(";"):
        statement = statement.strip()
        found = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if found:
            name = found.group(5).lstrip("\\")
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
            continue
        found = re.match(r"([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not found or found.group(1) in ("module", "wire", "assign"):
            continue
        instance = found.group(2).lstrip("\\")
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", found.group(3)):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [net.strip() for net in expression.strip("{}").split(",")]
                for index, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - index}]"] = net_name(net)
            elif expression:
                connections[pin] = net_name(expression)
        pins[instance] = connections
    return ports, pins


def net_name(expression):
    expression = expression.strip()
    return expression[1:].strip() if expression.startswith("\\") else expression


def read_net_saif(path, window_start_ps, window_end_ps):
    """Net activity under the bench's dut scope, with durations counted from the window's start.

    Verilator's SAIF counts time from zero and takes the value of each net when the dump opens
    as a transition from 0. Both are put right here; a net that stayed high over the whole window
    loses that transition, and a net that toggles and started high keeps one extra.
    """
    entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
    stack = []
    nets = {}
    timescale = None
    duration = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split()[1])
            elif text == "(NET":
                stack.append("NET")
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(TIMESCALE "):
                timescale = text[len("(TIMESCALE "):-1].strip()
            elif text.startswith("(DURATION "):
                duration = int(text[len("(DURATION "):-1])
            elif stack == ["rustaq_rc_tb", "dut", "NET"]:
                found = entry.match(line)
                if not found:
                    raise CheckFailed(f"{path}: line not understood: {text}")
                nets[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
    if timescale != "1ps":
        raise CheckFailed(f"{path}: timescale {timescale}, expected 1ps")
    if duration != window_end_ps:
        raise CheckFailed(f"{path}: duration {duration} ps, the window closed at {window_end_ps} ps")
    length = window_end_ps - window_start_ps
    for name, (high, toggles) in nets.items():
        if high >= length and toggles > 0:
            nets[name] = (high, toggles - 1)
    return nets, length


def write_pin_saif(path, nets, length, ports, pins):
    missing = set()
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {length})", "(INSTANCE rustaq_rc_tb", " (INSTANCE dut", "  (NET"]

    def activity(pin, net):
        high, toggles = nets[net]
        return f"({pin} (T0 {length - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"

    for port in sorted(ports):
        if port in nets:
            lines.append("   " + activity(port, port))
        else:
            missing.add(port)
    lines.append("  )")
    for instance, connections in pins.items():
        known = [(pin, net) for pin, net in connections.items() if net in nets]
        missing.update(net for net in connections.values() if net not in nets and not net[0].isdigit())
        if known:
            lines.append(f"  (INSTANCE {instance}")
            lines.append("   (NET")
            lines.extend("    " + activity(pin, net) for pin, net in known)
            lines.append("   )")
            lines.append("  )")
    lines += [" )", ")", ")"]
    Path(path).write_text("\n".join(lines) + "\n")
    return missing


# Power

def report_power(window, netlist, spef, liberty, saif, work):
    log_file = work / f"{window}_power.log"
    env = dict(os.environ, POWER_LIBERTY=" ".join(str(path) for path in liberty), POWER_NETLIST=str(netlist),
               POWER_SDC=str(ROOT / "constraints" / "func.sdc"), POWER_SPEF=str(spef or ""),
               POWER_SAIF=str(saif), POWER_SCOPE=SAIF_SCOPE)

    # The functional SDC holds test_mode and scan_en at 0 only when the flow's variable is unset
    env.pop("TEST_CONTROLS_FREE", None)
    command = ["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "idle_power.tcl")]
    code, seconds = run(command, log_file, STA_SECONDS, env=env)
    text = log_file.read_text(errors="replace")
    errors = re.findall(r"^Error.*$", text, re.M)
    if spef:
        errors += [line for line in re.findall(r"^Warning.*$", text, re.M) if spef.name in line]
    if code != 0 or errors:
        raise CheckFailed(f"{window} power run failed ({code}): {errors[:1]}, see {log_file}\n{tail(log_file)}")

    # OpenSTA leaves out the saif line when no pin is annotated
    found = re.search(r"^saif\s+(\d+)$", text, re.M)
    annotated = int(found.group(1)) if found else 0
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    rows = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        found = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if found:
            rows[name] = float(found.group(4))
    if not unannotated or len(rows) != 5:
        raise CheckFailed(f"{window} power report not understood, see {log_file}")
    pins = annotated + int(unannotated.group(1))
    return {"annotated": annotated, "pins": pins, "share": annotated / pins,
            "cell_mw": (rows["Total"] - rows["Macro"]) * 1e3, "clock_mw": rows["Clock"] * 1e3,
            "macro_mw": rows["Macro"] * 1e3, "seconds": seconds}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--spef", help="parasitics of the netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "idle_power"), help="folder for generated files")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of the Verilator build")
    args = parser.parse_args()

    try:
        for tool in ("verilator", "sta"):
            if not shutil.which(tool):
                raise CheckFailed(f"{tool} is not on PATH")
        netlist = require(Path(args.netlist).resolve(), "netlist")
        spef = require(Path(args.spef).resolve(), "SPEF") if args.spef else None
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        design = json.loads((ROOT / "design.json").read_text())
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
        netlist_text = netlist.read_text()

        # Models and libraries
        suffixes = flavours_in(netlist_text)
        try:
            cell_models = two_state_models(work / "cells", suffixes)
        except FileNotFoundError as error:
            raise CheckFailed(str(error))
        liberty = liberty_files(platform, suffixes, design["macros"])
        log(f"netlist  {netlist}")
        log(f"spef     {spef or 'none, pin capacitance only'}")
        binary = build_model(design, netlist, cell_models, work, args.jobs)

        # Workload run, one simulation per window
        with ThreadPoolExecutor(len(WINDOWS)) as pool:
            runs = dict(zip(WINDOWS, pool.map(lambda window: simulate(binary, window, work), WINDOWS)))
        for window in WINDOWS:
            found = runs[window]
            log(f"window   {window} {found['start_ns']:.3f} to {found['end_ns']:.3f} ns, "
                f"simulated in {found['seconds']:.0f} s")
        log(f"bench    cycles_per_block {runs['full']['cycles_per_block']}")

        # Pin activity
        ports, pins = netlist_pins(netlist_text)
        for window in WINDOWS:
            found = runs[window]
            nets, length = read_net_saif(found["saif"], round(found["start_ns"] * 1000), round(found["close_ns"] * 1000))
            if not any(toggles for _, toggles in nets.values()):
                raise CheckFailed(f"{window} window has no activity")
            clock = nets.get("clk", (0, 0))[1]
            if clock == 0:
                raise CheckFailed(f"clk never toggles in the {window} window")
            found["pin_saif"] = work / f"{window}_pins.saif"
            missing = write_pin_saif(found["pin_saif"], nets, length, ports, pins)
            log(f"activity {window} {len(nets)} nets, clk {clock} edges, {len(missing)} nets of the netlist not traced")

        # Power of each window
        with ThreadPoolExecutor(len(WINDOWS)) as pool:
            powers = dict(zip(WINDOWS, pool.map(
                lambda window: report_power(window, netlist, spef, liberty, runs[window]["pin_saif"], work), WINDOWS)))
    except CheckFailed as error:
        log(f"IDLE POWER FAIL {error}")
        return 1

    failures = []
    for window in WINDOWS:
        found = powers[window]
        log(f"annotated {window} {found['share']:.4f} ({found['annotated']} of {found['pins']} pins)")
        if found["share"] < MIN_ANNOTATED:
            failures.append(f"{window} activity annotates {found['share']:.1%} of pins, below {MIN_ANNOTATED:.0%}")
        log(f"power    {window} standard cells {found['cell_mw']:.3f} mW (clock network {found['clock_mw']:.3f} mW), "
            f"macros {found['macro_mw']:.3f} mW left out, reported in {found['seconds']:.0f} s")
    full = powers["full"]["cell_mw"]
    idle = powers["idle"]["cell_mw"]
    if full <= 0:
        failures.append("full-load power is not positive")
    ratio = idle / full if full > 0 else float("inf")
    log(f"ratio    idle / full {ratio:.4f} (limit {IDLE_LIMIT})")
    if ratio > IDLE_LIMIT:
        failures.append(f"idle power is {ratio:.1%} of full load, above {IDLE_LIMIT:.0%}")
    if failures:
        log("IDLE POWER FAIL " + "; ".join(failures))
        return 1
    log(f"IDLE POWER PASS idle {idle:.3f} mW, full {full:.3f} mW, ratio {ratio:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
