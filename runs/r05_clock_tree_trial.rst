r05: first clock tree and global route
======================================

A first pass through the clock tree and global routing, run on the
repaired placement of r03 (RTL of commit c839008, before the path fixes of
r04), with the clock and routing settings of the next commit. It was run
to find the back end's problems early; its figures are not those of the
current RTL.

Settings: clock wires estimated on M5, the five unit clock gates moved to
the row under the north edge beside the ``clk`` pin with their enable
flip-flops in the row below, the twelve SRAM clock pins taken off the net
before the tree and hung on the nearest register leaf after it (3.3 to
18.9 um away), then ``set ::clock_tree_built 1``, the ``func`` SDC read
again, and setup repair at SS with hold repair at FF (``CORNERS = slow
fast``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree (RVT buffers)
     - Second tree (LVT buffers)
     - Second tree, global route
   * - Mean clk arrival at registers, SS
     - about 700 ps deep
     - 548 ps (FF 310 ps)
     - 
   * - Setup WNS at SS
     - 
     - -36.6 ps (TNS -0.11 ns)
     - -61.6 ps (TNS -10.2 ns, 1,032 endpoints)
   * - Hold WNS at FF
     - -194 ps, 6,765 endpoints
     - -88.3 ps (TNS -9.3 ns), RSZ-0064
     - 478 endpoints
   * - Hold buffers
     - 
     - 11,576
     - 
   * - Overflow
     - 
     - 
     - 0 (M2 50.3%, M3 34.2%, M4 27.8% used)
   * - Slew violations
     - 
     - 
     - 98, worst 446 ps against 320 ps

The first tree was stopped after 20 minutes: the ungated registers sat
behind eleven delay buffers, and the palette gate's enable flip-flop was
clocked at 784 ps against 230 ps at the gate itself, so the enable missed
by 304 ps.

Diagnosis
---------

The tree builder balances across the two layers of clock gates (the unit
gates and the gates that synthesis inferred below them) only coarsely: at
SS the ungated registers arrive between 537 and 650 ps and the gated ones
between 462 and 655 ps, so the skew that the hold repair has to cover is
up to about 190 ps, and the port registers will not sit within the 30 ps of
their mean that sign-off asks. The slew violations are on the moved enable
flip-flops, whose scan wiring was stitched before they moved.

Fixes in the next run
---------------------

Hold repair may use the HB delay cells, ``repair_design`` runs after the
tree, and the setup margin rises from 10 to 30 ps to cover what global
routing lost against the placement estimate. A trial of that tree stage on
the same placement gave setup -45.0 ps at SS, hold down to one endpoint
at -25.7 ps (``u_ring.u_config_receiver.configuration[93]/SI``, not yet
analysed), 28 slew repairs and 5,995 hold cells in place of 11,576.

Still to do: place the unit gates before global placement so that their
enable flip-flops are stitched where they stand, balance the port
registers, and take the tree to detailed routing with the RTL of r04.
Detailed routing of this database was stopped 70% into its first pass
(after 24 minutes, 26.6 GB, 12,722 interim violations), so there is no
DRC count, routed timing or GDS.
