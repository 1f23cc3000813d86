Rustaq-RC interface
===================

Rustaq-RC takes 8x8 pixel blocks on one stream and the previous frame's
block hashes and activity on another. For every block it returns one
decision word and one write-back word, and it takes the entropy coder's
actual bit counts on a feedback port. Configuration and status travel on
a register ring with its own clock. Everything here is what a testbench
or an integrator can see at the ports of ``rustaq_rc``.

Ports
-----

Every port on ``clk`` is registered at the block edge. A stream transfers
a beat on a rising edge of its clock at which both valid and ready are
high. A sender holds valid and data until the beat is taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - north
     - main clock, 1.05 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     - main reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - register ring clock, 125 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - ring reset, active low
   * - ``pix_valid``, ``pix_ready``, ``pix_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - west
     - pixel beats
   * - ``prev_valid``, ``prev_ready``, ``prev_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - west
     - previous-row words
   * - ``dec_valid``, ``dec_ready``, ``dec_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - east
     - decision words
   * - ``wb_valid``, ``wb_ready``, ``wb_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - east
     - write-back words
   * - ``bits_valid``, ``bits_data``
     - in, in
     - 1, 32
     - ``clk``
     - east
     - actual bits per 64-line row, no ready
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``ring_clk``
     - north
     - ring frame in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``ring_clk``
     - north
     - ring frame out
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 16
     - both
     - north
     - test controls, held low in functional use
   * - ``scan_out``
     - out
     - 16
     - both
     - north
     - scan chain outputs, low in the RTL

The scan ports stand in the RTL with ``scan_out`` tied low, and the chains
are stitched after placement. ``test_mode`` forces every unit clock gate
on. Neither ``scan_en`` nor ``scan_in`` does anything in the RTL.

Pixel stream
------------

A block is 16 beats in raster order. Beat *b* (0 to 15) holds row
*b*/2 of the block and columns 4(*b* mod 2) to 4(*b* mod 2)+3, one pixel
per 30-bit lane.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[30i+9:30i]``
     - Y of pixel *i* (i = 0 to 3), unsigned 10 bits
   * - ``[30i+19:30i+10]``
     - Cb of pixel *i*
   * - ``[30i+29:30i+20]``
     - Cr of pixel *i*
   * - ``[123:120]``
     - session, 0 to 15
   * - ``[124]``
     - frame_first: first block of a frame of this session
   * - ``[125]``
     - slice_first: first block of a slice
   * - ``[126]``
     - slice_last: last block of a slice
   * - ``[127]``
     - row_last: last block of a block row

The session and markers are read from the first beat of each block, and
are ignored on the other 15 beats. Slices are whole block rows of one
session, so a slice starts at a row start and ends with a block that has
both slice_last and row_last. A block row holds at most 480 blocks.
After a restart or a main reset, a session's first block must be a
frame_first block.

The block keeps its own position counters. The column of a block is 0 for
the first block after a main reset and for the block after a row_last
block, and one more than the previous block's otherwise. The block row of
a session is 0 for a frame_first block, and each row_last block of that
session adds one for the session's next block. A 64-line row is eight
block rows, so its index is the block row divided by 8. A block of
column 0 whose block row is a multiple of 8 starts a 64-line row, and a
row_last block whose block row is 7 modulo 8 ends one.

``pix_ready`` is low while the main domain is in reset, until the first
configuration image after a main reset has arrived, and while the input
buffer (64 beats, four blocks) is full, which it also becomes when the
output side has no room for another block (see Back-pressure). The first
block of a block row is taken from the input buffer only when that row's
previous-row data is complete, so a late previous row stops the pixel
stream through the full buffer.

Previous-row stream
-------------------

The previous frame's hashes and activity of one block row arrive as
exactly 360 words, before the first block of that row: 240 hash words,
then 120 activity words, whatever the row's width. Unused words carry
anything.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - *w* = 0 to 239
     - ``[31:0]``, ``[63:32]``
     - hash of the block of column 2w, of column 2w+1
   * - 240+*v*, *v* = 0 to 119
     - ``[16j+15:16j]``
     - activity of the block of column 4v+j, j = 0 to 3

