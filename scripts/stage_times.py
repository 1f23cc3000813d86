#!/usr/bin/env python3
"""Wall time and peak memory of each flow step, from the logs of one flow variant."""

import argparse
import re
import sys
from pathlib import Path

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def seconds_text(seconds):
    seconds = round(seconds)
    hours, rest = divmod(seconds, 3600)
    minutes, seconds = divmod(rest, 60)
    return f"{hours} h {minutes:02d} min {seconds:02d} s" if hours else f"{minutes} min {seconds:02d} s"


def step_figures(log):
    """Sum of the log's timed commands and the largest peak, or None where none is timed"""
    total = 0.0
    peak = 0
    found = False
    for match in ELAPSED.finditer(log.read_text(errors="replace")):
        hours, minutes, seconds, kilobytes = match.groups()
        total += int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
        peak = max(peak, int(kilobytes))
        found = True
    return (total, peak) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=Path, help="the variant's log folder, e.g. build/rustaq_rc/logs/asap7/rustaq_rc/base")
    arguments = parser.parse_args()

    logs = sorted((path for path in arguments.logs.glob("*.log") if not path.name.endswith(".tmp.log")),
                  key=lambda path: path.stat().st_mtime)
    if not logs:
        sys.exit(f"no logs in {arguments.logs}")
    untimed = []
    total = 0.0
    overall_peak = 0
    print(f"{'Step':<32} {'Wall time':>18} {'Peak (GB)':>10}")
    for log in logs:
        figures = step_figures(log)
        if figures is None:
            untimed.append(log.name)
            print(f"{log.stem:<32} {'no timing line':>18} {'':>10}")
            continue
        seconds, kilobytes = figures
        total += seconds
        overall_peak = max(overall_peak, kilobytes)
        print(f"{log.stem:<32} {seconds_text(seconds):>18} {kilobytes / 1048576:>10.1f}")
    print(f"{'All timed steps':<32} {seconds_text(total):>18} {overall_peak / 1048576:>10.1f}")
    if untimed:
        print(f"{len(untimed)} logs without a timing line: {' '.join(untimed)}")


if __name__ == "__main__":
    main()
