Own checks on bad inputs
========================

Each of the project's own checks was run once on an input that must fail,
beside the run on the design that it passes. The bad inputs are copies made
for the purpose in a scratch folder, never the design itself.

Scan shift (``scripts/scan_shift.py``)
--------------------------------------

On the clock-tree netlist of 6ecf333 every chain repeats its stream at its
traced length and parity (chains of 1,059 and 1,060 flip-flops, four of
them inverting, eight with a lockup latch):

.. code-block:: text

   Trace: 16956 scan flip-flops, 16956 on the chains, 2 s
   Lengths: 1059 to 1060, spread 0.1%, 63 s in all
   SCAN SHIFT PASS: 16 chains, 16956 of 16956 scan flip-flops, each chain its traced length and inversion

A copy with the SI pin of flip-flop 501 of chain 5 tied low:

.. code-block:: text

   chain  5:   500 flip-flops, 0 lockup latches, non-inverting, trace ends after \u_levels.g_lane[21].u_lane.normal_low[8]$_DFF_P_: no scan input or scan_out follows: FAIL
   Scan flip-flops on no chain: 560, first \u_hasher.hash_valid$_SDFF_PN0_, ...
   SCAN SHIFT FAIL: chain 5 trace, 560 scan flip-flops on no chain

A copy with the SE pin of flip-flop 701 of chain 9 tied low, which leaves
the trace whole, so that the simulation itself must find it:

.. code-block:: text

   chain  9:  1060 flip-flops, 1 lockup latch, non-inverting, 523 of 1024 samples wrong; best fit delay 993 non-inverting with 45.6% wrong: FAIL
   SCAN SHIFT FAIL: chain 9 shift

On the synthesized netlist, whose chains are stitched only after
placement, it fails on every chain ("chain 0 ends after scan_in[0]").

Four-state reset run (``scripts/xcheck.py``)
--------------------------------------------

The clock-tree netlist and the synthesized netlist both pass, with every
control output known from the 8th clock edge after reset. A copy in which
the AND gate that forms the D input of ``u_output.dec_valid`` has its reset
term tied high:

.. code-block:: text

   XCHECK dec_valid: 490 unknown of 490 samples from edge 8 of its clock, first at edge 8, never high after release: FAIL
   XCHECK FAIL: dec_valid unknown after reset

Floorplan, spare, scan and threshold-voltage checks (``scripts/check_floorplan.py``)
-----------------------------------------------------------------------------------

The spare-share check, added in this round, failed on the clock-tree
database of 6ecf333, whose 77 spare groups came to 1.94% of the cell area
after the tree (the flow was then changed, see run r08):

.. code-block:: text

   FAIL  spare cells 288.5 of 14848.6 um2, 1.94% (at least 2%)
   78 passed, 1 failed

The other targets of the same script were seen to fail on copies of the
clock-tree and floorplan databases of 6ecf333, edited by an OpenROAD Python
script: ``pix_valid`` moved to the east edge, the SI pin of the 501st
flip-flop of chain 0 joined to ``scan_in[0]``, and a tenth of the cells
removed from the floorplan:

.. code-block:: text

   FAIL  every port on its edge and a signal layer: pix_valid on east edge, west expected
   FAIL  every scan flip-flop in a chain (1060 left out)
   FAIL  16 chains from scan_in to scan_out: chain 0 forks or stops at scan_in[0] (2 scan loads)
   FAIL  chain lengths 0 to 1060, spread 106.7%
   FAIL  starting utilization 50.2% with macros and scan flip-flops

and on a copy in which a third of the RVT cells (the spares aside) were
swapped for their SLVT twins:

.. code-block:: text

   FAIL  SLVT 28.7% of 99877 cells (at most 25%; L 11311, R 59881, SL 28685)

Idle power (``scripts/idle_power.py``)
--------------------------------------

The bench's ``workload`` run on the clock-tree netlist of 6ecf333 in
Verilator, with a SAIF of each window (full load from the release of
``rst_n`` to ``idle_start_ns``, idle from there to ``idle_end_ns``), read
into OpenSTA with the TT Liberty and no parasitics. The design itself
fails:

.. list-table::
   :header-rows: 1

   * - Window
     - ns
     - Annotated pins
     - Standard-cell power
     - Of which clock network
   * - full load
     - 38.1 to 21,443.8
     - 98.84%
     - 30.545 mW
     - 10.968 mW
   * - idle
     - 21,443.8 to 23,393.5
     - 98.84%
     - 7.470 mW
     - 4.067 mW

.. code-block:: text

   IDLE POWER FAIL idle power is 24.5% of full load, above 15%