Two row buffers take turns. Words fill the buffer that is not in use, and
``prev_ready`` is low once it holds 360 words, until the next block row
starts (the first block with column 0 is taken) and the buffers swap.
The ready is a flip-flop that cannot see the word taken on its own edge,
so when the host pauses at 359 words ``prev_ready`` is also low for a
cycle. ``pix_ready`` behaves the same way at 63 beats in the buffer. After a main reset both buffers are empty, so the host sends the
first row's words before its first block. ``prev_ready`` is low while the
main domain is in reset and until the first configuration image after it
has arrived.

Decisions
---------

One decision word leaves for every block, in block order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - mode: 0 skip, 1 palette, 2 transform
   * - ``[7:2]``
     - QP of the block
   * - ``[11:8]``
     - session
   * - ``[15:12]``
     - palette colors, 0 to 8
   * - ``[22:16]``
     - palette escapes, 0 to 64
   * - ``[23]``
     - tie: palette cost equal to the best transform cost
   * - ``[24]``
     - hash match with the co-located block
   * - ``[25]``, ``[26]``, ``[27]``
     - slice_last, row_last, frame_first of the block
   * - ``[47:28]``
     - estimated bits of the block
   * - ``[63:48]``
     - SATD of the block divided by 16, saturated to 65535

The decision leaves at most 31 cycles after the block's last beat was
taken, when ``dec_ready`` is high and no earlier block or decision is
waiting. A backlog that a stall or a late row leaves in the input buffer
lasts while the host sends at the full rate.
``dec_ready`` acts on the output register directly, so a decision moves on
the same edge as ``dec_ready`` and is never repeated.

Write-back
----------

One write-back word leaves for every block, in block order, carrying the
current frame's hash and activity for the host's next previous-row
stream.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - block hash (CRC-32)
   * - ``[47:32]``
     - block activity
   * - ``[51:48]``
     - session
   * - ``[52]``
     - changed: the hash differs from the co-located hash
   * - ``[53]``, ``[54]``
     - row_last, frame_first of the block
   * - ``[63:55]``
     - column of the block

Back-pressure
-------------

The output side holds 69 decisions (the 64-word decision FIFO, a
four-word prefetch buffer and the output register) and 9 write-back words
(an eight-word buffer and the output register). A block leaves the input
buffer only when its words fit beside those of every block already
inside, so with ``dec_ready`` held low the port takes at most 73 blocks,
and with ``wb_ready`` held low at most 13. ``pix_ready`` then falls and
no word is lost. With both readies high the output side never stops the
pixel stream.

Bits feedback
-------------

A beat is taken on every rising edge of ``clk`` at which ``bits_valid`` is
high, outside a main reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - session
   * - ``[11:4]``
     - 64-line row of the previous frame, 0 to 33
   * - ``[31:12]``
     - actual bits of that row

The entropy coder sends at most one beat for each session and 64-line row
of a frame, and at most 16 beats in any 256 consecutive cycles. The beats
wait in a 16-entry queue. The queue drains at least four beats in every
16 cycles, because corrections of one session go through the fullness
adder four cycles apart, so 16 beats in 256 cycles leave it at most 12
deep. A beat that finds the queue full is dropped, sets the sticky
``STATUS.feedback_overflow`` bit and adds one to ``FEEDBACK_DROPS``.
With the queue otherwise empty, a beat's correction is in the session's
fullness at most 19 cycles after the beat is taken, and 14 cycles after it
when no block is in the rate controller.

A beat must name a row that this block has ended since the session was last
restarted. A row that a frame leaves open ends only when the decision of the
session's next frame_first block is made, so a beat for it must wait until
that decision has left on ``dec_data``. The banks are not cleared at power-up, so a beat for a row that
was never written gives an undefined correction; the first-frame state keeps
such entries out of the row offset.

Register ring
-------------

A ring frame is one 48-bit word with ``ring_in_valid``. It leaves on
``ring_out_*`` exactly one ``ring_clk`` cycle later, changed only if its
address falls in this block's range, 0x0400 to 0x04FF.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - data
   * - ``[45:32]``
     - word address
   * - ``[46]``
     - done: set by the block that served the frame
   * - ``[47]``
     - write (1) or read (0)

