// Checks that hold_load is 0 in every cycle after a reset cycle, at the fence and at the channel's copy.
module fence_hold_load_check
  import sched_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pm_req,
  input  logic [1:0]          pm_mode,
  input  logic [1:0]          active_mode,
  input  logic [15:0][7:0]    active_param,
  input  logic [15:0][7:0]    old_param,
  input  logic [CHANNELS-1:0] chan_busy,
  input  logic [CHANNELS-1:0] chan_recovery,
  input  logic [CHANNELS-1:0] chan_cas,     // 800 MHz sources only
  input  logic [CHANNELS-1:0] chan_closed,
  input  logic [CHANNELS-1:0] chan_old,
  input  logic                decode_empty,
  input  logic                write_held    // 800 MHz sources only
);

  logic       issue_en;
  logic       hold_pre;
  logic       swap;
  logic [1:0] swap_mode;
  hold_t      holds;
  logic       hold_load;
  logic       ack;
  logic       idle;
  logic       busy;
  logic       old_live;
  logic       bursts_done;

  sched_fence u_fence (.*);

  logic past_valid = 1'b0;
  logic past_rst_n;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_rst_n <= rst_n;
  end

  always_comb begin
    if (past_valid && !past_rst_n) begin
      fence_clears_hold_load: assert (!hold_load);
    end
  end

endmodule

// The proof reads the channel's submodules as black boxes, since only the channel's own copy of
// hold_load, which drives the picker, is checked.
module channel_hold_load_check
  import sched_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [1:0]      in_group,
  input  entry_t          in_entry,
  input  timing_t         timing_in,
  input  hold_t           holds_in,
  input  logic [3:0][7:0] urgency_in,
  input  logic            issue_en_in,
  input  logic            hold_pre_in,
  input  logic            hold_load_in
);

  logic [39:0]       dfi_cmd;
  logic              ntc_valid;
  logic [15:0]       ntc_data;
  logic              busy;
  logic              recovery;
  logic              old_busy;
  logic              closed;
  logic [GROUPS-1:0] queue_free;
  logic              oldest_valid;
  logic [SEQ_W-1:0]  oldest_seq;

  sched_channel u_channel (.*);

  logic past_valid = 1'b0;
  logic past_rst_n;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_rst_n <= rst_n;
  end

  always_comb begin
    if (past_valid && !past_rst_n) begin
      channel_clears_hold_load: assert (!u_channel.hold_load);
    end
  end

endmodule
