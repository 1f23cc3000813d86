r16: clean make signoff from a fresh checkout, second start, stopped in ECO round 1
===================================================================================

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

State at the end of this record
-------------------------------

The round was stopped at 05:59 as its detailed route began, to end the
run before the landing checks. The saved stages end at ``5_route.odb``:
a ``make signoff`` in the same clone starts again at round 1. Since
``5_route.odb`` is the same file as r15's, r15's picture of it
(``r15_route.png``, by ``make database-picture``) stands for this run.

What was not done
-----------------

- The four ECO rounds, the final report, GDS, views, sign-off and the
  project's own checks have not run on this build, so the signed-off
  layout is still r14's, which the committed flow does not rebuild.
- On this machine a whole ``make signoff`` would take about twelve hours or more: the
  routed database alone took 5 h 21 min. Only a run whose saved stages
  outlive a stop can finish it, one stage after another.
- Whether the listed pins spare round 1 its DRT-1231 attempts is not yet
  shown: that is decided only at the end of the round's detailed route.
