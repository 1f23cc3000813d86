Rustaq-RC
=========

Rustaq-RC is the screen-content analysis and rate-control block of a
cloud-gaming video encoder. It takes 8x8 blocks of 10-bit 4:4:4 YCbCr at
four pixels a cycle, hashes each block against the previous frame,
estimates palette and transform costs, picks skip, palette or transform
with a QP for every block, and keeps up to sixteen game sessions within
their slice budgets. It is one flat ASAP7 block, `rustaq_rc`, at 1.05 GHz
with nine SRAM macros.

![Final layout of run r09 from its GDS, SRAMs in white along the edges](runs/r09_final.png)

Status
------

The base revision has a GDS and has been through the whole sign-off in
both modes at SS, TT and FF (run r09, `runs/r09_final.rst`), and is not
signed off. Its stages through detailed routing were built from a clean
checkout of b5c4a7d (RTL of 6ecf333), and the final layout is the routed
database with its supplies connected: the timing and clock ECO of 07be2f1
was stopped because its detailed route did not converge. Twenty checks
pass, among them DRC, LVS, the supply grid, equivalence, gate-level
simulation and crossings, and `runs/signoff.csv` holds the run's figures.
Setup and hold in both modes, port-register clock spread, clock-pin slew,
port buffers on the scan ports, IR drop and the RTL register comparison
fail, each as a row of `signoff/pending`. Of the project's own checks,
only idle power fails.

The ECO stage (`flow/eco.tcl`) mends every one of the timing and clock
misses on placement parasitics, but its detailed route read guides for
every net and counted over a million violations in its first pass. Until
that is solved, `make final ECO_SCRIPT=flow/eco_supplies.tcl` rebuilds
r09's final layout. Main also carries changes made after r09 that have
not been through the flow: synthesis that keeps the RTL's register names
(af8aa1f) and the rate controller's clock gate (0832128). The respin
trial (`runs/respin_trial.rst`) ran on r09's clock-tree database; on the
routed database it has not run to the end.

RTL freeze
----------

The RTL was frozen at b5c4a7d with `rtl/` as of 6ecf333, and every run
from r06 to r09 is built from it. Since then an RTL change needs a reason
from a report, a review or a failing test, written in its commit message.
The first is 0832128, a unit clock gate on the rate controller, because
the idle power check failed at 24.5% of full load.

Targets and results
-------------------

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS | no negative slack | -26.4 ps, 2 endpoints | r09 sign-off |
| Hold in func | no negative slack | -56.3 ps at FF, 28 endpoints | r09 sign-off |
| Hold in shift | no negative slack | -311 ps at SS, -200 ps at FF, about 750 endpoints | r09 sign-off |
| Detailed route | no violation | 0 after 7 passes, 2 h 18 min, 35.9 GB | r09 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 72 of 360 windows) | r09 sign-off |
| Throughput | 16 cycles per block | 16 | bench `workload` |
| Decision latency | at most 31 cycles | 28 | bench `workload` |
| Port-register clock spread | 5% of the period (47.6 ps) | 84.9 ps at SS | r09 sign-off |
| Clock-pin slew | 60 ps at TT | 74.3 ps on 20 pins | r09 sign-off |
| Idle standard-cell power | at most 15% of full load | 24.0% (8.249 of 34.439 mW) | r09 own check |
| Static IR drop | at most 2% per rail | 8.48% VDD, 8.18% VSS | r09 sign-off |
| Spare cells | 2% of cell area, 25 um reach | 2.60%, worst reach 16.6 um | r09 own check |
| Scan | 16 chains within 5% | 1,063 to 1,064; scan shift passes on every chain | r09 own check |
| SLVT share | at most 25% | 0% | r09 own check |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 (survivors 9, 24, 27), pass | r09 sign-off (bench of 07be2f1) |
| Coverage | 90% of lines and branches | 99.6% / 98.6% | r09 sign-off |

Using the repository
--------------------

The project needs these tools, all installed on the ASAP7 flow machine:
`signoff` (the sign-off command, which judges every result),
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
KLayout, Verilator 5, Icarus Verilog and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command that `.ci/run` calls): model tests, case files, `signoff run --only lock,design,bench,coverage,mutants`, then the flow through global placement with its own checks and `signoff run --early` |
| `make synth`, `make floorplan`, `make place` | flow stages through placement, each saved under `build/rustaq_rc/results` and rerun only when the content of its inputs changes |
| `make cts` | the clock trees, then on placement estimates the SRAM clock buffers, port-register balance, `ring_clk` delay line, port buffers and setup and hold repair in both modes (`flow/clock_repair.tcl`) |
| `make route` | global and detailed routing with fill cells |
| `make eco` | the timing and clock ECO on the routed database: extraction in a process of its own (`flow/extract.tcl`), then `flow/eco.tcl` (port-register balance, `ring_clk` delay line, clock slew and port buffers again on extracted arrivals, setup and hold repair in both modes, incremental global and detailed routing of the changed nets, fillers); `ECO_SCRIPT=flow/eco_supplies.tcl` only connects the supplies |
| `make final`, `make views` | final report and GDS, then the hand-off views in `build/rustaq_rc/views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, spare-cell map) |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/rustaq_rc.toml` and the project's own checks (`make own-checks`: floorplan, scan, spare and SLVT targets on the final layout, scan shift, four-state reset run, idle power); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make respin-trial` | both late changes from spare cells on a copy of a base database (`TRIAL_DATABASE`, the routed one by default), as a scratch trial |
| `make cases` | rewrites `tests/cases` from the reference model |
| `make unit-sizes` | cells, flip-flops and area of each unit (Yosys, ASAP7 RVT at SS) |

`build/` is scratch; nothing in it is committed. A whole `make signoff`
takes about three hours on 8 threads and needs about 35 GB of memory for
detailed routing.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and registers (`interface.rst`), integration notes (`integration.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; top `rustaq_rc.sv` |
| `model/` | bit-accurate reference model and the case generator |
| `tb/` | self-checking testbench, the SRAM behavioural models, the gate-level scan and reset benches, the power-window module |
| `tests/` | model tests and the generated cases that the bench replays |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, scan, floorplan, power grid, spares, placement, clock, routing, ECO and view scripts for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks, CI, pictures and helpers |
| `signoff/` | sign-off configuration, the specification's limits and the open items (`pending`) |
| `eco/` | the scratch respin trial on the base database |
| `runs/` | run table, run records and the sign-off figures |
