r10: rate-gate RTL, clock fixes at the tree, new supply grid, ECO on the routed database
=======================================================================================

A clean checkout of a36432b built with ``make place``, ``make cts`` and
``make route`` (NUM_CORES 8 through the tree, 13 for routing). The same
checkout, moved on to fe4557c, whose inputs to those stages are
unchanged, then ran ``make eco``, which was stopped in its detailed route
for time, and ``make final ECO_SCRIPT=flow/eco_supplies.tcl`` and ``make
views``. The RTL is main's since 0832128: the rate controller's unit clock
gate, and synthesis that keeps the RTL's register names (af8aa1f). Three
more things changed against r09.

The clock fixes that r09's ECO made on placement estimates now run right
after the tree (``flow/clock_repair.tcl``), so that global and detailed
routing take them like any other cell. The supply grid has M8 and M9
pairs every 5 um, M7 pairs every 5.4 um and dense M5 and M6 straps over
every SRAM. The ECO reads a SPEF written by ``flow/extract.tcl`` in a
process of its own, because ``extract_parasitics`` rewrites the routed
wires in memory and the detailed router then misreads them. That was the
cause of the million violations in r09's ECO. The ECO now also reroutes
nets whose pins were swapped or moved to another net, and names its
buffers apart from the tree stage's.

Clock tree
----------

.. code-block:: text

   Clock slew: SRAM clock pins of clknet_leaf_18_clk_regs on a buffer of their own
   Clock slew: SRAM clock pins of clknet_leaf_19_clk_regs on a buffer of their own
   Clock slew: SRAM clock pins of clknet_leaf_43_clk_regs on a buffer of their own
   Port registers of clk, round 0: worst predicted deviation 79.0 ps, 177 late, 0 early
   Port registers of clk, round 3: worst predicted deviation 39.1 ps, 0 late, 1 early
   ring_clk delay line: 12 buffers, mean arrival at FF 333.1 ps for 320.7 ps
   [INFO RSZ-0032] Inserted 2363 hold buffers.
   Shift mode before repair: hold -57.0 ps
   Shift mode after repair: hold 10.3 ps
   worst slack max -0.41
   worst slack min 2.01

The balance moved 35 clock pins one buffer up in four rounds, and 20
scan ports got a buffer. The last round left one early register behind
a buffer and was not measured again, so 39.1 ps is the last prediction,
not a final figure.

Routing
-------

Global routing had no overflow (754,089 um; M2 56.6%, M3 37.9%, M4
36.3%, M5 8.2%, M6 8.0%, M7 0.4%) and read setup -24.5 ps (TNS -158 ps)
at SS. Detailed routing took 1 h 55 min on 13 threads and 42.3 GB:

.. code-block:: text

   Number of violations = 27040, 3220, 1798, 22, 4, 4, 0
   Total wire length = 584532 um (M2 143382, M3 200734, M4 177791, M5 33192, M6 28349, M7 1081)

ECO on the routed database
--------------------------

With the clock fixes already routed, the ECO had little left. On the
extracted routed database it read setup -4.2 ps and hold -9.7 ps, found
the port registers predicted within 33.1 ps and the two trees' mean
arrivals at FF within 1 ps of each other (clk 296.8 ps, ring_clk 297.7 ps),
so it added no delay buffer and moved no clock pin:

.. code-block:: text

   Routed: setup -4.2 ps (TNS -4.2 ps), hold -9.7 ps
   Clock slew: clkbuf_2_3_0_clk_regs resized to BUFx16f_ASAP7_75t_L
   Clock slew: clkbuf_2_1_0_clk_regs resized to BUFx16f_ASAP7_75t_L
   Port registers of clk, round 0: worst predicted deviation 33.1 ps, 0 late, 0 early
   Mean arrival at FF before the delay line, as extracted: clk 296.8 ps, ring_clk 297.7 ps
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Shift mode before repair: hold 10.6 ps
   Repaired, placement parasitics: setup 5.4 ps (TNS 0.0 ps), hold 5.4 ps
   ECO: 17 nets to route again

The detailed route of the 17 nets kept the other wires this time: no
violation up to 20% of its first pass, where r09's ECO had counted over
a million. But in its first three passes the router visits every tile
of the die even when only a few nets need routing, and the first pass
was at 30% after 8 min with 669 markers and 36.7 GB. At that pace the
stage needs about an hour, which this session did not have, so it was
stopped. The final layout is again the routed database with its supplies
connected (``make final ECO_SCRIPT=flow/eco_supplies.tcl``), which now
also renames the 36 nets that shared their buffer's name.

