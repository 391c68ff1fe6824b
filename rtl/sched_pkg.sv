// Sizes, field layouts, parameter indices and reset tables of the command scheduler.
package sched_pkg;

  // SIZES
  parameter int WINDOW_DEPTH = 3;
  localparam int CHANNELS = 4;
  localparam int GROUPS = 4;
  localparam int BANKS = 16;
  localparam int SLOTS = GROUPS * WINDOW_DEPTH;
  localparam int FIFO_DEPTH = 32;
  localparam int QUEUE_CAP = FIFO_DEPTH + WINDOW_DEPTH;
  localparam int LOG_DEPTH = 32;

  // FIELD WIDTHS
  localparam int ROW_W = 15;
  localparam int COL_W = 6;
  localparam int ID_W = 12;
  localparam int SEQ_W = 8;
  localparam int QOS_W = 2;
  localparam int ENTRY_W = 46;
  localparam int TAG_W = 10;
  localparam int CNT_W = 10;

  // QUEUE ENTRY
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic [QOS_W-1:0] qos;
    logic             write;
    logic [ID_W-1:0]  id;
    logic [COL_W-1:0] col;
    logic [ROW_W-1:0] row;
    logic [1:0]       bank;
  } entry_t;

  // PARAMETER INDICES
  localparam int P_TRCD = 0;
  localparam int P_TRP = 1;
  localparam int P_TRAS = 2;
  localparam int P_TRC = 3;
  localparam int P_TRRD_S = 4;
  localparam int P_TRRD_L = 5;
  localparam int P_TFAW = 6;
  localparam int P_TCCD_S = 7;
  localparam int P_TCCD_L = 8;
  localparam int P_TWTR_S = 9;
  localparam int P_TWTR_L = 10;
  localparam int P_TRTW = 11;
  localparam int P_TRTP = 12;
  localparam int P_TWR = 13;
  localparam int P_RL = 14;
  localparam int P_WL = 15;

  // MODE REGISTER ADDRESSES
  localparam logic [6:0] URGENCY_BASE = 7'h40;

  // DFI OP CODES
  localparam logic [2:0] OP_ACT = 3'd1;
  localparam logic [2:0] OP_RD = 3'd2;
  localparam logic [2:0] OP_WR = 3'd3;
  localparam logic [2:0] OP_PRE = 3'd4;

  // BURST LENGTH
  localparam int BL = 4;

  // THRESHOLDS USED BY A CHANNEL
  typedef struct packed {
    logic [7:0]       trcd;
    logic [7:0]       trp;
    logic [7:0]       tras;
    logic [7:0]       trc;
    logic [7:0]       trrd_s;
    logic [7:0]       trrd_l;
    logic [7:0]       tfaw;
    logic [7:0]       tccd_s;
    logic [7:0]       tccd_l;
    logic [7:0]       trtp;
    logic [7:0]       rd2wr_s;
    logic [7:0]       rd2wr_l;
    logic [CNT_W-1:0] wr2rd_s;
    logic [CNT_W-1:0] wr2rd_l;
    logic [CNT_W-1:0] wr2pre;
    logic [7:0]       rl;
    logic [CNT_W-1:0] rd_burst;
    logic [CNT_W-1:0] wr_burst;
    logic [CNT_W-1:0] wr_recovery;
  } timing_t;

  // HOLDS AGAINST BURSTS ISSUED BEFORE A SWAP
  typedef struct packed {
    logic [CNT_W-1:0] rd_after_rd;
    logic [CNT_W-1:0] rd_after_wr;
    logic [CNT_W-1:0] wr_after_rd;
    logic [CNT_W-1:0] wr_after_wr;
    logic [CNT_W-1:0] pre_after_wr;
  } hold_t;

  // RESET TABLES
  // Rows are tRCD, tRP, tRAS, tRC, tRRD_S, tRRD_L, tFAW, tCCD_S, tCCD_L, tWTR_S, tWTR_L, tRTW, tRTP, tWR, RL, WL.
  function automatic logic [7:0] reset_value(input int state, input int index);
    logic [15:0][7:0] pam3_normal;
    logic [15:0][7:0] pam3_low;
    logic [15:0][7:0] nrz_normal;
    logic [15:0][7:0] nrz_low;
    pam3_normal = {8'd10, 8'd16, 8'd12, 8'd4, 8'd12, 8'd8, 8'd4, 8'd6, 8'd4, 8'd16, 8'd6, 8'd4, 8'd40, 8'd28, 8'd12, 8'd12};
    pam3_low = {8'd12, 8'd20, 8'd14, 8'd5, 8'd14, 8'd9, 8'd5, 8'd6, 8'd4, 8'd20, 8'd6, 8'd4, 8'd46, 8'd32, 8'd14, 8'd14};
    nrz_normal = {8'd8, 8'd12, 8'd10, 8'd4, 8'd10, 8'd6, 8'd3, 8'd5, 8'd4, 8'd16, 8'd5, 8'd4, 8'd34, 8'd24, 8'd10, 8'd10};
    nrz_low = {8'd10, 8'd16, 8'd12, 8'd5, 8'd12, 8'd8, 8'd4, 8'd6, 8'd4, 8'd20, 8'd6, 8'd4, 8'd40, 8'd28, 8'd12, 8'd12};
    case (state)
      0: return pam3_normal[index];
      1: return pam3_low[index];
      2: return nrz_normal[index];
      default: return nrz_low[index];
    endcase
  endfunction

  // LEAST VALUES OF CONFIGURATION WRITES
  function automatic logic [7:0] least_value(input logic [3:0] index);
    case (index)
      4'(P_TCCD_S), 4'(P_TCCD_L): return 8'd4;
      4'(P_RL), 4'(P_WL): return 8'd8;
      default: return 8'd2;
    endcase
  endfunction

  // URGENCY BOUND RESET VALUES
  function automatic logic [7:0] urgency_reset(input int qos);
    case (qos)
      0: return 8'd255;
      1: return 8'd128;
      2: return 8'd64;
      default: return 8'd16;
    endcase
  endfunction

  // SEQUENCE AGE, MODULO 256
  function automatic logic seq_older(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] diff;
    diff = b - a;
    return ~diff[SEQ_W-1];
  endfunction

endpackage
