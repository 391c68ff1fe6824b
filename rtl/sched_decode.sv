// Request port: skid buffer, decode, address map, sequence numbers, queue credits and configuration writes.
module sched_decode
  import sched_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic [95:0]                    req_data,
  output logic [CHANNELS-1:0]            bcast_valid,
  output logic [CHANNELS-1:0][1:0]       bcast_group,
  output entry_t [CHANNELS-1:0]          bcast_entry,
  output logic                           cfg_we,
  output logic [6:0]                     cfg_addr,
  output logic [7:0]                     cfg_value,
  input  logic [CHANNELS-1:0][GROUPS-1:0] queue_free,
  input  logic [CHANNELS-1:0]            oldest_valid,
  input  logic [CHANNELS-1:0][SEQ_W-1:0] oldest_seq,
  input  logic [1:0]                     active_mode,
  input  logic [1:0]                     old_mode,
  input  logic [1:0]                     pending_mode,
  input  logic                           fence_busy,
  input  logic                           old_live,
  input  logic                           bursts_done,
  output logic                           empty
);

  localparam int SKID_W = 48;
  localparam int CREDIT_W = $clog2(QUEUE_CAP + 1);

  // SKID BUFFER
  logic [1:0][SKID_W-1:0] skid;
  logic [1:0]             skid_count;
  logic [1:0]             count_after_pop;
  logic [1:0]             count_next;
  logic                   push;
  logic                   pop;
  logic [SKID_W-1:0]      packet;

  assign packet = {req_data[95:80], req_data[31:0]};
  assign push = req_valid && req_ready;
  assign count_after_pop = skid_count - {1'b0, pop};
  assign count_next = count_after_pop + {1'b0, push};

  always_ff @(posedge clk) begin
    if (pop) begin
      skid[0] <= skid[1];
    end
    if (push && (count_after_pop == 2'd0)) begin
      skid[0] <= packet;
    end
    if (push && (count_after_pop == 2'd1)) begin
      skid[1] <= packet;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      req_ready <= 1'b1;
    end else begin
      skid_count <= count_next;
      req_ready <= (count_next != 2'd2);
    end
  end

  // HEAD DECODE
  logic [1:0]       op;
  logic [1:0]       channel;
  logic [1:0]       group;
  entry_t           entry;
  logic [6:0]       reg_addr;
  logic             head_valid;
  logic             is_request;
  logic             is_table_write;
  logic             protected_table;
  logic             config_hold;
  logic [SEQ_W-1:0] seq_now;

  assign head_valid = (skid_count != 2'd0);
  assign op = skid[0][47:46];
  assign channel = skid[0][6:5];
  assign group = skid[0][8:7];
  assign reg_addr = skid[0][14:8];
  assign is_request = !op[1];

  assign entry.seq = seq_now;
  assign entry.qos = skid[0][33:32];
  assign entry.write = op[0];
  assign entry.id = skid[0][45:34];
  assign entry.col = skid[0][14:9];
  assign entry.row = skid[0][31:17];
  assign entry.bank = skid[0][16:15];

  // CONFIGURATION HOLD
  // A table that binds issued or pending commands is written only once the block has drained.
  // The packet itself sits in the skid buffer, so the wait is for the queues and bursts behind it.
  logic [CHANNELS-1:0][GROUPS-1:0][CREDIT_W-1:0] credit;
  logic queues_empty;

  assign is_table_write = (op == 2'd2) && !reg_addr[6];
  assign protected_table = (reg_addr[5:4] == active_mode) || (fence_busy && (reg_addr[5:4] == pending_mode)) || (old_live && (reg_addr[5:4] == old_mode));
  assign config_hold = is_table_write && protected_table && !(queues_empty && bursts_done && !fence_busy);

  // Requests behind a table write wait two cycles, until the new values reach the channel copies.
  logic [1:0] bubble;

  // SEQUENCE SPAN
  logic [CHANNELS-1:0][SEQ_W-1:0] next_seq;
  logic [CHANNELS-1:0]            span_near;
  logic [CHANNELS-1:0]            span_at;
  logic [CHANNELS-1:0]            sent_last;
  logic [CHANNELS-1:0]            span_full;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_span
    logic [SEQ_W-1:0] span;
    assign span = next_seq[c] - oldest_seq[c];
    assign span_full[c] = sent_last[c] ? span_near[c] : span_at[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        span_near[c] <= 1'b0;
        span_at[c] <= 1'b0;
      end else begin
        span_near[c] <= oldest_valid[c] && (span >= 8'd126);
        span_at[c] <= oldest_valid[c] && (span >= 8'd127);
      end
    end
  end

  assign seq_now = next_seq[channel];

  // DISPATCH
  logic queue_full;
  logic take;
  logic send;

  assign queue_full = (credit[channel][group] == CREDIT_W'(QUEUE_CAP));
  assign send = is_request && !queue_full && !span_full[channel];
  assign take = head_valid && (bubble == 2'd0) && (send || (op == 2'd3) || ((op == 2'd2) && !config_hold));
  assign pop = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= '0;
      cfg_we <= 1'b0;
      bubble <= 2'd0;
      next_seq <= '0;
      sent_last <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        bcast_valid[c] <= take && is_request && (channel == 2'(c));
        sent_last[c] <= take && is_request && (channel == 2'(c));
        if (take && is_request && (channel == 2'(c))) begin
          next_seq[c] <= next_seq[c] + 1'b1;
        end
      end
      cfg_we <= take && (op == 2'd2);
      if (take && is_table_write) begin
        bubble <= 2'd2;
      end else if (bubble != 2'd0) begin
        bubble <= bubble - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      bcast_group[c] <= group;
      bcast_entry[c] <= entry;
    end
    cfg_addr <= reg_addr;
    cfg_value <= skid[0][7:0];
  end

  // QUEUE CREDITS
  logic [CHANNELS-1:0][GROUPS-1:0] credit_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (take && is_request && (channel == 2'(c)) && (group == 2'(g)) && !queue_free[c][g]) begin
            credit[c][g] <= credit[c][g] + 1'b1;
          end else if (!(take && is_request && (channel == 2'(c)) && (group == 2'(g))) && queue_free[c][g]) begin
            credit[c][g] <= credit[c][g] - 1'b1;
          end
        end
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_zero
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign credit_zero[c][g] = (credit[c][g] == '0);
    end
  end

  assign queues_empty = &credit_zero;
  assign empty = !head_valid && queues_empty;

endmodule
