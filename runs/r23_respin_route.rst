r23: respin route on checked access points, with a region check
================================================================

Run r18 routed the 32 changed nets of the respin ``rustaq_rc_b`` on r16's
final database with every base VIA12 in place, so M1 stayed the base's
and the layout XOR passed, but the route was not clean. This run works on
the three causes that r18 left. The first and the third are cured, the
second is not:

#. One M2 short. The access point that ``flow/respin.tcl`` chose for
   ``spare_71_1_or2x2_14/Y`` put its VIA12's M2 enclosure on a held
   ``clknet_leaf_17_ring_clk_regs`` wire. The choice looked at the pin and
   at the instance's own vias, never at other nets' M2.
#. Fourteen markers that a region check in a fresh process found against
   held nets and the router did not report: corner spacing on M2 and M3,
   and end-of-line rules on M3. The router holds the other nets as special
   wires and checks neither corner spacing nor all end-of-line rules
   against them.
#. The router ran on one thread (34 min for the route in r18).

Fixes
-----

Access points. ``flow/respin.tcl`` now offers every pin without a base via
a list of candidates: the point that pin access gave it, then the point
that pin access gave the same pin of another instance, then every in-pin
place on an M2 track. ``flow/respin.py`` collects the M2 and M3 metal of
every other net near the 246 access instances (held wires, special wires,
cell pins and obstructions, and the kept base vias of the other changed
pins) and drops each candidate whose via metal overlaps it or comes
closer than the technology LEF's M2 and M3 rules allow: 18 nm of spacing
alongside, 31 nm end to end, and 20 nm at a corner, the last judged on the
larger of the two gaps so that it errs on the safe side. A point that pin
access gave the pin is judged against other cells and wires only, since
pin access has already checked it against its own cell. A pin that keeps
no candidate stops the run with FLW-0996, and the kept list
(``respin_access.txt``) is what the router gets. On r16's database 48 of
550 candidates were dropped, among them r18's point:

.. code-block:: text

   Access point dropped: spare_71_1_or2x2_14/Y spot M1 (297, 225) in the cell, its VIA12 within reach of M2 (166536, 139536, 167670, 139554) of clknet_leaf_17_ring_clk_regs
   Access point dropped: spare_86_flop_1/SI own M2 (495, 153) in the cell, its VIA23 within reach of M3 (205416, 117126, 205434, 140796) of _061937_
   Access point candidates: 550, 48 dropped for another net's metal on M2 or M3; every pin keeps at least one

Threads. Under ``openroad -python`` the script's Tcl interpreter belongs to
the OpenROAD instance that ``openroad.Tech()`` makes, and its router stays
on one thread whatever ``-threads`` or ``openroad.set_thread_count`` say
before the database is loaded. On the ORFS ``gcd`` example the router ran on one thread when the
count was set before ``read_db`` (CPU time equal to elapsed time in every
pass) and on three when ``set_thread_count 3`` came after it (pin access
34 s of CPU in 11 s). ``flow/respin_route.tcl`` therefore sets the count
right before the route.

Region check and second route. ``make respin`` now checks the route in
processes of its own with ``flow/eco_drc.tcl``, as an ECO round does
(r20): ``drt::check_drc`` in a box around each routed net's wire, 2 um
margin, on the route and on the base, and a marker of the route that the
base does not have in the same box is new. New markers start a second
route of the same changed nets, never of held nets, since the respin must
leave them as they are. For that route each held line end above M1 within
about 0.1 um of a new marker gets a stand-in piece in its special wire, 26 nm
beyond the end and 4 nm wider than the wire on each side, which the
router's own spacing check does see. It keeps new metal on the next track
out of the corner's reach and new metal on the same track 44 nm from the
end. The pieces go with the special wires after the route. A second check
that still finds a new marker stops the stage with FLW-0954 and moves the
database aside to ``respin_drc_failed.odb``.

Runs
----

