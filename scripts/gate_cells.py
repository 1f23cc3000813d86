"""Cell models for simulations of a gate-level netlist."""

import os
import re
import shutil
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
STDCELL = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
SEQUENTIAL_CELLS = PROJECT / "tb/scan/sequential_cells.sv"
FLAVOURS = ("R", "L", "SL")


def flavour_copies(sources, folder, flavours=FLAVOURS):
    """Copies of RVT models renamed for each threshold flavour, in an emptied folder."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    files = []
    for source in sources:
        text = source.read_text()
        for flavour in flavours:
            target = folder / f"{source.stem}_{flavour}{source.suffix}"
            target.write_text(text if flavour == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(target)
    return files


def four_state_models(folder, flavours=FLAVOURS):
    """The kit's own models, for Icarus."""
    sources = sorted(STDCELL.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        raise FileNotFoundError(f"cell models missing in {STDCELL}")
    return flavour_copies(sources, folder, flavours)


def two_state_models(folder, flavours=FLAVOURS):
    """The kit's combinational models beside the project's sequential ones, for Verilator.

    Verilator evaluates the kit's sequential UDP tables without nonblocking semantics, so data
    can pass several flip-flops on one clock edge.
    """
    sources = sorted(path for path in STDCELL.glob("asap7sc7p5t_*_RVT_*.v") if "_SEQ_" not in path.name)
    if len(sources) < 4:
        raise FileNotFoundError(f"combinational cell models missing in {STDCELL}")
    if not SEQUENTIAL_CELLS.is_file():
        raise FileNotFoundError(f"sequential cell models {SEQUENTIAL_CELLS} missing")
    return flavour_copies(sources + [SEQUENTIAL_CELLS], folder, flavours)
