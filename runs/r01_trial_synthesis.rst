r01: trial synthesis and placement at NUM_QP 4
===============================================

The first synthesis ran the whole RTL at the planned ``NUM_QP`` of 4, with
scan flip-flops mapped and clock gates inferred, through ORFS's flat
synthesis and on to detailed placement at 54% starting utilization.

.. code-block:: text

   synth_stat.txt      91882 1.71E+04 cells
   3_4_place_resized   Instance count before 99642, after 99695
   3_4_place_resized   Design area 18983 um^2 56% utilization.
   worst slack max     -204 (TNS -53 ns), ideal clocks, SS

The plan expected about 50,000 placed instances; this is twice that. To
see where the cells are, ``make unit-sizes`` maps the RTL to ASAP7 RVT at
SS with the hierarchy kept (Yosys, without the flow's clock gating and
buffering, so its totals differ from the flat netlist's).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 4
     - Flip-flops at 4
     - Cells at 3
     - Flip-flops at 3
     - Area at 3 (um2, with macros)
   * - u_transform
     - 25,923
     - 4,498
     - 25,766
     - 4,498
     - 3,062
   * - u_levels
     - 21,570
     - 1,829
     - 17,149
     - 1,598
     - 1,742
   * - u_rate
     - 16,532
     - 3,640
     - 16,532
     - 3,640
     - 3,408
   * - u_ring
     - 10,320
     - 2,407
     - 10,320
     - 2,407
     - 1,227
   * - u_output
     - 5,432
     - 1,351
     - 5,432
     - 1,351
     - 918
   * - u_hasher
     - 4,758
     - 726
     - 4,758
     - 726
     - 3,313
   * - u_palette
     - 4,752
     - 417
     - 4,869
     - 417
     - 500
   * - u_input
     - 3,153
     - 768
     - 3,152
     - 768
     - 840
   * - u_mode
     - 3,051
     - 605
     - 2,601
     - 564
     - 315
   * - u_reset, u_gates
     - 47
     - 14
     - 47
     - 14
     - 7
   * - Total
     - 95,538
     - 16,255
     - 90,626
     - 15,983
     - 15,332

The transform is fixed by the plan (2,496 transpose bits with their
write and read multiplexers are about half its cells), and each candidate
QP costs about 4,400 cells in the levels and mode. So no allowed value
reaches 50,000. ``NUM_QP`` is set to 3, the allowed value nearest the
planned size: ORFS's synthesis then gives 86,682 cells and placement
93,071 instances (r02). Throughput does not depend on it. The rate
controller and ring are larger than the plan assumed, mostly in per-session
state (fullness, base QP, slice counts and row accumulators for sixteen
sessions) and in the configuration snapshot and its main-side copy (about
700 bits each); these are functional registers, not candidates for
trimming.

Not run here: timing repair, clock tree, routing.
