Rustaq-RC specification
=======================

Rustaq-RC is the screen-content analysis and rate-control block of a
cloud-gaming video encoder. It takes 8x8 blocks of 10-bit 4:4:4 YCbCr,
hashes them against the previous frame, estimates what palette and
transform coding would cost, picks a mode and a QP for each block, and
keeps every session within its slice budget. It is one flat ASAP7 block,
``rustaq_rc``, with nine SRAM macros, shared slice by slice among up to
sixteen 1080p120 or four 4K120 game sessions. The ports, word formats and
registers are in the interface document; this one says what the block
computes and how it is built.

Clock and throughput
--------------------

Sixteen 1080p120 sessions are 16 x 1920 x 1080 x 120 = 3.98 Gpixel/s, and
four 4K120 sessions are the same. At four pixels a cycle that is 995 MHz,
and 5% for slice turnaround makes 1.045 GHz, so ``clk`` runs at 1.05 GHz
(952 ps). A block is 64 pixels, 16 beats, and the pipeline takes one block
every 16 cycles with no gap between blocks.

At SS (0.63 V, 100 C) the period leaves about 750 ps after 30 ps of setup
uncertainty, about 100 ps of scan flip-flop clock-to-output, 40 ps of
setup and 30 ps of OCV on unshared clock branches. With the 5% derate that
is about 710 ps of logic and wire, or 18 mixed RVT gate levels (a NAND2
with its wire is about 34 ps, an XOR2 50 to 60 ps). Every stage is planned
to that depth, and wide XOR and adder networks to about 12 levels.

``ring_clk`` runs at 125 MHz (8 ns), asynchronous to ``clk``. In scan
shift both clock ports take a 100 MHz shift clock.

What the block computes
-----------------------

Everything below is exact; the reference model in ``model/`` follows it
bit for bit, and the testbench checks every decision and write-back word
against it.

Block hash
~~~~~~~~~~

The hash is CRC-32 with the polynomial 0x04C11DB7, not reflected, started
at 0xFFFFFFFF on the block's first beat and with no final inversion. Each
beat shifts in its 120 pixel bits, ``pix_data[119]`` first. The hash of
the block of column *c* is compared with the co-located hash of the
previous frame from the previous-row data of the current block row, and
the block matches when the two are equal.

Palette
~~~~~~~

The 64 pixels are taken in raster order as 30-bit colors. A table starts
empty for each block. A color already in the table, including one added
by an earlier pixel of the same beat, is a hit. Otherwise it is added
while the table holds fewer than eight colors, and counted as an escape
when the table is full. The block's palette has *n* colors (0 to 8) and
*e* escapes (0 to 64). Its bit estimate is

    P = 30 n + 64 b(n) + 30 e,

where the index width b(n) is 0 for n of 0 or 1, 1 for 2, 2 for 3 and 4,
and 3 for 5 to 8.

Transform
~~~~~~~~~

Each component (Y, Cb, Cr) of the block is an 8x8 array X of unsigned
10-bit samples. With the natural-order Hadamard matrix
H[u][v] = (-1)^popcount(u AND v), the row transform is
R[r][u] = sum over v of H[u][v] X[r][v], and the column transform
C[a][u] = sum over r of H[a][r] R[r][u]. No scaling is applied, so
\|C\| is at most 65472. Each of the 192 coefficients gives a magnitude

    m = min(\|C\| >> 3, 8191).

The SATD is the sum of all 192 magnitudes. The activity is the sum of the
63 magnitudes of Y other than C[0][0], saturated to 65535.

Candidate QPs
~~~~~~~~~~~~~

Each block has a QP, ``qp_block`` (see Rate control), and ``NUM_QP``
candidates around it:

    q_j = clamp(qp_block + j - floor((NUM_QP - 1) / 2), 0, 51), j = 0 to NUM_QP - 1.

``NUM_QP`` is 3, so the candidates are ``qp_block`` - 1 to ``qp_block`` + 1.
Four were planned. The trial synthesis at four gave about 92,000 cells and
99,700 placed instances, against about 50,000 planned, and three is the
allowed value nearest to that size (see the trial synthesis run record).

Level estimators
~~~~~~~~~~~~~~~~

The quantizer step for QP q is QSTEP[q] = round(8 x 2^((q - 4) / 6)), the
table below, and the threshold ladder is thr_k(q) = (QSTEP[q] << k) >> 1
for k = 0 to 6. The level class of a magnitude m at QP q is the number of
k for which m >= thr_k(q), 0 to 7.

