r25: respin route in passes, with the held nets that the region check names
===========================================================================

Run r23 left the respin ``rustaq_rc_b`` without a clean route. Its first
route of the 32 changed nets was router-clean and kept every base VIA12,
but the region check in a fresh process found 16 new corner and
end-of-line markers against held nets. The router holds every other net
as a special wire and does not check corners or all end-of-line rules
against those shapes. The second route put keep-out pieces on the held
line ends around the markers and left 9 router violations at three
places, where a changed net's fixed access via had no way out past the
pieces.

Fix
---

An ECO round meets the same blindness and routes again, in the next pass,
the last pass's nets together with the held nets that the new markers
name (``flow/eco_drc_repair.tcl``). The respin now does the same. Each
pass runs ``flow/respin.py`` on ``base.odb``, which makes the change again
and, from the second pass on, adds the held nets named in
``respin_drc_routed_nets<pass>.txt`` to the nets it routes. Those nets go
through r23's machinery unchanged: each pin keeps its base VIA12 as its
only access point, a pin without one gets candidates that
``flow/respin.py`` clears of other nets' M2 and M3, and after the route
the V1 vias and the design's M1 wire shapes are compared with the base
(FLW-0989). Both sides of a marker are then routed nets, which the router
checks fully. The Makefile runs route and check in a loop of up to
``RESPIN_DRC_PASSES`` (5) passes, as the ECO does. A last check with new
markers stops with FLW-0954 and moves the database aside.

The keep-out pieces are gone from ``flow/eco_steps.tcl``, since the held
nets that a marker names are now routed themselves. The respin's own
route report is ``respin_drc<pass>.rpt`` from the second pass on.

The first run met another stop. On r24's database, hold repair put a
buffer between each spare flip-flop's QN and the next scan input
(``spare_76_flop_1/QN`` drives ``hold24634``), so the check that the flag
flip-flop stays on its chain failed with FLW-0985. The check now follows
buffers and inverters from QN, as the chain count already did backwards.

Run
---

The base for this run was not ready, so it ran on a copy of r24's
routed database (``5_route.odb``, before the ECO rounds) as a stand-in
base, in a work folder of its own, on 4 threads (files of bf0ba78):

.. code-block:: text

   make respin NUM_CORES=4 WORK=build/pre BASE_RESULTS=<folder holding 5_route.odb as 6_final.odb>

The change took other spares than on r16 (flag ``spare_76_flop_1`` on
``clknet_leaf_95_ring_clk_regs``, chain 12 at position 97 of 1,066) and
touched 32 nets. Lines from the first two passes:

.. code-block:: text

   ECO routing: 88 nets routed, 107352 held as special nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:15:41, elapsed time = 00:04:13, memory = 10096.39 (MB), peak = 13815.43 (MB)
   V1 vias of the changed nets after the route: 396, 396 on their access point (465 points), 0 elsewhere; 376 of the 376 base vias in place
   Pass 1: markers before 194, after 211, new 19, gone 2
   Pass 1: held nets that new markers name: clknet_2_2_0_gclk_levels_regs u_ring.registers\[734\] _059490_ ... (17 nets)
   Pass 2: 17 held nets named by the region check routed again (...)
   ECO routing: 105 nets routed, 107335 held as special nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:20:10, elapsed time = 00:05:24, memory = 10141.05 (MB), peak = 14905.35 (MB)
   V1 vias of the changed nets after the route: 550, 550 on their access point (624 points), 0 elsewhere; 526 of the 526 base vias in place
   V1 vias on the changed nets: 526 before and 550 after; with M1 past their pin 167 before and 167 after, 0 of them removed and 0 added
   M1 wire shapes of the design: 0 before, 0 after; 0 removed, 0 added
   Pass 2: markers before 204, after 207, new 5, gone 2
   Pass 2: new Corner Spacing on M2 at (187.0970, 120.5100) - (187.1140, 120.5280), sources net:net11511 net:net12427, nets net11511 net12427

All 19 markers of the first route were gone after the second. Its five
new corners lie between a net that it moved (one of them named in pass
1) and a further held net.

