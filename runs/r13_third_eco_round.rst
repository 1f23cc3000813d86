r13: a third ECO round without clock edits
==========================================

r12's sign-off missed hold at FF by 2.9 ps behind the second round's own
clock-slew buffer, and found two port registers 74 ps late behind the
first round's. At ead0d53 the ECO runs a third round with
``ECO_CLOCK_EDITS=0`` and keeps port registers off the slew buffers. In
r10's checkout r12's second-round database became ``5_5_eco.odb``, and
``make eco NUM_CORES=12`` ran the third round on it.

Edits
-----

A first start moved the port registers behind slew buffers to the nearest
ungated leaf. It was stopped before routing, because those leaves sat 64
to 102 ps off the mean at SS and the hold repair then ended at -7.3 ps.
The stage at ead0d53 moved them back to the buffer's input net instead:

.. code-block:: text

   Routed: setup 5.2 ps (TNS 0.0 ps), hold -2.9 ps
   Port register u_hasher.ready$_SDFF_PN0_/CLK (+74.0 ps from the mean at SS) moved from clknet_3_0_0_clk_regs_slew_net back to clknet_3_0_0_clk_regs
   Port register u_hasher.port_valid$_SDFF_PN0_/CLK (+74.2 ps from the mean at SS) moved from clknet_3_0_0_clk_regs_slew_net back to clknet_3_0_0_clk_regs
   Slew buffer clknet_3_0_0_clk_regs_slew removed, no loads left
   [INFO RSZ-0032] Inserted 4 hold buffers.
   Shift mode before repair: hold 5.0 ps
   Repaired, extracted parasitics and unrouted new nets: setup 5.2 ps (TNS 0.0 ps), hold 5.0 ps
   ECO: 27 nets to route again

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations after it
     - 696
     - 585
     - 587
     - 8
     - 0

The route took 1 h 2 min 40 s on 12 threads, with a peak of 43.2 GB. As
in r11 and r12, the first pass reads hundreds of violations for a few
dozen changed nets, mostly M1 and M2 spacing, and the cause is not known.
The stage's extraction afterwards read:

.. code-block:: text

   After the ECO: setup 5.5 ps (TNS 0.0 ps), hold 4.8 ps

These are the flow's figures (SS and FF, functional constraints with the
scan inputs' shift budget in place). The final report, views and
sign-off of this database were started at the end of the session; the
README says whether their figures were read.