Two weaknesses of the ECO showed here. Its repairs are judged on
placement estimates, since the routed database has no global routes to
rebuffer along, and on those estimates only one hold endpoint was short
where extraction read -9.7 ps. And it resized two upper clk tree buffers
for clock-pin slew on the same estimates, a change that moves hundreds
of registers. Both want extracted parasitics for the nets that keep their
wires, and a narrower slew repair, before the stage is run again.

Sign-off of the final layout
----------------------------

``signoff run signoff/rustaq_rc.toml -j 10 --record`` on the final layout
(``runs/signoff.csv``): 23 checks pass, among them DRC, LVS, the supply
grid, equivalence, gate-level simulation (24 of 24), crossings, routing,
power, mutants and the port-register clock spread. Electrical and rtl
pass every item and fail only because their pending rows from r09 had
nothing left to cover (rows removed): the scan ports have their buffers,
and the RTL register comparison passes now that synthesis keeps the
names. DRC ran on 72 of the die's 360 windows, and its 117,350 markers lie
in the 18 rules that stock blocks break too (41,972 in r09, before the
denser grid). LVS has no device deck for ASAP7 and traces metal and vias
to the cells' pins, with the SRAMs as their LEF pins.

.. list-table::
   :header-rows: 1

   * - Check
     - r09
     - r10
   * - setup, func
     - -26.4 ps at SS, 2 endpoints
     - -4.2 ps at SS, 1 endpoint
   * - hold, func
     - -56.3 ps at FF, 28 endpoints
     - -10.0 ps at FF, 24 endpoints (port inputs and a gate enable)
   * - hold, shift
     - -311 ps at SS, about 750 endpoints
     - -67.4 ps at SS, -56.0 ps at FF, 12 to 37 endpoints (``scan_in``
       ports to chain heads)
   * - port-register clock spread, clk
     - 84.9 ps at SS (limit 47.6 ps)
     - 32.8 ps at SS, 31.5 ps at TT, 30.6 ps at FF, pass
   * - clock-pin slew
     - 74.3 ps at TT on 20 pins
     - 75.6 ps at TT on 20 pins (``clknet_2_1_0_clk_regs``)
   * - port buffers
     - 18 ports
     - pass
   * - rtl registers
     - 54 of 17,482
     - pass
   * - static IR drop
     - 8.48% VDD, 8.18% VSS
     - 1.48% VDD, 2.18% VSS (limit 2%)
   * - idle power (own check)
     - 24.0%
     - 9.45% (3.264 of 34.548 mW), pass

The recorded run could not judge the static drop: its configuration
still held r09's bump sites, which no longer lie on the M9 straps of the
new grid. With the sites regenerated by ``scripts/bump_sites.py`` from the
final layout, ``signoff run signoff/rustaq_rc.toml --only ir`` read:

.. code-block:: text

   drop/VDD 1.4771 % (at most 2), 10.3 mV at u_output.u_decision_fifo.u_macro (230.072, 74.592)
   drop/VSS 2.177 % (at most 2), 15.2 mV at u_input.u_buffer_high.u_macro (6.232, 66.192)

against 8.48% and 8.18% in r09. Away from the edges the cells sit at 2
to 6 mV on VSS. The two input-buffer SRAMs on the west edge are the
worst, with their neighbours at about 12 mV, because the staggered bump
array puts a VDD column at that edge and the nearest VSS column 17 um
in. The east edge mirrors this for VDD, which stays under the limit.

The new misses have causes that are not yet mended. Every shift-mode
hold miss runs from a ``scan_in`` port to the first flip-flop of its chain
(at SS: five ring-domain chain heads at -39 to -67 ps, three clk chain
heads at -12 to -25 ps). The ring-domain heads are now clocked through
the delay line while the ports are budgeted against ``clk``, and the
tree stage's shift-mode hold repair did not mend these port paths. The worst clock-pin slew sits on an upper
clk tree net that drives four register pins of ``u_reset`` besides its
subtree, which the tree stage's repair did not flag on placement
estimates.

Figures: cell area 15,000 um2, die 35,248 um2, wire 584,530 um, power
85.6 mW, 88,380 synthesized cells. The project's own checks all pass on
the final layout and netlist: 16 chains of 1,062 to 1,063 flip-flops
shift exactly, no control output is unknown after reset, spare cells are
2.60% of the cell area with a worst reach of 16.6 um, and no cell is SLVT.

Not run or not checked
----------------------

- The ECO's detailed route, and so every figure after the ECO; the final
  layout carries none of its edits.
- The respin trial on the routed database.
- DRC outside the 72 windows that the deck drew.
- The static drop in the recorded run; it comes from the IR run above.
