Rustaq-RC
=========

Rustaq-RC is the screen-content analysis and rate-control block of a
cloud-gaming video encoder. It takes 8x8 blocks of 10-bit 4:4:4 YCbCr at
four pixels a cycle, hashes each block against the previous frame,
estimates palette and transform costs, picks skip, palette or transform
with a QP for every block, and keeps up to sixteen game sessions within
their slice budgets. It is one flat ASAP7 block, `rustaq_rc`, at 1.05 GHz
with nine SRAM macros. The metal-only respin `rustaq_rc_b` adds a palette
tie-break and an overshoot status flag from spare cells.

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

The figures below come from run r24 (`runs/r24_rate_fixes.rst`), whose
layout implements the RTL of this commit.

- The base `rustaq_rc` is signed off: `signoff run signoff/rustaq_rc.toml`
  gave SIGNOFF PASS on r24's final layout, and the project's own checks
  passed on it.
- The respin `rustaq_rc_b` is not signed off. Built on r24's final layout
  by `make respin-signoff`, it passes every sign-off check but one,
  its equivalence to the patched RTL and the layout XOR included. The
  check that fails is the frozen M1 layer, which counts each new V1 cut
  as a change of M1. It stands in `signoff/pending` as a fault of the
  command (a `tool:` row), so `signoff run signoff/rustaq_rc_b.toml` ends
  in SIGNOFF OPEN. The project's layout XOR, which stands in for that
  item, finds M1 and every device layer of the respin's GDS identical to
  the base's.
- r24 is not one left-alone run of one commit. It ran `make signoff` from
  an empty `build/` at 3610bfe and was restarted between stages with
  later flow files (fc119ef, 2b589f2, 0747a9a, be1b644); its ECO round 1
  ran with the region check of 2b589f2, and the respin ran with the files
  of d9d6ccd, whose flow is this commit's.
  Run r26 (`runs/r26_single_commit.rst`), `make signoff` of d9d6ccd
  from an empty `build/`, left alone, rebuilt every database up to the
  routed one byte for byte as r24's. Its ECO round 1 routed differently,
  with the region check of this commit, and its base gave SIGNOFF PASS
  with r24's figures (wire length 611,349.6 against 611,349.4 um) and
  passed the own checks. Its respin was stopped by the end of the
  session before its route ended, so the respin has been built and
  judged only on r24's layout.
- Release 1.0 has not been declared.

