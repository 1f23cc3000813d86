Rustaq-RC
=========

Rustaq-RC is the screen-content analysis and rate-control block of a
cloud-gaming video encoder. It takes 8x8 blocks of 10-bit 4:4:4 YCbCr at
four pixels a cycle, hashes each block against the previous frame,
estimates palette and transform costs, picks skip, palette or transform
with a QP for every block, and keeps up to sixteen game sessions within
their slice budgets. It is one flat ASAP7 block, `rustaq_rc`, at 1.05 GHz
with nine SRAM macros.

![Final layout of run r14 from its GDS, SRAMs in white along the edges](runs/r14_final.png)

Status
------

The base revision is signed off: run r14 (`runs/r14_fourth_eco_round.rst`)
gave SIGNOFF PASS, 28 checks passing in both modes at SS, TT and FF, and
`runs/signoff.csv` holds its figures. Its layout is r10's routed database
(a clean build of a36432b through detailed routing) after four rounds of
the ECO on the routed database, made by the ECO of 11b7b3f (run r11),
b752be8 (r12), ead0d53 (r13) and 3347b15 (r14), then `make signoff
SIGNOFF_ARGS=--record` and, with the emptied pending list removed,
`signoff run signoff/rustaq_rc.toml -j 8 --record`. Setup has +5.5 ps at
SS and hold +0.3 ps at FF (`dec_ready` to `u_output.dec_taken`); the
clock-pin slew is 56.5 ps at TT and the port-register spread 41.0 ps at
SS. The rows now in `signoff/pending` are r16's, not r14's.

