Rustaq-RC
=========

Rustaq-RC is the screen-content analysis and rate-control block of a
cloud-gaming video encoder. It takes 8x8 blocks of 10-bit 4:4:4 YCbCr at
four pixels a cycle, hashes each block against the previous frame,
estimates palette and transform costs, picks skip, palette or transform
with a QP for every block, and keeps up to sixteen game sessions within
their slice budgets. It is one flat ASAP7 block, `rustaq_rc`, at 1.05 GHz
with nine SRAM macros.

![Run r24's routed layout with each unit's cells in its own color and the clock tree in black](runs/r24_route_units.png)

The picture is drawn from run r24's routed database (before its ECO
rounds) by `scripts/placement_picture.py --clock`.
Colors: input red, hasher green, palette yellow, transform blue, levels
orange, mode purple, rate control cyan, output magenta, ring maroon, spare
groups brown, SRAMs dark grey, and combinational cells that flat synthesis
left without a unit name light grey. Black dots are clock buffers and
gates, joined by lines to their drivers (the leaf nets to the registers
are left out).

Status
------

The base revision `rustaq_rc` is signed off on run r24's layout, which
implements the RTL of this commit: `signoff run signoff/rustaq_rc.toml
--record` gave SIGNOFF PASS, 28 checks passing in both modes at SS, TT
and FF, with setup +9.1 ps at SS and hold +10.6 ps at FF, and the
project's own checks passed on that layout, idle power included
(below). r24 was restarted
between stages with later files, and its ECO round 1 ran with the region
check of 2b589f2, so `make signoff` of this commit has not been shown to
give r24's layout again. The metal-only respin `rustaq_rc_b` is not
signed off: it has not been built on r24's layout yet. Release 1.0 has
not been declared. r16's layout, signed off before, implements the RTL
as it stood before 3610bfe.

Changes since r16's sign-off, all in r24's layout:

- Rate control (3610bfe). A block that started while the block before it
  still waited for its QP overwrote the QP front, so two blocks got one
  QP and every later block took the QP of the block after it (seen at
  `NUM_QP` = 6 with bits beats at one phase of the block time). A block
  start now waits in a start register, with its activity, until the
  front is free. A row start that followed a row-end write of the same
  entry by the session's previous block (a one-row frame after another)
  read the word before that write; it now takes offset zero without a
  read, as the written word gives. The bench's `feedback_burst` run
  carries the first case at `NUM_QP` = 3, `make bench-num-qp6` runs it at
  `NUM_QP` = 6, and `row_end` carries the second; each failed on the RTL
  before 3610bfe. Synthesis grows by 78.9 um2 (0.5%, r24).
- Hand-off constraints. `make views` writes an SDC for each mode and
  corner that loads on its own: port budgets resolved to plain delays
  from the clock port, on the late and early arrivals of the register
  that sign-off's budgets count from, case analysis fixed, no sourced
  library and no environment switch, and reads each one alone in OpenSTA
  (`doc/integration.rst`, Constraint views). It has run on r24's final
  layout (base only) and earlier on its routed database and a clock-tree
  database (`runs/own_checks.rst`).
- The interface document and the specification state the feedback rate,
  overshoot spacing, decision latency under a backlog, back-pressure
  limits, timing figures for a host and the rules that were missing.

Base at this commit: run r24 (`runs/r24_rate_fixes.rst`), `make signoff`
from an empty `build/` on this machine (15 cores, 47 GB), started at
3610bfe and restarted between stages with the files of fc119ef,
2b589f2, 0747a9a and be1b644 as the record lists; the sign-off and the
stages after ECO round 2 ran with be1b644. It reached the routed database
in 2 h 30 min with 0 global-route overflow and 0 detailed-route
violations (1 h 44 min at a peak of 33.8 GB). ECO round 1 ended clean
after three region-check passes (11, 3 and 0 new corner markers), once
the ECO no longer routed anew three scan-enable nets that an earlier
placement had needed (2b589f2). Round 2 met single-net markers that
`drt::check_drc` reports only with the region's box, which no route can
clear; the region check now keeps only markers that a box centered on
them confirms (4c17290), and round 2 then ended clean in two passes.
Rounds 3 to 5 changed nothing. Sign-off's routing check, which runs the
router's checker over the whole design, found no marker. The views stage
wrote the stand-alone SDC views from the final layout and read each
alone. `runs/signoff.csv` holds r24's base figures.