In idle the rate controller draws 2.61 mW, as much as under load, because
its 1,970 flip-flops run on the ungated root: the RTL has unit gates on the
hasher, palette, transform, levels and mode, but none on the rate
controller's block path, which the specification gives one. The clock tree
takes 3.57 mW. A copy of the netlist with the test enable of every unit
gate tied high, so that no gate closes, reads 62.6% (19.523 of 31.167 mW),
so the figure follows the gating. Probe inputs with a SAIF cut to 40% of
the pins and a SPEF with a renamed net failed too (annotation 0.402, and
OpenSTA warning 1650).

The workload run used the kit's sequential models at first. On a
clock-tree netlist of the RTL with the rate controller's gate (4_cts of
a36432b, no parasitics) they gave a wrong QP at decision 602 of the full
window, so the check could not judge that netlist. The run now takes the
project's two-state sequential models, as the scan run does, and the
figures on the r09 netlist do not move:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Sequential models
     - Full load
     - Idle
     - Idle of full
   * - r09 final, with SPEF
     - kit
     - 34.439 mW
     - 8.249 mW
     - 24.0%
   * - r09 final, with SPEF
     - project
     - 34.440 mW
     - 8.249 mW
     - 24.0%
   * - 4_cts of a36432b
     - kit
     - not reached
     - not reached
     - FAIL at decision 602
   * - 4_cts of a36432b
     - project
     - 30.751 mW
     - 2.832 mW
     - 9.2%

.. code-block:: text

   IDLE POWER FAIL full run: BENCH FAIL workload decision 602 at cycle 10694: got 08510008400020c9 (mode 1 qp 50 ...), expected 08510008400020cd (mode 1 qp 51 ...)
   IDLE POWER PASS idle 2.832 mW, full 30.751 mW, ratio 0.0921

Verilator rejects the netlist written from that database, because the
port buffers and the ``ring_clk`` delay cells are named after their output
nets (36 instances, for example ``port_buffer_scan_in_0_``). Both runs of
it used a copy with those instances renamed. A copy of the r09 netlist with
the D pin of ``u_output.dec_data[5]`` tied low fails at decision 0 with the
new models, and a truncated one fails in the Verilator build.

SDC views (``scripts/check_sdc_view.tcl``)
------------------------------------------

No routed database existed for this round. ``make sdc-views
check-sdc-views`` ran on the clock-tree database of 57a6a46, copied in as
the final database of a scratch variant, with a SPEF of placement
estimates in place of the extraction. Its 50 nets named like instances
were renamed first, as the extraction does. The four views took 4 min 9 s
to write and read, and pass:

.. code-block:: text

   SDC VIEW PASS: rustaq_rc_func_slow.sdc, clocks clk ring_clk
   SDC VIEW PASS: rustaq_rc_func_fast.sdc, clocks clk ring_clk
   SDC VIEW PASS: rustaq_rc_shift_slow.sdc, clocks clk ring_clk
   SDC VIEW PASS: rustaq_rc_shift_fast.sdc, clocks clk ring_clk

The mode constraints as ``make views`` copied them before fail, each on
its source of the sign-off library, and ``func.sdc`` also on its switch:

