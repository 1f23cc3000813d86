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
scan inputs' shift budget in place).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` (final report and
views on 12 threads first) gave 25 passing checks, as r12, and renewed
``runs/signoff.csv``. The port-register spread now passes (41.5 ps at SS,
``u_output.wb_read[1]``), and so does the clock-pin slew (56.5 ps at TT
on ``u_hasher.port_valid``, back on its upper tree net). Setup reads
+5.6 ps at SS. Hold in shift passes at SS (+7.8 ps) and TT (+8.6 ps).
What fails:

.. code-block:: text

   fail hold/func/FF: -0.002411 ns (at least 0), wb_ready to u_output.wb_valid$_SDFFE_PN0P_/D; 2 of 33867 endpoints miss, by 0.0028 ns in all
   fail hold/shift/FF: -0.002411 ns (at least 0), wb_ready to u_output.wb_valid$_SDFFE_PN0P_/D; 2 of 34616 endpoints miss, by 0.0028 ns in all
   fail drop/VSS: 2.1774 % (at most 2), 15.2 mV at u_input.u_buffer_high.u_macro (6.232, 66.192)

The ECO's extraction had read hold +4.8 ps or better everywhere, so on
this input port path sign-off and the flow differ by about 7 ps. The
cause was found afterwards (run r14): with SS and FF loaded together,
the flow's port budgets count from a register 8.3 ps after the FF mean,
where sign-off's count from one at the FF mean. The sign-off run with
the pending file of its checkout also reported the setup and slew rows
of that file as having nothing under them; those rows are gone from
``signoff/pending``.

The project's own checks of this run (``make own-checks``) all passed:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 17004 of 17004 scan flip-flops, each chain its traced length and inversion
   XCHECK PASS: pix_ready, prev_ready, dec_valid, wb_valid, ring_out_valid known after reset, 400 clk cycles after release
   IDLE POWER PASS idle 3.280 mW, full 34.572 mW, ratio 0.0949

The floorplan, spare and SLVT targets passed as well.