r16, the signed-off layout of the earlier RTL. Run r16 (`runs/r16_clean_rebuild.rst`) is `make signoff
SIGNOFF_ARGS=--record` in a fresh clone on the pinned 12 threads: d9aa1dd
through detailed routing, the ECO rounds 1 to 4 of 41af937 and round 5 of
8fe5074. Its sign-off failed only on the two rows of `signoff/pending`,
which then covered nothing; with them removed, `signoff run
signoff/rustaq_rc.toml -j 8 --record` on the same files gave SIGNOFF
PASS, 28 checks passing in both modes at SS, TT and FF, and
`runs/signoff.csv` held its figures until r24. Setup has +5.6 ps at SS and hold
+5.2 ps at FF in both modes; the clock-pin slew is 56.8 ps at TT, the
port-register spread 34.4 ps at SS and the IR drop 1.10 % / 1.09 %. The
project's own checks passed on that layout. r16 is made with the files
of 8fe5074, which rebuild it; the present files give another layout.
`flow/eco_access_pins.txt` held that placement's three pins until
2b589f2.

Run r21 (`runs/r21_release_run.rst`) is
the first whole run of the changed flow, `make signoff` in a fresh clone
on an empty `build/`, started at 351ccff and restarted twice between
stages with later files (the routing stages with jemalloc from 4cfc62a,
the ECO stage from e79ad0b). It reached the routed database in 4 h 15 min
(r16: 5 h 21 min), with placement byte for byte as r16's, 0 global-route
overflow, and a detailed route of 2 h 31 min at a peak of 33.8 GB (r16:
3 h 58 min, 39.6 GB) whose 20 markers left after pass 3 went in one pass.
On its routed database the ECO's extraction read setup +4.9 ps at SS
and hold +10.0 ps at FF (port budgets at each corner's mean) before any
edit. ECO round 1 changed 31 nets (87 routed) and read +7.7 ps and
+9.9 ps after its route. Its region check first stopped on a name that
the round renames after writing its list (FLW-0951, fixed in 9de4e48),
then, run again, found 8 new corner-spacing markers against held nets and
started its second route. The second and third routes left 3 and then
1 new corner (8 before), and the stage stopped at FLW-0954 after the
third, its last, so r21 has no ECO output and no sign-off. The changes since r16:

- The die and core are given in `flow/config.mk` (6294c4c). The
  floorplan database comes out byte for byte as r16's, and the die reads
  35,247.6 um2 against the specification's 35,250.
- An ECO round routes only its changed nets, holding every other net's
  wire (r17, `runs/r17_eco_route.rst`): r16's round 5 routed again in 11
  minutes at 15.0 GB, against 2 h 12 min at 45.5 GB, with the other
  97,276 nets' wires unchanged. Its router can't see corner spacing
  against the held wires: a region check found 3 such markers in that
  rerun. Each ECO round now checks the region around its routed nets in
  a process of its own against its input, routes again the nets that a
  new marker names, and stops where markers remain (r20,
  `runs/r20_eco_drc.rst`). On r17's round 5 the second route cleared the
  3 markers but made 2 new M2 corners against other held nets, so that
  round would stop. Sign-off's routing check runs the router's checker
  over the whole design and allows no marker, so such corners fail it.
- The tree stage now makes the fixes that r16's ECO rounds 2 to 5 made
  (r19, `runs/r19_preroute_closure.rst`, judged at the tree stage and
  global route on r16's placement, not routed): port-register clock-pin
  slew 23.5 ps at SS (r16's tree: 118.2 ps), hold +19.5 ps at FF in both
  modes (r16: +2.6 ps in `func`, -43.5 ps in `shift`), `clk`'s mean
  arrival at SS 481 ps (574 ps). Setup at global route reads -28.5 ps at
  SS (r16: -24.5 ps), to be closed by the routed ECO round, and the 30 ps
  hold margin costs about 10,000 delay cells (+6.8% cell area).

- Synthesis maps the hasher as a module of its own (r22), for the
  respin's equivalence; r21 was started before it and is flat.
- The stages that route run with jemalloc (4cfc62a). ECO rounds 2 to 4
  take their input as it is when the round before routed nothing, and a
  round that routed nothing skips its region check (eb17d13). The
  region check runs up to five passes, each routing again the last
  pass's nets with the held nets that its new markers name (00d7061,
  b525513); r24's round 1 ended clean in three.
- `make signoff` goes on to the respin (`make respin-signoff`, fa48999).

What the open work asks and is not done: the respin built on r24's
layout, its equivalence proved, its layout XOR passing, its views and
SIGNOFF PASS; and one `make signoff` of a single commit from an empty
`build/`, left alone, that gives both revisions again.

Respin. Both late changes are patches in `eco/rustaq_rc_b`, which `make
respin-tree` applies to a copy of the tree: the RTL and the interface
document (`10_rtl.patch`), and the model, cases and bench
(`20_verification.patch`). On the patched tree, `signoff run
signoff/rustaq_rc_b.toml --only lock,design,bench,coverage,mutants`
passes (aac77dd: bench 16 of 16 items, lines 99.6%, branches 98.6%,
mutants 29 of 30, 27 of 30 by the main bench alone). The new checks fail on the base
RTL, as they should. The physical change (`flow/respin.tcl`, r18,
`runs/r18_respin_eco.rst`) uses 14 spare cells and four tie nets on
r16's final database, with no cell added, removed or moved, and the flag
flip-flop on an ungated `ring_clk` leaf and scan chain 13. On its dry run
(changed nets on global-route estimates) the mode select keeps 269.3 ps
of setup at SS. The route of the changed nets (r18's
second part) puts every pin's V1 via back where the base has it, so M1
and every layer below match the base exactly, and the project's layout
XOR of a GDS streamed from that route's rejected database passes (every
difference on V1 and above). It
is not clean, though: one new via shorts to a held `ring_clk` wire on M2,
and a region check finds 14 corner and end-of-line markers against held
nets that the router does not report. Run r23 (`runs/r23_respin_route.rst`)
keeps access vias clear of other nets' metal, routes on three threads and
checks the region as a step of `make respin`: its first route has no router
violation and keeps M1, but the check finds 16 new corner and end-of-line
markers, and a second route with keep-outs on the held line ends around
them still leaves 9 router violations at three places. Run r25
(`runs/r25_respin_route.rst`) drops the keep-outs and, as an ECO round
does, routes the held nets that new markers name again together with the
changed nets, each on its base VIA12s, in up to five passes. On a
stand-in base (r24's routed database before its ECO rounds) every route
was router-clean with every base VIA12 in place and M1 unchanged, and the
new markers fell from 19 to 0 over five passes, so `make respin` passed
there. The respin has not been routed on a final base yet, so no accepted
respin database, final GDS or sign-off exists. Equivalence of the dry
run's netlist against the patched RTL's synthesis proves every register
of both changes but leaves 29 CRC registers of the hasher undecided,
because flat synthesis maps that unchanged logic differently once the
RTL changes; that check would fail. Synthesis now maps the hasher as a
module of its own (r22, `runs/r22_hasher_synthesis.rst`): the base's and
the patched RTL's netlists then differ only in the registers of the two
changes, with none undecided (flat: all 32 `u_hasher.term` registers
undecided). A base built with it has not been placed or routed yet, so
the respin's own equivalence still waits for one.

How it got there: r14 (`runs/r14_fourth_eco_round.rst`) was signed off
first, but its ECO rounds 1 to 3 came from earlier versions of
`flow/eco.tcl`, so the committed flow does not rebuild its layout; it
stays in `runs/` as a record. r16's four rounds routed clean, and their
sign-off (a825939) failed clock-pin slew at TT, 75.6 ps against 60 ps,
on six port registers, which `flow/eco.tcl` leaves out of its slew
repair since r12. A fifth round (`flow/eco_port_slew.tcl`, 9da57a6 and
5632efb) puts them onto a buffer halfway along their wire. Its first
layout missed hold at FF by 0.3 ps on `dec_ready` to
`u_output.dec_taken`, where the hold repair stops within its margin in
every round (RSZ-0064): a buffer at that D pin, at the end of an 18 fF
wire, raises the flip-flop's hold time by more than its own delay.
8fe5074 puts a delay cell in front of the wire's driver instead
(HB1xp67, +11.0 ps on the ECO's extraction), and round 5 ran again:
34 nets, 2 h 12 min of detailed routing, clean. Two things about the
rebuild are not plain: in the r16 clone, round 4's database was copied
by hand to its new name `5_7_eco.odb` when round 5 was added (same
bytes), so that round 4 was not routed again; and a whole `make
signoff` takes about nineteen hours on this machine, so r16 finished
only because its build cache outlived the stops between its sessions.

r13 (`runs/r13_third_eco_round.rst`)
had missed hold at FF by 2.4 ps because with SS and FF loaded together
the flow's port budgets counted from a register 8.3 ps after the FF mean.
The ECO now moves each budget to the judging corner's mean.

The static drop is read with the supply fed at the bump sites on the
M9 straps (`scripts/bump_sites.py`), each bump a 16 um pad over the
straps of its rail. On r16's layout that reads 1.10% on VDD and 1.09% on
VSS (r16 sign-off; r14's sign-off and r13's `signoff run --only ir` read the same). The earlier model, one feed
point a bump, had read VSS at 2.18% at the west-edge SRAMs in r10, r12
and r13, since the whole current of a bump then entered the thin M9 at
one spot. The pad width is a requirement on the chip's bump array
(`doc/integration.rst`).

The respin trial (`runs/respin_trial.rst`) made both late changes on
r14's database before the RTL patch existed; `flow/respin.tcl` (r18)
took over its edits.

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

The base figures come from r24's sign-off and own checks, on the RTL of
this commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS | no negative slack | +9.1 ps (r16 on the earlier RTL: +5.6 ps) | r24 sign-off |
| Hold in func | no negative slack | +10.6 ps at FF, +20.0 ps at TT, +35.2 ps at SS | r24 sign-off |
| Hold in shift | no negative slack | +35.2 ps at SS, +20.0 ps at TT, +10.6 ps at FF | r24 sign-off |
| Detailed route | no violation | 0, and no marker in sign-off's routing check (r24: 7 passes, 1 h 44 min on 12 threads, 33.8 GB; ECO rounds 1 and 2 routed only their nets, region checks clean after 3 and 2 passes) | r24 sign-off |
| DRC, LVS | no error beyond a stock block's | pass, 0 DRC violations (the deck on 72 of the die's 360 windows) | r24 sign-off |
| Throughput | 16 cycles per block | 16 | r24 sign-off, bench `workload` |
| Decision latency | at most 31 cycles | 28 | r24 sign-off, bench `workload` |
| Port-register clock spread | 5% of the period (47.6 ps) | 37.9 ps | r24 sign-off |
| Clock-pin slew | 60 ps at TT | 46.0 ps | r24 sign-off |
| Idle standard-cell power | at most 15% of full load | 9.21% (3.185 of 34.579 mW) | r24 own check |
| Static IR drop | at most 2% per rail | 1.09% VDD, 1.09% VSS, with 16 um bump pads | r24 sign-off |
| Spare cells | 2% of cell area, 25 um reach | 2.43% (389.7 of 16,046.0 um2), worst reach 16.6 um | r24 own check |
| Scan | 16 chains within 5% | 1,065 to 1,066 (0.1%); scan shift passes on every chain, 17,048 flip-flops | r24 own checks |
| SLVT share | at most 25% | 0% | r24 own check |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 (survivor 8, the unreachable activity clamp), control 19 of 20 (survivor 106, `u_rate.start_take` stuck at 1 as the load of `u_rate.front_session`, which needs a block to fire 18 cycles after its start, against at most 16 at `NUM_QP` = 3, argued in `tb/README.rst`); the design's own bench alone 27 of 30 and 19 of 20, pass. r16 sign-off on the earlier RTL: 27 of 30, control 20 of 20 | `signoff run --only lock,design,bench,coverage,mutants -j 3` on d6f497a (present RTL and benches) |
| Coverage | 90% of lines and branches | 99.3% / 98.3% by the design's own bench (r16 sign-off on the earlier RTL: 99.6% / 98.6%) | `signoff run --only ...,coverage,mutants` on d6f497a |

The respin `rustaq_rc_b`, so far (no routed database, so no sign-off):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function of the patched RTL | bench, coverage and mutants as the base | pass: bench 16 of 16 items, 99.6% / 98.6%, mutants 29 of 30 (27 of 30 by the main bench alone), control 20 of 20 | `signoff run signoff/rustaq_rc_b.toml --only lock,design,bench,coverage,mutants` on aac77dd |
| Cells | none added, removed or moved | none (227,516 before and after; 14 spares and 2 loads reconnected) | r18 dry run on r16's final database |
| New flip-flop | a spare on an ungated `ring_clk` leaf and scan chain, chains within 5% | `spare_86_flop_0` on `clknet_leaf_72_ring_clk_regs`, chain 13; chains 1,062 to 1,063 | r18 dry run |
| Mode select setup at SS | no negative slack | +269.3 ps on global-route estimates of the changed nets (trial on r14, extracted: +280.5 ps); +284.6 ps extracted on r23's first route, which the region check rejected | r18 dry run, r23 |
| Device layers and M1 | unchanged | unchanged; layout XOR passes on V1 and above | r18 route (not clean), GDS written from its rejected database |
| Detailed route of the changed nets | no violation | r25 on a stand-in base (r24's routed database): 0 router violations in every pass, all base VIA12 kept; new region-check markers 19, 5, 2, 1 and 0 after passes 1 to 5 (25 held nets routed again in the last), so clean there; not yet run on a final base. r23 on r16's: 16 new markers, keep-outs left 9 router violations | r25, r23 |
| Equivalence to the patched RTL | proved | every register of both changes proved; 29 hasher CRC registers undecided. Synthesis with the hasher on its own: base against patched RTL, 0 undecided and only the changes' 22 registers differ (synthesized netlists, not a layout) | r18 dry run's netlist, scratch sign-off configuration; r22 on 435d5d1 |

Using the repository
--------------------

The project needs these tools, all installed on the ASAP7 flow machine:
`signoff` (the sign-off command, which judges every result),
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
KLayout, Verilator 5, Icarus Verilog and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command that `.ci/run` calls): model tests, case files, `signoff run --only lock,design,bench,coverage,mutants`, the testbench's `feedback_phase` run built at `NUM_QP` 6 (`make bench-num-qp6`), the respin's patched tree with its design and bench checks, then the flow through global placement with its own checks and `signoff run --early` |
| `make synth`, `make floorplan`, `make place` | flow stages through placement, each saved under `build/rustaq_rc/results` and rerun only when the content of its inputs changes |
| `make cts` | the clock trees, then on placement estimates the SRAM clock buffers, port-register balance, `ring_clk` delay line, port buffers and setup and hold repair in both modes (`flow/clock_repair.tcl`) |
| `make route` | global and detailed routing with fill cells |
| `make eco` | the timing and clock ECO on the routed database in four rounds, each on the routed result of the one before: extraction in a process of its own (`flow/extract.tcl`, with the platform's via resistance), then `flow/eco.tcl`, which judges every edit on that extraction: port budgets moved to the judging corner's mean arrival, register clock pins over the slew bar onto buffers of their own (not in rounds 3 and 4, and never port registers), setup by sizing, hold in `func` and in `shift` (scan inputs and clock crossings included), then legalization with unchanged cells locked, incremental global and detailed routing of the changed nets, fillers; then a fifth round, `flow/eco_port_slew.tcl`, which puts port registers over the slew bar onto a buffer halfway along their wire where that keeps them within 40 ps of the mean, repairs hold in the same way, puts a delay cell in front of the driver of any endpoint that the hold repair leaves under its margin, and routes. Rounds 2 to 4 take their input as it is when the round before routed nothing, and each routed round's region check (`flow/eco_drc.tcl`) runs up to five passes, each followed by a route of the last pass's nets with the held nets that its new markers name; `ECO_DRY_RUN=1` stops before detailed routing, `ECO_SCRIPT=flow/eco_supplies.tcl` only connects the supplies |
| `make final`, `make views` | final report and GDS, then the hand-off views in `build/rustaq_rc/views/base` (GDS, LEF, Liberty at SS and FF, netlist, SPEF for each corner, SDC for each mode and corner, each read alone in OpenSTA, spare-cell map); `FLOW_VARIANT=respin` writes the respin's in `build/rustaq_rc/views/respin` |
| `make layout-xor` | XOR of the respin's GDS against the base's (`BASE_GDS`, `RESPIN_GDS`) layer by layer, which passes only when every difference lies on V1 and above |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/rustaq_rc.toml` and the project's own checks (`make own-checks`: floorplan, scan, spare and SLVT targets on the final layout, scan shift, four-state reset run, idle power), then `make respin-signoff`: the respin on the base's final layout, its final report, GDS and views, the patched RTL's synthesis, the layout XOR, `signoff run signoff/rustaq_rc_b.toml` and the same own checks on the respin's layout; `SIGNOFF_ARGS=--record` renews both revisions' rows of `runs/signoff.csv` |
| `make respin`, `make respin-final` | the metal-only respin rustaq_rc_b as `FLOW_VARIANT=respin`: the base's final database (`BASE_RESULTS`) copied and extracted, both late changes from spare cells and tie nets only with the cells, clock leaf, scan chains and V1 enclosures checked, the changed nets routed again on access points clear of other nets' metal (`flow/respin.py`), the route checked around them against the base in processes of their own, with further passes (up to `RESPIN_DRC_PASSES`, 5) that also route the held nets which new markers name, and a stop where any remain after the last, then the final report and GDS; `make respin-dry-run` stops after the global route and times the change on estimates; `make respin-synth` synthesizes the patched tree for equivalence |
| `make cases` | rewrites `tests/cases` from the reference model |
| `make unit-sizes` | cells, flip-flops and area of each unit (Yosys, ASAP7 RVT at SS) |

`build/` is scratch; nothing in it is committed. `make` runs every stage
on 12 threads (`NUM_CORES`, pinned since a run repeats exactly only at one
thread count, and the most that 47 GB holds in detailed routing). Before
that pin, r10 ran to the clock tree on 8 threads and routed on 13, and
r14's ECO rounds ran on 12. On the machine of r10 to r15 a whole `make
signoff` took about eight hours: 40 minutes to the clock tree, about 2 h
of detailed routing (1 h 55 min and 42 GB on 13 threads in r10), about
an hour an ECO round (up to 44 GB in r12 to r14; a round may run three
times on DRT-1231, though round 1 now routes anew the nets of the pins
that r11 and r15 met; one that changes nothing skips detailed routing),
and 35 minutes for the final report, the views and sign-off. On r16's
machine, which gave the same databases, every stage took 1.5 to 2.3
times as long: 5 h 21 min to the routed database (detailed routing 3 h
58 min), then 2 h 10 min to 3 h a round for the five ECO rounds (2 h 44
min, about 2 h 20 min, 3 h 1 min, 2 h 34 min and 2 h 30 min), most of
it detailed routing whose first passes cover the whole die however few
nets changed, and about 45 minutes from the fifth round's end through
the GDS, views and sign-off, so a whole run there takes about nineteen
hours, and the project's own checks 20 minutes more. Since r17 an ECO
round routes only its changed nets: r16's round 5 took 28 minutes for the
whole stage at 15.0 GB on 8 threads. A whole `make signoff` with the
present flow has not been timed. Nothing else should share the machine
with the base's detailed route (40 to 42 GB).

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
| `signoff/` | sign-off configuration and the specification's limits; open items go in `signoff/pending`, which r16 left without a row (removed) |
| `eco/` | the respin's patches to the RTL, the interface document, the model, the bench and the cases (`eco/rustaq_rc_b`), applied by `make respin-tree` |
| `runs/` | run table, run records and the sign-off figures |