A read in range leaves with the register's value in the data field and
done set. A write in range updates the register and leaves unchanged but
for done. A frame in range is served whether or not done is already set,
and a frame out of range passes unchanged. Addresses in range that
hold no register read zero and ignore writes, and writes to read-only
registers are ignored, but both set done.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``ID``
     - read
     - ``[31:0]`` 0x52430001
     - 
   * - 0x01
     - ``CONTROL``
     - read, write
     - ``[0]`` skip_enable, ``[1]`` palette_enable
     - 0x3
   * - 0x02
     - ``QP_LIMITS``
     - read, write
     - ``[5:0]`` qp_min, ``[13:8]`` qp_max, ``[21:16]`` initial_qp, with
       qp_min <= qp_max <= 51; other values give undefined results
     - 0x203300 (0, 51, 32)
   * - 0x03
     - ``FULLNESS_THRESHOLD``
     - read, write
     - ``[15:0]`` threshold T in bits
     - 4096
   * - 0x04
     - ``ACTIVITY_THRESHOLDS``
     - read, write
     - ``[15:0]`` activity_low, ``[31:16]`` activity_high, with
       activity_low <= activity_high; other values give undefined results
     - 0x10000100 (256, 4096)
   * - 0x05
     - ``SESSION_RESTART``
     - write, reads 0
     - ``[15:0]`` one bit per session
     - 0
   * - 0x08
     - ``STATUS``
     - read, write one to clear
     - ``[0]`` feedback_overflow; ``[1]`` reserved, reads 0
     - 0
   * - 0x09
     - ``TIE_COUNT``
     - read
     - ``[15:0]`` palette and transform ties since main reset
     - 0
   * - 0x0A
     - ``OVERSHOOT_COUNT``
     - read
     - ``[15:0]`` slices closed over budget since ring reset
     - 0
   * - 0x0B
     - ``FEEDBACK_DROPS``
     - read
     - ``[15:0]`` dropped feedback beats since main reset
     - 0
   * - 0x10 + s
     - ``TARGET[s]``
     - read, write
     - ``[11:0]`` target bits per block of session s
     - 256
   * - 0x20 + s
     - ``SLICE_BUDGET[s]``
     - read, write
     - ``[19:0]`` bits per slice of session s
     - 61440
   * - 0x30 + s
     - ``STATS_BASE[s]``
     - read, write
     - ``[8:0]`` first row-statistics entry of session s
     - 17 s

Counters wrap at 65536. Unused bits read zero.

Configuration image
~~~~~~~~~~~~~~~~~~~

The writable registers live in the ring domain. The main domain works
from its own copy, the configuration image, which the ring side sends
whole: after every write to a writable register or to ``SESSION_RESTART``,
after a ring reset, and when the main domain asks for it after a main
reset. The ring side takes a snapshot of the registers when a transfer
starts, so a write during a transfer lands in the registers and is sent
by the next transfer. Several writes during one transfer give one more
transfer. The main domain applies an image between two blocks at the
input, so every block starts with one whole image. At the specified clock
rates and with the input between blocks, a write reaches the main
domain's image at most two ``ring_clk`` cycles after the edge that takes
it, or at most seven when it meets a transfer in flight. Stages that a
block reaches later (mode and rate control) use the image in force when
the block gets there, so configuration should change only while no block
is in flight if an exact result is wanted. A block is in flight from the
transfer of its first beat until nine ``clk`` cycles after its decision
word is taken.

A write to ``SESSION_RESTART`` restarts the sessions whose bits are set,
when the image that carries it is applied: their fullness becomes 0, their
base QP the image's initial_qp, and they return to the first-frame state
(see Row statistics in the specification). A restart cancels a base QP
step that still waits for the next block. A session must have no block
in flight when it is restarted.

Status
~~~~~~

