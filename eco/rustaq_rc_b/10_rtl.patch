diff --git a/doc/interface.rst b/doc/interface.rst
index 920c581..fa3eb5a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -222,6 +222,12 @@ One decision word leaves for every block, in block order.
    * - ``[63:48]``
      - SATD of the block divided by 16, saturated to 65535
 
+A block that is not skipped, with ``palette_enable`` set, whose palette
+cost equals the best transform cost is a tie. A tie goes to palette when
+the block holds at most two colors (``[15:12]`` at most 2), and to
+transform otherwise. Every tie sets bit 23 and adds one to ``TIE_COUNT``,
+whichever mode it gets.
+
 The decision leaves at most 31 cycles after the block's last beat was
 taken, when ``dec_ready`` is high and no earlier block or decision is
 waiting. A backlog that a stall or a late row leaves in the input buffer
@@ -373,7 +379,7 @@ registers are ignored, but both set done.
    * - 0x08
      - ``STATUS``
      - read, write one to clear
-     - ``[0]`` feedback_overflow; ``[1]`` reserved, reads 0
+     - ``[0]`` feedback_overflow, ``[1]`` overshoot
      - 0
    * - 0x09
      - ``TIE_COUNT``
@@ -446,6 +452,11 @@ rising edge in ``OVERSHOOT_COUNT``. At the specified clock rates the
 status registers and ``OVERSHOOT_COUNT`` trail the main domain by at most
 13 ``ring_clk`` cycles.
 
+The ``ring_clk`` edge that adds one to ``OVERSHOOT_COUNT`` also sets
+``STATUS.overshoot``, which stays set until a write of one to bit 1
+clears it. A driver can therefore poll ``STATUS`` alone and read the count
+only when the flag is set.
+
 Where requests meet
 -------------------
 
@@ -456,6 +467,10 @@ Where requests meet
      - Outcome
    * - Write of one to ``STATUS.feedback_overflow`` in the cycle it is set
      - set wins: the bit reads 1 afterwards
+   * - Write of one to ``STATUS.overshoot`` in the ``ring_clk`` cycle it
+       is set
+     - set wins: the bit reads 1 afterwards, and ``OVERSHOOT_COUNT`` counts
+       the event
    * - Ring write during a configuration transfer
      - the register takes the write at once; the transfer carries the
        snapshot taken at its start, and one more transfer follows
@@ -493,10 +508,10 @@ Where requests meet
        a coder sends no beat for a session whose restart is pending
    * - Two slices closing over budget close together
      - when they close less than 32 ``clk`` cycles plus one ``ring_clk``
-       period apart they may count only once in ``OVERSHOOT_COUNT``,
-       because the second reloads the level before it falls or the level
-       falls too briefly for the ring side to see. Any slice of three blocks
-       or more closes far enough apart.
+       period apart they may count only once in ``OVERSHOOT_COUNT`` and set
+       ``STATUS.overshoot`` only once, because the second reloads the level
+       before it falls or the level falls too briefly for the ring side to
+       see. Any slice of three blocks or more closes far enough apart.
 
 Resets
 ------
@@ -530,9 +545,16 @@ Main reset (``rst_n``)
   than four ``ring_clk`` periods) have passed, then asks for the image.
   ``pix_ready`` and ``prev_ready`` stay low until that image has been
   applied. A configuration transfer that the reset cut is dropped whole.
-- The ring domain, its registers and ``OVERSHOOT_COUNT`` are untouched.
-  ``TIE_COUNT`` and ``FEEDBACK_DROPS`` read zero after the next status
-  transfer.
+- The ring domain, its registers, ``STATUS.overshoot`` and
+  ``OVERSHOOT_COUNT`` are untouched. ``TIE_COUNT`` and ``FEEDBACK_DROPS``
+  read zero after the next status transfer.
+- Ring frames are served during the reset and in the first ``ring_clk``
+  cycle after it as at any other time. A read of ``STATUS`` there returns
+  the overshoot flag as it stood before the reset, and a write of one
+  clears it.
+- The reset drops a high overshoot level at once. A slice that closed over
+  budget less than about one ``ring_clk`` period before ``rst_n`` fell can
+  therefore be missed, and it is then neither counted nor flagged.
 
 Ring reset (``ring_rst_n``)
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -540,13 +562,18 @@ Ring reset (``ring_rst_n``)
 - ``ring_out_valid`` is low and frames are dropped until the ring domain
   leaves reset; a frame presented on the edge at which it leaves reset is
   dropped too, and the next is served.
-- Every ring register returns to its reset value, ``STATUS`` and
-  ``OVERSHOOT_COUNT`` clear, and the status copies read zero until the
+- Every ring register returns to its reset value, both ``STATUS`` bits
+  and ``OVERSHOOT_COUNT`` clear, and the status copies read zero until the
   next status transfer.