.. code-block:: text

   reads the environment: if {![info exists ::env(TEST_CONTROLS_FREE)]} {
   Error: rustaq_rc_func_slow.sdc, 3 source /opt/signoff/sdc.tcl: the view must not read another file
   SDC VIEW FAIL: rustaq_rc_func_slow.sdc
   Error: rustaq_rc_shift_fast.sdc, 3 source /opt/signoff/sdc.tcl: the view must not read another file
   SDC VIEW FAIL: rustaq_rc_shift_fast.sdc

A copy of ``func.sdc`` without its source line fails on ``invalid command
name "at_mean_arrival"`` at line 38, and a view with ``pix_ready``
misspelled fails on ``Warning 366: ... port 'pix_redy' not found`` at
both of its lines.

The views were then written again with each budget on the late and early
clock arrival of a reference register, in place of the mean. The
reference registers and arrivals written into the views, the same in
both modes:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Reference register
     - Late
     - Early
   * - ``clk``
     - SS
     - ``u_transform.g_read[2].g_entry[1].along_column[82]``
     - 587.4 ps
     - 512.3 ps
   * - ``ring_clk``
     - SS
     - ``u_ring.u_config_sender.snapshot[684]``
     - 585.0 ps
     - 515.5 ps
   * - ``clk``
     - FF
     - ``u_transform.g_read[0].g_entry[0].along_column[7]``
     - 364.6 ps
     - 318.9 ps
   * - ``ring_clk``
     - FF
     - ``u_ring.u_registers.registers[294]``
     - 353.0 ps
     - 312.3 ps

In one OpenSTA session on the same database and SPEF, the ``func`` view
was read alone and then ``constraints/func.sdc`` over it after the tree,
and the setup and hold slack of 12 inputs and 10 outputs (40 timed
checks, every stream, the ring and the scan ports) was taken under each.
They agree within 0.05 ps at SS and at FF, which is the rounding of the
view's delays to 0.1 ps. The constraints picked the registers above.
OpenSTA takes the reference register's late arrival for the ``-max``
delay and its early one for ``-min`` on outputs as on inputs. Views with
the output's ``-max`` on the early arrival and ``-min`` on the late one
gave the ``clk`` outputs 75.1 ps and the ring outputs 69.5 ps less setup
and hold slack at SS, which is the spread between the two arrivals.

In ``shift`` the constraints as OpenSTA reads them clock only the
registers outside the clock gates, because the test enables are held at
1 (15,595 of the 17,025 register clock pins get no rising arrival), and
pick
``u_rate.u_feedback_queue.feedback_drops[7]`` (599.8 ps late, 530.7 ps
early) at SS and the spare flip-flop ``spare_40_flop_1`` at FF. The
views measure the arrivals with the test controls free, so that they
cover the whole tree, and differ from that reading by up to 18.4 ps at
SS and 7.2 ps at FF on the same ports.

The same database without the renaming of its 50 nets named like
instances, with the same SPEF, stops the view writer before any view:

.. code-block:: text

   [ERROR FLW-0966] .../rustaq_rc_slow.spef leaves 50 loaded nets unannotated, driven by clknet_leaf_18_clk_regs_macro/Y clknet_leaf_19_clk_regs_macro/Y clknet_leaf_38_clk_regs_macro/Y port_buffer_scan_en/Y port_buffer_scan_in_0_/Y and others

The SPEF leaves 5,027 other drivers unannotated on both databases. Each
drives no load (clock tree dummy loads, spare cells and unused SRAM
outputs), so the check passes them.

The SS timing model written with the functional case analysis, against
one written with the test controls free as before, loses the four arcs
of each of ``scan_en`` and ``test_mode`` and is otherwise the same.

The views rule's steps then ran on a routed database: the detailed
route of 3610bfe (``5_2_route.odb``, before the ECO rounds), copied into
a scratch variant with its netlist, and extracted by ``flow/extract.tcl``
as ``make views`` does. The extraction renamed 64 nets named like
instances in its own session, and the view writer stopped on them:

.. code-block:: text

   [ERROR FLW-0966] .../rustaq_rc_slow.spef leaves 64 loaded nets unannotated, driven by _101926__hold_mend/Y _101928__hold_mend/Y _101928__hold_mend_eco0/Y _101934__hold_mend/Y _101934__hold_mend_eco0/Y and others

With those nets renamed in the database as the ECO rounds do, the four
views were written and read alone in 6 min 3 s and pass, and both
timing models were written without arcs on ``scan_en`` and
``test_mode``. In the one-session comparison the ``func`` views agree
with ``constraints/func.sdc`` within 0.04 ps at SS and 0.05 ps at FF on
the same 40 checks, with the registers that the constraints picked:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Reference register
     - Late
     - Early
   * - ``clk``
     - SS
     - ``u_transform.g_read[0].g_entry[3].along_column[98]``
     - 523.9 ps
     - 457.0 ps
   * - ``ring_clk``
     - SS
     - ``u_ring.u_node.ring_out_data[4]``
     - 553.7 ps
     - 489.4 ps
   * - ``clk``
     - FF
     - ``u_transform.g_read[0].g_entry[3].along_row[67]``
     - 307.3 ps
     - 269.1 ps
   * - ``ring_clk``
     - FF
     - ``u_ring.u_config_sender.snapshot[12]``
     - 324.2 ps
     - 287.4 ps

Under the ``shift`` case analysis the constraints picked spare
flip-flops for ``clk`` at both corners on this database, and the
``shift`` views differ from that reading by up to 45.3 ps at SS and
25.1 ps at FF.

What these runs leave out
-------------------------

Neither simulation has delays: shift timing and the lockup latches' timing
are judged by the ``shift`` mode of sign-off. The scan and idle power
runs use the project's own two-state models of the sequential cells,
because Verilator evaluates the kit's UDP tables without nonblocking
semantics; they were compared with the kit's function in small tests and
on the r09 idle power figures only. The four-state run
holds ``dec_ready`` and ``wb_ready`` low and does not check the outputs
between the assertion of reset and its 8th clock edge. The idle power
figures are zero-delay (no glitch power), at TT only, with the SRAMs left
out; the window module stops each run at the end of its window, so the
bench's closing register reads are not made in those two runs. The SDC
views have not yet been written from a final database after the ECO
rounds, nor for the respin, and ``make views`` has not run whole since
they changed.