The main domain sends its status (``TIE_COUNT``, ``FEEDBACK_DROPS`` and
whether any beat was dropped since the last status transfer) to the ring
side over and over, one transfer at a time. A slice that closes over
budget raises a level for 32 ``clk`` cycles, and the ring side counts its
rising edge in ``OVERSHOOT_COUNT``. At the specified clock rates the
status registers and ``OVERSHOOT_COUNT`` trail the main domain by at most
13 ``ring_clk`` cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write of one to ``STATUS.feedback_overflow`` in the cycle it is set
     - set wins: the bit reads 1 afterwards
   * - Ring write during a configuration transfer
     - the register takes the write at once; the transfer carries the
       snapshot taken at its start, and one more transfer follows
   * - Feedback beat and a block update of the same session's fullness
       in the same cycle
     - both are added in one sum, then saturated; order is free
   * - Feedback beat for a row whose row-end write is in flight
     - the bank serves the row-end write first and forwards its word, so
       the feedback reads the new estimate
   * - Row-start read, row-end write and a feedback access on one bank in
       one cycle
     - served in that order, one a cycle
   * - Decision FIFO empty
     - the decision bypasses it, straight to the output register
   * - Decision FIFO or write-back buffer full
     - cannot happen: the input takes no block without room for its words
   * - Feedback queue full
     - the beat is dropped and counted
   * - Two blocks of one session back to back
     - each block's QP uses the session state left by every block up to
       two blocks earlier, never by the block just before it
   * - Configuration image and a pixel block arriving together
     - the image is applied before the block's first beat
   * - Feedback correction for a session whose last block has been decided
       but whose base QP update still waits for the next block
     - the correction may land before or after that block's QP step; only
       the step can differ, so an exact test keeps corrections out of this
       window
   * - Configuration image applied while a base QP step waits for the next
       block
     - the step was computed and clamped while its block was in flight, with
       the image then in force; only its write waits
   * - Bits beat still queued when its session's restart is applied
     - the correction lands before or after the restart; order is free, so
       a coder sends no beat for a session whose restart is pending
   * - Two slices closing over budget close together
     - when they close less than 32 ``clk`` cycles plus one ``ring_clk``
       period apart they may count only once in ``OVERSHOOT_COUNT``,
       because the second reloads the level before it falls or the level
       falls too briefly for the ring side to see. Any slice of three blocks
       or more closes far enough apart.

Resets
------

Each reset is asynchronous at its port and acts through a two-stage
synchronizer, so a domain leaves reset on the second rising edge of its
clock after the reset port rises. A reset of one domain leaves the other
running.

Main reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n`` must stay low for at least two ``clk`` cycles. A shorter pulse
  can end before the unit clock gates open, and an idle unit then keeps
  its state.
- ``pix_ready``, ``prev_ready``, ``dec_valid`` and ``wb_valid`` are low
  from the first rising edge of ``clk`` after the assertion, and bits
  beats are ignored. Before the first reset after power-up these outputs
  are unknown.
- Blocks in flight, buffered pixels, both previous-row buffers, queued
  feedback and waiting decision and write-back words are dropped. No
  partial decision or write-back word ever leaves.
- Every session is restarted as by ``SESSION_RESTART`` when the first
  image after the reset is applied, and the tie and drop counts return to
  zero.
- The unit clock gates are held open during the reset and for 16 cycles
  after it, so every unit sees clock edges while in reset, whether it was
  idle or not.
- After the reset the main domain holds its image request low until the
  ring side's acknowledge is seen low and at least 48 ``clk`` cycles (more
  than four ``ring_clk`` periods) have passed, then asks for the image.
  ``pix_ready`` and ``prev_ready`` stay low until that image has been
  applied. A configuration transfer that the reset cut is dropped whole.
- The ring domain, its registers and ``OVERSHOOT_COUNT`` are untouched.
  ``TIE_COUNT`` and ``FEEDBACK_DROPS`` read zero after the next status
  transfer.

Ring reset (``ring_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``ring_out_valid`` is low and frames are dropped until the ring domain
  leaves reset; a frame presented on the edge at which it leaves reset is
  dropped too, and the next is served.
- Every ring register returns to its reset value, ``STATUS`` and
  ``OVERSHOOT_COUNT`` clear, and the status copies read zero until the
  next status transfer.
- A transfer in flight in either direction is dropped whole. The ring side
  then sends its reset image, which the main domain applies between two
  blocks. No session is restarted by it, and pixel traffic goes on.
  Sessions keep their state under the reset ``STATS_BASE``, so a host that
  had changed ``STATS_BASE`` writes the configuration again and restarts
  its sessions.
- An overshoot level that is high when the ring reset ends is not counted.
