r16: clean make signoff from a fresh checkout, through five ECO rounds to sign-off
==================================================================================

r15's saved stages were gone, so the clean rebuild started again: a fresh
clone of d9aa1dd with an empty ``build/``, ``make route`` on the pinned 12
threads, then, once ``5_route.odb`` was written, a ``git pull`` of
41af937 and ``make signoff SIGNOFF_ARGS=--record`` in the same clone.
41af937 changes only ECO inputs (``flow/eco.tcl``, the new
``flow/eco_access_pins.txt`` and the Makefile's ECO input list), so the
stages through routing are those of d9aa1dd and of r15.

Through detailed routing: r10 and r15 repeated byte for byte
------------------------------------------------------------

Every database up to the routed one has the same SHA-256 as r10's and
r15's:

.. code-block:: text

   1_synth.v         119e6c69a8290da0...  same as r10 and r15
   2_floorplan.odb   fd84976e260c6cb9...  same
   3_3_place_gp.odb  7b7e3235f25d1c00...  same
   3_place.odb       08038e7f71231654...  same
   4_cts.odb         b130bc875409f92f...  same
   5_1_grt.odb       007484a851b36070...  same
   5_2_route.odb     93231f11e1d3f008...  same
   5_route.odb       2952c43eab2e4baf...  same

The detailed router's passes read 27040, 3220, 1798, 22, 4, 4 and 0 violations, as in r10 and r15.
This machine ran every stage slower than r15's did, though with the same
results:

.. list-table::
   :header-rows: 1

   * - Step
     - r15
     - r16
   * - Synthesis (Yosys)
     - 2 min 25 s
     - 3 min 55 s
   * - Global placement
     - 4 min 33 s
     - 6 min 46 s
   * - Clock trees and repair
     - 18 min 6 s
     - 31 min 14 s
   * - Global routing
     - 6 min 36 s
     - 14 min 59 s
   * - Detailed routing
     - 2 h 10 min 18 s, 41.7 GB
     - 3 h 57 min 32 s, 39.6 GB

The whole run to ``5_route.odb`` took 5 h 21 min (00:27 to 05:48 by the
clock of the run's log), against r15's 2 h 52 min.

The first pass took 40 min 11 s, the second 64 min 22 s and the third
39 min 5 s. The fourth, with 22 violations left after it, still took
23 min 31 s; the fifth and sixth took about 14 minutes each on barely
more than one thread (17 min 31 s and 13 min 56 s of processor time),
and the seventh, which cleared the last four, 42 min 7 s: once few
markers are left, a pass is bound by the few workers around them.

ECO round 1
-----------

The chain went on into ``make signoff``, whose first ECO round read the
routed database exactly as r15's had, and routed the nets of the three
listed pins anew:

.. code-block:: text

   Routed: setup -4.2 ps (TNS -4.2 ps), hold -9.7 ps
   Port budgets of clk from u_rate...write_data_q[12]$_DFFE_PP_/CLK: 722 moved, by +8.3 ps at FF and +20.2 ps at SS
   Port budgets of ring_clk from u_ring.u_config_sender.snapshot[111]$_DFFE_PP_/CLK: 196 moved, by +2.6 ps at FF and +2.6 ps at SS
   Port budgets at each corner's mean: setup -4.2 ps (TNS -4.2 ps), hold -10.7 ps
   Clock-pin slew at SS: 4 nets with pins over 62.0 ps, worst 75.8 ps
   [INFO RSZ-0032] Inserted 67 hold buffers.
   Shift mode before repair: hold -59.0 ps
   [INFO RSZ-0032] Inserted 33 hold buffers.
   Shift mode after repair: hold -0.8 ps
   Repaired, extracted parasitics and unrouted new nets: setup 5.3 ps (TNS 0.0 ps), hold -0.8 ps
   Routed again for a known access pin (u_rate.overshoot_cycles\[1\]$_SDFFE_PP0P_/SE): net13414
   Routed again for a known access pin (u_ring.u_config_sender.snapshot\[656\]$_DFFE_PP_/SE): net13399
   Routed again for a known access pin (u_output.wb_entries\[465\]$_DFFE_PP_/SE): net13371
   ECO: 540 nets to route again

These are r15's figures, and the 540 nets are the set that r15's third
attempt routed (r15's 537 edited nets and the three listed ones).

The round was stopped at 05:59 as its detailed route began, to end the
run before the landing checks. Its saved stages ended at ``5_route.odb``.

Round 1 again, in the same clone
--------------------------------

The build cache outlived the stop, so ``make signoff
SIGNOFF_ARGS=--record`` was started again in the same clone at 06:56 (by
then at 05b3e93, which changes only README.md and runs/). The content
stamps of every stage through routing matched, so it began at round 1,
which read the same figures as above and routed the same 540 nets. This
time the first attempt routed clean, and no pin met DRT-1231:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations after it
     - 2960
     - 1772
     - 1707
     - 22
     - 0
   * - Time
     - 46 min 3 s
     - 44 min 51 s
     - 17 min 14 s
     - 19 min 4 s
     - 17 min 13 s

.. code-block:: text

   [INFO DRT-0267] cpu time = 23:27:57, elapsed time = 02:24:29, memory = 39918.45 (MB), peak = 43506.16 (MB)
   After the ECO: setup 5.7 ps (TNS 0.0 ps), hold -13.1 ps

In r11 and r15 the same three pins had stopped the route in its third
pass, so the list in ``flow/eco_access_pins.txt`` spared this round two
failed attempts of about an hour each on r15's machine. The round took
2 h 44 min (06:56 to 09:40), most of it in detailed routing.

Round 2
-------

Round 2 read its own extraction of round 1's database. With the port
budgets at each corner's mean it found the clock-pin slew net and the
hold misses of r12, the second round of r14's chain:

.. code-block:: text

   Routed: setup -7.2 ps (TNS -7.2 ps), hold -13.1 ps
   Port budgets of clk from u_rate.u_stats_banks.u_stats_bank0.u_sram.write_data_q[12]$_DFFE_PP_/CLK: 722 moved, by +8.2 ps at FF and +20.0 ps at SS
   Port budgets at each corner's mean: setup 5.7 ps (TNS 0.0 ps), hold -13.1 ps
   Clock slew: 2 pins of clknet_1_1__leaf__080962_ on clknet_1_1__leaf__080962__slew_eco1 at (161.3, 117.9) um, farthest 1.8 um
   [INFO RSZ-0032] Inserted 3 hold buffers.
   Shift mode before repair: hold -0.8 ps
   [INFO RSZ-0032] Inserted 2 hold buffers.
   Repaired, extracted parasitics and unrouted new nets: setup 5.7 ps (TNS 0.0 ps), hold -0.8 ps
   ECO: 30 nets to route again

The -7.2 ps before the budgets move lies on a path through a port, since
moving the budgets alone took the worst setup to +5.7 ps, as after
round 1. In round 1 the worst path (-4.2 ps) did not change with the
move. Hold stops at -0.8 ps on ``dec_taken`` within the repair's
margin (RSZ-0064), as in round 1.

Its detailed route read 846, 758, 757, 8 and 0 violations after its five
passes (40 min 30 s, 43 min 6 s, 17 min 51 s, 20 min 18 s and 7 min 52 s;
2 h 9 min 39 s in all, peak 44.1 GB), again a whole-die first pass for 30
nets. ``5_5_eco.odb`` was written at 12:02:

.. code-block:: text

   After the ECO: setup 5.7 ps (TNS 0.0 ps), hold -3.0 ps

r12 had read the same slew net and 4 hold buffers in its second round.

Round 3
-------

Round 2's run was stopped at 13:56 in round 3's detailed route. The build
cache outlived that stop too, so ``make signoff SIGNOFF_ARGS=--record``
was started again in the same clone at 14:19 (by then at 9d30abc, which
changes only README.md and runs/). It began at round 3, as the content
stamps of every earlier stage matched, and read the same figures as the
stopped start:

.. code-block:: text

   Routed: setup -7.5 ps (TNS -7.5 ps), hold -3.0 ps
   Port budgets of clk from u_rate.u_stats_banks.u_stats_bank0.u_sram.write_data_q[12]$_DFFE_PP_/CLK: 722 moved, by +8.3 ps at FF and +20.2 ps at SS
   Port budgets of ring_clk from u_ring.u_config_sender.snapshot[111]$_DFFE_PP_/CLK: 196 moved, by +2.6 ps at FF and +2.6 ps at SS
   Port budgets at each corner's mean: setup 5.7 ps (TNS 0.0 ps), hold -3.0 ps
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   Shift mode before repair: hold -0.7 ps
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Shift mode after repair: hold -0.7 ps
   Repaired, extracted parasitics and unrouted new nets: setup 5.7 ps (TNS 0.0 ps), hold -0.7 ps
   ECO: 12 nets to route again

Its detailed route, for 12 nets, again covered the whole die:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations after it
     - 599
     - 578
     - 580
     - 8
     - 0
   * - Time
     - 47 min 47 s
     - 52 min 57 s
     - 22 min 35 s
     - 21 min 55 s
     - 7 min 1 s

.. code-block:: text

   [INFO DRT-0267] cpu time = 25:42:45, elapsed time = 02:32:19, memory = 40616.08 (MB), peak = 44113.36 (MB)
   After the ECO: setup 5.6 ps (TNS 0.0 ps), hold -1.2 ps

The first pass's 599 violations were 205 metal-spacing ones on M1, 368 on
M2, 15 shorts and a few end-of-line and cut-spacing ones, for 12 changed
nets; as in the earlier rounds, where they come from is not known.
``5_6_eco.odb`` was written at 17:09, and the round ended at 17:20, 3 h
1 min after the start.

Round 4
-------

Round 4, the last, makes no clock edit. On round 3's database it read:

.. code-block:: text

   Routed: setup -7.1 ps (TNS -7.1 ps), hold 4.9 ps
   Port budgets of clk from u_rate.u_stats_banks.u_stats_bank0.u_sram.write_data_q[12]$_DFFE_PP_/CLK: 722 moved, by +8.2 ps at FF and +20.1 ps at SS
   Port budgets of ring_clk from u_ring.u_config_sender.snapshot[111]$_DFFE_PP_/CLK: 196 moved, by +2.6 ps at FF and +2.6 ps at SS
   Port budgets at each corner's mean: setup 5.6 ps (TNS 0.0 ps), hold -1.1 ps
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Shift mode before repair: hold -1.1 ps
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Shift mode after repair: hold -1.1 ps
   Repaired, extracted parasitics and unrouted new nets: setup 5.6 ps (TNS 0.0 ps), hold -1.1 ps
   ECO: 3 nets to route again

In rounds 3 and 4 the hold repair's worst endpoint is
``u_output.dec_taken$_SDFF_PN0_/D`` (-0.746 ps in round 3, -1.081 ps in
round 4), the input path from ``dec_ready`` that r14's sign-off passed
with +0.3 ps while its ECO read -0.3 ps. The repair leaves it, within
its margin, in both rounds. With the budgets moved, hold before the
repair read -3.0 ps in round 3 and -1.1 ps in round 4.

Its detailed route, for 3 nets:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations after it
     - 463
     - 463
     - 463
     - 3
     - 0
   * - Time
     - 47 min 12 s
     - 44 min 49 s
     - 19 min 14 s
     - 22 min 51 s
     - 3 min 33 s

.. code-block:: text

   [INFO DRT-0267] cpu time = 23:14:41, elapsed time = 02:17:41, memory = 40783.09 (MB), peak = 43940.35 (MB)
   After the ECO: setup 5.5 ps (TNS 0.0 ps), hold -0.5 ps

``6_1_fill.odb`` was written at 19:50 and the round ended at 19:54, 2 h
34 min after round 3's end. r14's fourth round had read setup +5.5 ps
and hold -0.3 ps on the same extraction, and +5.5 ps and +0.3 ps in
sign-off.

Final stage, views and sign-off
-------------------------------

The cache outlived the stop again, and ``make signoff
SIGNOFF_ARGS=--record`` in the same clone, pulled to a825939 (records
only since 9d30abc), started at 20:33 from the saved ``6_1_fill.odb``.
The final stage wrote ``6_final.odb`` at 20:34 and the GDS at 20:52, the
views were written by 21:00, sign-off ran from 21:00 to 21:34 (2041 s)
and the project's own checks to 21:57; ``make`` ended with status 2.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1693 s
           fail slew/func/TT: 75.599 ps (at most 60), u_reset.main_stages[1]$_DFF_PN0_/CLK; 6 of 17017 pins over
           fail slew/shift/TT: 75.599 ps (at most 60), u_reset.main_stages[1]$_DFF_PN0_/CLK; 6 of 17017 pins over
   SIGNOFF FAIL rustaq_rc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, with figures within a few tenths of a ps of
r14's: setup +5.5 ps at SS (``u_levels.group_position[4]`` to
``u_levels.g_lane[0].u_lane.level[3]``), hold +0.1 ps at FF in both
modes (``dec_ready`` to ``u_output.dec_taken``, +0.3 ps in r14), port
spread 32.8 ps at SS, IR drop 1.10 % on VDD and 1.09 % on VSS, 85.62 mW,
0 DRC violations, LVS, equivalence and gate-level simulation clean.
Standard-cell area is 15,013.5 um2 (r14: 15,014.7). The own checks
passed: floorplan, scan, spare and threshold checks (79 of 79), SCAN
SHIFT (16 chains, 17004 flip-flops), XCHECK, and IDLE POWER (ratio
0.0946).

.. image:: r16_round4_final.png
   :alt: Layout of r16 after ECO round 4, from its GDS (scripts/layout_picture.py)

The six pins over the bar are port registers:

.. code-block:: text

   pin                                 slew TT   slew SS   clock at SS against the mean
   u_reset.main_stages[1]$_DFF_PN0_    75.6 ps   80.5 ps   -2.6 ps
   u_output.wb_valid$_SDFFE_PN0P_      75.1 ps   83.5 ps   +3.5 ps
   u_output.wb_read[0..3]$_SDFFE_PN0P_ 74.4-75.1 83.2-83.6 +3.2 to +3.5 ps

``u_reset.main_stages[1]`` is alone on ``clknet_2_1_0_clk_regs``, a
level-2 net of the ``clk`` tree, 120 um (Manhattan) from its BUFx12 at
(65, 76) um; the five ``u_output`` registers hang on the level-2 net
``clknet_2_3_0_clk_regs``. The clock tree stage puts port registers on
upper tree nets to bring them to the mean arrival (``flow/clock_balance.tcl``),
and since run r12 the slew repair of ``flow/eco.tcl`` leaves port
registers out, because a slew buffer in front of one had put it 74 ps
late at SS. Its rounds 1 and 2 here read 75.8 and 64.4 ps on the
other registers, and after the edits "worst 83.4 ps", which was these
port registers. r14's layout passed at 56.5 ps because its first round,
made by r11's version of the ECO, had buffered port registers too, and
r12's version moved back only those more than 45 ps from the mean. So
the committed flow does not give r14's layout, and the layout it gives
misses the slew bar on six pins.

Round 5
-------

``flow/eco_port_slew.tcl`` (9da57a6) adds a fifth round to ``make eco``:
round 4 now writes ``5_7_eco.odb`` and round 5 writes ``6_1_fill.odb``.
Each port register whose clock pin reads over 62 ps at SS goes, with the
others over it on the same net, onto a BUFx8 halfway between the net's
driver and its pins, so that each half of the wire has a quarter of its
RC. A net is left as it is if, with the buffer's delay at its bound (35
ps at SS, 18 ps at FF), a register could sit more than 40 ps from the
mean; that keeps ``u_hasher.ready`` and ``u_hasher.port_valid`` (66.0
and 69.9 ps at SS, under 60 ps at TT in the sign-off above) as they are.
A trial of an earlier draft on this database, with the buffers at the
pins, read the buffers at 28.5 to 33.2 ps at SS and would have put the
``u_output`` registers 36.7 ps after the mean, which is why the buffer
goes halfway. Hold is repaired at FF in both modes with each moved
register's hold uncertainty raised by what the timer reads early on its
unrouted nets.

Since the round's name for round 4's database changed, ``5_7_eco.odb``
in this clone was copied by hand from round 4's ``6_1_fill.odb`` (same
bytes, its time kept), so that ``make`` did not route round 4 again. The
clone was given 9da57a6's ``Makefile`` and ``flow/`` files and ``make
signoff SIGNOFF_ARGS=--record`` started again at 22:23 with round 5. That
start stopped after legalization at 22:38 ("missing value to go with
key"): the script's arrival loops used ``before`` as their variable and
overwrote the instance states that legalization and the changed-net list
compare against. With that fixed (5632efb) the round started again at
22:48:

.. code-block:: text

   Routed: setup -7.6 ps (TNS -7.6 ps), hold 5.2 ps
   Port budgets at each corner's mean: setup 5.5 ps (TNS 0.0 ps), hold -0.6 ps
   Port-register clock pins over 62.0 ps at SS: 8, on 3 nets
   Clock slew: 1 port registers of clknet_2_1_0_clk_regs on clknet_2_1_0_clk_regs_port_slew at (90.1, 111.2) um, pins within 0.0 um of their centre, 28.5 ps at SS and 14.5 ps at FF
   Port register u_reset.main_stages\[1\]$_DFF_PN0_/CLK at slow: +25.9 ps from the mean of clk (521.2 ps routed before, 525.8 ps read now)
   Port register u_reset.main_stages\[1\]$_DFF_PN0_/CLK at fast: +28.7 ps from the mean of clk (311.1 ps routed before, 302.5 ps read now)
   [WARNING FLW-0939] clknet_3_0_0_clk_regs left as it was: with a buffer a port register could sit 66.5 ps from the mean, over 40.0 ps
   Clock slew: 5 port registers of clknet_2_3_0_clk_regs on clknet_2_3_0_clk_regs_port_slew at (192.4, 76.7) um, pins within 3.4 um of their centre, 33.2 ps at SS and 17.6 ps at FF
   Port register u_output.wb_valid$_SDFFE_PN0P_/CLK at slow: +36.7 ps from the mean of clk (527.3 ps routed before, 538.2 ps read now)
   Port register u_output.wb_valid$_SDFFE_PN0P_/CLK at fast: +34.1 ps from the mean of clk (313.4 ps routed before, 309.1 ps read now)
   Port register u_output.wb_valid$_SDFFE_PN0P_/CLK: hold uncertainty 32.9 ps
   Port registers moved onto buffers of their own: 6
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Shift mode after repair: hold 6.3 ps
   Repaired, extracted parasitics and unrouted new nets: setup 5.5 ps (TNS 0.0 ps), hold -0.6 ps
   ECO: 31 nets to route again

The arrivals "from the mean" are the upper bound (the routed arrival
before the edit plus the buffer's delay on unrouted nets), not a
prediction. The hold repair's worst endpoint was again
``u_output.dec_taken`` (-0.630 ps), which it left within its margin.
The detailed route of the 31 nets:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations after it
     - 558
     - 481
     - 470
     - 2
     - 0
   * - Time
     - 45 min 21 s
     - 51 min 49 s
     - 20 min 32 s
     - 23 min 22 s
     - 21 s

.. code-block:: text

   [INFO DRT-0267] cpu time = 24:29:43, elapsed time = 02:21:28, memory = 40717.57 (MB), peak = 44310.14 (MB)
   After the ECO: setup 5.6 ps (TNS 0.0 ps), hold -1.1 ps

``6_1_fill.odb`` was written at 01:35, the final stage wrote the GDS at
01:54.

.. image:: r16_final.png
   :alt: Layout of r16 after ECO round 5, from its GDS (scripts/layout_picture.py)

Sign-off of round 5's layout
----------------------------

``signoff run signoff/rustaq_rc.toml --only clocks,slack --out
build/so_r5_timing -j 4`` started at 01:58, beside the views and the
full sign-off of ``make signoff``:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 747 s
           fail hold/func/FF: -0.000315 ns (at least 0), dec_ready to u_output.dec_taken$_SDFF_PN0_/D; 1 of 33867 endpoints miss, by 0.000315 ns in all
           fail hold/shift/FF: -0.000315 ns (at least 0), dec_ready to u_output.dec_taken$_SDFF_PN0_/D; 1 of 34616 endpoints miss, by 0.000315 ns in all

The hold miss is on the path that the round's repair left at -0.63 ps
within its margin, as every round has; it is in ``signoff/pending``. The
clocks check had not ended at 02:20. Read from that run's TT timing
facts (``timing/func/TT/sta.tsv``, not a verdict), the worst register
clock pin is ``u_hasher.port_valid`` at 56.8 ps and no register pin is
over 60 ps; at SS ``u_output.wb_valid`` is at 558.2 ps and
``u_reset.main_stages[1]`` at 550.4 ps, about 34 and 27 ps after the
mean of round 4's sign-off (523.8 ps), against the 47.6 ps limit. So the
buffers halfway along took back little of their delay.

Round 5 again, with a hold mend (8fe5074)
-----------------------------------------

The hold repair leaves ``u_output.dec_taken`` within its margin because
a buffer at its D pin costs more than it gives. The pin sits at the end
of an 18 fF wire from ``place11275`` (a BUFx3), with 66 ps of slew at
FF; a buffer at the pin sharpens that slew, and the flip-flop's hold
time grows by more than the buffer's delay. A scratch trial script (not
committed; the figures are from its log) loaded round 5's routed
database above with the ECO's own extraction and the port budgets at
each corner's mean, and read the endpoint at -1.2 ps at FF. A cell at
the D pin gave -6.4 ps (HB1xp67), -7.4 ps (BUFx2) and +4.8 ps
(HB2xp67); in front of ``place11275`` instead, HB1xp67 gave +10.5 ps,
HB2xp67 +19.7, HB3xp67 +30.2 and HB4xp67 +41.6 ps, and setup at SS at
the endpoint stayed over 200 ps. 8fe5074 makes that a step of round 5
(``mend_hold_endpoints`` in ``flow/eco_steps.tcl``): after the repairs,
each endpoint still under the 5 ps hold margin gets the smallest of
HB1xp67 to HB4xp67 that brings it to the margin, in front of the cell
that drives it on its worst hold path, with setup at that driver kept
over the margin.

With 8fe5074 pulled into the clone (and the hand-copied ``Makefile``
and ``flow/`` files of the first start restored first, same content),
``make signoff SIGNOFF_ARGS=--record`` started at 03:32. The round's
stamp had changed, so it ran round 5 again from round 4's database. It
made the same six clock edits and the same hold buffer as the first
start, then:

.. code-block:: text

   Hold mend u_output.dec_taken$_SDFF_PN0_/D: HB1xp67_ASAP7_75t_R in front of place11275/A, hold 11.0 ps (was -0.6), setup at its driver 205.6 ps
   Hold mend u_output.dec_taken$_SDFF_PN0_/D: HB1xp67_ASAP7_75t_R kept, hold 11.0 ps
   Hold mend: 1 endpoints under 5.0 ps after repair, 1 mended
   Repaired, extracted parasitics and unrouted new nets: setup 5.5 ps (TNS 0.0 ps), hold 5.2 ps
   ECO: 34 nets to route again

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations after it
     - 562
     - 487
     - 470
     - 2
     - 0
   * - Time
     - 46 min 56 s
     - 45 min 46 s
     - 18 min 53 s
     - 20 min 10 s
     - 11 s

.. code-block:: text

   [INFO DRT-0267] cpu time = 22:56:33, elapsed time = 02:11:59, memory = 42326.62 (MB), peak = 45517.71 (MB)
   After the ECO: setup 5.6 ps (TNS 0.0 ps), hold 5.2 ps

``6_1_fill.odb`` was written at 06:02, the final stage wrote the GDS at
06:18 and the views by 06:24. Sign-off ran from 06:24 to 06:46:

.. code-block:: text

   FAIL  slack        42 of 44 items passed, 367 s
           fail pending/hold/func/FF: nothing fails under the pending row rustaq_rc:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row rustaq_rc:slack:hold/shift/FF: remove the row
   PASS  clocks       16 of 16 items passed, 1070 s
   SIGNOFF FAIL rustaq_rc (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of every check passed; the two failures are the rows of
``signoff/pending`` that the first start's miss had put there, which
now cover nothing. The rows were removed and ``signoff run
signoff/rustaq_rc.toml -j 8 --record --out build/signoff_final`` ran
again on the same files, beside the project's own checks:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 404 s
   PASS  clocks       16 of 16 items passed, 1136 s
   PASS  rtl          7 of 7 items passed, 1920 s
   SIGNOFF PASS rustaq_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It ran from 06:52 to 07:25, and its 17 recorded figures in
``runs/signoff.csv`` equal those of ``make``'s sign-off.

Figures of this layout, from ``make``'s sign-off of 06:46 (the rerun
read the same):

.. list-table::
   :header-rows: 1

   * - Item
     - r16, round 5 of 8fe5074
     - r14
   * - Setup at SS
     - +5.6 ps (``u_levels.group_position[4]`` to ``u_levels.g_lane[0].u_lane.level[3]``)
     - +5.5 ps
   * - Hold at FF, func and shift
     - +5.2 ps (``u_transform.g_read[2]`` scan path); ``dec_ready`` to ``u_output.dec_taken`` +11.5 ps
     - +0.3 ps (``dec_taken``)
   * - Hold in shift at SS, TT
     - +8.0 ps, +10.0 ps
     - +7.9 ps, +8.4 ps
   * - Clock-pin slew at TT
     - 56.8 ps (``u_hasher.port_valid``)
     - 56.5 ps
   * - Port-register spread of ``clk`` at SS
     - 34.4 ps (``u_output.wb_read[1]``, 558.2 ps against the mean 523.9)
     - 41.0 ps
   * - IR drop, VDD / VSS
     - 1.10 % / 1.09 %
     - 1.10 % / 1.09 %
   * - Power (``workload``, TT)
     - 85.63 mW
     - 85.63 mW
   * - Standard-cell area
     - 15,014.1 um2
     - 15,014.7 um2
   * - Routing, DRC, LVS
     - 0 violations, 0 opens, 0 shorts; DRC on 72 of 360 windows; LVS pass
     - same
   * - Mutants, coverage
     - 27 of 30 (survivors 8, 13, 25), control 20 of 20; 99.59 % lines, 98.59 % branches
     - same

The project's own checks ran after ``make``'s sign-off, from 06:46 to
07:05, and passed:

.. code-block:: text

   79 passed, 0 failed
   ok    chain lengths 1062 to 1063, spread 0.1%
   ok    every cell within 25 um of a spare group (worst 16.6 um)
   ok    spare cells 389.7 of 15014.1 um2, 2.60% (at least 2%)
   ok    SLVT 0.0% of 101406 cells (at most 25%; L 11356, R 90050)
   SCAN SHIFT PASS: 16 chains, 17004 of 17004 scan flip-flops, each chain its traced length and inversion
   XCHECK PASS: pix_ready, prev_ready, dec_valid, wb_valid, ring_out_valid known after reset, 400 clk cycles after release
   IDLE POWER PASS idle 3.279 mW, full 34.573 mW, ratio 0.0948

.. image:: r16_signed_off.png
   :alt: Layout of r16 after round 5 of 8fe5074, from its GDS (scripts/layout_picture.py)

What was not done
-----------------

- The clocks check, full sign-off and own checks of round 5's first
  layout (5632efb) never ended; that layout was replaced by the second
  start's.
- ``5_7_eco.odb`` was copied by hand, as said above; every other file of
  the build was written by ``make`` in this clone. The clone's
  ``Makefile`` and the round-5 files of the first start were copied by
  hand too (the same content as 9da57a6 and 5632efb) and restored with
  ``git checkout`` before 8fe5074 was pulled.
- The hold mend was tried in a scratch script on the first start's
  database before it was written into the flow; that script is not
  committed.
- ``make`` itself ended with status 1, because its sign-off failed on the
  two stale pending rows. The SIGNOFF PASS is from the ``signoff run``
  after removing them, on the same files; ``make signoff`` from a clean
  checkout of this commit, with no pending rows, has not been run.
- The respin trial has not been repeated on this layout.
- On this machine a whole ``make signoff`` takes about nineteen hours:
  5 h 21 min to the routed database, then 2 h 10 min to 3 h a round for
  five rounds, most of it detailed routing whose first passes cover the
  whole die however few nets changed. Only a build cache that outlives a
  stop can finish it.
