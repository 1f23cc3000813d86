r04: placement after the RTL path fixes
=======================================

``make place`` at commit 1623770 in a clean worktree, with the register
stages of that commit on every path that r02 found too deep (row-statistics
entry, feedback queue write, fullness step and adders, column transform,
levels' distortion sums, mode's cost decode), and the post-placement
timing repair of r03.

.. code-block:: text

   synth_stat.txt          87955 1.68E+04 cells
   3_4_place_resized       Instance count before 92596, after 92640
   3_5_place_dp            worst slack max -55.05   tns max -4770.43
   3_6 repair_timing       [INFO RSZ-0094] Found 233 endpoints with setup violations.
                           [INFO RSZ-0051] Resized 138 instances: 21 up, 0 up match, 0 down, 117 VT
   3_place (after repair)  worst slack max -2.05    tns max -7.02
                           u_levels -> u_levels  9 endpoints  worst -2.0 ps
                             g_lane[19].u_lane.magnitude_low -> triple_distortion
   make place              real 16m46s on 8 threads

Before repair, the paths that remain are the levels' 3-lane distortion
sums (-55.0 ps, 192 endpoints, now the deepest stage of the block), the
configuration image into the levels' candidate clamp (-51.5 ps) and into
the rate controller's QP table (-16.3 ps), and the transform's activity
sum (-31.3 ps); repair closes all but nine endpoints within 2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - WNS before repair (ps)
     - -190.7
     - -55.1
   * - WNS after repair (ps)
     - -4.3
     - -2.0
   * - TNS after repair (ns)
     - -0.09
     - -0.007
   * - Cells resized by repair (VT swaps)
     - 896 (694)
     - 138 (117)
   * - Cells LVT / SLVT
     - 6.8% / 0
     - 5.4% / 0
   * - Design area (um2, with macros)
     - 18,214
     - 18,503
   * - Decision latency (bench workload, cycles)
     - 26
     - 28

Placed timing at SS is within the trial target (-48 ps). The clock tree
will take margin back, so the levels' distortion sums and the paths out of
the configuration image are the first candidates if the routed run
misses. Not checked here: hold, the ``shift`` mode, routing.

.. image:: r04_placed.png

Colors as in r03.
