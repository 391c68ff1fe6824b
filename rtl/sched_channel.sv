// One channel slice: four queues, bank state, picker and read log.
module sched_channel
  import sched_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [1:0]        in_group,
  input  entry_t            in_entry,
  input  timing_t           timing_in,
  input  hold_t             holds_in,
  input  logic [3:0][7:0]   urgency_in,
  input  logic              issue_en_in,
  input  logic              hold_pre_in,
  input  logic              swap_in,
  output logic [39:0]       dfi_cmd,
  output logic              ntc_valid,
  output logic [15:0]       ntc_data,
  output logic              busy,
  output logic              recovery,
  output logic              closed,
  output logic [GROUPS-1:0] queue_free,
  output logic              oldest_valid,
  output logic [SEQ_W-1:0]  oldest_seq
);

  localparam int D = WINDOW_DEPTH;

  // LOCAL COPIES
  timing_t         timing;
  hold_t           holds;
  logic [3:0][7:0] urgency;
  logic            issue_en;
  logic            hold_pre;
  logic            swap;

  always_ff @(posedge clk) begin
    timing <= timing_in;
    holds <= holds_in;
    urgency <= urgency_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_en <= 1'b0;
      hold_pre <= 1'b0;
      swap <= 1'b0;
    end else begin
      issue_en <= issue_en_in;
      hold_pre <= hold_pre_in;
      swap <= swap_in;
    end
  end

  // QUEUES
  logic [SLOTS-1:0]    slot_valid;
  entry_t [SLOTS-1:0]  slot_entry;
  logic [SLOTS-1:0]    slot_blocked;
  logic [SLOTS-1:0]    slot_urgent;
  logic [SLOTS-1:0]    ins_slot;
  entry_t [GROUPS-1:0] ins_entry;
  logic [GROUPS-1:0]   backlog;
  logic [SLOTS-1:0]    remove;

  for (genvar g = 0; g < GROUPS; g++) begin : u_queue
    sched_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (in_valid && (in_group == 2'(g))),
      .in_entry     (in_entry),
      .remove       (remove[g*D +: D]),
      .urgency      (urgency),
      .slot_valid   (slot_valid[g*D +: D]),
      .slot_entry   (slot_entry[g*D +: D]),
      .slot_blocked (slot_blocked[g*D +: D]),
      .slot_urgent  (slot_urgent[g*D +: D]),
      .ins_slot     (ins_slot[g*D +: D]),
      .ins_entry    (ins_entry[g]),
      .backlog      (backlog[g])
    );
  end

  // BANK STATE
  logic [BANKS-1:0]            bank_open;
  logic [BANKS-1:0]            bank_known;
  logic [BANKS-1:0][ROW_W-1:0] bank_row;
  logic [BANKS-1:0]            act_ok;
  logic [BANKS-1:0]            pre_ok;
  logic [BANKS-1:0]            cas_ok;
  logic [BANKS-1:0]            cmd_bank;
  logic                        cmd_act;
  logic                        cmd_pre;
  logic                        cmd_rd;
  logic                        cmd_wr;
  logic [ROW_W-1:0]            cmd_row;
  logic                        all_closed;

  sched_banks u_banks (
    .clk        (clk),
    .rst_n      (rst_n),
    .timing     (timing),
    .cmd_bank   (cmd_bank),
    .cmd_act    (cmd_act),
    .cmd_pre    (cmd_pre),
    .cmd_rd     (cmd_rd),
    .cmd_wr     (cmd_wr),
    .cmd_row    (cmd_row),
    .bank_open  (bank_open),
    .bank_known (bank_known),
    .bank_row   (bank_row),
    .act_ok     (act_ok),
    .pre_ok     (pre_ok),
    .cas_ok     (cas_ok),
    .all_closed (all_closed)
  );

  // PICKER
  logic [24:0] command;
  logic        retire;
  logic        retire_back;
  logic        retire_seen;

  sched_picker u_picker (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_valid   (slot_valid),
    .slot_entry   (slot_entry),
    .slot_blocked (slot_blocked),
    .slot_urgent  (slot_urgent),
    .ins_slot     (ins_slot),
    .ins_entry    (ins_entry),
    .backlog      (backlog),
    .remove       (remove),
    .bank_open    (bank_open),
    .bank_known   (bank_known),
    .bank_row     (bank_row),
    .act_ok       (act_ok),
    .pre_ok       (pre_ok),
    .cas_ok       (cas_ok),
    .cmd_bank     (cmd_bank),
    .cmd_act      (cmd_act),
    .cmd_pre      (cmd_pre),
    .cmd_rd       (cmd_rd),
    .cmd_wr       (cmd_wr),
    .cmd_row      (cmd_row),
    .timing       (timing),
    .holds        (holds),
    .issue_en     (issue_en),
    .hold_pre     (hold_pre),
    .swap         (swap),
    .retire       (retire_seen),
    .dfi_cmd      (command),
    .busy         (busy),
    .recovery     (recovery),
    .queue_free   (queue_free),
    .oldest_valid (oldest_valid),
    .oldest_seq   (oldest_seq)
  );

  assign dfi_cmd = {15'd0, command};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
    end else begin
      closed <= all_closed;
    end
  end

  // LOG PIPELINE
  // Two register stages carry each RD to the log and each notice back, both across the die.
  logic        log_valid_1;
  logic [15:0] log_read_1;
  logic [7:0]  log_rl_1;
  logic        log_valid_2;
  logic [15:0] log_read_2;
  logic [7:0]  log_rl_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid_1 <= 1'b0;
      log_valid_2 <= 1'b0;
      retire_back <= 1'b0;
      retire_seen <= 1'b0;
    end else begin
      log_valid_1 <= (command[2:0] == OP_RD);
      log_valid_2 <= log_valid_1;
      retire_back <= retire;
      retire_seen <= retire_back;
    end
  end

  always_ff @(posedge clk) begin
    log_read_1 <= {command[24:13], command[6:3]};
    log_rl_1 <= timing.rl;
    log_read_2 <= log_read_1;
    log_rl_2 <= log_rl_1;
  end

  // READ LOG
  sched_log u_log (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (log_valid_2),
    .in_id     (log_read_2[15:4]),
    .in_bank   (log_read_2[3:0]),
    .in_rl     (log_rl_2),
    .ntc_valid (ntc_valid),
    .ntc_data  (ntc_data),
    .retire    (retire)
  );

endmodule
