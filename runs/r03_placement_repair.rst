r03: timing repair after placement
==================================

The database of r02 went through ORFS's post-placement step
(``do-3_6_place_repair_timing``: ``repair_timing -repair_tns 100`` with
placement parasitics, then legalization), which ``make place`` now runs
and copies to ``3_place.odb``. RVT and LVT are allowed; SLVT is not.

.. code-block:: text

   [INFO RSZ-0094] Found 601 endpoints with setup violations.
   [INFO RSZ-0059] Removed 9 buffers.
   [INFO RSZ-0040] Inserted 20 buffers.
   [INFO RSZ-0051] Resized 896 instances: 202 up, 0 up match, 0 down, 694 VT
   [INFO RSZ-0049] Cloned 4 instances.
   Design area 18214 um^2 56% utilization.

``scripts/worst_paths.tcl`` on the result, with the ``func`` SDC and its
case analysis:

.. code-block:: text

   worst slack max -4.29
   tns max -89.07
   u_levels -> u_levels      18 endpoints  worst  -3.5 ps  lane level -> group_distortion
   u_levels -> u_mode         1 endpoints  worst  -1.8 ps  bits_sum -> transform_cost
   u_rate -> u_rate          17 endpoints  worst  -4.3 ps  u_feedback_queue.port_data -> entries
   u_transform -> u_transform 8 endpoints  worst  -2.7 ps  column second_stage -> magnitude

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - WNS at SS (ps)
     - -190.7
     - -4.3
   * - TNS (ns)
     - -18.96
     - -0.09
   * - Failing endpoints
     - 601
     - 44
   * - Cells LVT / RVT / SLVT
     - 6% / 94% / 0
     - 6,325 / 86,752 / 0 (6.8% LVT)
   * - Design area (um2, with macros)
     - 18,206
     - 18,214

This meets the placement target of the trial (worst slack no worse than
-48 ps, 5% of the period), but with no margin for the clock tree, so the
RTL fixes of r02 go ahead as well (r04). The figures rest on the macros'
single typical view and are estimates there.

.. image:: r03_placed.png

Colors (``scripts/placement_picture.py``): input red, hasher green,
palette yellow, transform blue, levels orange, mode purple, rate control
cyan, output magenta, ring black, spare groups brown, macros dark grey.
Flat synthesis drops module names from combinational cells, so most of
them show light grey; flip-flops keep their names and show the units.

Not checked here: hold (ideal clocks), routability beyond the placer's
estimate, and the ``shift`` mode.
