r16: clean make signoff from a fresh checkout, second start, through ECO round 4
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

State at the end of this record
-------------------------------

The final stage (``6_final.odb``, ``6_final.spef`` and ``6_final.v``
written at 19:54 to 19:56) was running its report and GDS when this
record was written at 20:00, and the run ends with the session. A
``make signoff`` in the same clone starts again at the final stage,
since ``6_1_fill.odb`` is saved. Since ``5_route.odb`` is the same file
as r15's, r15's picture of it (``r15_route.png``, by ``make
database-picture``) stands for this run; no picture of the ECO databases
was drawn.

What was not done
-----------------

- The final report, GDS, views, sign-off and the project's own checks
  have not run to the end on this build, so the signed-off layout is
  still r14's, which the committed flow does not rebuild.
- Round 4 ended with hold at -0.5 ps on the ECO's own extraction, its
  repair having stopped at -1.1 ps on ``dec_taken`` within its margin.
  In r14 the same path read -0.3 ps in the ECO and +0.3 ps in sign-off;
  whether this build's layout passes sign-off on it is not shown.
- On this machine a whole ``make signoff`` takes about fourteen hours:
  5 h 21 min to the routed database, then about 2 h 10 min to 2 h 45 min
  a round, most of it detailed routing whose first pass covers the
  whole die. Only a build cache that outlives a stop can finish it.