Every full run was ``make respin NUM_CORES=3
BASE_RESULTS=<r16 clone>/build/rustaq_rc/results/asap7/rustaq_rc/base`` in
this clone, on a copy of r16's ``6_final.odb`` (``base.odb``, extracted in
1 min 40 s), started through the machine's memory guard while the base's
release build ran beside it.

The first full run of the two-route flow (commit 3c93603) routed the 32 changed
nets without a violation, on three threads, and kept M1:

.. code-block:: text

   Access point candidates: 550, 48 dropped for another net's metal on M2 or M3; every pin keeps at least one
   ECO routing: 88 nets routed, 97235 held as special nets
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0267] cpu time = 00:11:19, elapsed time = 00:03:59, memory = 11724.25 (MB), peak = 12184.50 (MB)
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:25:18, elapsed time = 00:08:58, memory = 11951.30 (MB), peak = 12428.94 (MB)
   Routing violations after the change: 0
   V1 vias of the changed nets after the route: 418, 418 on their access point (489 points), 0 elsewhere; 398 of the 398 base vias in place
   V1 vias on the changed nets: 398 before and 418 after; with M1 past their pin 111 before and 111 after, 0 of them removed and 0 added
   M1 wire shapes of the design: 0 before, 0 after; 0 removed, 0 added
   After the route: 227516 cells before, 227516 now, none moved; 16 reconnected (14 spares, 2 moved loads)

