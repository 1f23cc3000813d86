r08: clean rebuild to detailed route, sign-off before the ECO
=============================================================

A clean checkout built with ``make route``: stages through the clock tree
at b282df4 (20 um spare grid), global and detailed routing at 84b1aa1
(M2 and M3 held back in global routing). The detailed route took 2 h 25
min on 8 threads, peak 35.8 GB, and ended with no violation:

.. code-block:: text

   Number of violations = 27294, 3190, 2055, 81, 4, 4, 0
   Total wire length = 572241 um (M2 142698, M3 200982, M4 168090, M5 33187, M6 26652, M7 631)

The ECO stage then read the routed database with extracted parasitics
(setup -26.4 ps, TNS -28.9 ps, hold -56.3 ps), resized 15 cells, inserted
205 hold buffers and was still routing 5,043 nets when the session ended.
Sign-off was run on the routed database before the ECO; its misses are the
rows of ``signoff/pending``. Not run: the ECO to its end, GDS, DRC, LVS and
the final sign-off.