.. list-table::
   :header-rows: 1

   * - q
     - QSTEP[q]
   * - 0 to 12
     - 5 6 6 7 8 9 10 11 13 14 16 18 20
   * - 13 to 25
     - 23 25 29 32 36 40 45 51 57 64 72 81 91
   * - 26 to 38
     - 102 114 128 144 161 181 203 228 256 287 323 362 406
   * - 39 to 51
     - 456 512 575 645 724 813 912 1024 1149 1290 1448 1625 1825

A coefficient of class L costs B[L] bits, with B = (1, 4, 6, 8, 10, 12,
14, 16), and leaves a distortion of m at class 0 and QSTEP[q] >> 2
otherwise. Over the 192 coefficients, R(q) is the sum of the bits, D(q)
the sum of the distortions, and the cost is

    J(q) = D(q) + (R(q) << (q >> 3)).

The best transform candidate is the smallest j with the least J(q_j); its
cost, QP and bits are J_t, q_t and R_t.

Mode decision
~~~~~~~~~~~~~

The palette cost is J_p = P << (qp_block >> 3).

#. If ``skip_enable`` is set and the hash matches, the mode is skip, the
   QP is ``qp_block`` and the estimate is 1 bit.
#. Otherwise, if ``palette_enable`` is set and J_p < J_t, the mode is
   palette, the QP is ``qp_block`` and the estimate is P + 8.
#. Otherwise the mode is transform, the QP is q_t and the estimate is
   R_t + 8.

A block that is not skipped, with ``palette_enable`` set and J_p = J_t,
is a tie: it goes to transform and adds one to ``TIE_COUNT``. The tie bit
and the color count travel in the decision word, because the respin gives
a tie to palette when *n* is at most 2.

Rate control
~~~~~~~~~~~~

Each session *s* has a fullness F[s] (24-bit signed), a base QP Q[s], a
row offset O[s] (-1, 0 or +1) and a first-frame state. The QP of a block
of session *s* is

    qp_block = clamp(Q[s] + O[s] + A, qp_min, qp_max),

where A is +1 when the co-located previous activity exceeds
``activity_high``, -1 when it is below ``activity_low``, and 0 otherwise.

After the mode decision of a block of session *s* with estimate E:

#. F[s] becomes sat24(F[s] + E - ``TARGET[s]``), saturated to the range
   -2^23 to 2^23 - 1.
#. With T the fullness threshold and F the new fullness, the step is +2
   when F > 2T, +1 when F > T, -2 when F < -2T, -1 when F < -T, and 0
   otherwise. Q[s] becomes clamp(Q[s] + step, qp_min, qp_max).
#. The slice count becomes E for a slice_first block and the old count
   plus E otherwise, saturated to 2^24 - 1. At a slice_last block whose
   count exceeds ``SLICE_BUDGET[s]`` the slice has overshot, and the ring
   side counts it.

The update of block *k* becomes visible to block *k* + 2 and later
blocks, never to block *k* + 1, whatever the gaps between them. Only the
base QP waits in this way; the slice count, the overshoot, the row estimate
and the row-end write act at the block itself. Block
*k*'s QP therefore always rests on the state after block *k* - 2. The
plan's loop from the level sums of block *n* to the thresholds of block
*n* + 2 takes 16 cycles at full rate, and with gaps the update waits
until block *k* + 1 has taken its QP, so the same pixels always give the
same QPs.

Row statistics
~~~~~~~~~~~~~~

Each session and 64-line row has an entry in the row-statistics banks,
number STATS_BASE[s] + row (9 bits, modulo 512). Bit 0 of the entry number
picks the bank and bits 8 to 1 the address. The word holds the estimate of
the row in bits 19 to 0 and the actual bits of the row in bits 39 to 20;
bits 63 to 40 are zero.

- Row start: at the first block of a 64-line row, the entry is read. The
  row offset O[s] becomes +1 when actual > estimate + (estimate >> 3),
  -1 when actual < estimate - (estimate >> 3), and 0 otherwise, and 0
  also when actual is zero or the session is in its first-frame state.
  The offset applies from that block on.
- Row end: the estimates of a session's blocks are summed over the
  64-line row (saturated to 2^20 - 1), and at the row_last block of a
  block row that is 7 modulo 8 the entry is written with that sum as
  estimate and zero as actual. A row that a frame leaves open (the last,
  partial row of a 1080p frame) is written the same way when the
  session's next frame_first block is decided. When that block starts
  the same row, its row-start offset is zero without a read, since the
  written word has zero actual bits. The same holds for a row start whose
  entry a row-end write of the session's previous block is still on its
  way to, as when a one-row frame follows another. A restart drops a row
  that the session left open, and that row is not written.