On the route's extraction the mode select keeps 284.6 ps of setup at SS
(base 378.1 ps, r18's dry run 269.3 ps on estimates) and 47.9 ps of hold
at FF. The flag flip-flop's D has 3,585.2 ps of setup and 63.6 ps of hold,
the flag read 3,572.6 ps and 111.3 ps, and the design's WNS stays at
+5.6 ps of setup and +5.2 ps of hold, as in the base.

The region check then read the route and the base in 32 boxes (11 min 26 s
and 11 min 46 s). The short is gone. Eight of r18's ten corners and its
four end-of-line markers (one place on M3) are back, and four corners are
new:

.. code-block:: text

   Pass 1: markers before 122, after 138, new 16, gone 0
   Pass 1: new Corner Spacing on M2 at (210.3040, 112.1760) - (210.3070, 112.1940), sources net:_009127_ net:net12999, nets _009127_ net12999
   Pass 1: new Lef58SpacingEndOfLine on M3 at (197.3520, 108.6710) - (197.3700, 108.6950), sources net:_062267_ net:net13618, nets _062267_ net13618

So the stage went on to the second route. That run was stopped by a guard
of our own when the machine had 1.5 GB left, as the base's detailed route
grew, in the sixth pass of the second route (113, 24, 17, 12, 12
violations), and make deleted the first route's ``6_1_fill.odb`` with it.
That second route had keep-outs on every held line end within 0.5 um of
a marker (3,980 pieces on 559 held nets). With squares of 0.1 um (commit
1324fce) the second route was then run by itself with the commands that
make gives it (``flow/respin.py`` with ``RESPIN_PASS=2`` on the first
check's ``respin_drc_new1.txt``):

.. code-block:: text

   Second route: keep-outs around 16 new markers of the first route's region check
   ECO routing: 68 keep-out pieces on the line ends of 25 held nets near the routed nets
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.

It was killed by the memory limit of the helpers' group (14 GB) in its
last pass, at 14.7 GB and 23 min 23 s, with nine violations left. The
nine lie at three of the sixteen places: ``net12999``
against ``net20246`` and against ``_009127_`` on M2, and ``spare_79_low``
against ``clknet_leaf_22__080987_`` on M3. The router now sees these
corners as spacing to the pieces and can't clear them in five passes.
Most likely each changed net there has no way out of its fixed access
point that keeps the corner clear while the held wire stays where it is,
but that was not traced. The stage would stop at FLW-0992.

.. list-table::
   :header-rows: 1

   * - Respin route
     - r18
     - r23, first route
     - r23, second route
   * - Threads used by the router
     - 1
     - 3 (25 min 18 s of CPU in 8 min 58 s)
     - 3
   * - Router violations at the end
     - 1 (M2 short)
     - 0
     - 9 after five passes (against the pieces), killed in the last
   * - New region-check markers against the base
     - 15 (short, 10 corners, 4 end-of-line)
     - 16 (12 corners, 4 end-of-line at one place)
     - not checked
   * - Base VIA12 in place, M1 wire shapes
     - 398 of 398, 0
     - 398 of 398, 0
     - not reached
   * - Wall time and peak memory
     - 44 min 28 s, 12.6 GB (the stage)
     - 19 min 51 s for the stage up to the check, router peak 12.4 GB
     - 23 min 23 s until killed, 14.7 GB

The keep-outs were first put on every held line end near the changed
nets' guides, in the first route itself. That did not converge, since
the pieces bar legal room and the router checks the end-of-line keep-out
of its own line ends against their corners:

.. list-table::
   :header-rows: 1

   * - Route (commit)
     - Pieces
     - Violations after each pass
     - Left at the end
   * - 7948287, 20 nm beyond the end, 2 nm wider, within 0.5 um of the guides
     - 90,749 on 6,634 held nets
     - 487, 239, 223, 162, 140, 132, 129
     - 99 end-of-line keep-out, 1 end-of-line spacing, 19 spacing, 10 shorts
   * - 6c0c3a4, 26 nm beyond the end, 4 nm wider
     - 90,749 on 6,634 held nets
     - 419, 145, 115, 88, 85, 84, 83
     - 32 end-of-line keep-out, 1 end-of-line spacing, 46 spacing, 4 shorts

Both stopped at FLW-0992, after 33 min 12 s and 30 min 44 s for the whole
``make respin`` (13.1 and 13.7 GB).

Checks seen to fail
-------------------

- FLW-0996: a scratch script ran the committed selection of
  ``flow/respin.py`` on r18's rejected route with
  ``spare_71_1_or2x2_14/Y`` offered only r18's point, and it stopped with
  that pin named (70 s, 0.5 GB). Its message then read ``FLW-996``; the
  number is now printed with four digits, as the flow's others are.
- The second check of the respin (``flow/eco_drc.tcl`` at 1324fce, as
  make calls it but in a scratch variant and on two boxes,
  ``respin_read_data_1`` and ``net13618``) on r18's rejected route
  against ``base.odb`` stopped the stage, with the short among the 11 new
  markers (2 min 55 s and 14 s, 8.4 GB):

  .. code-block:: text

     Pass 2: markers before 58, after 69, new 11, gone 0
     Pass 2: new Short on M2 at (167.2510, 139.5360) - (167.2880, 139.5540), sources net:clknet_leaf_17_ring_clk_regs net:respin_read_data_1, nets clknet_leaf_17_ring_clk_regs respin_read_data_1
     [ERROR FLW-0954] 11 new markers remain after the second route

  The same boxes, checked once before under a version of the check
  without a second route, had stopped it with the same 11.
- The first route's check above found 16 new markers and started the
  second route, as it should.

Not done
--------

- ``make respin`` did not run to its end: the full run was stopped in its
  second route, and the first route's ``6_1_fill.odb`` went with it, so
  that route's database can no longer be looked at. The second route at
  1324fce ran outside make, and its check did not run.
- No clean respin database, so no ``6_1_fill.odb``, ``make
  respin-final``, GDS, layout XOR or sign-off of the respin from this
  run. r18's XOR result on its rejected route stands as it was.
- The three places above need another cure: a changed net that leaves its
  fixed via another way (through another of its pins' candidates or a
  different via), or the base's own wire of that net kept where it ran.
  The marker may also be one that the sign-off deck does not count; that
  was not checked.
- Keep-outs go only on held signal wires. Special nets (supplies) get
  none, and no new marker against them was seen.
- After the route the further candidates that were not preferred are
  removed with ``clearPinAccess`` on the respin's own indices; that was
  not looked at in the written database.