Passes 3 and 4 went the same way, each router-clean with every base
VIA12 and M1 kept. Pass 3's two new corners lie against the nets that
pass 2 had named (``net12427`` and ``net12430``). Pass 4's one corner lies
between the changed tie net ``spare_79_low`` and a held net
(``net13566``) that no earlier pass had met, since each pass routes all of
its nets afresh from the base and a changed net can take another way.

The fifth pass routed 113 nets, 25 of them held nets that earlier checks
had named, and its check found no new marker, so ``make respin`` ended
with ``6_1_fill.odb`` (1 h 40 min for the five passes):

.. code-block:: text

   Pass 5: 25 held nets named by the region check routed again (clknet_2_2_0_gclk_levels_regs ...)
   [INFO DRT-0267] cpu time = 00:19:31, elapsed time = 00:05:14, memory = 10294.73 (MB), peak = 14970.43 (MB)
   V1 vias of the changed nets after the route: 613, 613 on their access point (700 points), 0 elsewhere; 585 of the 585 base vias in place
   M1 wire shapes of the design: 0 before, 0 after; 0 removed, 0 added
   Pass 5: markers before 204, after 202, new 0, gone 2

.. list-table::
   :header-rows: 1

   * - Route
     - Nets routed (held nets among them)
     - Router violations
     - New region-check markers
     - Base VIA12 in place
     - Router peak
   * - r23 first route (r16 base, 3 threads)
     - 88 (0)
     - 0
     - 16
     - 398 of 398
     - 12.4 GB
   * - r23 second route, keep-outs
     - 88 (0)
     - 9 after five passes
     - not checked
     - not reached
     - 14.7 GB
   * - r25 pass 1 (r24 stand-in, 4 threads)
     - 88 (0)
     - 0
     - 19 (16 corners on M2 and M3, 3 end-of-line keep-outs on M4)
     - 376 of 376
     - 13.8 GB
   * - r25 pass 2
     - 105 (17)
     - 0
     - 5 corners
     - 526 of 526
     - 14.9 GB
   * - r25 pass 3
     - 110 (22)
     - 0
     - 2 corners
     - 569 of 569
     - 15.0 GB
   * - r25 pass 4
     - 112 (24)
     - 0
     - 1 corner
     - 580 of 580
     - 15.0 GB
   * - r25 pass 5
     - 113 (25)
     - 0
     - 0
     - 585 of 585
     - 15.0 GB

A pass took about 21 minutes: 10 for the change, route, checks and
extraction, and 5 for each side of the region check (the base's side
checks only boxes that no earlier pass checked).

The session holds about 8.4 GB when the router starts (database, both
corners' parasitics, the held nets' special wires), and the router's
first two iterations, which sweep the whole die, add about 6 GB more. So
each route peaked at 13.8 to 15.0 GB on 4 threads, over the 12 GB that a
route may take beside a full flow run on this machine. The region checks
peaked at 7 to 8 GB.

The mode select keeps 116.9 ps of setup at SS after the fifth pass,
against 272.4 ps before the change on this database. The design's WNS
moved from -10.4 to -10.6 ps (this database has not had its ECO rounds)
and hold from 11.5 to 11.6 ps at FF, the same after every pass.

Not run or not checked
----------------------

- r24's final database was not there within this run's time, so ``make
  respin`` on it, ``make respin-final``, the layout XOR and sign-off of
  the respin have not run. The stand-in base lacks the ECO rounds' edits,
  so the final base will route differently, and it has no GDS to compare
  a respin GDS with.
- The router's memory was not brought under 12 GB. From r17 (8 threads)
  and r23 (3 threads) on r16's database, about 0.45 GB of the peak goes
  with each thread, so fewer threads alone would not do it. That was not
  tried here.
- FLW-0997 (a listed net missing from the base) and the changed FLW-0985
  have not been seen to fail.
- Rerouted held nets include clock nets (``clknet_2_2_0_gclk_levels_regs``,
  ``clknet_leaf_113_ring_clk_regs``). Their skew was not looked at
  beyond the design's slack above.
- The drop of the mode-select slack against r18 (the change's gates come
  from other spare groups on this database) was not traced.
