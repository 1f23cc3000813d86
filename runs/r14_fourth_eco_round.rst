r14: a fourth ECO round with port budgets at each corner's mean
===============================================================

r13's sign-off missed hold at FF by 2.4 ps on two input port paths
(``wb_ready`` to ``u_output.wb_valid`` and ``dec_ready`` to
``u_output.dec_taken``), where the ECO's extraction had read +4.8 ps or
better. We read the path in a session of the flow's kind (SS and FF
loaded together, r13's ``6_final.odb`` and ``6_final.spef``) and
compared it with sign-off's report:

.. code-block:: text

   means slow 524.0 ps, fast 297.0 ps
   reference u_rate.u_stats_banks.u_stats_bank0.u_sram.write_data_q[12]$_DFFE_PP_/CLK: slow 544.1 ps, fast 305.3 ps
   flow:     285.4 ps launch reference (early), wb_valid hold slack  +5.1 ps
   sign-off: 277.8 ps launch reference (u_stats_bank1.s2_forward_estimate[3]), slack -2.4 ps

``at_mean_arrival`` picks the register nearest the mean at every loaded
corner at once, and with two corners that register sat 20.1 ps after the
SS mean and 8.3 ps after the FF mean. Sign-off loads one corner at a
time, so its reference sits at that corner's mean. Input hold at FF
therefore read 7.5 ps better in the flow, and input setup at SS 20 ps
worse. The parasitics were not the cause, since the flow already reads
the SPEF at both corners.

At 3347b15 ``flow/eco.tcl`` writes the session's SDC, and moves each
port budget that counts from the reference by the reference's offset at
the corner that judges it (minimum delays at FF, maximum ones at SS).
The Makefile runs a fourth round without clock edits. In r10's checkout
r13's round-3 database became ``5_6_eco.odb``, and the fourth round ran
on it on 12 threads (the Makefile's recipe by hand, since the stamps of
the earlier rounds had changed with the script).

Edits
-----

A first start moved only the minimum input delays. Hold repair then
stopped at -0.1 ps on ``dec_taken`` (RSZ-0064), and the start was
stopped in the first routing pass, because the SS side of the same
offset still made the input's setup look 20 ps short. The second start
moved both sides:

.. code-block:: text

   Routed: setup 5.5 ps (TNS 0.0 ps), hold 4.8 ps
   Port budgets of clk from u_rate...write_data_q[12]$_DFFE_PP_/CLK: 722 moved, by +8.3 ps at FF and +20.1 ps at SS
   Port budgets of ring_clk from u_ring.u_config_sender.snapshot[111]$_DFFE_PP_/CLK: 196 moved, by +2.6 ps at FF and +2.6 ps at SS
   Port budgets at each corner's mean: setup 5.6 ps (TNS 0.0 ps), hold -3.2 ps
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Repaired, extracted parasitics and unrouted new nets: setup 5.6 ps (TNS 0.0 ps), hold -0.1 ps
   ECO: 57 nets to route again

The repair still stopped at -0.1 ps on ``dec_taken``, within its 5 ps
margin. Going by ``wb_valid`` (-3.2 ps here, -2.4 ps in sign-off), the
moved budgets read about 0.8 ps worse than sign-off, so the route went
ahead.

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
     - 601
     - 452
     - 451
     - 6
     - 0

The route took 1 h 0 min 54 s on 12 threads, with a peak of 44.2 GB. As
in r11 to r13, the first pass reads hundreds of violations for a few
dozen changed nets, and the cause is not known. The stage's extraction
afterwards read:

.. code-block:: text

   After the ECO: setup 5.5 ps (TNS 0.0 ps), hold -0.3 ps

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran the final report,
GDS, views, sign-off and the project's own checks. Every check passed
apart from ``slack``, whose two hold rows in ``signoff/pending`` had
nothing left under them. With those rows removed (and the file with
them, which held no other row), ``signoff run signoff/rustaq_rc.toml -j 8
--record`` on the same layout gave the verdict below and renewed
``runs/signoff.csv``.

.. code-block:: text

   slack hold/func/FF pass 0.000314 ns (at least 0), dec_ready to u_output.dec_taken$_SDFF_PN0_/D
   slack hold/shift/FF pass 0.000314 ns (at least 0), dec_ready to u_output.dec_taken$_SDFF_PN0_/D
   slack setup/func/SS pass 0.00552 ns (at least 0), u_levels.group_position[4]$_DFFE_PP_/QN to u_levels.g_lane[0].u_lane.level[3]$_SDFF_PP0_/D
   clocks port_skew/func/SS/clk pass 0.041036 ns (at most 0.0476), u_output.wb_read[1]$_SDFFE_PN0P_/CLK at 0.5648, mean 0.5238
   clocks slew/func/TT pass 56.485 ps (at most 60), u_hasher.port_valid$_SDFF_PN0_/CLK; 0 of 17017 pins over
   ir drop/VDD pass 1.0964 % (at most 2), 7.67 mV at u_output.u_decision_fifo.u_macro (230.072, 74.592)
   ir drop/VSS pass 1.0857 % (at most 2), 7.6 mV at u_input.u_buffer_high.u_macro (6.232, 66.192)

The worst hold path at FF, from sign-off's report:

.. code-block:: text

   Startpoint: dec_ready (input port clocked by clk)
   Endpoint: u_output.dec_taken$_SDFF_PN0_
            0.0090    0.0004    0.2777 ^ u_rate.u_stats_banks.u_stats_bank1.s3_forward_estimate[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      0.0000    0.2777 v input external delay
            0.0660    0.0177    0.3484 v u_output.dec_taken$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
            0.0285    0.0038    0.3402 ^ u_output.dec_taken$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
                      0.0080    0.3482   clock uncertainty
                                0.0003   slack (MET)

The project's own checks (``make own-checks``) passed:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 17004 of 17004 scan flip-flops, each chain its traced length and inversion
   XCHECK PASS: pix_ready, prev_ready, dec_valid, wb_valid, ring_out_valid known after reset, 400 clk cycles after release
   IDLE POWER PASS idle 3.280 mW, full 34.574 mW, ratio 0.0949

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r13
     - r14
   * - Hold at FF, both modes (ps)
     - -2.4 (2 endpoints)
     - +0.3
   * - Setup at SS (ps)
     - +5.6
     - +5.5
   * - Port-register spread at SS (ps)
     - 41.5
     - 41.0
   * - Clock-pin slew at TT (ps)
     - 56.5
     - 56.5
   * - IR drop VDD / VSS (%)
     - 1.48 / 2.18 (one point a bump)
     - 1.10 / 1.09 (16 um pads)

The final layout, from its GDS by ``make layout-picture``:

.. image:: r14_final.png
   :width: 600

What was not done
-----------------

- The four rounds of the ECO have not been run in one go from r10's
  routed database with the script of this run. Rounds 1 to 3 of the
  database were made by the ECO of 11b7b3f, b752be8 and ead0d53, so
  ``make signoff`` from a clean checkout would build a different
  database, which has not been signed off. r10's own detailed route ran
  on 13 threads, and the Makefile's default is 8.
- Hold at FF passes by 0.3 ps on ``dec_taken``. The ECO's own reading
  of it stays about 0.8 ps pessimistic, and its repair could not add
  more delay there within the path's setup.
- The clock-tree stage (``flow/clock_repair.tcl``) still counts port
  budgets from the reference of both corners together; only the ECO
  moves them.
