r22: a clean route of the respin's changed nets
===============================================

Run r18 routed the 32 changed nets of the respin ``rustaq_rc_b`` on r16's
final database with every base VIA12 in place, so M1 stayed the base's
and the layout XOR passed, but the route was not clean. This run removes
the three causes that r18 left:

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
a second OpenROAD instance, and its router stays on one thread whatever
``-threads`` or ``openroad.set_thread_count`` say before the database is
loaded. On the ORFS ``gcd`` example the router ran on one thread when the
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
0.5 um of a new marker gets a stand-in piece in its special wire, 26 nm
beyond the end and 4 nm wider than the wire on each side, which the
router's own spacing check does see. It keeps new metal on the next track
out of the corner's reach and new metal on the same track 44 nm from the
end. The pieces go with the special wires after the route. A second check
that still finds a new marker stops the stage with FLW-0954 and moves the
database aside to ``respin_drc_failed.odb``.

The stand-ins were first put on every held line end near the changed
nets' guides. That did not converge, because the pieces bar legal room
and the router checks the end-of-line keep-out of its own line ends
against their corners:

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

Both stopped at FLW-0992 after 33 min 12 s and 30 min 44 s for the whole
``make respin`` (13.1 and 13.7 GB). The pieces are therefore kept to the
places that the first check names.
