r24: the base laid out again with the rate-control fixes
========================================================

The rate controller's two fixes (3610bfe: the QP front keeps each block
until its QP fires, and a row start reads through a pending row-end write)
change the base's RTL, so r16's signed-off layout no longer implements it.
r24 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone
of 3610bfe on an empty ``build/``, on this session's machine (15 cores,
47 GB), which runs every stage about 2.3 times as fast as r21's. It was not
left alone: it was stopped and started again between stages, as the
table says, and no stage before the one restarted ran again, since the
content of their inputs did not change.

.. list-table::
   :header-rows: 1

   * - Part
     - Files
     - Stages
     - Started
   * - 1
     - 3610bfe
     - synthesis to detailed routing
     - 04:31:48
   * - 2
     - fc119ef (ECO region check of up to five passes, stand-alone SDC
       views); from 07:13 the working tree of bb10e01, which differs only
       in the views scripts and documents
     - ECO round 1, stopped in its third route
     - 07:01:55
   * - 3
     - 2b589f2 (the ECO's list of pins without access points empty)
     - ECO round 1, then round 2, stopped after its fourth pass
     - 07:36:44
   * - 4
     - 0747a9a (held nets around a single-net marker routed again)
     - ECO round 2, stopped in its third route
     - 08:32:49
   * - 5
     - be1b644 (4c17290: the region check keeps only markers that a box
       centered on them confirms; the respin route of r25)
     - ECO round 2 and what follows
     - 08:56:48

Stages to the routed database
-----------------------------

.. code-block:: text

   Step                                      Wall time  Peak (GB)
   1_1_yosys_canonicalize                   0 min 03 s        0.1
   1_2_yosys                                2 min 14 s        0.6
   1_synth                                  0 min 09 s        0.7
   2_1_floorplan                            1 min 01 s        1.0
   2_2_floorplan_macro                      0 min 07 s        0.6
   2_3_floorplan_tapcell                    0 min 08 s        0.5
   2_4_floorplan_pdn                        0 min 10 s        0.6
   3_1_place_gp_skip_io                     0 min 08 s        0.6
   3_2_place_iop                            0 min 09 s        0.6
   3_3_place_gp                             4 min 31 s        1.8
   3_4_place_resized                        2 min 01 s        1.2
   3_5_place_dp                             2 min 36 s        1.3
   3_6_place_repair_timing                  2 min 23 s        1.3
   4_1_cts                                 17 min 54 s        2.3
   5_1_grt                                  7 min 16 s        3.5
   5_2_route                           1 h 43 min 55 s       33.0
   5_3_fillcell                             0 min 11 s        0.9

Synthesis gave 16,909.7 um2 of cells and macros (r22's synthesis of the
RTL before the fixes: 16,830.8 um2, so the start register, the waiting
activity and the sixteen row-end flags cost 78.9 um2, 0.5%). The new
netlist gives a new placement, so nothing below is comparable cell for
cell with r16 or r21.

The tree stage (``flow/clock_repair.tcl``) ended with setup +20.1 ps at
SS and hold +29.2 ps at FF in ``func`` and +29.2 ps in ``shift`` (r21:
+11.8, +19.7 and +19.7 ps), ``clk``'s mean register arrival 523.7 ps at
SS and 304.5 ps at FF, the port registers of ``clk`` within 29.7 ps of
the mean at SS (limit 47.6 ps), and register clock-pin slew at most
68.7 ps at SS. The global route had no overflow (M2 65.4% used, M3 43.5%,
M4 50.1%) and read setup -29.0 ps, TNS -0.48 ns at SS on its estimates
(r21: TNS -0.40 ns); the standard cells cover 16,158 um2 there (r21:
16,141 um2).

Detailed routing took 1 h 44 min on 12 threads at a peak of 33.8 GB
(r21: 2 h 31 min on the slower machine). Violations after each pass:

.. code-block:: text

   24,423   2,366   1,422   42   8   8   0

The last eight (end-of-line and spacing on M3 and M4, one recheck on M2)
took three passes, two of them on one thread, 26 minutes in all. The
routed database was written 2 h 30 min after the start.

``runs/r24_route_units.png`` is the routed database drawn by
``scripts/placement_picture.py --clock``, in the README's colors. The
units sit as in r16 and r21 (transform in the north-west, ring in the
north-east, rate control in the south-east, hasher between the south-west
SRAMs), and the crossed lines in the transform's corner are again one
clock buffer level whose drivers and loads lie on opposite sides, as in
r16 and r21; that was not traced further.

ECO round 1
-----------

The ECO's extraction of the routed database read, before any edit:

.. code-block:: text

   Routed: setup -10.4 ps (TNS -23.0 ps), hold 7.9 ps
   Port budgets at each corner's mean: setup -10.4 ps (TNS -23.0 ps), hold 11.5 ps
   Clock-pin slew at SS: 3 nets with pins over 62.0 ps, worst 71.0 ps
   Repaired, extracted parasitics and unrouted new nets: setup 9.1 ps (TNS 0.0 ps), hold 11.5 ps
   ECO: 55 nets to route again
   ECO routing: 111 nets routed, 107319 held as special nets
   After the ECO: setup 2.8 ps (TNS 0.0 ps), hold 11.6 ps

The route of the round took 1 min 45 s. Its region check (part 2) found
18 new markers in pass 1 and 9 in pass 2. Six of the 18 lay on the three
nets that ``flow/eco_access_pins.txt`` makes the round route anew from
its first attempt (``net13140``, ``net13169``, ``net13203``): those
scan-enable pins had no access point in r11 and r15, on the placement
that r16 and r21 shared, but in r24's placement they had one. Four of
the six were M2 spacing and end-of-line keep-out of ``net13169`` against
itself at (181.14, 75.78), which name no held net, so no later pass could
route them away, and pass 2 found them again unchanged:

.. code-block:: text

   Pass 1: markers before 152, after 170, new 18, gone 0
   Pass 1: new Metal Spacing on M2 at (181.1390, 75.7800) - (181.1470, 75.7980), sources net:net13169, nets net13169
   Pass 2: markers before 152, after 161, new 9, gone 0
   Pass 2: new Metal Spacing on M2 at (181.1390, 75.7800) - (181.1470, 75.7980), sources net:net13169, nets net13169

The run was stopped in the third route, the list emptied for a new
placement (2b589f2), and the stage started again (part 3). Round 1 then
changed 52 nets (108 routed) with the same figures, and its region check
ended clean:

.. code-block:: text

   ECO: 52 nets to route again
   After the ECO: setup 2.8 ps (TNS 0.0 ps), hold 11.6 ps
   Pass 1: markers before 131, after 142, new 11, gone 0
   Pass 2: markers before 131, after 134, new 3, gone 0
   Pass 3: markers before 131, after 131, new 0, gone 0

Every one of the 14 new markers was a corner between a routed net and a
held one. The round took 42 minutes with its extraction and three
passes.

ECO round 2
-----------

Round 2 resized one cell and changed two nets (58 routed, the rest of
them nets without a wire). Its setup read +9.1 ps after the repair. Its
first check found 5 new markers, four of them M2 spacing and end-of-line
keep-out of ``net12942`` against itself at (180.53, 3.96), and passes 2
to 4 found those four again unchanged, since they name no held net. The
run was stopped after pass 4 (it would have stopped at FLW-0954 after
pass 5).

A first answer (0747a9a) routed again the held signal nets with a pin
within 0.3 um of such a marker. In the second pass of round 2 run so
(part 4) that routed 17 more nets and made 21 new corner markers, among
them another single-net end-of-line keep-out in the same band
(``_044139_`` at (180.62, 3.96)), so it was reverted (b73a6bb).

These single-net markers depend on the box that ``drt::check_drc`` is
given. On the round's database after its second route, checked by hand:

.. list-table::
   :header-rows: 1

   * - Marker
     - Region's box (12.0 by 13.5 um)
     - Same box grown by 2 um
     - 4 um box centered on it
     - 6 um box around it
   * - Corner markers of pass 2 (7 tried)
     - reported
     - reported
     - reported, all 7
     - reported, all 7
   * - End-of-line keep-out of ``_044139_`` at (180.62, 3.96)
     - reported
     - reported
     - not reported
     - not reported
   * - Spacing and end-of-line of ``net12942`` at (180.53, 3.96)
     - reported
     - not tried
     - not reported
     - not reported

All 13 markers that the centered boxes do not confirm lie in one band,
y = 3.96 to 4.00 um. Sign-off's routing check also leaves out markers of
``drt::check_drc`` that come from its own tile edges. Since 4c17290 the
output side of the region check checks each of its markers again in a
4 um box centered on it and keeps only those that come back; on that
database it left out the 13 and kept the 12 corner markers, in 100 s.
Round 2 was started again with it (part 5), keeping round 1's database:
the stage stamp was rewritten first and ``5_4_eco.odb`` touched after
it, since the ECO's input files had changed only in the region check
and in the respin's keep-out code, which round 1 does not use, and the
new check can only leave markers out.

With the confirmation, round 2 (part 5) ended clean in two passes:

.. code-block:: text

   ECO region check, pass 1, after: 22 of 23 markers not confirmed in a box centered on them
   Pass 1: markers before 18, after 1, new 1, gone 0
   ECO route 2: 58 nets of the round and 1 held nets named by new markers: net12887
   ECO region check, pass 2, after: 22 of 22 markers not confirmed in a box centered on them
   Pass 2: markers before 18, after 0, new 0, gone 18

The one confirmed marker was the corner between ``net12887`` and
``net12943`` that part 3 had also found. The input side is not filtered,
so its 18 markers in the same boxes, none of which the output side
confirms, count as gone; they are of the kind that r21's record counted
as 286 markers which the router's own count leaves out.

Rounds 3 to 5
-------------

Round 3 changed nothing and routed nothing, round 4 therefore took its
input as it was, and round 5 (port-register clock pins) moved no
register and changed nothing:

.. code-block:: text

   5_6_eco: Port budgets at each corner's mean: setup 9.1 ps (TNS 0.0 ps), hold 11.6 ps
   5_6_eco: ECO: nothing changed, detailed routing left out
   ECO round 5_7_eco: round 5_6_eco routed nothing, so 5_6_eco.odb is taken as it is
   5_8_eco: Port registers moved onto buffers of their own: 0
   5_8_eco: After the ECO: setup 9.1 ps (TNS 0.0 ps), hold 11.6 ps

On the ECO's extraction the layout therefore leaves the ECO with setup
+9.1 ps at SS, hold +11.6 ps at FF in ``func`` and in ``shift`` (port
budgets at each corner's mean), and register clock-pin slew at most
61.2 ps at SS.

Final report and views
----------------------

The final report read setup +9.13 ps at SS with no negative endpoint,
and 16,159 um2 of standard cells (63% of the core with the macros). The
views stage wrote the four stand-alone SDC views from the final layout's
own extraction, and ``make check-sdc-views`` read each alone:

.. code-block:: text

   SDC VIEW PASS: rustaq_rc_func_slow.sdc, clocks clk ring_clk
   SDC VIEW PASS: rustaq_rc_func_fast.sdc, clocks clk ring_clk
   SDC VIEW PASS: rustaq_rc_shift_slow.sdc, clocks clk ring_clk
   SDC VIEW PASS: rustaq_rc_shift_fast.sdc, clocks clk ring_clk

At SS the budgets of ``clk`` count from
``u_transform.g_read[0].g_entry[3].along_column[98]``, whose clock
arrives 523.9 ps late and 457.0 ps early, and those of ``ring_clk`` from
``u_ring.u_node.ring_out_data[4]`` (553.7 and 489.4 ps); so
``pix_data`` reads ``-max 903.9`` and ``-min 457.0`` against the 380 ps
budget. The views of the respin were not reached.

Sign-off
--------

``signoff run signoff/rustaq_rc.toml -j 12 --record`` on the final
layout, from ``make signoff`` with be1b644's files:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 356 s
   PASS  routing      5 of 5 items passed, 868 s
   PASS  clocks       16 of 16 items passed, 825 s
   PASS  drc          3 of 3 items passed, 763 s
   PASS  ir           2 of 2 items passed, 817 s
   SIGNOFF PASS rustaq_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR items read ``1.0931 % (at most 2), 7.65 mV at
u_output.u_decision_fifo.u_macro`` on VDD and ``1.0901 %`` on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (RTL before 3610bfe)
     - r24
   * - Setup at SS
     - +5.6 ps
     - +9.1 ps
   * - Hold at FF, ``func`` and ``shift``
     - +5.2 ps
     - +10.6 ps
   * - Clock-pin slew at TT
     - 56.8 ps
     - 46.0 ps
   * - Port-register spread
     - 34.4 ps
     - 37.9 ps
   * - IR drop, VDD and VSS
     - 1.10% and 1.09%
     - 1.09% and 1.09%
   * - Cell area (sign-off)
     - 15,014.1 um2
     - 16,046.0 um2
   * - Wire length
     - 584,832 um
     - 611,349 um
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 29 of 30, 19 of 20

The cell area is 6.9% above r16's, mostly the 30 ps hold margin of the
tree stage (r19). The project's own checks then passed on the layout:
floorplan and placement targets, scan (16 chains of 1,065 and 1,066,
every chain shifted exactly), spare cells (2.43%, worst reach 16.6 um),
SLVT (0%), the four-state reset run and idle power:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 17048 of 17048 scan flip-flops, each chain its traced length and inversion
   XCHECK PASS: pix_ready, prev_ready, dec_valid, wb_valid, ring_out_valid known after reset, 400 clk cycles after release
   IDLE POWER PASS idle 3.185 mW, full 34.579 mW, ratio 0.0921

Respin on the final layout
--------------------------

``make respin-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` then ran in the
same clone with the files of d9d6ccd (the flow of be1b644), beside the
first stages of another run. It copied and extracted the final
database, made both changes from 14 spare cells and routed the changed
nets in passes, each pass after the first also routing the held nets
that the region check's new markers named:

.. code-block:: text

   Pass 1: markers before 194, after 16, new 16, gone 194
   Pass 2: markers before 204, after 6, new 6, gone 204
   Pass 3: markers before 204, after 2, new 2, gone 204
   Pass 4: markers before 204, after 1, new 1, gone 204
   Pass 5: markers before 204, after 0, new 0, gone 204

Every route had 0 router violations, and 562 pins of the changed nets
kept their base VIA12. The other 34 pins had none in the base (the spare
cells' outputs among them) and got a new one each. The last pass routed 55 nets (32 changed, 23 held).
Each route peaked at 14.4 to 15.4 GB on 8 threads, and the five passes
took 2 h 21 min with the extraction. The route's own timing on its
extraction:

.. code-block:: text

   Respin: setup WNS 9.1 ps at slow (TNS 0.0 ps) at u_palette.entry[1][2]$_DFFE_PP_/D, hold WNS 11.6 ps at fast at u_output.dec_taken$_SDFF_PN0_/D
   Mode select after the change: worst setup slack 120.0 ps at slow, 120.0 ps through the new gates (base 272.4 ps)
   Flag flip-flop in the chain from scan_in[12] to scan_out[12], position 97 of 1066; SI from hold24037

The mode select loses 152 ps to the change (``respin.rpt``). Before it,
the worst path starts at ``u_mode.palette_less`` (151.5 ps from clock to
QN at 11.1 fF) and enters the OR3 ``_109238_`` directly. After it, the
worst path starts at ``u_mode.choice_carried[51]``, whose QN also drives
the wire to the spare group at (165, 65) um (199.7 ps at 17.5 fF, a
276 ps slew), and passes three spare gates (OAI21, NOR2, AOI21, 131 ps)
before that OR3. The rest of the path is the same.

The final report, GDS and views followed (each SDC view read alone:
four passes), then the layout XOR and sign-off:

.. code-block:: text

   41 layers compared, 12 differ, 135.9 s
   LAYOUT XOR PASS: every difference lies on V1 and above
   FAIL  frozen       7 of 8 items passed, 269 s
           fail layer/M1: 27 changes: _000595_ (VIA12 new at 185.139 102.717), _001293_ (VIA12 new at 174.501 138.663), ...
   PASS  equiv        6 of 6 items passed, 411 s
   SIGNOFF FAIL rustaq_rc_b (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: setup +9.1 ps at SS, hold +10.3 ps at FF in
both modes, clock-pin slew 46.0 ps, port-register spread 38.0 ps, IR
drop 1.09%, DRC 0, routing with no marker, no cell added, removed,
resized or moved, 55 nets routed again, and the equivalence of the
layout's netlist to the patched RTL's synthesis with no undecided
point. The own checks passed as on the base (82 floorplan and
placement checks, scan shift on 16 chains, the reset run, idle power
9.21%).

The frozen item fails by the check's own count: a via whose bottom layer
is M1 counts as a change of M1. The final DEF has exactly the 34 new
VIA12 places above, none removed and no M1 wire, and the GDS XOR finds
M1 identical, since each new via's M1 enclosure lies on its pin. A spare
cell's output has no VIA12 in the base, so no respin that uses one can
pass this item, while the specification lets the respin differ on V1
and above. The item is listed in ``signoff/pending`` as a fault of the
command (4243e46), and the XOR stands in for it. Sign-off was then run
again with that list (``signoff run signoff/rustaq_rc_b.toml -j 8
--record``), with the same figures:

.. code-block:: text

   OPEN  frozen       7 of 8 items passed, 355 s
   SIGNOFF OPEN rustaq_rc_b (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

``runs/r24_respin_xor.png`` shows where the layers differ (drawn by
``make layout-xor XOR_PICTURE=...``, each difference grown by 0.5 um so
that a single cut shows). The wires changed lie around the spare groups
used, at (165, 65), (186, 84), (185, 120) and (185, 138) um, and between
them, with a few rerouted scan nets running west to x = 100 um. Each
metal shares its color with the via layer above it: M2 and V2 red, M3
and V3 blue, M4 and V4 green, M5 and V5 orange, M6 and V6 purple, M7
teal, and V1 grey.

.. image:: r24_respin_xor.png

Not run or not shown
--------------------

- r24 was restarted five times between stages, and its ECO round 1 ran
  with the region check of 2b589f2, before the centered-box confirmation.
  r26, ``make signoff`` of d9d6ccd left alone, rebuilt r24's routed
  database byte for byte, but its round 1 routed differently, so no
  single commit rebuilds r24's final layout. r26's own base passed
  sign-off with r24's figures (``r26_single_commit.rst``).
- The region check's input side keeps the box-dependent markers, which
  then count as gone; nothing relies on that count.
