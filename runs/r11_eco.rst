r11: the ECO judged on extraction, on r10's routed database
============================================================

r10's checkout (``5_route.odb`` built from a36432b, unchanged inputs to
every stage through routing) moved on to 87244f6 and ran ``make eco
NUM_CORES=12``; from 11b7b3f on, the ECO's later attempts were started
by hand exactly as the Makefile's retry starts them, with the failed
attempts' logs in ``ECO_ACCESS_LOGS``. The dry runs (``ECO_DRY_RUN=1``,
4 threads) were made on a copy of the same database before the stage
was changed last.

What changed against r10's ECO
------------------------------

r10's ECO judged its repairs on placement estimates, where only one hold
endpoint was short against 24 in extraction, and it resized two upper
clk tree buffers for clock-pin slew. ``flow/eco.tcl`` now:

- reads the SPEF of ``flow/extract.tcl`` and never estimates, so every
  edit is judged on the routed extraction; a net that an edit makes
  counts as its pins' load until it is routed;
- gives the cut layers the platform's via resistance in ohms
  (``flow/extraction.tcl``; ``set_layer_rc`` stores kilohms where the
  extractor reads ohms, so routed vias had extracted at 0.0172 ohm), and
  renames the 36 nets that share their buffer's name before extraction,
  whose parasitics were lost when the SPEF was read back (STA-1652);
- puts register clock pins over 62 ps at SS on a buffer of their own
  among them (pins within 20 um share one), so that the rest of the tree
  keeps its latency. On r10's extraction the register pins read 0.85 to
  0.94 of their SS slew at TT, so 62 ps at SS stands for at most 58.3 ps
  at TT. SRAM clock pins are left out: TT reads 0.7 of SS there (49 ps at
  worst on r10);
