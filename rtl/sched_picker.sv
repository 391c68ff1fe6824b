// Command picker of one channel: readiness, age order, command select, channel timers and DFI register.
module sched_picker
  import sched_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SLOTS-1:0]            slot_valid,
  input  entry_t [SLOTS-1:0]          slot_entry,
  input  logic [SLOTS-1:0]            slot_blocked,
  input  logic [SLOTS-1:0]            slot_urgent,
  input  logic [SLOTS-1:0]            ins_slot,
  input  entry_t [GROUPS-1:0]         ins_entry,
  input  logic [GROUPS-1:0]           backlog,
  output logic [SLOTS-1:0]            remove,
  input  logic [BANKS-1:0]            bank_open,
  input  logic [BANKS-1:0]            bank_known,
  input  logic [BANKS-1:0][ROW_W-1:0] bank_row,
  input  logic [BANKS-1:0]            act_ok,
  input  logic [BANKS-1:0]            pre_ok,
  input  logic [BANKS-1:0]            cas_ok,
  output logic [BANKS-1:0]            cmd_bank,
  output logic                        cmd_act,
  output logic                        cmd_pre,
  output logic                        cmd_rd,
  output logic                        cmd_wr,
  output logic [ROW_W-1:0]            cmd_row,
  input  timing_t                     timing,
  input  hold_t                       holds,
  input  logic                        issue_en,
  input  logic                        hold_pre,
  input  logic                        swap,
  input  logic                        retire,
  output logic [24:0]                 dfi_cmd,
  output logic                        busy,
  output logic                        recovery,
  output logic [GROUPS-1:0]           queue_free,
  output logic                        oldest_valid,
  output logic [SEQ_W-1:0]            oldest_seq
);

  localparam int D = WINDOW_DEPTH;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  function automatic int pair_index(input int i, input int j);
    return i * (2 * SLOTS - i - 1) / 2 + (j - i - 1);
  endfunction

  function automatic logic [7:0] step8(input logic [7:0] value);
    return (value == 8'hff) ? value : value + 1'b1;
  endfunction

  function automatic logic [CNT_W-1:0] step10(input logic [CNT_W-1:0] value);
    return (&value) ? value : value + 1'b1;
  endfunction

  // REGISTERED READINESS
  logic [SLOTS-1:0] ready_urgent;
  logic [SLOTS-1:0] ready_cas;
  logic [SLOTS-1:0] ready_other;
  logic [SLOTS-1:0] type_act;
  logic [SLOTS-1:0] type_pre;
  logic [SLOTS-1:0] type_rd;
  logic [SLOTS-1:0] type_wr;
  logic [BANKS-1:0] ready_hold;

  // CHANNEL TIMERS
  logic [GROUPS-1:0][7:0]       since_rd_group;
  logic [GROUPS-1:0][CNT_W-1:0] since_wr_group;
  logic [GROUPS-1:0][7:0]       since_act_group;
  logic [7:0]                   since_rd;
  logic [CNT_W-1:0]             since_wr;
  logic [7:0]                   since_act;
  logic [3:0][7:0]              since_faw;
  logic [CNT_W-1:0]             swap_rd;
  logic [CNT_W-1:0]             swap_wr;
  logic [5:0]                   reads_out;

  // AGE MATRIX
  logic [PAIRS-1:0]            age;
  logic [SLOTS-1:0][SLOTS-1:0] older;

  for (genvar j = 0; j < SLOTS; j++) begin : g_older_row
    for (genvar e = 0; e < SLOTS; e++) begin : g_older_col
      if (j < e) begin : g_upper
        assign older[j][e] = age[pair_index(j, e)];
      end else if (j > e) begin : g_lower
        assign older[j][e] = !age[pair_index(e, j)];
      end else begin : g_diagonal
        assign older[j][e] = 1'b0;
      end
    end
  end

  function automatic logic [SLOTS-1:0] oldest_of(input logic [SLOTS-1:0] mask, input logic [SLOTS-1:0][SLOTS-1:0] order);
    logic [SLOTS-1:0] win;
    for (int e = 0; e < SLOTS; e++) begin
      win[e] = mask[e];
      for (int j = 0; j < SLOTS; j++) begin
        if (mask[j] && order[j][e]) begin
          win[e] = 1'b0;
        end
      end
    end
    return win;
  endfunction

  // SELECT
  logic [SLOTS-1:0] win_urgent;
  logic [SLOTS-1:0] win_cas;
  logic [SLOTS-1:0] win_other;
  logic [SLOTS-1:0] pick;
  logic             any_urgent;
  logic             any_cas;

  assign win_urgent = oldest_of(ready_urgent, older);
  assign win_cas = oldest_of(ready_cas, older);
  assign win_other = oldest_of(ready_other, older);
  assign any_urgent = |ready_urgent;
  assign any_cas = |ready_cas;
  assign pick = any_urgent ? win_urgent : (any_cas ? win_cas : win_other);

  // Refresh hold precharges, lowest bank first, while normal issue is stopped.
  logic [BANKS-1:0] pick_hold;
  logic [3:0]       hold_bank;

  always_comb begin
    pick_hold = '0;
    hold_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (ready_hold[b]) begin
        pick_hold = '0;
        pick_hold[b] = 1'b1;
        hold_bank = 4'(b);
      end
    end
  end

  // PICKED COMMAND
  logic                   pick_act;
  logic                   pick_pre;
  logic                   pick_rd;
  logic                   pick_wr;
  logic                   pick_cas;
  logic [GROUPS-1:0]      pick_group;
  logic [3:0]             pick_bank;
  logic [ROW_W-1:0]       pick_row;
  logic [17:0]            pick_field;
  logic [SLOTS-1:0][3:0]  slot_bank_hot;
  logic [SLOTS-1:0][17:0] slot_field;

  assign pick_act = |(pick & type_act);
  assign pick_pre = |(pick & type_pre);
  assign pick_rd = |(pick & type_rd);
  assign pick_wr = |(pick & type_wr);
  assign pick_cas = pick_rd || pick_wr;

  // Each slot's DFI bits 24 to 7 are built from registered state, so that the pick needs one AND-OR only.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_field
    logic [17:0] act_field;
    logic [17:0] cas_field;

    assign slot_bank_hot[s] = 4'b0001 << slot_entry[s].bank;
    assign act_field = {3'd0, slot_entry[s].row};
    assign cas_field = {slot_entry[s].id, slot_entry[s].col};
    assign slot_field[s] = ({18{type_act[s]}} & act_field) | ({18{type_rd[s] || type_wr[s]}} & cas_field);
  end

  always_comb begin
    pick_bank = '0;
    pick_row = '0;
    pick_field = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pick_bank = pick_bank | ({4{pick[s]}} & {2'(s / D), slot_entry[s].bank});
      pick_row = pick_row | ({ROW_W{pick[s]}} & slot_entry[s].row);
      pick_field = pick_field | ({18{pick[s]}} & slot_field[s]);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_pick_group
    assign pick_group[g] = |pick[g*D +: D];
    for (genvar k = 0; k < 4; k++) begin : g_pick_bank
      logic [D-1:0] hit;
      for (genvar d = 0; d < D; d++) begin : g_slot
        assign hit[d] = pick[g*D + d] && slot_bank_hot[g*D + d][k];
      end
      assign cmd_bank[g*4 + k] = (|hit) || pick_hold[g*4 + k];
    end
  end

  assign cmd_act = pick_act;
  assign cmd_pre = pick_pre || (|pick_hold);
  assign cmd_rd = pick_rd;
  assign cmd_wr = pick_wr;
  assign cmd_row = pick_row;
  assign remove = pick & (type_rd | type_wr);

  // DFI REGISTER
  logic [24:0] dfi_next;

  assign dfi_next[2:0] = ({3{pick_act}} & OP_ACT) | ({3{pick_rd}} & OP_RD) | ({3{pick_wr}} & OP_WR) | ({3{cmd_pre}} & OP_PRE);
  assign dfi_next[6:3] = pick_bank | hold_bank;
  assign dfi_next[24:7] = pick_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_cmd <= '0;
    end else begin
      dfi_cmd <= dfi_next;
    end
  end

  // CHANNEL TIMERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_rd_group <= {GROUPS{8'd2}};
      since_wr_group <= {GROUPS{CNT_W'(2)}};
      since_act_group <= {GROUPS{8'd2}};
      since_rd <= 8'd2;
      since_wr <= CNT_W'(2);
      since_act <= 8'd2;
      since_faw <= {4{8'd2}};
      swap_rd <= CNT_W'(2);
      swap_wr <= CNT_W'(2);
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        since_rd_group[g] <= (pick_rd && pick_group[g]) ? 8'd2 : step8(since_rd_group[g]);
        since_wr_group[g] <= (pick_wr && pick_group[g]) ? CNT_W'(2) : step10(since_wr_group[g]);
        since_act_group[g] <= (pick_act && pick_group[g]) ? 8'd2 : step8(since_act_group[g]);
      end
      since_rd <= pick_rd ? 8'd2 : step8(since_rd);
      since_wr <= pick_wr ? CNT_W'(2) : step10(since_wr);
      since_act <= pick_act ? 8'd2 : step8(since_act);
      since_faw[0] <= pick_act ? 8'd2 : step8(since_faw[0]);
      for (int k = 1; k < 4; k++) begin
        since_faw[k] <= pick_act ? step8(since_faw[k-1]) : step8(since_faw[k]);
      end
      swap_rd <= swap ? CNT_W'(since_rd) : step10(swap_rd);
      swap_wr <= swap ? since_wr : step10(swap_wr);
    end
  end

  // OUTSTANDING READS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_out <= '0;
    end else begin
      reads_out <= reads_out + {5'd0, pick_rd} - {5'd0, retire};
    end
  end

  // CHANNEL READINESS
  logic [GROUPS-1:0] act_ok_group;
  logic [GROUPS-1:0] rd_ok_group;
  logic [GROUPS-1:0] wr_ok_group;
  logic              act_ok_channel;
  logic              rd_ok_channel;
  logic              wr_ok_channel;
  logic              pre_ok_channel;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_ready
    assign act_ok_group[g] = (since_act_group[g] >= timing.trrd_l);
    assign rd_ok_group[g] = (since_rd_group[g] >= timing.tccd_l) && (since_wr_group[g] >= timing.wr2rd_l);
    assign wr_ok_group[g] = (since_wr_group[g] >= CNT_W'(timing.tccd_l)) && (since_rd_group[g] >= timing.rd2wr_l);
  end

  assign act_ok_channel = (since_act >= timing.trrd_s) && (since_faw[3] >= timing.tfaw);
  assign rd_ok_channel = (since_rd >= timing.tccd_s) && (since_wr >= timing.wr2rd_s) && (reads_out < 6'(LOG_DEPTH)) && (swap_rd >= holds.rd_after_rd) && (swap_wr >= holds.rd_after_wr);
  assign wr_ok_channel = (since_wr >= CNT_W'(timing.tccd_s)) && (since_rd >= timing.rd2wr_s) && (swap_rd >= holds.wr_after_rd) && (swap_wr >= holds.wr_after_wr);
  assign pre_ok_channel = (swap_wr >= holds.pre_after_wr);

  // ENTRY STATE AGAINST ITS BANK
  logic [SLOTS-1:0] need_act;
  logic [SLOTS-1:0] need_pre;
  logic [SLOTS-1:0] need_cas;
  logic [SLOTS-1:0] live_hit;
  logic [SLOTS-1:0] urgent_miss;
  logic [SLOTS-1:0] ready_now;
  logic [SLOTS-1:0] clear;
  logic [BANKS-1:0] hit_waiting;
  logic [BANKS-1:0] urgent_waiting;
  logic [GROUPS-1:0][3:0] ins_hit;

  for (genvar s = 0; s < SLOTS; s++) begin : g_entry
    localparam int G = s / D;
    logic [3:0] bank;
    logic       open;
    logic       hit;

    assign bank = {2'(G), slot_entry[s].bank};
    assign open = bank_open[bank];
    assign hit = open && bank_known[bank] && (bank_row[bank] == slot_entry[s].row);
    assign need_act[s] = !open;
    assign need_pre[s] = open && !hit;
    assign need_cas[s] = hit;
    assign live_hit[s] = slot_valid[s] && !slot_blocked[s] && hit;
    assign urgent_miss[s] = slot_valid[s] && slot_urgent[s] && !hit;
  end

  // An entry inserted at this edge counts as a waiting hit at once, so that no PRE is readied past it.
  for (genvar g = 0; g < GROUPS; g++) begin : g_ins_hit
    logic [3:0] bank;
    logic       valid;

    assign bank = {2'(g), ins_entry[g].bank};
    assign valid = |ins_slot[g*D +: D];
    for (genvar k = 0; k < 4; k++) begin : g_bank
      assign ins_hit[g][k] = valid && (ins_entry[g].bank == 2'(k)) && bank_open[bank] && bank_known[bank] && (bank_row[bank] == ins_entry[g].row);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_bank_wait
    for (genvar k = 0; k < 4; k++) begin : g_bank
      logic [D-1:0] hit_here;
      logic [D-1:0] urgent_here;
      for (genvar d = 0; d < D; d++) begin : g_slot
        assign hit_here[d] = live_hit[g*D + d] && slot_bank_hot[g*D + d][k];
        assign urgent_here[d] = urgent_miss[g*D + d] && slot_bank_hot[g*D + d][k];
      end
      assign hit_waiting[g*4 + k] = (|hit_here) || ins_hit[g][k];
      assign urgent_waiting[g*4 + k] = |urgent_here;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_ready
    localparam int G = s / D;
    logic [3:0] bank;
    logic       act_ready;
    logic       pre_ready;
    logic       cas_ready;

    assign bank = {2'(G), slot_entry[s].bank};
    assign act_ready = need_act[s] && act_ok[bank] && act_ok_group[G] && act_ok_channel;
    assign pre_ready = need_pre[s] && pre_ok[bank] && pre_ok_channel && (!hit_waiting[bank] || urgent_waiting[bank]);
    assign cas_ready = need_cas[s] && cas_ok[bank] && (slot_entry[s].write ? (wr_ok_group[G] && wr_ok_channel) : (rd_ok_group[G] && rd_ok_channel));
    assign ready_now[s] = issue_en && slot_valid[s] && !slot_blocked[s] && (act_ready || pre_ready || cas_ready);

    // The pick of this cycle is not yet in the state above, so the flags it may have made stale are dropped.
    assign clear[s] = (|(cmd_bank[G*4 +: 4] & slot_bank_hot[s])) || (pick_cas && need_cas[s]) || (pick_act && need_act[s]);
  end

  // NEXT READINESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_urgent <= '0;
      ready_cas <= '0;
      ready_other <= '0;
      ready_hold <= '0;
    end else begin
      ready_urgent <= ready_now & slot_urgent & ~clear;
      ready_cas <= ready_now & ~slot_urgent & need_cas & ~clear;
      ready_other <= ready_now & ~slot_urgent & ~need_cas & ~clear;
      ready_hold <= {BANKS{hold_pre && pre_ok_channel}} & bank_open & pre_ok & ~cmd_bank;
    end
  end

  always_ff @(posedge clk) begin
    type_act <= need_act;
    type_pre <= need_pre;
    for (int s = 0; s < SLOTS; s++) begin
      type_rd[s] <= need_cas[s] && !slot_entry[s].write;
      type_wr[s] <= need_cas[s] && slot_entry[s].write;
    end
  end

  // AGE ORDER AT INSERT
  // Entries of one queue enter in order. Across queues the 8-bit sequence numbers are compared modulo 256.
  logic [GROUPS-1:0][SLOTS-1:0]  ins_older_slot;
  logic [GROUPS-1:0][GROUPS-1:0] ins_older_ins;

  for (genvar g = 0; g < GROUPS; g++) begin : g_cmp
    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      if ((j / D) != g) begin : g_other
        assign ins_older_slot[g][j] = seq_older(ins_entry[g].seq, slot_entry[j].seq);
      end else begin : g_same
        assign ins_older_slot[g][j] = 1'b0;
      end
    end
    for (genvar h = 0; h < GROUPS; h++) begin : g_ins
      if (g < h) begin : g_pair
        assign ins_older_ins[g][h] = seq_older(ins_entry[g].seq, ins_entry[h].seq);
      end else begin : g_none
        assign ins_older_ins[g][h] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      for (int a = 0; a < SLOTS; a++) begin
        for (int b = a + 1; b < SLOTS; b++) begin
          if ((a / D) == (b / D)) begin
            if (ins_slot[a]) begin
              age[pair_index(a, b)] <= 1'b0;
            end else if (ins_slot[b]) begin
              age[pair_index(a, b)] <= 1'b1;
            end
          end else begin
            if (ins_slot[a] && ins_slot[b]) begin
              age[pair_index(a, b)] <= ins_older_ins[a / D][b / D];
            end else if (ins_slot[a]) begin
              age[pair_index(a, b)] <= ins_older_slot[a / D][b];
            end else if (ins_slot[b]) begin
              age[pair_index(a, b)] <= !ins_older_slot[b / D][a];
            end
          end
        end
      end
    end
  end

  // BURSTS IN FLIGHT
  logic [CNT_W-1:0] burst_left;
  logic [CNT_W-1:0] recovery_left;
  logic             dfi_rd;
  logic             dfi_wr;

  assign dfi_rd = (dfi_cmd[2:0] == OP_RD);
  assign dfi_wr = (dfi_cmd[2:0] == OP_WR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_left <= '0;
      recovery_left <= '0;
      busy <= 1'b0;
      recovery <= 1'b0;
      queue_free <= '0;
    end else begin
      if (dfi_rd) begin
        burst_left <= timing.rd_burst;
      end else if (dfi_wr) begin
        burst_left <= timing.wr_burst;
      end else if (burst_left != '0) begin
        burst_left <= burst_left - 1'b1;
      end
      if (dfi_wr) begin
        recovery_left <= timing.wr_recovery;
      end else if (recovery_left != '0) begin
        recovery_left <= recovery_left - 1'b1;
      end
      busy <= (burst_left != '0) || dfi_rd || dfi_wr || (reads_out != '0);
      recovery <= (recovery_left != '0) || dfi_wr;
      for (int g = 0; g < GROUPS; g++) begin
        queue_free[g] <= |remove[g*D +: D];
      end
    end
  end

  // OLDEST ENTRY FOR THE SEQUENCE SPAN
  // While a queue's window is empty and its SRAM still holds entries, the last report stands, since it is older.
  logic [SLOTS-1:0]  oldest_hot;
  logic [SEQ_W-1:0]  oldest_next;
  logic [GROUPS-1:0] unseen;

  assign oldest_hot = oldest_of(slot_valid, older);

  always_comb begin
    oldest_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      oldest_next = oldest_next | ({SEQ_W{oldest_hot[s]}} & slot_entry[s].seq);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_unseen
    assign unseen[g] = !(|slot_valid[g*D +: D]) && backlog[g];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_valid <= 1'b0;
      oldest_seq <= '0;
    end else if (!(|unseen)) begin
      oldest_valid <= |slot_valid;
      oldest_seq <= oldest_next;
    end
  end

endmodule
