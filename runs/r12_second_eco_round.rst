r12: a second ECO round on r11's routed database, and its sign-off
===================================================================

r11's ECO had routed clean, but its hold repair had seen its new
clock-slew buffers with unrouted outputs, and routed it read -15.6 ps at
FF behind them. r12 runs the ECO again on that routed result, so that
those buffers are judged on their routed wires.

r10's checkout moved on to b752be8, where ``flow/eco.tcl`` takes its
input, output and file stem from the Makefile and the Makefile runs two
rounds. r11's routed database (``6_1_fill.odb``, made by the ECO of
11b7b3f, whose edits are the same as the first round's) was kept as the
first round's result ``5_4_eco.odb``, and ``make eco NUM_CORES=12`` then
ran only the second round: extraction of ``5_4_eco.odb``, the ECO on it,
and the detailed route. ``make final views`` (8 threads) and ``make
signoff SIGNOFF_ARGS=--record NUM_CORES=12`` followed.

Second round
------------

A dry run (``ECO_DRY_RUN=1``, 8 threads) and the stage made the same
edits:

.. code-block:: text

   Routed: setup 5.7 ps (TNS 0.0 ps), hold -15.6 ps
   Clock-pin slew at SS: 1 nets with pins over 62.0 ps, worst 64.4 ps
   Clock slew: 2 pins of clknet_1_1__leaf__080962_ on clknet_1_1__leaf__080962__slew_eco1 at (161.3, 117.9) um, farthest 1.8 um
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Shift mode before repair: hold -4.6 ps
   [INFO RSZ-0032] Inserted 3 hold buffers.
   Shift mode after repair: hold 5.1 ps
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   Repaired, extracted parasitics and unrouted new nets: setup 5.7 ps (TNS 0.0 ps), hold 5.1 ps
   Total cells:                      21
   max displacement           15.1 u
   ECO: 78 nets to route again

The functional hold repair stopped at -4.6 ps (RSZ-0064), and the shift
repair, which times the same endpoints with more paths, took them to
+5.1 ps. With 78 nets against r11's 496, the detailed route started from
fewer violations and needed no second attempt:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations after it
     - 934
     - 762
     - 758
     - 9
     - 0
   * - Time
     - 23 min 0 s
     - 23 min 8 s
     - 9 min 9 s
     - 10 min 15 s
     - 4 min 39 s

The route took 1 h 10 min 12 s on 12 threads, with a peak of 44.3 GB.
The stage's extraction afterwards read setup +5.2 ps and hold -2.9 ps.

Sign-off
--------

25 checks pass, against 23 on r10. Setup at SS (+5.6 ps) and the
clock-pin slew (49.6 ps at TT, no pin over 60 ps) now pass, and so does
hold in shift at SS (+7.9 ps) and TT (+7.6 ps), where r10 missed by 67.4
and 60.9 ps. Two checks fail:

.. code-block:: text

   fail hold/func/FF: -0.002885 ns (at least 0), u_transform.g_column[0].u_column.magnitude[58]$_DFF_P_/QN to u_hasher.prev_activity[2]$_DFFE_PP_/SI; 3 of 33867 endpoints miss, by 0.005073 ns in all
   fail hold/shift/FF: -0.002885 ns (at least 0), (the same path); 3 of 34616 endpoints miss
   fail port_skew/func/SS/clk : 0.074203 ns (at most 0.0476), u_hasher.port_valid$_SDFF_PN0_/CLK at 0.598, mean 0.5238; 2 of 369 port registers over
   fail port_skew/func/TT/clk : 0.06448 ns (at most 0.0476), u_hasher.port_valid$_SDFF_PN0_/CLK at 0.4432, mean 0.3787; 2 of 369 port registers over
   fail port_skew/func/FF/clk : 0.058054 ns (at most 0.0476), u_hasher.port_valid$_SDFF_PN0_/CLK at 0.3549, mean 0.2969; 2 of 369 port registers over

The hold miss is the r11 fault once more, on a smaller scale: the worst
path is captured through ``clknet_1_1__leaf__080962__slew_eco1``, the
second round's own clock-slew buffer, which takes 26.9 ps at FF routed.
The port-register spread is new. r11's first round had put
``u_hasher.port_valid`` and ``u_hasher.ready``, two port registers on
the upper tree net ``clknet_3_0_0_clk_regs``, behind a slew buffer of
their own, which made them 74 ps late at SS. The static drop is as on
r10 (VDD 1.48%, VSS 2.18% at ``u_input.u_buffer_high.u_macro``), with
the bump sites of the new grid.

Both faults come from clock edits whose wires the same round cannot see.
The ECO therefore gets a third round that makes no clock edit, and port
registers stay off the slew buffers (run r13).

The views of this run were written without the functional constraints'
driving cells, and from the project's own extraction: the FF model's
clock-to-output of ``dec_valid`` reads 388.8 ps, against 398.2 ps in
r10's views, which counted the clock port's driving cell.