- repairs setup by sizing, pin swaps and threshold swaps only;
- repairs hold in ``func``, then in ``shift`` with the scan inputs
  budgeted from the mean clk arrival (as the shift constraints budget
  them) and the crossings between the clocks timed, with ``scan_en``
  held at 1 and ``test_mode`` free. OpenSTA passes no clock through an
  ICG whose SE is held at 1. With the gates closed, the mean clk arrival
  that budgets the scan inputs came from the ungated registers only
  (331.3 ps at FF, where sign-off's reference register reads 277.6 ps),
  and ``scan_in[7]`` to ``u_ring.u_node.ring_out_data[41]`` read -2.3 ps
  at FF where sign-off reads -56.0 ps.

Edits
-----

The same in every attempt (4 threads in the dry run, 12 in the stage):

.. code-block:: text

   Routed: setup -4.2 ps (TNS -4.2 ps), hold -9.7 ps
   Clock-pin slew at SS: 7 nets with pins over 62.0 ps, worst 83.4 ps
   Clock slew: 4 pins of clknet_leaf_9_clk_regs on clknet_leaf_9_clk_regs_slew at (12.1, 56.4) um, farthest 9.2 um
   Clock slew: 2 pins of clknet_3_0_0_clk_regs on clknet_3_0_0_clk_regs_slew at (34.5, 45.6) um, farthest 2.8 um
   Clock slew: 3 pins of clknet_1_1__leaf__080962_ on clknet_1_1__leaf__080962__slew at (161.9, 121.1) um, farthest 1.5 um
   Clock slew: 1 pins of clknet_1_1__leaf__080962_ on clknet_1_1__leaf__080962__slew_eco0 at (114.0, 30.6) um, farthest 0.0 um
   Clock slew: 1 pins of clknet_2_0__leaf_gclk_mode_regs on clknet_2_0__leaf_gclk_mode_regs_slew at (76.2, 45.8) um, farthest 0.0 um
   Clock slew: 5 pins of clknet_2_3_0_clk_regs on clknet_2_3_0_clk_regs_slew at (215.0, 93.2) um, farthest 3.4 um
   Clock slew: 12 pins of clknet_2_3__leaf__080845_ on clknet_2_3__leaf__080845__slew at (229.1, 28.0) um, farthest 4.5 um
   Clock slew: 1 pins of clknet_2_1_0_clk_regs on clknet_2_1_0_clk_regs_slew at (115.3, 146.5) um, farthest 0.0 um
   Register clock-pin slew at SS after the edits: worst 61.0 ps (new nets unrouted)
   After the clock edits: setup -4.2 ps (TNS -4.2 ps), hold -7.9 ps
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 54 hold buffers.
   Shift mode before repair: hold -66.9 ps
   [INFO RSZ-0032] Inserted 33 hold buffers.
   Shift mode after repair: hold 5.1 ps
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   Repaired, extracted parasitics and unrouted new nets: setup 5.3 ps (TNS 0.0 ps), hold 5.1 ps
   Total cells:                      98
   max displacement           15.6 u
   ECO: 493 nets to route again

The edits add 95 cells (8 clock buffers and 87 hold buffers) and make
four resizes; legalization placed the 98 cells that were not locked. The
extraction reads setup and hold as sign-off did on r10 (-4.2 ps at
SS against -4.25 ps; -9.7 ps at FF against -10.0 ps), and the shift
repair starts from -66.9 ps where sign-off read -67.4 ps at SS. The 20
pins that sign-off found over 60 ps at TT are all among the 29 that got
a buffer. The figures after the edits leave the new nets' wires out, so
they are predictions until the nets are routed.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed anew
     - Passes
     - Stopped by
   * - 1 (87244f6)
     - 493
     - 2,923 and 1,799 violations after the first two passes (22 min
       each, peak 43.6 GB on 12 threads)
     - DRT-1231 four minutes into the third pass: no access point on
       the SE pins of ``u_rate.overshoot_cycles[1]`` and
       ``u_ring.u_config_sender.snapshot[656]``
   * - 2 (11b7b3f)
     - 495 (those two SE nets added)
     - 2,965 and 1,800 (23 min 44 s and 21 min 49 s, peak 43.6 GB)
     - DRT-1231 at 90% of the third pass, on the SE pin of
       ``u_output.wb_entries[465]``
   * - 3 (11b7b3f)
     - 496 (the third SE net added)
     - 2,986, 1,800, 1,728, 28 and 0 violations after five passes, 1 h 23
       min 54 s in all, peak 43.7 GB
     - finished

The third attempt finished: the routed database was written as
``6_1_fill.odb`` with fillers and supplies, and the stage's extraction
after it (the flow's corners and functional constraints, with the scan
inputs' shift budget left in place) read:

.. code-block:: text

   After the ECO: setup 5.7 ps (TNS 0.0 ps), hold -15.6 ps

Setup holds what the edits predicted (+5.7 ps against +5.3 ps), but hold
fell from the predicted +5.1 ps to -15.6 ps at FF on nine endpoints, all
behind the new clock-slew buffers or next to them (endpoint and slack in
ps from ``report_checks -path_delay min -format end``, then two lines of
the worst path):

.. code-block:: text

   u_hasher.port_valid$_SDFF_PN0_/D           -15.61
   u_hasher.prev_activity[4]$_DFFE_PP_/SI     -13.08
   spare_2_flop_1/SI                          -12.99
   u_output.wb_read[1]$_SDFFE_PN0P_/D          -8.86
   u_hasher.u_hash_side0.u_macro/addr_in[0]    -6.71
   u_hasher.u_hash_side0.u_macro/addr_in[5]    -5.59
   u_output.wb_read[0]$_SDFFE_PN0P_/D          -4.95
   spare_3_flop_1/SI                           -2.99
   u_hasher.u_hash_side0.u_macro/wd_in[55]     -2.44

   43.37  375.45 ^ clknet_3_0_0_clk_regs_slew/Y (BUFx8_ASAP7_75t_L)
    0.39  375.85 ^ u_hasher.port_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)

The worst path, ``prev_valid`` to ``u_hasher.port_valid``, is captured
through ``clknet_3_0_0_clk_regs_slew``, which takes 43.4 ps at FF once
its wires are routed. The hold repair saw that buffer with an unrouted
output and counted it much faster, so the later capture clock at these
registers was not repaired. The clock edits therefore want their own
round: route and extract them first, then repair hold and setup on that
extraction. Not made here for time. Neither the final report, nor the
GDS, nor any sign-off check has run on this database, so it is no
candidate yet, and its figures are the flow's.

Each stop is on an SE pin of a scan flip-flop whose net the edits left
alone; the router rips such nets up around its violations in the third
pass and then finds no access point for the pin. The violations after
the first pass, far more than the edits explain, also came in r10's
respin trial on the final database, where no cell moved; their cause is
not known.

What it leaves
--------------

r11's routed database exists in the build folder of this record's run
only, and sign-off still judges r10's final layout, whose setup, hold,
shift hold and clock-pin slew misses stay in ``signoff/pending`` with
r10's figures. Not done in r11: the final report, GDS, views and any
sign-off check, and a second ECO round on the clock edits. The DRT-1231
retry routes only the nets that a failed attempt named, so each attempt
can stop on a pin that the last one did not name: r11 took three.