- Feedback: a bits beat for session *s* and row *r* reads entry
  STATS_BASE[s] + r, adds actual - estimate to F[s] (saturated), and
  writes the entry back with the beat's actual bits.

The first-frame state keeps stale or uninitialized entries from steering
a new session. A restart (main reset or ``SESSION_RESTART``) puts the
session in it. The session's first frame_first block starts its first
frame, and its next frame_first block ends the state, because by then
every row of the frame has been written.

Units and pipeline
------------------

Cycle numbers count from the cycle in which the block's last beat is
taken at ``pix_data`` and include every wrapper register.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Cycles
   * - Input
     - port registers, input buffer of 64 beats in two register files,
       read at full rate, block position counters
     - 1 to 4
   * - Hasher
     - CRC-32 of each beat, co-located compare, previous-row buffers
     - 5 to 7
   * - Palette
     - eight-entry color table, four colors a cycle, escape total
     - 5 to 8
   * - Transform
     - row Hadamard per beat pair, transpose registers, three column
       transforms a cycle in four stages, SATD and activity
     - 5 to 22
   * - Levels
     - 24 coefficient lanes with ``NUM_QP`` estimators each, bit and
       distortion sums for each QP
     - 11 to 23
   * - Mode
     - cost for each candidate, then skip, palette or transform
     - 24 to 26
   * - Rate control
     - fullness, base QP, slice count, row statistics, feedback queue
     - 27 to 30
   * - Output
     - decision FIFO with a bypass when empty, write-back buffer, output
       registers
     - 27 to 28
   * - Ring
     - ring node, registers, both crossings
     - ``ring_clk``

A decision therefore leaves 28 cycles after the block's last pixel (the
workload run measures 28 at ``NUM_QP`` = 3), against the limit of 31. At
``NUM_QP`` = 6 the minimum tree in mode is one level deeper and the count
is 29. Without the bypass the decision FIFO would add four cycles and
break the limit. The first placement put one more register stage into the
column transform and into the levels' distortion sums (run r02), which is
where the two cycles over the first plan's 26 come from.

The palette table update is a one-cycle loop, because each group of four
colors must see the entries that the group before it added. The stage
before the loop compares the group with the table, with the previous
group's colors and with itself (six pairs, so that a repeated color counts
once, at its first occurrence). The loop holds only the merge of those
matches, the allocation of new entries and the write of four colors into
every entry.

The transpose registers hold one block (2,496 bits). The next block's rows
are written into them in the other orientation, and each row trails the
column read that frees its slots by at least one cycle, so no second copy
is needed.

The QP of block *n* + 2 is needed at its cycle 6, which is block *n*'s
cycle 38, and block *n*'s update is ready by its cycle 31. The thresholds
fan out to all 24 lanes, so the last stages of the loop are a registered
broadcast, copied per lane group.

Memories
--------

Every SRAM sits behind a wrapper with registered address, data and
enables on its input side and a register on its read data before any
logic. The kit's behavioural models of these macros are not usable (the
register file's has the wrong ports and the RAM's ORs writes), so the
project has its own in ``tb/models``. Every timing figure that rests on
the macros' single typical view is an estimate.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - Hash rows
     - ``fakeram_256x64``
     - 2
     - previous frame's hashes of a block row, two a word, one per buffer
   * - Activity rows
     - ``fakeram_256x64``
     - 2
     - previous frame's activity, four a word, one per buffer
   * - Row statistics
     - ``fakeram_256x64``
     - 2
     - estimate and actual bits per session and 64-line row
   * - Input buffers
     - ``fakeregfile_64x64``
     - 2
     - pixel FIFO, 64 beats, low and high 64 bits
   * - Decision FIFO
     - ``fakeregfile_64x64``
     - 1
     - 64 decisions

A 3840-pixel row is 480 blocks, so its hashes fill 240 words and its
activity 120. Sixteen 1080p sessions have 17 64-line rows each, 272
entries over the two banks of 256, and four 4K sessions 34 each. The banks
have one port and no write mask, so feedback is a read-modify-write. The
rate controller serves each bank in a fixed order (row-start read, row-end
write, feedback) and forwards a word that is still being written. The
planned complexity field was left out of the row word, because nothing in
the decision reads it.

Clocking, reset and crossings
-----------------------------

