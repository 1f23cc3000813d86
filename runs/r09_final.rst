r09: clean rebuild to GDS, clock ECO and the first full sign-off
================================================================

A clean checkout of b5c4a7d built with ``make route`` on 8 threads. The
ECO stage of 07be2f1 (``flow/eco.tcl``, ``flow/clock_balance.tcl``) was
then run on the routed database, but its detailed route did not converge
and was stopped. The GDS, the views and the sign-off below are of the
routed database with only its supplies connected (``flow/eco_supplies.tcl``,
run by hand at the time and now ``make final ECO_SCRIPT=flow/eco_supplies.tcl``).
The RTL is that of 6ecf333. Everything through detailed routing repeated r08: the same
clock-tree figures (setup +1.88 ps, hold -47.2 ps on placement
parasitics), no global-routing overflow, and a detailed route that ended
with no violation after the same passes, in 2 h 18 min and 35.9 GB:

.. code-block:: text

   Number of violations = 27294, 3190, 2055, 81, 4, 4, 0
   Total wire length = 575142 um (M2 146034, M3 202705, M4 166443, M5 33077, M6 26318, M7 564)

Causes found in the r08 sign-off
--------------------------------

The sign-off of r08's routed database failed in four places that a
timing repair alone cannot mend, and the ECO stage now works on each. The
r09 sign-off shows the same misses, because none of these fixes reached
the layout.

Hold in shift mode failed by 311 ps at about 750 endpoints. In shift one
tester clock drives ``clk`` and ``ring_clk``, and sign-off times the
paths between them as paths of one clock. The ring tree is shallow (mean
register arrival 141.4 ps at FF, extracted) and the ``clk`` tree deep
(319.4 ps), so every path from a ring register into a ``clk``
synchronizer missed hold by about the difference. The ECO puts a delay
line of buffers at the ``ring_clk`` root until both mean arrivals agree,
then repairs hold once more with the crossing hold checks restored and the
test controls held at 1.

The port registers of ``clk`` were up to 84.9 ps from the mean arrival
(172 of 369 over 47.6 ps). Nearly all the late ones sit behind clock
gates that synthesis made for shared enables (the decision and write-back
registers, the feedback queue's port register), about 60 ps below a leaf
of the main tree. The ECO moves each such gate one buffer nearer the root
per round, judging each register by its placement estimate plus its own
extracted offset, until every port register is predicted within 36 ps at
SS and FF.

Clock-pin slew reached 74.3 ps at TT (limit 60 ps) on leaves that also
clock an SRAM: the leaf buffer drove the long wire to the macro's pins.
Those pins now get a buffer of their own beside the macro.

The scan inputs, ``scan_en`` and two scan outputs had no port buffer,
because the chains are stitched after the flow buffers the ports. The ECO
buffers every port whose net has more than one load or no buffer.

The ECO run
-----------

.. code-block:: text

   Routed: setup -26.4 ps (TNS -28.9 ps), hold -56.3 ps
   Clock slew: SRAM clock pins of clknet_leaf_15_clk_regs on a buffer of their own
   Clock slew: SRAM clock pins of clknet_leaf_16_clk_regs on a buffer of their own
   Clock slew: SRAM clock pins of clknet_leaf_43_clk_regs on a buffer of their own
   Port registers of clk, round 0: worst predicted deviation 84.9 ps, 177 late, 0 early
   Port registers of clk, round 3: worst predicted deviation 28.9 ps, 0 late, 0 early
   Mean arrival at FF before the delay line, as extracted: clk 319.4 ps, ring_clk 141.4 ps
   ring_clk delay line: 13 buffers, estimated mean arrival at FF 337.6 ps for 332.7 ps
   [INFO RSZ-0051] Resized 21 instances: 15 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0032] Inserted 112 hold buffers.
   Shift mode before repair: hold -30.1 ps
   [INFO RSZ-0032] Inserted 3 hold buffers.
   Repaired, placement parasitics: setup 7.0 ps (TNS 0.0 ps), hold 5.0 ps
   ECO: 2572 nets to route again

On placement parasitics every miss was mended. The detailed route of the
changed nets then failed twice. The first attempt was stopped by the
kernel's out-of-memory killer at 41.8 GB, while a second OpenROAD run
shared the machine. The second ran alone, and its router read guides for
every net, not for the 2,572 changed ones, and counted over a million
violations halfway through its first pass, 13 minutes in at 37 GB:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     950019
       Completing 50% with 1054420 violations.
       elapsed time = 00:13:23, memory = 37215.64 (MB).

The routed wires of the unchanged nets were evidently not taken as
finished. Whether the router must get guides for the changed nets alone,
or every wire must be destroyed and the design routed again from the
guides (about 2 h 20 min here), is the next thing to find out. The run
was stopped so that a GDS and a whole sign-off could be made this time.

Sign-off of the final layout
----------------------------

``signoff run signoff/rustaq_rc.toml -j 8 --record`` on the final layout
(``runs/signoff.csv``): 20 checks pass, among them bench, coverage,
mutants, gatesim (24 of 24), equiv, crossings, structure, placement,
macros, routing, corners, parasitics, power, sdc, constrained, exceptions
and goals. Grid, DRC, LVS and record pass their own items and fail only
because their pending rows from r08 had nothing left to cover (rows
removed). DRC ran on 72 of the die's 360 windows, and its 41,972 markers
lie in 18 rules that stock blocks break too. LVS has no device deck for
ASAP7 and traces metal and vias to the cells' pins, with the SRAMs as
their LEF pins.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - setup, func
     - -26.4 ps at SS, 2 endpoints
     - ``u_hasher.hash_value`` to ``hash_match``; not repaired
   * - hold, func
     - -56.3 ps at FF, 28 endpoints; -43.8 ps at SS
     - scan inputs of ``u_output.word``; not repaired
   * - hold, shift
     - -311 ps at SS, -200 ps at FF, about 750 endpoints
     - ``ring_clk`` tree 180 ps shallower than ``clk``
   * - port-register clock spread
     - 84.9 ps at SS, 54.5 ps at FF (limit 47.6 ps)
     - synthesis enable gates below the leaves
   * - clock-pin slew
     - 74.3 ps at TT on 20 pins (limit 60 ps)
     - leaves that also drive an SRAM's clock pins
   * - port buffers
     - 18 ports
     - scan ports stitched after port buffering
   * - IR drop
     - 8.48% on VDD, 8.18% on VSS (limit 2%)
     - worst at the west input-buffer SRAM; not studied yet
   * - rtl registers
     - 54 of 17,482
     - palette table renamed by synthesis (fixed in af8aa1f)

Figures: cell area 14,960 um2, die 35,171 um2, wire 572,242 um, power
85.8 mW (macros as Liberty states them), 87,946 synthesized cells.

Own checks (``make own-checks`` on the final netlist): floorplan, pin,
chain, utilization, SLVT (0.0%) and spare checks pass (3,640 spare cells,
389.7 um2 or 2.60%, worst reach 16.6 um); the scan shift passes on all 16
chains (1,063 or 1,064 flip-flops each, 17,010 in all); the four-state
reset run passes; idle power fails at 24.0% (8.249 of 34.439 mW, with
the final SPEF), for want of the rate controller's clock gate, which the
RTL has since 0832128.

Not run: the ECO's routing to its end, a layout XOR (there is no respin
layout yet) and the respin trial on this routed database.
