Rustaq-RC
=========

Rustaq-RC is the screen-content analysis and rate-control block of a
cloud-gaming video encoder. It takes 8x8 blocks of 10-bit 4:4:4 YCbCr at
four pixels a cycle, hashes each block against the previous frame,
estimates palette and transform costs, picks skip, palette or transform
with a QP for every block, and keeps up to sixteen game sessions within
their slice budgets. It is one flat ASAP7 block, `rustaq_rc`, at 1.05 GHz
with nine SRAM macros.

![Placed design, units in color (run r04)](runs/r04_placed.png)

Status
------

The base revision is implemented through placement and is not signed
off. The specification, reference model, RTL of every unit, testbench,
constraints for both modes and the flow through detailed placement with
timing repair are in place; `signoff run --only lock,design,bench,mutants`
and `signoff run --early` on the placed database pass, and so does every
check of `make ci`. The clock-tree, routing and final stages of the flow
exist. A first trial on an older RTL (run r05) reached global routing with
no overflow; the clock tree of the current RTL (run r06) ends at -1.04 ps
of setup at SS and -0.07 ps of hold at FF with placement parasitics, but
the clock is far from balanced (513 ps of skew, the SRAM read clocks the
latest). Its global route has no overflow but loses setup to -36.4 ps at
SS; no detailed route of the current RTL exists.

Open: the clock tree and routing of the current RTL, GDS, the full sign-off
run in both modes and the project's own scripts (scan shift simulation,
four-state simulation, SLVT share, idle power, spares, chain balance),
RTL freeze, and the whole metal-only respin (B stepping). RTL freeze is not
declared. The figures below come from commit 1623770 unless the row names
another; `runs/README.rst` lists every run.

The design places about 93,000 instances against the planned 50,000,
because the transform and the per-session rate-control state are larger
than the plan assumed; `NUM_QP` is 3, the allowed value nearest that size
(run r01). The idle power, IR drop, hold at FF and every routed figure are
not measured yet.

Targets and results
-------------------

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, setup | 952 ps, no negative slack | placed, ideal clocks: WNS -2.0 ps, TNS -0.007 ns | r04 |
| Placement trial target | WNS no worse than -48 ps | -2.0 ps | r04 |
| Hold at FF | no negative slack | after the clock tree, placement parasitics: -0.07 ps (setup at SS -1.04 ps); not routed | r06 |
| Throughput | 16 cycles per block | 16.0 (`bench_cycles_per_block`) | bench `workload`, 1623770 |
| Decision latency | at most 31 cycles | 28 (`bench_decision_latency_cycles`) | bench `workload`, 1623770 |
| Outline | 1.6:1, 54% starting utilization | 231.9 x 144.7 um (1.603), 54.2% | r04, `make check-floorplan` |
| Pin sides, macro placement | as planned | 77 of 77 floorplan checks pass | r04, `make check-floorplan` |
| Signal routing layers | M2 to M7 | global route on M2 to M7 only (M7 0.19% used), no overflow; no detailed route yet | r06 |
| SLVT share | at most 25% of cells | 0% at placement (5.4% LVT) | r04 |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Static IR drop | at most 2% per rail | not measured | |
| Spare cells | 2% of cell area, every instance within 25 um | 77 groups, 288.5 um2 (2.19%), worst reach 19.7 um after placement | r04 |
| Scan | 16 chains within 5% | 16 chains of 1,059 to 1,060 flip-flops (0.1%) | r04 |
| Size | about 50,000 placed instances | 92,640 | r04 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 1623770 |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.6% of branches | f2768bb |

Using the repository
--------------------

The project needs these tools, all installed on the ASAP7 flow machine:
`signoff` (the sign-off command, which judges every result),
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command that `.ci/run` calls): model tests, case files, `signoff run --only lock,design,bench,mutants`, then the flow through global placement with its own checks and `signoff run --early` |
| `make synth`, `make floorplan`, `make place` | flow stages through placement, each saved under `build/rustaq_rc/results` and rerun only when its inputs change |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and GDS (not yet run to the end) |
| `make signoff` | the whole flow, then `signoff run signoff/rustaq_rc.toml` |
| `make cases` | rewrites `tests/cases` from the reference model |
| `make unit-sizes` | cells, flip-flops and area of each unit (Yosys, ASAP7 RVT at SS) |

`build/` is scratch; nothing in it is committed.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and registers (`interface.rst`), integration notes (`integration.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; top `rustaq_rc.sv` |
| `model/` | bit-accurate reference model and the case generator |
| `tb/` | self-checking testbench and the SRAM behavioural models |
| `tests/` | model tests and the generated cases that the bench replays |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, spares, scan and placement scripts for OpenROAD-flow-scripts |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |
