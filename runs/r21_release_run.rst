r21: the present flow from an empty build folder
================================================

r21 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone
of 351ccff, on an empty ``build/``, the first whole run of the flow since
the tree stage took over the closure (r19), the ECO route was limited to
its own nets (r17) and the region check was added (r20). It was not left
alone: the make was stopped and started again twice, each time between
stages, so that a stage could start with files of a later commit. The
stages before it were not run again, since their inputs' content did not
change.

.. list-table::
   :header-rows: 1

   * - Part
     - Files
     - Stages
     - Started
   * - 1
     - 351ccff
     - synthesis to the clock trees
     - 13:48:54
   * - 2
     - 351ccff with the ``Makefile`` of 4cfc62a (the routing stages run
       with jemalloc)
     - global and detailed routing
     - 15:09:45
   * - 3
     - e79ad0b (ECO rounds that skip when the round before routed
       nothing, the region check in up to three passes, ``make signoff``
       going on to the respin), with ``flow/synth.tcl`` of 351ccff so
       that synthesis did not run again
     - the ECO rounds and what follows
     - 18:05:49

Stages and their figures
------------------------

``scripts/stage_times.py`` reads each step's wall time and peak memory
from the flow's logs:

.. code-block:: text

   Step                                      Wall time  Peak (GB)
   1_1_yosys_canonicalize                   0 min 06 s        0.1
   1_2_yosys                                4 min 33 s        0.6
   1_synth                                  0 min 23 s        0.7
   2_1_floorplan                            2 min 07 s        1.0
   2_2_floorplan_macro                      0 min 19 s        0.6
   2_3_floorplan_tapcell                    0 min 17 s        0.5
   2_4_floorplan_pdn                        0 min 22 s        0.6
   3_1_place_gp_skip_io                     0 min 20 s        0.6
   3_2_place_iop                            0 min 18 s        0.6
   3_3_place_gp                            11 min 11 s        1.8
   3_4_place_resized                        5 min 07 s        1.2
   3_5_place_dp                             7 min 30 s        1.4
   3_6_place_repair_timing                  5 min 22 s        1.4
   4_1_cts                                 41 min 14 s        2.3
   5_1_grt                                 15 min 00 s        3.3
   5_2_route                           2 h 38 min 21 s       33.0
   5_3_fillcell                             0 min 26 s        0.9

Global placement took 11 min 11 s against r16's 6 min 46 s because two
trials of 8 threads ran beside it (14:03 to 14:21). The floorplan,
placement and timing-repair databases came out byte for byte as r16's
(the logs' SHA-1 of ``2_1_floorplan``, ``3_3_place_gp``, ``3_5_place_dp``
and ``3_6_place_repair_timing``), so the tree stage started from r16's
placement as r19b did, and gave r19b's figures again: setup +11.79 ps at
SS, hold +19.71 ps at FF, shift-mode hold +19.7 ps, port registers of
``clk`` within 27.6 ps of the mean. The global route read 0 overflow and a
setup TNS of -0.40 ns at SS, r19b's as well.

The run wrote ``5_route.odb`` at 18:04:04, 4 h 15 min after its start
(13 s of it the restart), against r16's 5 h 21 min; the steps' own logs
add up to 4 h 13 min.

Detailed routing
----------------

The router ran on 12 threads with jemalloc in place of glibc's
allocator, and with r19's global-routing layer adjustments (0.65, 0.50,
0.40, 0.15), which r16 did not have:

.. list-table::
   :header-rows: 1

   * - Pass
     - r16: violations after it, wall time
     - r21: violations after it, wall time
   * - Pin access
     - 8 min 01 s
     - 5 min 26 s
   * - 0
     - 27,040, 40 min 11 s
     - 24,047, 36 min 30 s
   * - 1
     - 3,220, 64 min 22 s
     - 2,184, 53 min 31 s
   * - 2
     - 1,798, 39 min 05 s
     - 1,237, 33 min 38 s
   * - 3
     - 22, 23 min 31 s
     - 20, 25 min 32 s
   * - 4 and later
     - 4, 4, 0 (three passes, about 70 min)
     - 0 (one pass, 1 min 54 s)
   * - Whole route
     - 3 h 57 min 32 s, peak 39.6 GB
     - 2 h 31 min 09 s, peak 33.8 GB

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20.
   Viol/Layer          M2     M3     M6
   EOL                  2      0      0
   Recheck              3      2      0
   Short                0      0      1
   eolKeepOut          12      0      0
   [INFO DRT-0267] cpu time = 27:44:24, elapsed time = 02:31:09, memory = 4560.32 (MB), peak = 33800.36 (MB)

The first pass found 39% fewer M2 shorts than r16's (1,168 against
1,913) and 9% fewer M2 end-of-line keep-out markers (6,876 against
7,572), which is the lighter M2 demand that the adjustments gave at the
global route (r19). r16's last passes had been spent on three spacing
markers against VSS and a clock root's wide-spacing rule on M3 and M4,
each in a few workers at a time. Here the 20 markers left after pass 3
were end-of-line markers on M2 and one short on M6, and the next pass
cleared them all in under two minutes. The wire is 2% longer (596,598 um
against 584,532 um).

With jemalloc the router's resident memory fell back between batches (to
9 GB and below, where glibc's stayed at 27 to 36 GB) and its peak was
33.8 GB against r16's 39.6 GB. On r16's ECO round 5 (34 nets, the rest
held, 8 threads) the same router took 443 s against 635 s with glibc,
with the same violations after each pass and the same 12.6 GB peak. In
this route the allocator and the adjustments both changed, so how much
of the 86 minutes each saved is not known.

The picture is r21's routed database (``5_route.odb``) drawn by
``scripts/placement_picture.py --clock``: ``runs/r21_route_units.png``.
Its unit placement and clock structure look as r16's do.
