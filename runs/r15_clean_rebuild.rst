r15: clean make signoff from a fresh checkout (in progress)
==========================================================

``make signoff`` was started on a fresh clone of 66e15a5, with an empty
``build/``, on 12 threads (the Makefile's pinned ``NUM_CORES``). It is
the first run of the whole committed flow in one go: synthesis to
detailed routing, then the four ECO rounds of ``flow/eco.tcl`` as of
3347b15, the final report, views, sign-off and the project's own checks.
A whole run takes about eight hours and this one was stopped part way,
so this record covers the stages that finished; the run goes on
from the saved stages (``make signoff`` in the same clone, whose stamps
hold the content of each stage's inputs).

Later commits up to this record's change no stage input: they touch the
README, a new picture target in the Makefile and ``scripts/write_def.tcl``.

Through detailed routing: r10 repeated byte for byte
--------------------------------------------------

Every database up to the routed one has the same SHA-256 as r10's, which
was a clean build of a36432b run to the clock tree on 8 threads and
routed on 13:

.. code-block:: text

   1_synth.v         119e6c69a8290da0...  same as r10
   2_floorplan.odb   fd84976e260c6cb9...  same as r10
   3_3_place_gp.odb  7b7e3235f25d1c00...  same as r10
   3_place.odb       08038e7f71231654...  same as r10
   4_cts.odb         b130bc875409f92f...  same as r10
   5_1_grt.odb       007484a851b36070...  same as r10
   5_2_route.odb     93231f11e1d3f008...  same as r10
   5_route.odb       2952c43eab2e4baf...  same as r10

So on this machine the placer, the tree builder, the global router and
the detailed router gave the same result on 8, 12 and 13 threads. The
detailed router's passes read the same counts as r10's (27040, 3220,
1798, 22, 4, 4, 0 violations):

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
     - Peak memory
   * - Synthesis (Yosys)
     - 2 min 25 s
     - 0.6 GB
   * - Global placement
     - 4 min 33 s
     - 1.8 GB
   * - Clock trees and repair
     - 18 min 6 s
     - 2.4 GB
   * - Global routing
     - 6 min 36 s
     - 3.3 GB
   * - Detailed routing
     - 2 h 10 min 18 s
     - 41.7 GB

The whole run to ``5_route.odb`` took 2 h 52 min (18:49 to 21:41 by the
clock of the run's log).

ECO round 1 on the routed database
----------------------------------

The first round (``5_route.odb`` into ``5_4_eco.odb``) read the routed
database as r11 did, then moved the port budgets to each corner's mean,
which r11's script did not do:

.. code-block:: text

   Routed: setup -4.2 ps (TNS -4.2 ps), hold -9.7 ps
   Port budgets of clk from u_rate.u_stats_banks.u_stats_bank0.u_sram.write_data_q[12]$_DFFE_PP_/CLK: 722 moved, by +8.3 ps at FF and +20.2 ps at SS
   Port budgets of ring_clk from u_ring.u_config_sender.snapshot[111]$_DFFE_PP_/CLK: 196 moved, by +2.6 ps at FF and +2.6 ps at SS
   Port budgets at each corner's mean: setup -4.2 ps (TNS -4.2 ps), hold -10.7 ps
   Clock-pin slew at SS: 4 nets with pins over 62.0 ps, worst 75.8 ps
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 80 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 67 hold buffers.
   Shift mode before repair: hold -59.0 ps
   [INFO RSZ-0032] Inserted 33 hold buffers.
   Shift mode after repair: hold -0.8 ps
   Repaired, extracted parasitics and unrouted new nets: setup 5.3 ps (TNS 0.0 ps), hold -0.8 ps
   ECO: 537 nets to route again

Five register groups moved onto buffers of their own for clock-pin slew,
and the hold repair stopped on ``dec_ready`` to ``u_output.dec_taken``
at -0.8 ps within its margin (RSZ-0064), the endpoint that r14 signed
off at +0.3 ps after four rounds.

The first attempt's detailed route stopped after pass 1 (55 min) on
DRT-1231 for the scan-enable pins of ``u_rate.overshoot_cycles[1]`` and
``u_ring.u_config_sender.snapshot[656]``, the same two pins as in r11.
The Makefile's recipe ran the round again with their nets routed anew
(539 nets):

.. code-block:: text

   attempt 1: pass 0 2900 violations (26 min), pass 1 1771 (24 min), then
              DRT-1231 u_rate.overshoot_cycles[1]$_SDFFE_PP0P_/SE,
                       u_ring.u_config_sender.snapshot[656]$_DFFE_PP_/SE
   attempt 2: pass 0 2939 (24 min), pass 1 1772 (22 min, peak 42.3 GB), then
              DRT-1231 u_output.wb_entries[465]$_DFFE_PP_/SE
   attempt 3: 540 nets, started at 23:49; stopped in its pass 0 at 00:03

All three pins are the ones r11 met. Each attempt costs about 55 minutes
before the router reports the pin, and the recipe learns only the pins of
the attempts before it, so round 1 alone takes about three hours on this
database.

State at the end of this record
-------------------------------

The run was stopped in the third attempt of round 1, to free the
machine's memory for the landing checks. The saved stages end
at ``5_route.odb``: a ``make signoff`` in the same clone starts again at
round 1, which deletes its attempt logs first and so will meet the three
pins again. The picture is of ``5_route.odb`` (``make database-picture``):

.. image:: r15_route.png
   :width: 600

What was not done
-----------------

- Rounds 1 to 4 of the ECO, the final report, GDS, views, sign-off
  and the project's own checks have not run on this build. Until they
  have, the signed-off layout stays r14's, which the committed flow does
  not rebuild.
- There is no GDS of this run; the picture above is drawn from the DEF of
  ``5_route.odb``.
- The ECO does not find pins that its edits leave without an access point
  before it routes, so a round can fail twice, an hour each, on pins that
  were known from r11. This weakness is open.