+- The first frame served after the reset, on the ``ring_clk`` edge after
+  the one at which the domain leaves reset, reads ``STATUS`` as 0, and a
+  write of one to it there changes nothing.
 - A transfer in flight in either direction is dropped whole. The ring side
   then sends its reset image, which the main domain applies between two
   blocks. No session is restarted by it, and pixel traffic goes on.
   Sessions keep their state under the reset ``STATS_BASE``, so a host that
   had changed ``STATS_BASE`` writes the configuration again and restarts
   its sessions.
-- An overshoot level that is high when the ring reset ends is not counted.
+- An overshoot level that is high when the ring reset ends is neither
+  counted nor flagged. The level must fall and rise again before the next
+  overshoot sets ``STATUS.overshoot``.
diff --git a/rtl/rc_mode.sv b/rtl/rc_mode.sv
index 6598237..426f0a4 100644
--- a/rtl/rc_mode.sv
+++ b/rtl/rc_mode.sv
@@ -316,9 +316,11 @@ module rc_mode
 
   // Final select
   // Only registered comparison results and the registered color count feed
-  // this select, so a palette win on a tie with few colors can be added in
-  // front of it with a few gates.
+  // this select. A tie goes to palette when the block holds at most two
+  // colors, and to transform otherwise.
   logic                     skip;
+  logic                     few_colors;
+  logic                     palette_wins;
   logic                     palette;
   logic                     tie;
   logic [1:0]               mode;
@@ -326,7 +328,9 @@ module rc_mode
   logic [ESTIMATE_BITS-1:0] estimate;
 
   assign skip = configuration.skip_enable && choice_carried.hash_match;
-  assign palette = !skip && configuration.palette_enable && palette_less;
+  assign few_colors = choice_carried.colors <= 4'd2;
+  assign palette_wins = palette_less || (palette_equal && few_colors);
+  assign palette = !skip && configuration.palette_enable && palette_wins;
   assign tie = !skip && configuration.palette_enable && palette_equal;
 
   assign mode = skip ? MODE_SKIP : palette ? MODE_PALETTE : MODE_TRANSFORM;
@@ -334,7 +338,7 @@ module rc_mode
   assign estimate = skip ? ESTIMATE_BITS'(1) : palette ? choice_carried.palette_estimate : best_estimate;
 
   // Tie counter
-  // Counting ties keeps the equal compare in the netlist.
+  // Every tie is counted, including those that go to palette.
   always_ff @(posedge clk) begin
     if (reset) begin
       decision_valid <= 1'b0;
diff --git a/rtl/rc_ring_registers.sv b/rtl/rc_ring_registers.sv
index fa1b55a..71d5005 100644
--- a/rtl/rc_ring_registers.sv
+++ b/rtl/rc_ring_registers.sv
@@ -1,10 +1,10 @@
-// Ring register map, status copies and the overshoot counter
+// Ring register map, status copies, the overshoot counter and flag
 //
 // The writable registers are kept as one configuration image in the ring
 // domain, with SESSION_RESTART collecting its bits until a snapshot takes
 // them. Status arrives from the main domain as whole words on a four-phase
-// handshake, and the overshoot level is counted on its synchronized rising
-// edge.
+// handshake, and the overshoot level is counted and flagged on its
+// synchronized rising edge.
 
 module rc_ring_registers
   import rc_pkg::*;
@@ -33,6 +33,7 @@ module rc_ring_registers
   logic              overshoot_previous;
   logic              overshoot_edge;
   logic [15:0]       overshoot_count;
+  logic              overshoot_flag;
   logic [15:0]       tie_copy;
   logic [15:0]       drops_copy;
   logic              feedback_overflow;
@@ -178,8 +179,6 @@ module rc_ring_registers
   end
 
   // STATUS, write one to clear
-  // Bit 1 is reserved and reads zero, but its clear strobe is decoded like
-  // bit 0 so that a later sticky bit needs no new decode.
   assign status_clear = write_status ? access_data[1:0] : 2'b00;
 
   always_ff @(posedge ring_clk) begin
@@ -214,6 +213,18 @@ module rc_ring_registers
     end
   end
 
+  // Overshoot flag
+  // This register has no enable and a synchronous reset, because the
+  // respin builds it from a spare scan flip-flop without reset on an
+  // ungated ring_clk leaf. A set wins over a clear in the same cycle.
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset) begin
+      overshoot_flag <= 1'b0;
+    end else begin
+      overshoot_flag <= overshoot_edge | (overshoot_flag & ~status_clear[1]);
+    end
+  end
+
   // Read data
   always_comb begin
     read_data = '0;
@@ -225,7 +236,7 @@ module rc_ring_registers
           4'h2: read_data = {10'd0, initial_qp, 2'd0, qp_max, 2'd0, qp_min};
           4'h3: read_data = {16'd0, fullness_threshold};
           4'h4: read_data = {activity_high, activity_low};
-          4'h8: read_data = {31'd0, feedback_overflow};
+          4'h8: read_data = {30'd0, overshoot_flag, feedback_overflow};
           4'h9: read_data = {16'd0, tie_copy};
           4'hA: read_data = {16'd0, overshoot_count};
           4'hB: read_data = {16'd0, drops_copy};
