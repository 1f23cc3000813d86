r02: first placement at NUM_QP 3
================================

``make place`` at commit 1a95a18: synthesis, floorplan with the nine
macros, power grid, 68 spare groups, 16 scan chains and detailed
placement, with ideal clocks at SS (0.63 V, 100 C), 30 ps of setup
uncertainty and the 5% derate.

.. code-block:: text

   synth_stat.txt      86682 1.65E+04 cells
   3_4_place_resized   Instance count before 93026, after 93071
   3_5_place_dp        Design area 18206 um^2 56% utilization.
   worst slack max     -190.74
   tns max             -18960.15

``scripts/worst_paths.tcl`` groups the failing endpoints by the units at
their ends:

.. code-block:: text

   u_input -> u_rate              5 endpoints  worst   -190.7 ps  beat_info -> u_stats_banks.start_entry_q
   u_levels -> u_levels         285 endpoints  worst   -115.3 ps  quarter_step -> group_distortion
   u_levels -> u_mode             3 endpoints  worst    -18.3 ps  candidate_qp -> transform_cost
   u_mode -> u_mode              21 endpoints  worst    -23.9 ps  transform_cost -> choice_qp
   u_rate -> u_rate              46 endpoints  worst    -52.4 ps  u_feedback_queue.port_data -> entries
   u_ring -> u_rate               3 endpoints  worst    -29.5 ps  configuration -> u_fullness.step
   u_transform -> u_transform   238 endpoints  worst    -77.0 ps  column first_stage -> second_stage

Diagnosis
---------

The worst path selects STATS_BASE of the block's session (a 16-to-1
multiplexer on nine bits behind a buffer that drives 25 loads), adds the
64-line row as a ripple carry of MAJ cells, and ends on the entry register:
about 22 levels, where a stage is planned to 18. The levels path drives
quarter_step through three buffers into every lane group's distortion
select and then a carry chain. The column transform's first adder stage
and the feedback queue's write decode are each a few levels too deep. None
of these had been through timing repair: ORFS's placement stage runs
only ``repair_design``, so every cell was still at its synthesis size and
94% RVT.

Fix
---

Two changes, tried separately: timing repair after legalization (r03),
and one more register on each of these paths in the RTL (r04), since the
clock tree and wires will take margin back.

The picture (``scripts/placement_picture.py``, colors in r03) shows the
units in the intended bands, except the transform, which sits north-west
rather than in the centre, next to its input from the west band.