``clk`` enters at the north edge near the middle and feeds one tree. Each
of the hasher, palette, transform, levels, mode and rate controller units
has one clock gate near the root, with ``test_mode`` on its
test enable. The gate enables come from flip-flops beside the gates,
computed a cycle ahead from the registered port valids and the unit's
work in flight, so the first beat after idle costs one cycle of wake-up
and is never lost. The port registers, the feedback queue, the enable
flip-flops and the crossing receivers are clocked from the ungated root.
``ring_clk`` feeds a small tree in the ring region.

The rate controller's gate covers the whole unit except the feedback
queue, including the row-statistics banks and their SRAMs. Besides its
own work in flight (a block waiting for its QP, the decision stages, row
statistics accesses, fullness updates and the 32 cycles of the overshoot
level), its enable counts the input's, the hasher's and mode's busy
flags, which announce a block start, an activity or a decision a cycle
ahead, and ``image_apply``, because the restart and the new configuration
that it brings act on the session tables one cycle later. A bits beat in
the port register or the queue also holds the gate open, so that its
correction reaches the fullness and the row statistics even when no block
follows.

In scan shift one clock drives both ports, so the paths between the two
domains are timed as paths of one clock. The ``ring_clk`` tree is much
shallower than the ``clk`` tree (about 155 against 343 ps of mean register
arrival at FF after the tree), and its root therefore gets a delay line of
buffers until both mean arrivals agree. In the functional mode the delay
line only moves the ring ports' reference, because their budgets count
from the mean arrival.

The port registers must see the clock within 5% of the period (47.6 ps)
of the mean arrival of ``clk``. Synthesis gives every enable shared by
eight flip-flops or more its own clock gate, and the registers behind such
a gate sit about 60 ps late. Right after the tree each such gate moves
one buffer nearer the root until its port registers are within 30 ps of
the mean at SS and at FF on placement estimates, which leaves about 15 ps
for routing. A late port register on an ungated leaf gets a leaf buffer of
its own beside it, fed from higher up the tree, so that no register hangs
at the end of a long upper-level wire. The unit gates are ICGx4 and the
enable gates ICGx1, both LVT, since the deepest branch of the tree runs
through one of each. An SRAM whose clock pins hang on a register leaf gets a
buffer of its own beside the macro, so that the long wire to the macro's
pins does not slow the leaf's clock edge. The ECO on the routed database
runs the same steps again on extracted arrivals.

``rst_n`` and ``ring_rst_n`` are asynchronous at the port and act through
a two-stage synchronizer in their own domain. Every other reset is
synchronous, because no ASAP7 scan flip-flop has an asynchronous reset,
and datapath registers have none. During a main reset and for 16 cycles
after it every unit gate is held open, so that idle units see the reset.

Configuration crosses from the ring domain to the main domain as a whole
image, with a four-phase request and acknowledge whose reset state is idle
on both sides and whose data is a snapshot held while the request is high.
Status crosses the other way on a second four-phase channel. The image
request after a main reset is a level that is held low until the ring
side's acknowledge is seen low and 48 ``clk`` cycles have passed, so a
short reset can neither hide the new request nor pass off an old
acknowledge as its answer. The overshoot event crosses as a level held
for 32 ``clk`` cycles, whose rising edge the ring side detects; the edge
detector comes out of reset as if the level were high, so neither reset
alone can make an event.

Power
-----

Most sessions sit idle between frames, so idle standard-cell power must
stay within 15% of full load. With no block, bits beat, image, overshoot
level or reset stretch in flight every unit gate is off, and only the
root, the input and output units, the feedback queue, the enable
flip-flops, the main-side halves of both crossings and the ring domain
stay clocked. SLVT cells are kept to 25% of all cells. Full load is the power
of the workload run, and idle is the same netlist over the idle stretch at
its end.

Design for the respin
---------------------

.. list-table::
   :header-rows: 1

   * - Provision
     - Where
   * - Spare groups of about 2% of the standard-cell area, every instance
       within 25 um (Manhattan) of one
     - a grid of at most 25 um pitch and a group in every macro channel
   * - Spare flip-flops on an ungated leaf, in a scan chain
     - every group; those in the ring region on ``ring_clk``
   * - Spare inputs tied through M2 and above
     - every spare cell
   * - Less-than and equal from the palette and transform comparison,
       equal counted in ``TIE_COUNT``
     - mode
   * - Color count registered beside the comparison, in the decision word
     - mode
   * - At least 100 ps of setup slack on the mode select
     - mode
   * - Overshoot event crossing to ``ring_clk`` as its own level, counted
       in ``OVERSHOOT_COUNT``
     - rate control and ring
   * - Write-one-to-clear decode of ``STATUS`` with bit 1 reserved
     - ring

