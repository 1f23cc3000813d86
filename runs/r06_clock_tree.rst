r06: clock tree of the current RTL
==================================

``make cts`` at commit 6ecf333 in a clean worktree: synthesis and
placement rebuilt with both corners loaded (``CORNERS = slow fast``), then
the clock-tree stage with the fixes of r05 (unit gates beside the root,
SRAM clock pins on register leaves, ``repair_design``, setup repair at SS
with a 30 ps margin, hold repair at FF with a 10 ps margin and the HB
delay cells allowed). Parasitics are still the placement estimate.

.. code-block:: text

   3_6 repair_timing   [INFO RSZ-0094] Found 219 endpoints with setup violations.
   3_place             worst slack max -2.25   tns max -5.83        (ideal clocks)
   4_1_cts             [INFO RSZ-0094] Found 1353 endpoints with setup violations.
                       [INFO RSZ-0051] Resized 2646 instances: 143 up, 0 up match, 0 down, 2503 VT
                       [WARNING RSZ-0062] Unable to repair all setup violations.
                       [INFO RSZ-0046] Found 5621 endpoints with hold violations.
                       [WARNING RSZ-0064] Unable to repair all hold checks within margin.
                       [INFO RSZ-0032] Inserted 3 hold buffers.
                       worst slack max -1.04   tns max -1.04
                       worst slack min -0.07   tns min -0.07
   clk                 267.24  780.47 latency   513.23 skew (max at u_input.u_buffer_low.u_macro/rclk)
   ring_clk            132.83  315.59 latency   182.76 skew
   make cts            real 33m01s on 8 threads

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (older RTL, global route)
     - r06 (after the tree)
   * - Setup WNS at SS (ps)
     - -61.6
     - -1.04
   * - Hold WNS at FF (ps)
     - 478 endpoints failing
     - -0.07
   * - Instances
     - 109,187
     - 103,759
   * - LVT / SLVT cells
     - 11,119 / 0
     - 11,311 (10.9%) / 0

The timing is near zero at both corners, but the margins that the repair
was asked for are not met (5,621 hold endpoints sit inside the 10 ps
margin), and the clock is far from balanced: the SRAM read clocks hung on
register leaves arrive up to 780 ps, against 267 ps for the earliest
register, and the unit gates' enable flip-flops see their clock up to
about 530 ps later than the gates they drive. The port registers have
not been compared with sign-off's limit of 30 ps around their mean.

Global routing of this database (ORFS ``do-5_1_grt``, 12 threads, 7 min
43 s, repair off by ``SKIP_INCREMENTAL_REPAIR``):

.. code-block:: text

   Layer   Usage (%)    Max H / Max V / Total Overflow
   M2       49.28%      0 / 0 / 0
   M3       33.34%      0 / 0 / 0
   M4       25.05%      0 / 0 / 0
   M5        5.53%      0 / 0 / 0
   M6        6.91%      0 / 0 / 0
   M7        0.19%      0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 736072 um
   worst slack max -36.42   tns max -1829.55   (global-route parasitics)
   max slew violation count 0

So the routing is not congested, and setup at SS loses about 35 ps to the
global-route parasitics against the placement estimate, which the tree
stage's 30 ps margin did not hold. Hold at FF after global routing was not
read.

Next: balance the SRAM clock pins and the unit gates' enable flip-flops
against the tree, take back the setup that global routing costs, then
detailed routing and extracted parasitics. Not run: detailed routing of
this database, the ``shift`` mode, GDS.
