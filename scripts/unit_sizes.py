#!/usr/bin/env python3
"""Table of cells, flip-flops and area per unit from the yosys stat of scripts/unit_sizes.tcl."""

import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^=== (.+) ===$")
CELL = re.compile(r"^\s+(\d+)\s+([\d.Ee+]+)\s+(\S+)$")


def unit_of(module):
    """Top-level instance that a uniquified module name belongs to."""
    if "$" not in module:
        return "(top)"
    path = module.split("$", 1)[1].split(".")
    return path[1] if len(path) > 1 else "(top)"


def main(stat_file):
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    module = None
    for line in open(stat_file):
        line = line.rstrip("\n")
        found = MODULE.match(line)
        if found:
            module = None if found.group(1) == "design hierarchy" else found.group(1)
            continue
        found = CELL.match(line)
        if not module or not found:
            continue
        count, cell_area, name = int(found.group(1)), float(found.group(2)), found.group(3)
        unit = unit_of(module)
        if name == "cells":
            cells[unit] += count
            area[unit] += cell_area
        elif name.startswith(("DFF", "SDF")):
            flops[unit] += count
    if not cells:
        sys.exit(f"{stat_file}: no module statistics found")
    print(f"{'unit':<14}{'cells':>9}{'flip-flops':>12}{'area um2':>11}")
    for unit in sorted(cells, key=lambda name: -cells[name]):
        print(f"{unit:<14}{cells[unit]:>9}{flops[unit]:>12}{area[unit]:>11.0f}")
    print(f"{'total':<14}{sum(cells.values()):>9}{sum(flops.values()):>12}{sum(area.values()):>11.0f}")


if __name__ == "__main__":
    main(sys.argv[1])
