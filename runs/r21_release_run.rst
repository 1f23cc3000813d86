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

ECO stage
---------

The ECO's own extraction of the routed database, before any edit, read
setup +4.9 ps at SS with no negative endpoint and hold +13.2 ps, and
+10.0 ps once the port budgets were moved to each corner's mean arrival
(722 budgets of ``clk`` by +9.5 ps at FF and +16.5 ps at SS, 196 of
``ring_clk``). Three clock nets had register pins over the 62 ps slew bar
at SS (worst 70.3 ps). Round 1 changed 31 nets and routed 87 (the nets
without wires among them), 0 violations after four router passes
(102, 11, 1, 0):

.. code-block:: text

   Routed: setup 4.9 ps (TNS 0.0 ps), hold 13.2 ps
   Port budgets at each corner's mean: setup 4.9 ps (TNS 0.0 ps), hold 10.0 ps
   Clock-pin slew at SS: 3 nets with pins over 62.0 ps, worst 70.3 ps
   Repaired, extracted parasitics and unrouted new nets: setup 7.8 ps (TNS 0.0 ps), hold 10.0 ps
   ECO: 31 nets to route again
   ECO routing: 87 nets routed, 107147 held as special nets
   After the ECO: setup 7.7 ps (TNS 0.0 ps), hold 9.9 ps

The region check then stopped at once:

.. code-block:: text

   [ERROR FLW-0951] routed net clknet_leaf_9_clk_regs_slew is not in 5_4_eco.odb

The round writes its list of routed nets before ``rename_clashing_nets``
gives a new slew buffer's net the suffix ``_net`` (a buffer and its
output net may not share a name in the netlist), and r20's check had run
only on a round without a new clock buffer. 9de4e48 reads the lists
through the same renaming. With it, the check was run again on the
round's database from the same Makefile recipe (``flow/eco_drc.tcl`` of
9de4e48, the database moved back from ``5_4_eco_drc_failed.odb``), and
took about 10 minutes for both sides on 12 threads:

.. code-block:: text

   ECO region check, pass 1, after: 5_4_eco.odb, 87 routed nets, 31 boxes
   ECO region check, pass 1, before: 5_route.odb, 87 routed nets, 31 boxes
   Pass 1: markers before 286, after 294, new 8, gone 0
   ECO route 2: 87 nets of the round and 9 held nets named by new markers

The 8 new markers are corner spacing (six on M3, one each on M2 and
M4) between a routed net and a held one. The 286 markers that the check
finds in the routed database itself, in the same boxes, are ones the
router's own count (0) leaves out; whether the sign-off deck counts any
of them was not checked.

The second route (95 nets, 0 router violations after 106, 11, 1) and
its check:

.. code-block:: text

   ECO region check, pass 2, after: 5_4_eco.odb, 95 routed nets, 39 boxes
   Pass 2: markers before 294, after 297, new 3, gone 0
   Pass 2: held nets that new markers name: net12774 _021471_ net15403

Again all three are corner spacing (two on M3, one on M4), each between
a net that the second route moved and a held neighbour, so the third
route took 98 nets (0 router violations after 114, 11, 1), and its check
was the last:

.. code-block:: text

   Pass 3: markers before 303, after 304, new 1, gone 0
   Pass 3: new Corner Spacing on M3 at (189.0540, 77.3200) - (189.0720, 77.3230), sources net:net13399 net:net26273
   [ERROR FLW-0954] 1 new markers remain after route 3, the last

So the stage stops and round 1 leaves no database that make takes
(``5_4_eco_drc_failed.odb``). Each route clears the markers it was given
and makes fewer new ones (8, 3, 1), since the router does not see corner
spacing against held wires (r17, r20). The region check took about 10
minutes a pass and each route about 10 minutes on 12 threads.

Not run or not shown
--------------------

- ECO rounds 2 to 5, the final report, the GDS, the views, sign-off of
  either revision and the project's own checks: round 1 stopped at
  FLW-0954 after its third route. r21 therefore has no sign-off figure, and the base
  stays signed off on r16.
- The run was restarted twice between stages with newer files, so it is
  not the one-commit, left-alone run that the open work asks for.
- The region check's pre-existing markers (286 in round 1's boxes of the
  routed database) against the sign-off deck.
- The share of the routing speed-up that jemalloc gave, apart from the
  global-routing adjustments.