The rate-control faults mended since the earlier signed-off layout (r16)
are in r24's layout: a block that started while the block before it still
waited for its QP no longer overwrites the QP front, and a row start that
follows a row-end write of the same entry takes that write's value. The
bench's `feedback_burst` run carries the first case at `NUM_QP` = 3, `make
bench-num-qp6` at `NUM_QP` = 6, and `row_end` carries the second.

The RTL was frozen at b5c4a7d with `rtl/` as of 6ecf333. Since then each
RTL change gives its reason (a report, a review or a failing test) in its
commit message.

Targets and results
-------------------

Base and respin figures are from r24: the base's `signoff run
signoff/rustaq_rc.toml --record` and own checks on its final layout, and
`make respin-signoff` on that layout for the respin, with signoff 1.6d
on 12 and 8 jobs. `runs/signoff.csv` holds both runs' recorded figures.

| Target | Limit | Base `rustaq_rc` | Respin `rustaq_rc_b` |
|---|---|---|---|
| Setup at SS | no negative slack | +9.1 ps | +9.1 ps |
| Hold in `func` | no negative slack | +10.6 ps at FF, +20.0 ps at TT, +35.2 ps at SS | +10.3 ps at FF, +20.0 ps at TT, +35.2 ps at SS |
| Hold in `shift` | no negative slack | as in `func` | as in `func` |
| Detailed route | no violation | 0, and no marker in sign-off's routing check | 0, and no marker |
| DRC, LVS | no error beyond a stock block's | pass, 0 DRC violations | pass, 0 DRC violations |
| Throughput | 16 cycles per block | 16 (bench `workload`) | 16 |
| Decision latency | at most 31 cycles | 28 (bench `workload`) | 28 |
| Port-register clock spread | 5% of the period (47.6 ps) | 37.9 ps | 38.0 ps |
| Clock-pin slew | 60 ps at TT | 46.0 ps | 46.0 ps |
| Static IR drop | at most 2% per rail | 1.09% VDD, 1.09% VSS, with 16 um bump pads | 1.09% VDD, 1.09% VSS |
| Idle standard-cell power | at most 15% of full load | 9.21% (3.185 of 34.579 mW), own check | 9.21%, own check |
| Spare cells | 2% of cell area, 25 um reach | 2.43% (389.7 of 16,046.0 um2), worst reach 16.6 um, own check | 14 of them used by the changes |
| Scan | 16 chains within 5% | 1,065 to 1,066 (0.1%), each chain shifted exactly, own check | the same, with the flag flip-flop on chain 12 |
| SLVT share | at most 25% | 0%, own check | 0% |
| Coverage | 90% of lines and branches | 99.3% / 98.3% by the design's own bench | 99.3% / 98.3% |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, control 19 of 20 | 29 of 30, control 19 of 20 |
| Cells added, removed, moved | none (respin) | | 0, 0, 0; 55 nets routed again |
| Layout XOR against the base | differences on V1 and above only | | pass: M1 and device layers identical |
| Frozen layers (sign-off) | ports, placement, base layers, pins, clock tree and M1 unchanged | | all unchanged but M1, where 27 new VIA12 count as changes (pending, `tool:`) |
| Equivalence to the patched RTL | proved | | pass, no undecided point |
| Mode select setup at SS | no negative slack | +272.4 ps, on the respin route's extraction | +120.0 ps, through the new gates: the long wire from the mode register to the spare group and three spare gates |

The mutant survivors are argued in `tb/README.rst`: survivor 8, an
activity clamp that cannot be reached, and control survivor 106
(`u_rate.start_take` as the load of `u_rate.front_session`), which needs
a block to fire 18 cycles after its start against at most 16 at `NUM_QP`
= 3 and 17 at `NUM_QP` = 6.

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
| `make layout-xor` | XOR of the respin's GDS against the base's (`BASE_GDS`, `RESPIN_GDS`) layer by layer, which passes only when every difference lies on V1 and above; `XOR_PICTURE` names a PNG of where they differ |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/rustaq_rc.toml` and the project's own checks (`make own-checks`: floorplan, scan, spare and SLVT targets on the final layout, scan shift, four-state reset run, idle power), then `make respin-signoff`: the respin on the base's final layout, its final report, GDS and views, the patched RTL's synthesis, the layout XOR, `signoff run signoff/rustaq_rc_b.toml` and the same own checks on the respin's layout; `SIGNOFF_ARGS=--record` renews both revisions' rows of `runs/signoff.csv` |
| `make respin`, `make respin-final` | the metal-only respin rustaq_rc_b as `FLOW_VARIANT=respin`: the base's final database (`BASE_RESULTS`) copied and extracted, both late changes from spare cells and tie nets only with the cells, clock leaf, scan chains and V1 enclosures checked, the changed nets routed again on access points clear of other nets' metal (`flow/respin.py`), the route checked around them against the base in processes of their own, with further passes (up to `RESPIN_DRC_PASSES`, 5) that also route the held nets which new markers name, and a stop where any remain after the last, then the final report and GDS; `make respin-dry-run` stops after the global route and times the change on estimates; `make respin-synth` synthesizes the patched tree for equivalence |
| `make cases` | rewrites `tests/cases` from the reference model |
| `make unit-sizes` | cells, flip-flops and area of each unit (Yosys, ASAP7 RVT at SS) |

`build/` is scratch; nothing in it is committed. `make` runs every stage
on 12 threads (`NUM_CORES`), pinned because a run repeats exactly only at
one thread count. On a 15-core machine with 47 GB, r24 reached the routed
database in 2 h 30 min (detailed routing 1 h 44 min at a peak of
33.8 GB), its ECO rounds took about 1 h 10 min, and the final report,
views, sign-off and own checks about 40 minutes. The respin on 8 threads
took 2 h 21 min to its routed database (five route passes, the router at
up to 15.4 GB, beside another run) and 55 minutes more through sign-off
and the own checks. Nothing else should share the machine with the
base's detailed route.

`flow/eco_supplies.tcl` (`make eco ECO_SCRIPT=flow/eco_supplies.tcl`)
connects the fillers' supplies of a routed database and is outside the
default flow; it served run r09 at 78a0814. r16's layout, signed off on
the RTL before 3610bfe, is rebuilt by the files of 8fe5074.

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
| `signoff/` | sign-off configuration and the specification's limits; open items in `signoff/pending` |
| `eco/` | the respin's patches to the RTL, the interface document, the model, the bench and the cases (`eco/rustaq_rc_b`), applied by `make respin-tree` |
| `runs/` | run table, run records and the sign-off figures |