What is still open is that `make signoff` from a clean checkout has not
been shown to rebuild a signed-off layout. Rounds 1 to 3 of r14 were made
by earlier versions of `flow/eco.tcl`, so the committed ECO run from
r10's routed database gives another layout. Run r15
(`runs/r15_clean_rebuild.rst`) stopped in the first ECO round on
DRT-1231; those pins are now listed in `flow/eco_access_pins.txt`
(41af937). Run r16 (`runs/r16_clean_rebuild.rst`), a clean start of
d9aa1dd with 41af937's ECO on the pinned 12 threads, gave the same
databases as r10 and r15 through `5_route.odb` and, with its build cache
outliving three stops, routed all four ECO rounds clean (round 4 ended
at setup +5.5 ps and hold -0.5 ps on the ECO's extraction). Its final
stage, views and sign-off then ran (a825939): SIGNOFF FAIL with 27
checks passing and one failing, clock-pin slew at TT, 75.6 ps against
60 ps on six port registers (`u_reset.main_stages[1]`,
`u_output.wb_read[3:0]`, `u_output.wb_valid`). Every other figure was
within a few tenths of a ps of r14's: setup +5.5 ps at SS, hold +0.1 ps
at FF in both modes (`dec_ready` to `u_output.dec_taken`), port spread
32.8 ps at SS, IR drop 1.10 % / 1.09 %, and the own checks passed. The
cause is that `flow/eco.tcl` leaves port registers out of its slew
repair (since r12), while r14's first round, made by r11's version, had
buffered them. A fifth ECO round (`flow/eco_port_slew.tcl`, 9da57a6 and
5632efb) now puts such registers onto a buffer halfway along their wire;
r16 went on with it from round 4's database (22:48 to 01:35, 31 nets,
2 h 21 min of detailed routing, clean) and its final stage wrote the
GDS at 01:54. `signoff run --only clocks,slack` on that layout
(5632efb's flow) then failed hold at FF by 0.3 ps in both modes on
`dec_ready` to `u_output.dec_taken`, the input path whose hold repair
stops within its margin in every round (+0.1 ps after round 4, +0.3 ps
in r14); it is listed in `signoff/pending`. Setup and every other slack
item passed (setup +5.6 ps at SS). The clocks check had not finished when this was committed;
its TT timing run read the worst register clock pin at 56.8 ps
(`u_hasher.port_valid`), none over 60 ps, and `u_output.wb_valid` 34.4 ps
after the mean at SS (limit 47.6 ps). The full sign-off and own checks of
round 5's layout were still running at the stop and are not recorded.
r13 (`runs/r13_third_eco_round.rst`)
had missed hold at FF by 2.4 ps because with SS and FF loaded together
the flow's port budgets counted from a register 8.3 ps after the FF mean.
The ECO now moves each budget to the judging corner's mean.

The static drop is read with the supply fed at the bump sites on the
M9 straps (`scripts/bump_sites.py`), each bump a 16 um pad over the
straps of its rail. On r14's layout that reads 1.10% on VDD and 1.09% on
VSS (r14 sign-off; r13 read the same with `signoff run --only ir`). The earlier model, one feed
point a bump, had read VSS at 2.18% at the west-edge SRAMs in r10, r12
and r13, since the whole current of a bump then entered the thin M9 at
one spot. The pad width is a requirement on the chip's bump array
(`doc/integration.rst`).

The respin trial (`runs/respin_trial.rst`) has made both late changes on
r14's signed-off database as a scratch ECO: change 1 takes four spare
gates and change 2 a spare flip-flop and nine gates, on an existing
ungated `ring_clk` leaf and scan chain, cutting four tie nets. The 32
changed nets routed without a violation or a new M1 shape, and on
extracted wires the mode select keeps 280.5 ps at SS (378.2 ps before
the change). The trial is not the respin: it has no RTL patch, no
equivalence run and no sign-off.

RTL freeze
----------

The RTL was frozen at b5c4a7d with `rtl/` as of 6ecf333, and every run
from r06 to r09 is built from it. Since then an RTL change needs a reason
from a report, a review or a failing test, written in its commit message.
The first is 0832128, a unit clock gate on the rate controller, because
the idle power check failed at 24.5% of full load. Run r10 is built from
it and read 9.45%.

Targets and results
-------------------

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS | no negative slack | +5.5 ps | r14 sign-off |
| Hold in func | no negative slack | +0.3 ps at FF | r14 sign-off |
| Hold in shift | no negative slack | +7.9 ps at SS, +8.4 ps at TT, +0.3 ps at FF | r14 sign-off |
| Detailed route | no violation | 0 (r10: 7 passes, 1 h 55 min on 13 threads, 42.3 GB; r14's ECO round: 5 passes, 1 h 1 min on 12 threads, 44.2 GB) | r14 sign-off routing check |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 72 of 360 windows) | r14 sign-off |
| Throughput | 16 cycles per block | 16 | r14 sign-off, bench `workload` |
| Decision latency | at most 31 cycles | 28 | r14 sign-off, bench `workload` |
| Port-register clock spread | 5% of the period (47.6 ps) | 41.0 ps at SS | r14 sign-off |
| Clock-pin slew | 60 ps at TT | 56.5 ps | r14 sign-off |
| Idle standard-cell power | at most 15% of full load | 9.49% (3.280 of 34.574 mW) | r14 own check |
| Static IR drop | at most 2% per rail | 1.10% VDD, 1.09% VSS, with 16 um bump pads (r13 with one point a bump: 1.48% and 2.18%) | r14 sign-off |
| Spare cells | 2% of cell area, 25 um reach | 2.60%, worst reach 16.6 um | r14 own check |
| Scan | 16 chains within 5% | 1,062 to 1,063; scan shift passes on every chain | r14 own check |
| SLVT share | at most 25% | 0% | r14 own check |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 (survivors 8, 13, 25), control 20 of 20, pass; seed 2 draws 23 of 30 (`tb/README.rst`) | r14 sign-off |
| Coverage | 90% of lines and branches | 99.6% / 98.6% | r14 sign-off |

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
| `make eco` | the timing and clock ECO on the routed database in four rounds, each on the routed result of the one before: extraction in a process of its own (`flow/extract.tcl`, with the platform's via resistance), then `flow/eco.tcl`, which judges every edit on that extraction: port budgets moved to the judging corner's mean arrival, register clock pins over the slew bar onto buffers of their own (not in rounds 3 and 4, and never port registers), setup by sizing, hold in `func` and in `shift` (scan inputs and clock crossings included), then legalization with unchanged cells locked, incremental global and detailed routing of the changed nets, fillers; then a fifth round, `flow/eco_port_slew.tcl`, which puts port registers over the slew bar onto a buffer halfway along their wire where that keeps them within 40 ps of the mean, and repairs hold and routes in the same way; `ECO_DRY_RUN=1` stops before detailed routing, `ECO_SCRIPT=flow/eco_supplies.tcl` only connects the supplies |
| `make final`, `make views` | final report and GDS, then the hand-off views in `build/rustaq_rc/views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, spare-cell map) |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/rustaq_rc.toml` and the project's own checks (`make own-checks`: floorplan, scan, spare and SLVT targets on the final layout, scan shift, four-state reset run, idle power); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make respin-trial` | both late changes from spare cells on a copy of a base database (`TRIAL_DATABASE`, the routed one by default), as a scratch trial; `TRIAL_DETAILED_ROUTE=0` stops a routed trial at global routing and times it on global-route estimates |
| `make cases` | rewrites `tests/cases` from the reference model |
| `make unit-sizes` | cells, flip-flops and area of each unit (Yosys, ASAP7 RVT at SS) |

`build/` is scratch; nothing in it is committed. `make` runs every stage
on 12 threads (`NUM_CORES`, pinned since a run repeats exactly only at one
thread count, and the most that 47 GB holds in detailed routing). Before
that pin, r10 ran to the clock tree on 8 threads and routed on 13, and
r14's ECO rounds ran on 12. A whole `make signoff` takes about eight hours:
40 minutes to the clock tree, about 2 h of detailed routing (1 h 55 min and
42 GB on 13 threads in r10), up to four hours for the ECO (about an hour a
round and up to 44 GB in r12 to r14; a round may run three times on
DRT-1231, though round 1 now routes anew the nets of the pins that r11
and r15 met; and one that changes nothing skips detailed routing), and 35
minutes for the final report, the views and sign-off. That is on the
machine of r10 to r15; on r16's, which gave the same databases, every
stage took 1.5 to 2.3 times as long (5 h 21 min to the routed database,
detailed routing 3 h 58 min, then 2 h 44 min for ECO round 1 and about
2 h 20 min for round 2, 3 h 1 min for round 3 and 2 h 34 min for
round 4), so a whole run there takes about sixteen hours. Nothing else should share the machine with either detailed route.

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
| `signoff/` | sign-off configuration and the specification's limits; open items go in `signoff/pending`, which r14 left without a row |
| `eco/` | the scratch respin trial on the base database |
| `runs/` | run table, run records and the sign-off figures |
