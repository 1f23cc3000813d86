// Shared types and constants of Rustaq-RC

package rc_pkg;

  localparam int SESSIONS = 16;
  localparam int LANES = 24;
  localparam int MAGNITUDE_BITS = 13;
  localparam int BITS_SUM_BITS = 12;
  localparam int DIST_SUM_BITS = 21;
  localparam int COST_BITS = 22;
  localparam int ESTIMATE_BITS = 20;
  localparam int FULLNESS_BITS = 24;

  // Ring address range of this block
  localparam logic [13:0] RING_BASE = 14'h0400;
  localparam logic [31:0] RING_ID = 32'h5243_0001;

  // Decision modes
  localparam logic [1:0] MODE_SKIP = 2'd0;
  localparam logic [1:0] MODE_PALETTE = 2'd1;
  localparam logic [1:0] MODE_TRANSFORM = 2'd2;

  // Per-block position and markers, valid on every beat of the block
  typedef struct packed {
    logic [3:0] session;
    logic       frame_first;
    logic       slice_first;
    logic       slice_last;
    logic       row_last;
    logic [8:0] column;
    logic [8:0] block_row;
  } block_info_t;

  // Configuration image as the main domain holds it
  typedef struct packed {
    logic                          skip_enable;
    logic                          palette_enable;
    logic [5:0]                    qp_min;
    logic [5:0]                    qp_max;
    logic [5:0]                    initial_qp;
    logic [15:0]                   fullness_threshold;
    logic [15:0]                   activity_low;
    logic [15:0]                   activity_high;
    logic [SESSIONS-1:0]           restart;
    logic [SESSIONS-1:0][11:0]     target;
    logic [SESSIONS-1:0][19:0]     slice_budget;
    logic [SESSIONS-1:0][8:0]      stats_base;
  } config_t;

  // Status sent from the main domain to the ring
  typedef struct packed {
    logic [15:0] tie_count;
    logic [15:0] feedback_drops;
    logic        feedback_overflow;
  } status_t;

  // Quantizer step per QP, round(8 * 2^((q - 4) / 6))
  function automatic logic [10:0] qstep(input logic [5:0] qp);
    case (qp)
      6'd0: qstep = 11'd5;
      6'd1: qstep = 11'd6;
      6'd2: qstep = 11'd6;
      6'd3: qstep = 11'd7;
      6'd4: qstep = 11'd8;
      6'd5: qstep = 11'd9;
      6'd6: qstep = 11'd10;
      6'd7: qstep = 11'd11;
      6'd8: qstep = 11'd13;
      6'd9: qstep = 11'd14;
      6'd10: qstep = 11'd16;
      6'd11: qstep = 11'd18;
      6'd12: qstep = 11'd20;
      6'd13: qstep = 11'd23;
      6'd14: qstep = 11'd25;
      6'd15: qstep = 11'd29;
      6'd16: qstep = 11'd32;
      6'd17: qstep = 11'd36;
      6'd18: qstep = 11'd40;
      6'd19: qstep = 11'd45;
      6'd20: qstep = 11'd51;
      6'd21: qstep = 11'd57;
      6'd22: qstep = 11'd64;
      6'd23: qstep = 11'd72;
      6'd24: qstep = 11'd81;
      6'd25: qstep = 11'd91;
      6'd26: qstep = 11'd102;
      6'd27: qstep = 11'd114;
      6'd28: qstep = 11'd128;
      6'd29: qstep = 11'd144;
      6'd30: qstep = 11'd161;
      6'd31: qstep = 11'd181;
      6'd32: qstep = 11'd203;
      6'd33: qstep = 11'd228;
      6'd34: qstep = 11'd256;
      6'd35: qstep = 11'd287;
      6'd36: qstep = 11'd323;
      6'd37: qstep = 11'd362;
      6'd38: qstep = 11'd406;
      6'd39: qstep = 11'd456;
      6'd40: qstep = 11'd512;
      6'd41: qstep = 11'd575;
      6'd42: qstep = 11'd645;
      6'd43: qstep = 11'd724;
      6'd44: qstep = 11'd813;
      6'd45: qstep = 11'd912;
      6'd46: qstep = 11'd1024;
      6'd47: qstep = 11'd1149;
      6'd48: qstep = 11'd1290;
      6'd49: qstep = 11'd1448;
      6'd50: qstep = 11'd1625;
      default: qstep = 11'd1825;
    endcase
  endfunction

endpackage
