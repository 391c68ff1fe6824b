// GDDR7 bank-group command scheduler for four channels.
module sched
  import sched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [95:0] req_data,
  output logic [39:0] dfi0_cmd,
  output logic [39:0] dfi1_cmd,
  output logic [39:0] dfi2_cmd,
  output logic [39:0] dfi3_cmd,
  output logic        ntc0_valid,
  output logic        ntc1_valid,
  output logic        ntc2_valid,
  output logic        ntc3_valid,
  output logic [15:0] ntc0_data,
  output logic [15:0] ntc1_data,
  output logic [15:0] ntc2_data,
  output logic [15:0] ntc3_data,
  input  logic        pm_req,
  input  logic [1:0]  pm_mode,
  output logic        pm_ack,
  output logic        pm_idle,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET
  logic sync_rst_n;
  logic quiet_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  assign quiet_n = sync_rst_n && !scan_en;

  // DECODER
  logic [CHANNELS-1:0]             bcast_valid;
  logic [CHANNELS-1:0][1:0]        bcast_group;
  entry_t [CHANNELS-1:0]           bcast_entry;
  logic                            cfg_we;
  logic [6:0]                      cfg_addr;
  logic [7:0]                      cfg_value;
  logic [CHANNELS-1:0][GROUPS-1:0] queue_free;
  logic [CHANNELS-1:0]             oldest_valid;
  logic [CHANNELS-1:0][SEQ_W-1:0]  oldest_seq;
  logic                            ready_q;
  logic                            decode_empty;
  logic [1:0]                      active_mode;
  logic [1:0]                      old_mode;
  logic                            fence_busy;
  logic                            old_live;
  logic                            bursts_done;

  sched_decode u_decode (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .req_valid    (req_valid),
    .req_ready    (ready_q),
    .req_data     (req_data),
    .bcast_valid  (bcast_valid),
    .bcast_group  (bcast_group),
    .bcast_entry  (bcast_entry),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_value    (cfg_value),
    .queue_free   (queue_free),
    .oldest_valid (oldest_valid),
    .oldest_seq   (oldest_seq),
    .active_mode  (active_mode),
    .old_mode     (old_mode),
    .pending_mode (pm_mode),
    .fence_busy   (fence_busy),
    .old_live     (old_live),
    .bursts_done  (bursts_done),
    .empty        (decode_empty)
  );

  // TABLES
  timing_t          timing;
  logic [15:0][7:0] active_param;
  logic [15:0][7:0] old_param;
  logic [3:0][7:0]  urgency;
  logic             swap;
  logic [1:0]       swap_mode;

  sched_tables u_tables (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .scan_en      (scan_en),
    .pm_mode      (pm_mode),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_value    (cfg_value),
    .swap         (swap),
    .swap_mode    (swap_mode),
    .active_mode  (active_mode),
    .old_mode     (old_mode),
    .timing       (timing),
    .active_param (active_param),
    .old_param    (old_param),
    .urgency      (urgency)
  );

  // FENCE
  logic [CHANNELS-1:0] chan_busy;
  logic [CHANNELS-1:0] chan_recovery;
  logic [CHANNELS-1:0] chan_closed;
  logic                issue_en;
  logic                hold_pre;
  hold_t               holds;
  logic                ack_q;
  logic                idle_q;

  sched_fence u_fence (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .pm_req        (pm_req),
    .pm_mode       (pm_mode),
    .active_mode   (active_mode),
    .active_param  (active_param),
    .old_param     (old_param),
    .chan_busy     (chan_busy),
    .chan_recovery (chan_recovery),
    .chan_closed   (chan_closed),
    .decode_empty  (decode_empty),
    .issue_en      (issue_en),
    .hold_pre      (hold_pre),
    .swap          (swap),
    .swap_mode     (swap_mode),
    .holds         (holds),
    .ack           (ack_q),
    .idle          (idle_q),
    .busy          (fence_busy),
    .old_live      (old_live),
    .bursts_done   (bursts_done)
  );

  // CHANNELS
  logic [CHANNELS-1:0][39:0] dfi_cmd;
  logic [CHANNELS-1:0]       ntc_valid;
  logic [CHANNELS-1:0][15:0] ntc_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : u_chan
    sched_channel u_channel (
      .clk          (clk),
      .rst_n        (sync_rst_n),
      .scan_en      (scan_en),
      .in_valid     (bcast_valid[c]),
      .in_group     (bcast_group[c]),
      .in_entry     (bcast_entry[c]),
      .timing_in    (timing),
      .holds_in     (holds),
      .urgency_in   (urgency),
      .issue_en_in  (issue_en),
      .hold_pre_in  (hold_pre),
      .swap_in      (swap),
      .dfi_cmd      (dfi_cmd[c]),
      .ntc_valid    (ntc_valid[c]),
      .ntc_data     (ntc_data[c]),
      .busy         (chan_busy[c]),
      .recovery     (chan_recovery[c]),
      .closed       (chan_closed[c]),
      .queue_free   (queue_free[c]),
      .oldest_valid (oldest_valid[c]),
      .oldest_seq   (oldest_seq[c])
    );
  end

  // OUTPUTS
  // Every output that the PHY, the NoC or the power manager acts on is quiet in reset and scan shift.
  assign req_ready = ready_q && quiet_n;
  assign pm_ack = ack_q && quiet_n;
  assign pm_idle = idle_q && quiet_n;
  assign dfi0_cmd = dfi_cmd[0] & {40{quiet_n}};
  assign dfi1_cmd = dfi_cmd[1] & {40{quiet_n}};
  assign dfi2_cmd = dfi_cmd[2] & {40{quiet_n}};
  assign dfi3_cmd = dfi_cmd[3] & {40{quiet_n}};
  assign ntc0_valid = ntc_valid[0] && quiet_n;
  assign ntc1_valid = ntc_valid[1] && quiet_n;
  assign ntc2_valid = ntc_valid[2] && quiet_n;
  assign ntc3_valid = ntc_valid[3] && quiet_n;
  assign ntc0_data = ntc_data[0] & {16{ntc0_valid}};
  assign ntc1_data = ntc_data[1] & {16{ntc1_valid}};
  assign ntc2_data = ntc_data[2] & {16{ntc2_valid}};
  assign ntc3_data = ntc_data[3] & {16{ntc3_valid}};

  // The chains are stitched after synthesis.
  assign scan_out = 16'd0;

endmodule
