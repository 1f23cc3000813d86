r07: detailed route of the r06 database, stopped
================================================

ORFS ``do-5_2_route`` (8 threads) on the global route of r06 (commit
6ecf333, which has the same flow and RTL as 63f889e), started to learn the
router's time and memory and what it leaves. The machine also ran
simulations beside it, so times are only a guide.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31569.
   [INFO DRT-0267] cpu time = 05:01:06, elapsed time = 00:41:01, memory = 29939.69 (MB), peak = 31928.60 (MB)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    297      0    153      0     13      0     17      0
   EOL                  0   1703      0    274      0    124      0     15      0      3      0      1
   Metal Spacing       44    734      0   1626      0    385      0    186      0     62      0      7
   Recheck             32   6383      0   3868      0    690      0     64      0     13      0      1
   Short                0   3055     83    601     15    283     10     65      4     26      2      0
   eolKeepOut           0   9171      0    983      0    501      0     63      0      9      0      3
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 50% with 22850 violations.
       elapsed time = 00:35:47, memory = 32055.94 (MB).

The first pass took 41 minutes and left 31,569 violations, 21,046 of them
on M2, and the second pass was on course for about 70 minutes. Wire
length after the first pass was 576,164 um: M2 179,277, M3 214,688, M4
138,453, and M5 to M7 only 43,743 between them. The global route had
loaded M2 to 49%, M3 to 33% and M4 to 25%, with M5 to M7 under 7%, all
under the platform's flat 25% capacity adjustment, so the detailed router
inherited guides that packed M2 beside the pins.

The run was stopped 50% into its second pass, because at that rate it
would not have finished in the time that the clean rebuild (r08) needed,
and two detailed routes of this size (32 GB each) do not fit the machine
side by side.

Fix: the route stage now holds back 50% of M2 and 35% of M3 in global
routing and 20% above (flow/global_route.tcl, sourced ahead of
``global_route``), so that longer wires go up. On the r08 placement that
moved global-route wire as below, with no overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Flat 25% (um)
     - M2 50%, M3 35%, above 20% (um)
   * - M2
     - 361,385 (49.4%)
     - 274,994 (56.7% of the smaller capacity)
   * - M3
     - 349,067
     - 331,448
   * - M4
     - 201,804
     - 276,542
   * - M5
     - 45,883
     - 66,722
   * - M6
     - 38,721
     - 47,888
   * - Total
     - 738,184
     - 740,435

Not run on this database: the remaining detailed-route passes, the ECO,
GDS and sign-off.