Change 1 is three spare gates beside the mode logic (count at most two,
ANDed with equal, ORed with less-than). Change 2 is one spare ``ring_clk``
flip-flop set by the detected overshoot edge and cleared by the existing
write-one-to-clear strobe of ``STATUS`` bit 1, and two spare gates that put
it on the read data.

Scan and test
-------------

Scan has 16 chains, balanced within 5%, stitched by placement. Both clock
ports take the 100 MHz shift clock, and a chain that passes from one
domain to the other goes through a lockup latch. No chain ends on a
synchronizer's first stage.

Floorplan
---------

The pipeline runs west to east along the long side of a 1.6:1 core. The
fetch streams enter on the west edge, the decisions, write-back and
feedback leave and enter on the east edge, and the ring, clocks and test
ports sit on the north edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West band
     - pixel and previous-row port registers, input buffers just inside
       the band with their pins facing east, hasher and palette
   * - South edge, west half
     - hash and activity rows in back-to-back pairs, with a routing
       channel on each pin side
   * - Center
     - row transforms, transpose registers and column transforms, at
       reduced placement density
   * - Center east
     - level estimator lanes and per-QP sums
   * - East band
     - mode, rate control, decision FIFO, write-back and output
       registers; row-statistics banks on the south edge
   * - North
     - clock entry near the middle, unit clock gates beside the root,
       ring node and registers by the ring pins

The core is sized from the synthesized netlist with its scan flip-flops
mapped. At ``NUM_QP`` = 3 that is 16,844 um2 of cells and macros (run r04),
so 54% utilization needs a core of 16,844 / 0.54 = 31,200 um2, and the
flow's own sizing, which also counts the scan swap, gives 33,565 um2. At
1.6:1 that is 231.9 x 144.7 um. Each of the 16 scan chains then holds
16,956 / 16 = 1,060 flip-flops, and chains stitched by placement differ
by one flip-flop, well inside 5%. Spare groups stand on a grid of 20 um,
so a point in the middle of a grid square is 10 + 10 = 20 um from the
nearest group in Manhattan distance, under the 25 um limit; a grid point
that falls on a macro moves beside it, and every macro channel has a group
of its own. The finer grid is set by area, not reach. The clock tree and
repair add about 12% to the cell area after the spares are placed, and a
24 um grid of 77 groups, 2.19% at placement, came to 1.94% after the tree
(run r06). Each group therefore holds as many whole sets as reach 2% of
the expected final area. That gives 104 groups of two sets, 389.7 um2, or
2.96% of the standard-cell area at placement (run r08).

The CRC network sits in the west band, since the transform arrays crowd
the center. Macros sit flush with the core edge, so that no short rows are
left beside them. The power grid has M1 rails and M2 followpins, M5 and M6
straps over the core and over the macros' M4 pins, and M7 to M9 straps
above. Signals route on M2 to M7. The static drop is judged with the
supply fed at bump sites on the M9 straps at a 40 um pitch per rail.
M9 is thin (0.4 ohm a square), so the current of each bump spreads
mainly through the M8 and M9 mesh. With strap pairs every 20 um that
mesh alone cost about 20 mV around every bump (run r09), and M8 and M9
therefore carry a pair every 5 um, which they can because no signal
uses them. A two-port SRAM draws about 12 mA at full load, and with the
core's straps alone it reached M6 through only five via crossings, so
every macro carries dense M5 and M6 straps of its own (1.08 and 2.7 um
pitch) and M7 pairs come every 5.4 um. On r09's placement and power,
that grid read 1.53% on VDD and 1.59% on VSS in a sign-off IR run on a
scratch copy with the grid rebuilt, against 3.40% and 2.86% with the
denser M8 and M9 alone.

Names
-----

.. list-table::
   :header-rows: 1

   * - Kind
     - Names
   * - Level
     - ``rustaq_rc``, configuration ``signoff/rustaq_rc.toml``; the
       respin ``signoff/rustaq_rc_b.toml``
   * - Clocks
     - ``clk``, ``ring_clk``
   * - Resets
     - ``rst_n``, ``ring_rst_n``
   * - Modes
     - ``func``, ``shift``
   * - Sizing parameter
     - ``NUM_QP``
   * - Bench figures
     - ``FIGURE cycles_per_block`` and ``FIGURE decision_latency_cycles``
       from the run ``+test=workload``
