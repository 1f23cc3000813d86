r26: make signoff of one commit, left alone
===========================================

r24 was restarted between stages with later files, so it did not show
that one commit's ``make signoff`` rebuilds a signed-off base. r26 is
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone of
d9d6ccd on an empty ``build/``, started at 10:17 and not restarted. No
file changed during the run. Its detailed route was paused three times
(about 18 minutes in all, by SIGSTOP and SIGCONT) while the router of
r24's respin, running beside it, needed the memory. Thread counts do not
change with a pause, so the results do not either.

Stages
------

.. code-block:: text

   Step                                      Wall time  Peak (GB)
   1_2_yosys                                2 min 18 s        0.6
   2_1_floorplan                            0 min 59 s        1.0
   3_3_place_gp                             4 min 48 s        1.8
   3_4_place_resized                        2 min 16 s        1.2
   3_5_place_dp                             2 min 48 s        1.3
   3_6_place_repair_timing                  2 min 26 s        1.3
   4_1_cts                                 20 min 42 s        2.3
   5_1_grt                                  8 min 29 s        3.5
   5_2_route                           2 h 20 min 39 s       33.0

The routed database was written at 13:24, 3 h 8 min after the start.
Detailed routing took longer than r24's 1 h 44 min because of the pauses
and because r24's respin used 8 of the 15 cores. Its violations after
each pass were the same as r24's (24,423, 2,366, 1,422, 42, 8, 8, 0).
Every database up to ``5_route.odb`` is byte for byte the same as r24's
(MD5 of ``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``,
``4_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb``).

ECO
---

ECO round 1 made the same repair as r24's (52 nets changed, 108 routed,
setup +2.8 ps and hold +11.6 ps on the ECO's extraction). Its region
check now keeps only the markers that a box centered on them confirms
(4c17290), which r24's round 1 did not, so its passes differ:

.. code-block:: text

   Pass 1: markers before 131, after 10, new 10, gone 131
   Pass 2: markers before 131, after 3, new 3, gone 131
   Pass 3: markers before 131, after 0, new 0, gone 131

So ``5_4_eco.odb`` differs from r24's, and r26 gives a layout of its
own. Round 2 changed two nets and was clean after two passes (1, then
0 new markers). Round 3 routed nothing, round 4 took its database as it
was, and round 5 moved no port register and routed nothing:

.. code-block:: text

   Port budgets at each corner's mean: setup 9.1 ps (TNS 0.0 ps), hold 11.6 ps
   Port registers moved onto buffers of their own: 0

The ECO stage took 1 h 30 min (13:25 to 14:54), round 1 64 minutes of
it. The final report, GDS and views ended at 15:10, and each SDC view
was read alone:

.. code-block:: text

   SDC VIEW PASS: rustaq_rc_func_slow.sdc, clocks clk ring_clk
   SDC VIEW PASS: rustaq_rc_func_fast.sdc, clocks clk ring_clk
   SDC VIEW PASS: rustaq_rc_shift_slow.sdc, clocks clk ring_clk
   SDC VIEW PASS: rustaq_rc_shift_fast.sdc, clocks clk ring_clk

Sign-off
--------

``signoff run signoff/rustaq_rc.toml -j 12 --record`` (signoff 1.6d):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 343 s
   PASS  ir           2 of 2 items passed, 710 s
   PASS  routing      5 of 5 items passed, 918 s
   SIGNOFF PASS rustaq_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r26
   * - Setup at SS
     - +9.1 ps
     - +9.1 ps
   * - Hold at FF, ``func`` and ``shift``
     - +10.6 ps
     - +10.6 ps
   * - Clock-pin slew at TT
     - 46.0 ps
     - 46.0 ps
   * - Port-register spread
     - 37.9 ps
     - 37.9 ps
   * - IR drop, VDD and VSS
     - 1.09% and 1.09%
     - 1.09% and 1.09%
   * - Cell area
     - 16,046.0 um2
     - 16,046.0 um2
   * - Wire length
     - 611,349.4 um
     - 611,349.6 um
   * - DRC
     - 0
     - 0

The only recorded figure that moved is the wire length, so
``runs/signoff.csv`` keeps r24's rows, which the README cites. The own
checks then passed on the layout:

.. code-block:: text

   82 passed, 0 failed
   SCAN SHIFT PASS: 16 chains, 17048 of 17048 scan flip-flops, each chain its traced length and inversion
   XCHECK PASS: pix_ready, prev_ready, dec_valid, wb_valid, ring_out_valid known after reset, 400 clk cycles after release
   IDLE POWER PASS idle 3.185 mW, full 34.579 mW, ratio 0.0921

Not run or not shown
--------------------

- The respin on r26's layout. ``make signoff`` went on to ``make
  respin-signoff``, which was stopped by the end of the session, so the
  respin has been built and judged only on r24's layout.
- No picture of r26's layout was drawn. It is r24's routed database
  with another ECO round 1 route, and ``runs/r24_route_units.png`` shows
  that routed database.
