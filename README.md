Rustaq-RC
=========

Rustaq-RC is the screen-content analysis and rate-control block of a
cloud-gaming video encoder. It takes 8x8 blocks of 10-bit 4:4:4 YCbCr at
four pixels a cycle, hashes each block against the previous frame,
estimates palette and transform costs, picks skip, palette or transform
with a QP for every block, and keeps up to sixteen game sessions within
their slice budgets. It is one flat ASAP7 block, `rustaq_rc`, at 1.05 GHz
with nine SRAM macros.

![Routed design, units in color, SRAMs in grey (run r08)](runs/r08_routed.png)

Status
------

The base revision is placed, clock-tree built and detailed-routed with no
router violation (run r08, a clean checkout of 84b1aa1 for the stages
through routing), and is not signed off. Sign-off was run on the routed
database before the ECO (every check; the figures below): lock, design,
bench, coverage, mutants, gatesim, size, equiv, structure, crossings,
placement, macros, routing, parasitics, corners, power, sdc, constrained,
exceptions and goals pass. Setup, hold, clock skew at the port
registers, clock slew, supply connection of the repair cells, port
buffers on the scan inputs, the RTL comparison and IR fail, and DRC and
LVS could not run without a GDS. Each miss stands in `signoff/pending`.
The scripted ECO was still routing at the end of the session, so no GDS,
final sign-off or `runs/signoff.csv` exists yet. The respin trial has
not been run.

RTL freeze
----------

The RTL is frozen at commit the commit that carries this README: `rtl/` has not changed since
6ecf333, and every run from r06 on is built from it. From here an RTL
change needs a reason from a report, a review or a failing test, written
in its commit message. The first such change is already known: the idle
power check fails because the rate controller's block path has no unit
clock gate, which the specification gives it (`runs/own_checks.rst`).

Targets and results
-------------------

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS | no negative slack | -26.4 ps, 2 endpoints (routed, before the ECO) | r08 |
| Hold at FF, func / shift | no negative slack | -56.3 ps / -200 ps (routed, before the ECO) | r08 |
| Detailed route | no violation | 0 after 7 passes, 2 h 25 min, 35.8 GB | r08 |
| Throughput | 16 cycles per block | 16 | bench `workload` |
| Decision latency | at most 31 cycles | 28 | bench `workload` |
| Port-register clock spread | 5% of the period (47.6 ps) | 84.9 ps at SS | r08 |
| Idle standard-cell power | at most 15% of full load | 24.5% (clock-tree netlist) | `runs/own_checks.rst` |
| Static IR drop | at most 2% per rail | not counted (repair cells unconnected) | r08 |
| Spare cells | 2% of cell area, 25 um reach | 104 groups, 2.96% at placement, worst reach 20.1 um | r08 |
| Scan | 16 chains within 5% | 1,059 to 1,060 (r06); scan shift passes on every chain | r06 |
| SLVT share | at most 25% | 0% | r06 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | 7264f97 |
| Coverage | 90% of lines and branches | 99.6% / 98.6% | 7264f97 |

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
| `make cts`, `make route` | clock trees with timing repair, then global and detailed routing with fill cells |
| `make eco` | the timing ECO on the routed database (extraction, then repair and incremental routing only where setup at SS or hold at FF fails) |
| `make final`, `make views` | final report and GDS, then the hand-off views in `build/rustaq_rc/views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, spare-cell map) |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/rustaq_rc.toml` and the project's own checks (`make own-checks`: floorplan, scan, spare and SLVT targets on the final layout, scan shift, four-state reset run, idle power); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
