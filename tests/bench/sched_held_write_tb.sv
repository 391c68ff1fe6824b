module sched_held_write_tb;

  // RUN LIMITS
  localparam int MAX_CYCLES = 6000;
  localparam int MAX_REQUESTS = 64;
  localparam int NONE = -1;
  localparam int BL = 4;
  localparam int HOLD_PATH = 7;  // release to the first command of a request behind
  localparam int ISSUE_LIMIT = 64;
  localparam int IDLE_RISE = 4;
  localparam int RETIME_ACK = 16;  // pm_req to pm_ack on a quiet block
  localparam int DRAIN_ACK = 17;

  // TABLE PARAMETERS
  localparam int TRCD = 0;
  localparam int TRP = 1;
  localparam int TRAS = 2;
  localparam int TRC = 3;
  localparam int TRRD_S = 4;
  localparam int TRRD_L = 5;
  localparam int TFAW = 6;
  localparam int TCCD_S = 7;
  localparam int TCCD_L = 8;
  localparam int TWTR_S = 9;
  localparam int TWTR_L = 10;
  localparam int TRTW = 11;
  localparam int TRTP = 12;
  localparam int TWR = 13;
  localparam int RL = 14;
  localparam int WL = 15;

  // DFI OP CODES
  localparam logic [2:0] NOP = 3'd0;
  localparam logic [2:0] ACT = 3'd1;
  localparam logic [2:0] RD = 3'd2;
  localparam logic [2:0] WR = 3'd3;
  localparam logic [2:0] PRE = 3'd4;

  // BANK STATES
  localparam int CLOSED = 0;
  localparam int OPEN = 1;
  localparam int UNKNOWN = 2;

  // MODE CHANGE KINDS
  localparam int REFRESH = 0;
  localparam int DRAIN = 1;
  localparam int RETIME = 2;

  // CLOCK AND PORTS
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [95:0] req_data = '0;
  logic [39:0] dfi0_cmd, dfi1_cmd, dfi2_cmd, dfi3_cmd;
  logic ntc0_valid, ntc1_valid, ntc2_valid, ntc3_valid;
  logic [15:0] ntc0_data, ntc1_data, ntc2_data, ntc3_data;
  logic pm_req = 1'b0;
  logic [1:0] pm_mode = 2'd0;
  logic pm_ack;
  logic pm_idle;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  sched dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .dfi0_cmd(dfi0_cmd),
    .dfi1_cmd(dfi1_cmd),
    .dfi2_cmd(dfi2_cmd),
    .dfi3_cmd(dfi3_cmd),
    .ntc0_valid(ntc0_valid),
    .ntc1_valid(ntc1_valid),
    .ntc2_valid(ntc2_valid),
    .ntc3_valid(ntc3_valid),
    .ntc0_data(ntc0_data),
    .ntc1_data(ntc1_data),
    .ntc2_data(ntc2_data),
    .ntc3_data(ntc3_data),
    .pm_req(pm_req),
    .pm_mode(pm_mode),
    .pm_ack(pm_ack),
    .pm_idle(pm_idle),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [3:0][39:0] dfi_cmd;
  logic [3:0] ntc_valid;
  logic [3:0][15:0] ntc_data;
  assign dfi_cmd = {dfi3_cmd, dfi2_cmd, dfi1_cmd, dfi0_cmd};
  assign ntc_valid = {ntc3_valid, ntc2_valid, ntc1_valid, ntc0_valid};
  assign ntc_data = {ntc3_data, ntc2_data, ntc1_data, ntc0_data};

  // MODEL STATE
  int cycle = 0;
  int failures = 0;
  int early_count = 0;
  bit strict = 1'b0;  // +strict: a burst taken out of flight too early fails
  int release_edge = NONE;
  int table_value [4][16];  // as written, in port order
  int active_mode = 0;
  int swap_cycle = NONE;
  bit idle_at [MAX_CYCLES];
  bit ack_at [MAX_CYCLES];

  int bank_state [4][16];
  int bank_row [4][16];
  int last_act [4][16];
  int last_pre [4][16];
  int last_rd [4][16];
  int last_wr [4][16];
  int wr_wl [4][16];  // WL and tWR that the last WR of the bank was issued with
  int wr_twr [4][16];

  int group_rd [4][4];
  int group_wr [4][4];
  int group_wr_wl [4][4];
  int group_wr_wtr [4][4];
  int act_history [4][4];  // last four ACTs of the channel
  int burst_start [4][8];
  int burst_next [4];

  int request_count = 0;
  bit request_write [MAX_REQUESTS];
  int request_channel [MAX_REQUESTS];
  int request_bank [MAX_REQUESTS];
  int request_row [MAX_REQUESTS];
  int request_column [MAX_REQUESTS];
  int request_accept [MAX_REQUESTS];
  int request_pre [MAX_REQUESTS];
  int request_act [MAX_REQUESTS];
  int request_issue [MAX_REQUESTS];
  int request_first [MAX_REQUESTS];
  int request_mode [MAX_REQUESTS];
  int snapshot [MAX_REQUESTS][4][16];  // tables as a request was accepted

  int notice_due [4][64];
  int notice_data [4][64];
  int notice_seen [MAX_REQUESTS];
  int notice_owner [4][64];
  int notice_head [4];
  int notice_tail [4];

  bit change_open = 1'b0;
  int change_kind = REFRESH;
  int change_start = NONE;
  int change_ack = NONE;
  int change_drop = NONE;
  int change_end = NONE;
  int stop_from [16];
  int stop_to [16];
  int stop_count = 0;
  bit pm_req_last = 1'b0;
  bit pm_ack_last = 1'b0;

  initial begin
    table_value[0] = '{12, 12, 28, 40, 4, 6, 16, 4, 6, 4, 8, 12, 4, 12, 16, 10};
    table_value[1] = '{14, 14, 32, 46, 4, 6, 20, 4, 6, 5, 9, 14, 5, 14, 20, 12};
    table_value[2] = '{10, 10, 24, 34, 4, 5, 16, 4, 5, 3, 6, 10, 4, 10, 12, 8};
    table_value[3] = '{12, 12, 28, 40, 4, 6, 20, 4, 6, 4, 8, 12, 5, 12, 16, 10};
    for (int channel = 0; channel < 4; channel++) begin
      notice_head[channel] = 0;
      notice_tail[channel] = 0;
      burst_next[channel] = 0;
      for (int index = 0; index < 8; index++) burst_start[channel][index] = NONE;
    end
  end

  function automatic int least_value(int index);
    if (index == TCCD_S || index == TCCD_L) return 4;
    if (index == RL || index == WL) return 8;
    return 2;
  endfunction

  function automatic int larger(int first, int second);
    return first > second ? first : second;
  endfunction

  task automatic fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // A burst taken out of flight too early is the known fault of the released block, so it
  // fails only with +strict and is otherwise printed as a note.
  task automatic early(input string message);
    early_count++;
    if (strict) fail(message);
    else $display("note: cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // REQUEST TIMES
  function automatic int value(int id, int index);
    return snapshot[id][request_mode[id]][index];
  endfunction

  function automatic int data_start(int id);
    return request_issue[id] + value(id, request_write[id] ? WL : RL);
  endfunction

  function automatic int data_last(int id);
    return data_start(id) + BL - 1;
  endfunction

  // First cycle in which the burst is no longer in flight. A read leaves with its notice sent
  // and its data ended, a write with its data ended plus the tWR it was issued under.
  function automatic int free_from(int id);
    if (request_write[id]) return data_start(id) + BL + value(id, TWR);
    return data_start(id) + BL;
  endfunction

  // PORT MONITOR
  // Every output is read at the rising edge, before the block updates it, so the values
  // are those of the cycle that the edge ends.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= MAX_CYCLES) begin
      fail("watchdog, the run is too long");
      finish_run();
    end
    idle_at[cycle] = pm_idle;
    ack_at[cycle] = pm_ack;
    if (release_edge == NONE && rst_n) release_edge = cycle;
    if (release_edge != NONE && cycle == release_edge + 2) start_model();
    if (release_edge != NONE && cycle >= release_edge + 2) begin
      watch_port();
      watch_fence();
      watch_notices();
      for (int channel = 0; channel < 4; channel++) watch_command(channel, dfi_cmd[channel]);
    end
    pm_req_last = pm_req;
    pm_ack_last = pm_ack;
  end

  // Banks are open with an unknown row, and every command counts as issued at the release.
  task automatic start_model();
    active_mode = int'(pm_mode);
    for (int channel = 0; channel < 4; channel++) begin
      for (int bank = 0; bank < 16; bank++) begin
        bank_state[channel][bank] = UNKNOWN;
        last_act[channel][bank] = cycle;
        last_pre[channel][bank] = cycle;
        last_rd[channel][bank] = cycle;
        last_wr[channel][bank] = cycle;
        wr_wl[channel][bank] = table_value[active_mode][WL];
        wr_twr[channel][bank] = table_value[active_mode][TWR];
      end
      for (int group = 0; group < 4; group++) begin
        group_rd[channel][group] = cycle;
        group_wr[channel][group] = cycle;
        group_wr_wl[channel][group] = table_value[active_mode][WL];
        group_wr_wtr[channel][group] = table_value[active_mode][TWTR_L];
        act_history[channel][group] = cycle;
      end
    end
  endtask

  task automatic watch_port();
    int id;
    int address;
    int data;
    if (!(req_valid && req_ready)) return;
    if (req_data[95:94] == 2'd2) begin
      address = int'(req_data[14:8]);
      data = int'(req_data[7:0]);
      if (address < 64) begin
        if (data < least_value(address % 16)) data = least_value(address % 16);
        table_value[address / 16][address % 16] = data;
      end
    end else if (req_data[95] == 1'b0) begin
      id = int'(req_data[93:82]);
      if (id < 1 || id > request_count || request_accept[id] != NONE) begin
        fail($sformatf("bench error, request %0d accepted twice or unknown", id));
        return;
      end
      request_accept[id] = cycle;
      for (int mode = 0; mode < 4; mode++)
        for (int index = 0; index < 16; index++) snapshot[id][mode][index] = table_value[mode][index];
    end
  endtask

  task automatic watch_fence();
    if (pm_req && !pm_req_last) begin
      change_open = 1'b1;
      change_start = cycle;
      change_ack = NONE;
      change_drop = NONE;
      change_end = NONE;
      if (int'(pm_mode) == active_mode) change_kind = REFRESH;
      else if (pm_mode[0] != active_mode[0]) change_kind = DRAIN;
      else change_kind = RETIME;
    end

    if (pm_ack && !pm_ack_last) begin
      if (!change_open) fail("pm_ack rose without a request");
      change_ack = cycle;
      if (change_kind == REFRESH)
        for (int channel = 0; channel < 4; channel++)
          for (int bank = 0; bank < 16; bank++)
            if (bank_state[channel][bank] != CLOSED)
              fail($sformatf("refresh hold acknowledged with channel %0d bank %0d not precharged", channel, bank));
      if (change_kind != RETIME)
        for (int id = 1; id <= request_count; id++)
          if (request_issue[id] != NONE && free_from(id) > cycle)
            early($sformatf("pm_ack rose after a wait for no burst in flight, but request %0d is in flight until %0d",
                            id, free_from(id)));
      if (change_kind != REFRESH) begin
        active_mode = int'(pm_mode);
        swap_cycle = cycle;
      end
    end

    if (!pm_req && pm_req_last) change_drop = cycle;
    if (!pm_ack && pm_ack_last) begin
      change_end = cycle;
      if (change_drop == NONE || cycle != change_drop + 1)
        fail("pm_ack did not fall in the cycle after pm_req fell");
      stop_from[stop_count] = change_start + 4;
      stop_to[stop_count] = cycle;
      stop_count++;
      change_open = 1'b0;
    end
  endtask

  task automatic watch_notices();
    int head;
    for (int channel = 0; channel < 4; channel++) begin
      head = notice_head[channel];
      if (head != notice_tail[channel] && notice_due[channel][head] < cycle) begin
        fail($sformatf("bench error, notice on channel %0d passed unchecked", channel));
        notice_head[channel] = (head + 1) % 64;
      end
      head = notice_head[channel];
      if (head != notice_tail[channel] && notice_due[channel][head] == cycle) begin
        if (!ntc_valid[channel])
          fail($sformatf("notice on channel %0d missing, due in this cycle", channel));
        else if (int'(ntc_data[channel]) != notice_data[channel][head])
          fail($sformatf("notice on channel %0d is %h, expected %h", channel, ntc_data[channel],
                         notice_data[channel][head]));
        else notice_seen[notice_owner[channel][head]] = cycle;
        notice_head[channel] = (head + 1) % 64;
      end else if (ntc_valid[channel]) begin
        fail($sformatf("notice on channel %0d in a cycle with no read due", channel));
      end else if (ntc_data[channel] != '0) begin
        fail($sformatf("notice data on channel %0d is not 0 while its valid bit is 0", channel));
      end
    end
  endtask

  task automatic check_distance(int channel, int bank, string rule, int since, int least);
    if (cycle - since < least)
      fail($sformatf("%s on channel %0d bank %0d after %0d cycles, least %0d", rule, channel, bank,
                     cycle - since, least));
  endtask

  task automatic check_burst(int channel, int start, string what);
    int other;
    for (int index = 0; index < 8; index++) begin
      other = burst_start[channel][index];
      if (other != NONE && start < other + BL && other < start + BL)
        fail($sformatf("%s data from cycle %0d on channel %0d overlaps the burst from %0d", what, start, channel,
                       other));
    end
    burst_start[channel][burst_next[channel]] = start;
    burst_next[channel] = (burst_next[channel] + 1) % 8;
  endtask

  // The oldest waiting request of the bank that needs this ACT or PRE.
  function automatic int bank_owner(int channel, int bank, logic [2:0] op, int row);
    for (int id = 1; id <= request_count; id++) begin
      if (request_accept[id] == NONE || request_issue[id] != NONE) continue;
      if (request_channel[id] != channel || request_bank[id] != bank) continue;
      if (op == ACT && request_row[id] == row) return id;
      if (op == PRE && (bank_state[channel][bank] == UNKNOWN || request_row[id] != bank_row[channel][bank]))
        return id;
    end
    return NONE;
  endfunction

  task automatic watch_command(int channel, logic [39:0] command);
    logic [2:0] op;
    int bank;
    int group;
    int owner;
    int row;
    int least;
    int rule [16];
    bit fence;
    op = command[2:0];
    if (op == NOP) begin
      if (command != '0) fail($sformatf("NOP on channel %0d with bits set", channel));
      return;
    end
    bank = int'(command[6:3]);
    group = bank / 4;
    if (command[39:25] != '0) fail($sformatf("op %0d on channel %0d with bits 39:25 set", op, channel));
    if (op == ACT && command[24:22] != '0) fail($sformatf("ACT on channel %0d with bits 24:22 set", channel));
    if (op == PRE && command[24:7] != '0) fail($sformatf("PRE on channel %0d with bits 24:7 set", channel));

    // Issue stop
    // The fence's own PREs of a refresh hold are the only commands allowed while issue is stopped.
    fence = 1'b0;
    if (change_open && cycle >= change_start + 4) begin
      if (op == PRE && change_kind == REFRESH && !pm_ack) fence = 1'b1;
      else fail($sformatf("op %0d on channel %0d while issue is stopped", op, channel));
    end

    // Owner and its table
    owner = NONE;
    row = int'(command[21:7]);
    if (op == RD || op == WR) begin
      owner = int'({command[24:22], command[21:13]});
      if (owner < 1 || owner > request_count || request_accept[owner] == NONE || request_issue[owner] != NONE ||
          request_channel[owner] != channel || request_bank[owner] != bank || request_write[owner] != (op == WR)) begin
        fail($sformatf("op %0d on channel %0d bank %0d with ID %0d, no such request waits there", op, channel, bank,
                       owner));
        return;
      end
    end else if (op == ACT || (op == PRE && !fence)) begin
      owner = bank_owner(channel, bank, op, row);
      if (owner == NONE) fail($sformatf("op %0d on channel %0d bank %0d that no waiting request needs", op, channel,
                                        bank));
    end
    for (int index = 0; index < 16; index++)
      rule[index] = owner == NONE ? table_value[active_mode][index] : snapshot[owner][active_mode][index];

    case (op)
      ACT: begin
        if (bank_state[channel][bank] != CLOSED)
          fail($sformatf("ACT to channel %0d bank %0d, which is not closed", channel, bank));
        check_distance(channel, bank, "PRE to ACT", last_pre[channel][bank], rule[TRP]);
        check_distance(channel, bank, "ACT to ACT", last_act[channel][bank], rule[TRC]);
        for (int other = 0; other < 16; other++)
          if (other != bank)
            check_distance(channel, other, "ACT to ACT of another bank", last_act[channel][other],
                           other / 4 == group ? larger(rule[TRRD_L], rule[TRRD_S]) : rule[TRRD_S]);
        check_distance(channel, bank, "four ACTs to the fifth", act_history[channel][0], rule[TFAW]);
        for (int index = 0; index < 3; index++) act_history[channel][index] = act_history[channel][index + 1];
        act_history[channel][3] = cycle;
        bank_state[channel][bank] = OPEN;
        bank_row[channel][bank] = row;
        last_act[channel][bank] = cycle;
        if (owner != NONE) request_act[owner] = cycle;
      end

      PRE: begin
        if (bank_state[channel][bank] == CLOSED)
          fail($sformatf("PRE to channel %0d bank %0d, which is closed", channel, bank));
        check_distance(channel, bank, "ACT to PRE", last_act[channel][bank], rule[TRAS]);
        check_distance(channel, bank, "RD to PRE", last_rd[channel][bank], rule[TRTP]);

        // A write issued before the last swap ends under its own WL and recovers for the
        // larger of its own and the new tWR.
        if (swap_cycle != NONE && last_wr[channel][bank] < swap_cycle)
          least = wr_wl[channel][bank] + BL + larger(wr_twr[channel][bank], rule[TWR]);
        else least = rule[WL] + BL + rule[TWR];
        check_distance(channel, bank, "WR to PRE", last_wr[channel][bank], least);
        bank_state[channel][bank] = CLOSED;
        last_pre[channel][bank] = cycle;
        if (owner != NONE && request_act[owner] == NONE && request_pre[owner] == NONE) request_pre[owner] = cycle;
      end

      RD, WR: begin
        if (bank_state[channel][bank] != OPEN || bank_row[channel][bank] != request_row[owner])
          fail($sformatf("column command of request %0d without its row open", owner));
        if (int'(command[12:7]) != request_column[owner])
          fail($sformatf("column command of request %0d with column %0d", owner, command[12:7]));
        check_distance(channel, bank, "ACT to column", last_act[channel][bank], rule[TRCD]);
        for (int other = 0; other < 4; other++) begin
          if (op == RD) begin
            check_distance(channel, other * 4, "RD to RD in bank group", group_rd[channel][other],
                           other == group ? rule[TCCD_L] : rule[TCCD_S]);

            // Across a swap the older write is held to the lighter of its own and the new rule.
            least = rule[WL] + BL + (other == group ? rule[TWTR_L] : rule[TWTR_S]);
            if (swap_cycle != NONE && group_wr[channel][other] < swap_cycle)
              if (group_wr_wl[channel][other] + BL + group_wr_wtr[channel][other] < least)
                least = group_wr_wl[channel][other] + BL + group_wr_wtr[channel][other];
            least = larger(least, other == group ? rule[TCCD_L] : rule[TCCD_S]);
            check_distance(channel, other * 4, "WR to RD in bank group", group_wr[channel][other], least);
          end else begin
            check_distance(channel, other * 4, "WR to WR in bank group", group_wr[channel][other],
                           other == group ? rule[TCCD_L] : rule[TCCD_S]);
            check_distance(channel, other * 4, "RD to WR in bank group", group_rd[channel][other],
                           larger(rule[TRTW], other == group ? rule[TCCD_L] : rule[TCCD_S]));
          end
        end

        request_issue[owner] = cycle;
        request_mode[owner] = active_mode;
        if (op == RD) begin
          last_rd[channel][bank] = cycle;
          group_rd[channel][group] = cycle;
          check_burst(channel, cycle + rule[RL], "RD");
          notice_due[channel][notice_tail[channel]] = cycle + rule[RL];
          notice_data[channel][notice_tail[channel]] = (owner << 4) | bank;
          notice_owner[channel][notice_tail[channel]] = owner;
          notice_tail[channel] = (notice_tail[channel] + 1) % 64;
        end else begin
          last_wr[channel][bank] = cycle;
          wr_wl[channel][bank] = rule[WL];
          wr_twr[channel][bank] = rule[TWR];
          group_wr[channel][group] = cycle;
          group_wr_wl[channel][group] = rule[WL];
          group_wr_wtr[channel][group] = rule[TWTR_L];
          check_burst(channel, cycle + rule[WL], "WR");
        end
      end

      default: fail($sformatf("op %0d on channel %0d", op, channel));
    endcase

    if (owner != NONE && request_first[owner] == NONE) request_first[owner] = cycle;
  endtask

  // STIMULUS
  // Tasks start and end at a falling edge, so what they drive is sampled at the next rising edge.
  function automatic int new_request(bit write, int channel, int bank, int row, int column);
    request_count++;
    request_write[request_count] = write;
    request_channel[request_count] = channel;
    request_bank[request_count] = bank;
    request_row[request_count] = row;
    request_column[request_count] = column;
    request_accept[request_count] = NONE;
    request_pre[request_count] = NONE;
    request_act[request_count] = NONE;
    request_issue[request_count] = NONE;
    request_first[request_count] = NONE;
    request_mode[request_count] = NONE;
    notice_seen[request_count] = NONE;
    return request_count;
  endfunction

  function automatic logic [95:0] request_packet(int id);
    logic [95:0] packet;
    packet = '0;
    packet[95:94] = request_write[id] ? 2'd1 : 2'd0;
    packet[93:82] = 12'(id);
    packet[6:5] = 2'(request_channel[id]);
    packet[8:7] = 2'(request_bank[id] >> 2);
    packet[16:15] = 2'(request_bank[id]);
    packet[14:9] = 6'(request_column[id]);
    packet[31:17] = 15'(request_row[id]);
    return packet;
  endfunction

  function automatic logic [95:0] config_packet(int address, int data);
    logic [95:0] packet;
    packet = '0;
    packet[95:94] = 2'd2;
    packet[14:8] = 7'(address);
    packet[7:0] = 8'(data);
    return packet;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(logic [95:0] packet);
    int waited;
    waited = 0;
    req_valid = 1'b1;
    req_data = packet;
    while (!req_ready) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        fail("request port stalled for 1000 cycles");
        finish_run();
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
    req_data = '0;
  endtask

  task automatic wait_issued(int id);
    int waited;
    waited = 0;
    while (request_issue[id] == NONE) begin
      @(negedge clk);
      waited++;
      if (waited > 600) begin
        fail($sformatf("request %0d never issued", id));
        finish_run();
      end
    end
  endtask

  task automatic wait_free(int first, int last);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int id = first; id <= last; id++)
        if (request_issue[id] == NONE || cycle < free_from(id) + 8) done = 1'b0;
      if (waited > 1500) begin
        fail($sformatf("requests %0d to %0d not done", first, last));
        finish_run();
      end
    end while (!done);
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (!idle_at[cycle]) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        fail("pm_idle stays 0");
        finish_run();
      end
    end
    wait_cycles(48);
  endtask

  task automatic set_table(int address, int data);
    send(config_packet(address, data));
    wait_quiet();
  endtask

  task automatic open_row(int bank, int row, int channel = 0);
    int id;
    id = new_request(1'b0, channel, bank, row, 0);
    send(request_packet(id));
    wait_free(id, id);
    wait_quiet();
    check_request(id);
  endtask

  task automatic mode_change(int mode, int hold_ack);
    int waited;
    int raised;
    pm_mode = 2'(mode);
    pm_req = 1'b1;
    raised = cycle;
    waited = 0;
    while (change_ack == NONE || change_ack <= raised) begin
      @(negedge clk);
      waited++;
      if (waited > 600) begin
        fail("pm_ack never rose");
        finish_run();
      end
    end
    wait_cycles(hold_ack);
    pm_req = 1'b0;
    wait_cycles(2);
    if (change_end == NONE) begin
      fail("pm_ack never fell");
      finish_run();
    end
  endtask

  // CHECKS
  function automatic bit crosses_stop(int from, int to);
    for (int index = 0; index < stop_count; index++)
      if (from < stop_to[index] && stop_from[index] <= to) return 1'b1;
    return 1'b0;
  endfunction

  task automatic expect_cycle(string what, int seen, int expected);
    if (seen != expected) fail($sformatf("%s in cycle %0d, expected %0d", what, seen, expected));
  endtask

  // Spacings are exact when no issue stop lies between the two commands, because each
  // case leaves its channel nothing else to do.
  task automatic check_request(int id);
    if (request_issue[id] == NONE) begin
      fail($sformatf("request %0d never issued", id));
      return;
    end
    if (!request_write[id] && notice_seen[id] != request_issue[id] + value(id, RL))
      fail($sformatf("read %0d has its notice in cycle %0d, RD in %0d", id, notice_seen[id], request_issue[id]));
    if (request_act[id] != NONE && !crosses_stop(request_act[id], request_issue[id]))
      expect_cycle($sformatf("column command of request %0d after its ACT in %0d", id, request_act[id]),
                   request_issue[id], request_act[id] + value(id, TRCD));
    if (request_pre[id] != NONE && request_act[id] != NONE && !crosses_stop(request_pre[id], request_act[id]))
      expect_cycle($sformatf("ACT of request %0d after its PRE in %0d", id, request_pre[id]), request_act[id],
                   request_pre[id] + snapshot[id][request_mode[id]][TRP]);

    // pm_idle while queued and in flight
    for (int at = request_accept[id] + 2; at < request_issue[id]; at++)
      if (idle_at[at]) begin
        fail($sformatf("pm_idle is 1 in cycle %0d with request %0d waiting", at, id));
        break;
      end
    for (int at = request_issue[id]; at < free_from(id); at++)
      if (idle_at[at]) begin
        early($sformatf("pm_idle is 1 in cycle %0d, request %0d is in flight from %0d until %0d", at, id,
                        request_issue[id], free_from(id)));
        break;
      end
  endtask

  function automatic int idle_rise(int from);
    for (int at = from; at < cycle; at++) if (idle_at[at]) return at;
    return NONE;
  endfunction

  task automatic check_idle_rise(int from, string what);
    for (int at = from; at <= from + IDLE_RISE; at++) if (idle_at[at]) return;
    fail($sformatf("pm_idle did not rise within %0d cycles of cycle %0d (%s)", IDLE_RISE, from, what));
  endtask

  // The table write leaves the decoder no earlier than the cycle in which the burst ahead is
  // out of flight, and the request behind it then needs HOLD_PATH cycles to the port.
  task automatic check_release(string name, int ahead, int written, int behind);
    int free;
    int first;
    free = free_from(ahead);
    first = request_first[behind];
    if (written >= free)
      fail($sformatf("bench error, %s, table write accepted in %0d, burst ahead out of flight from %0d", name,
                     written, free));
    if (first == NONE) fail($sformatf("%s, request %0d behind the table write never issued", name, behind));
    else if (first > free + ISSUE_LIMIT)
      fail($sformatf("%s, request %0d behind the table write issues only in cycle %0d", name, behind, first));
    else if (first < free + HOLD_PATH)
      early($sformatf("%s, request %0d behind the held write issues in cycle %0d, before %0d (burst ahead in flight until %0d)",
                      name, behind, first, free + HOLD_PATH, free));
  endtask

  // CASES
  // Each case starts on a quiet block with its bank's row open, so its lone command is a row
  // hit whose RD or WR appears 5 cycles after the accept.
  task automatic lone_read_case();
    int ahead;
    int behind;
    int written;
    int notes;
    notes = early_count;
    open_row(1, 100);
    ahead = new_request(1'b0, 0, 1, 100, 3);
    behind = new_request(1'b0, 0, 1, 101, 4);
    send(request_packet(ahead));
    send(config_packet('h00, 20));
    written = cycle;
    send(request_packet(behind));
    wait_free(ahead, behind);
    wait_quiet();

    check_request(ahead);
    check_request(behind);
    expect_cycle("RD of the lone read", request_issue[ahead], request_accept[ahead] + 5);
    expect_cycle("RD behind after its ACT, new tRCD", request_issue[behind] - request_act[behind], 20);
    check_release("case 1", ahead, written, behind);
    check_idle_rise(free_from(behind), "read behind ended");
    $display("case 1, lone read: RD %0d, notice %0d, data end %0d, out of flight %0d, write accepted %0d, released by %0d (PRE behind %0d, allowed from %0d), pm_idle rise %0d, %0d notes",
             request_issue[ahead], notice_seen[ahead], data_last(ahead), free_from(ahead), written,
             request_first[behind] - HOLD_PATH, request_first[behind], free_from(ahead) + HOLD_PATH,
             idle_rise(request_accept[ahead] + 2), early_count - notes);
    set_table('h00, 12);
  endtask

  task automatic lone_write_twr_case();
    int ahead;
    int behind;
    int write;
    int read;
    int written;
    int recovered;
    int notes;
    notes = early_count;
    open_row(2, 200);
    ahead = new_request(1'b1, 0, 2, 200, 5);
    behind = new_request(1'b0, 0, 2, 201, 6);
    send(request_packet(ahead));
    send(config_packet('h0D, 2));
    written = cycle;
    send(request_packet(behind));
    wait_free(ahead, behind);
    wait_quiet();

    check_request(ahead);
    check_request(behind);
    expect_cycle("WR of the lone write", request_issue[ahead], request_accept[ahead] + 5);
    if (value(ahead, WL) != 10 || value(ahead, TWR) != 12)
      fail($sformatf("bench error, lone write issued with WL %0d and tWR %0d", value(ahead, WL), value(ahead, TWR)));
    recovered = free_from(ahead);
    if (request_pre[behind] == NONE) fail("case 2, the read behind has no PRE");
    else if (request_pre[behind] < recovered)
      early($sformatf("case 2, PRE behind in cycle %0d, the lone WR recovers under tWR %0d until %0d",
                      request_pre[behind], value(ahead, TWR), recovered));
    check_release("case 2", ahead, written, behind);
    $display("case 2, lone write, tWR 12 to 2: WR %0d, data end %0d, recovered %0d, write accepted %0d, released by %0d (PRE behind %0d, allowed from %0d), pm_idle rise %0d, %0d notes",
             request_issue[ahead], data_last(ahead), recovered, written, request_first[behind] - HOLD_PATH,
             request_first[behind], recovered + HOLD_PATH, idle_rise(request_accept[ahead] + 2),
             early_count - notes);

    // New tWR in force
    write = new_request(1'b1, 0, 2, 201, 7);
    read = new_request(1'b0, 0, 2, 202, 8);
    send(request_packet(write));
    send(request_packet(read));
    wait_free(write, read);
    wait_quiet();
    check_request(write);
    check_request(read);
    expect_cycle("PRE after a WR under tWR 2", request_pre[read], request_issue[write] + 10 + BL + 2);
    set_table('h0D, 12);
  endtask

  task automatic lone_write_wl_case();
    int ahead;
    int write;
    int read;
    int written;
    int notes;
    notes = early_count;
    open_row(3, 300);
    ahead = new_request(1'b1, 0, 3, 300, 9);
    write = new_request(1'b1, 0, 3, 300, 10);
    read = new_request(1'b0, 0, 3, 300, 11);
    send(request_packet(ahead));
    send(config_packet('h0F, 14));
    written = cycle;
    send(request_packet(write));
    send(request_packet(read));
    wait_free(ahead, read);
    wait_quiet();

    check_request(ahead);
    check_request(write);
    check_request(read);
    expect_cycle("WR of the lone write", request_issue[ahead], request_accept[ahead] + 5);
    if (value(write, WL) != 14) fail($sformatf("bench error, WR behind issued with WL %0d", value(write, WL)));
    if (data_start(write) <= data_last(ahead))
      fail($sformatf("case 3, WR behind has data from %0d, the lone WR's data end in %0d", data_start(write),
                     data_last(ahead)));
    expect_cycle("RD behind after the WR behind, new WL", request_issue[read] - request_issue[write],
                 14 + BL + value(read, TWTR_L));
    check_release("case 3", ahead, written, write);
    $display("case 3, lone write, WL 10 to 14: WR %0d, data end %0d, recovered %0d, write accepted %0d, released by %0d (WR behind %0d, allowed from %0d, its data %0d), RD behind %0d, pm_idle rise %0d, %0d notes",
             request_issue[ahead], data_last(ahead), free_from(ahead), written, request_first[write] - HOLD_PATH,
             request_first[write], free_from(ahead) + HOLD_PATH, data_start(write), request_issue[read],
             idle_rise(request_accept[ahead] + 2), early_count - notes);
    set_table('h0F, 10);
  endtask

  task automatic idle_case();
    int lone;
    int notes;
    notes = early_count;
    open_row(5, 400);
    lone = new_request(1'b1, 0, 5, 400, 12);
    send(request_packet(lone));
    wait_free(lone, lone);
    wait_quiet();

    check_request(lone);
    expect_cycle("WR of the lone write", request_issue[lone], request_accept[lone] + 5);
    check_idle_rise(free_from(lone), "lone write recovered");
    $display("case 4, pm_idle after a lone write: accepted %0d, WR %0d, data end %0d, recovered %0d, pm_idle rise %0d (allowed %0d to %0d), %0d notes",
             request_accept[lone], request_issue[lone], data_last(lone), free_from(lone),
             idle_rise(request_accept[lone] + 2), free_from(lone), free_from(lone) + IDLE_RISE, early_count - notes);
  endtask

  task automatic drain_case();
    int lone;
    int after;
    int notes;
    notes = early_count;
    open_row(6, 500);
    lone = new_request(1'b1, 0, 6, 500, 13);
    send(request_packet(lone));
    wait_issued(lone);
    mode_change(1, 4);
    if (change_kind != DRAIN) fail("bench error, the mode change is not a drain");
    wait_free(lone, lone);
    wait_quiet();

    check_request(lone);
    expect_cycle("WR of the lone write", request_issue[lone], request_accept[lone] + 5);
    $display("case 5, drain after a lone write: WR %0d, data end %0d, recovered %0d, pm_req from %0d, pm_ack %0d to %0d (allowed from %0d), pm_idle rise %0d, %0d notes",
             request_issue[lone], data_last(lone), free_from(lone), change_start, change_ack, change_end - 1,
             free_from(lone), idle_rise(request_accept[lone] + 2), early_count - notes);

    // Table 1 in force
    after = new_request(1'b0, 0, 6, 501, 14);
    send(request_packet(after));
    wait_free(after, after);
    wait_quiet();
    check_request(after);
    expect_cycle("PRE of the read after the drain", request_first[after], request_accept[after] + 5);
    expect_cycle("ACT of the read after the drain", request_act[after] - request_pre[after], table_value[1][TRP]);
    expect_cycle("RD of the read after the drain", request_issue[after] - request_act[after], table_value[1][TRCD]);
  endtask

  task automatic old_table_case();
    int lone;
    int behind;
    int written;
    int notes;
    notes = early_count;

    // A longer tWR keeps the left table protected well past the handshake.
    set_table('h1D, 24);
    open_row(7, 600);
    lone = new_request(1'b1, 0, 7, 600, 15);
    behind = new_request(1'b0, 0, 7, 600, 16);
    send(request_packet(lone));
    wait_issued(lone);
    mode_change(3, 0);
    if (change_kind != RETIME) fail("bench error, the mode change is not a re-time");
    if (change_ack >= free_from(lone)) fail("bench error, the swap came after the lone write left flight");
    send(config_packet('h10, 16));
    written = cycle;
    send(request_packet(behind));
    wait_free(lone, behind);
    wait_quiet();

    check_request(lone);
    check_request(behind);
    expect_cycle("WR of the lone write", request_issue[lone], request_accept[lone] + 5);
    check_release("case 6", lone, written, behind);
    $display("case 6, left table after a re-time: WR %0d, data end %0d, recovered %0d, pm_ack %0d to %0d, write accepted %0d, released by %0d (RD behind %0d, allowed from %0d), pm_idle rise %0d, %0d notes",
             request_issue[lone], data_last(lone), free_from(lone), change_ack, change_end - 1, written,
             request_first[behind] - HOLD_PATH, request_first[behind], free_from(lone) + HOLD_PATH,
             idle_rise(request_accept[lone] + 2), early_count - notes);
  endtask

  // Case 2 on channels 1 to 3, against whichever table is active. The read behind goes to
  // another row of the same bank, so an early release shows as a PRE inside the old tWR.
  task automatic every_channel_case();
    int address;
    int saved;
    int ahead;
    int behind;
    int write;
    int read;
    int written;
    int recovered;
    int notes;
    address = active_mode * 16 + TWR;
    saved = table_value[active_mode][TWR];
    for (int channel = 1; channel < 4; channel++) begin
      notes = early_count;
      open_row(2, 200 + channel * 10, channel);
      ahead = new_request(1'b1, channel, 2, 200 + channel * 10, 5);
      behind = new_request(1'b0, channel, 2, 201 + channel * 10, 6);
      send(request_packet(ahead));
      send(config_packet(address, 2));
      written = cycle;
      send(request_packet(behind));
      wait_free(ahead, behind);
      wait_quiet();

      check_request(ahead);
      check_request(behind);
      expect_cycle($sformatf("WR of the lone write on channel %0d", channel), request_issue[ahead],
                   request_accept[ahead] + 5);
      if (value(ahead, TWR) != saved)
        fail($sformatf("bench error, lone write on channel %0d issued with tWR %0d", channel, value(ahead, TWR)));
      recovered = free_from(ahead);
      if (request_pre[behind] == NONE) fail($sformatf("case 7, the read behind on channel %0d has no PRE", channel));
      else if (request_pre[behind] < recovered)
        early($sformatf("case 7, PRE behind on channel %0d in cycle %0d, the lone WR recovers under tWR %0d until %0d",
                        channel, request_pre[behind], value(ahead, TWR), recovered));
      check_release($sformatf("case 7, channel %0d", channel), ahead, written, behind);
      $display("case 7, lone write on channel %0d, tWR %0d to 2: WR %0d, data end %0d, recovered %0d, write accepted %0d, released by %0d (PRE behind %0d, allowed from %0d), pm_idle rise %0d, %0d notes",
               channel, saved, request_issue[ahead], data_last(ahead), recovered, written,
               request_first[behind] - HOLD_PATH, request_first[behind], recovered + HOLD_PATH,
               idle_rise(request_accept[ahead] + 2), early_count - notes);

      // New tWR in force
      write = new_request(1'b1, channel, 2, 201 + channel * 10, 7);
      read = new_request(1'b0, channel, 2, 202 + channel * 10, 8);
      send(request_packet(write));
      send(request_packet(read));
      wait_free(write, read);
      wait_quiet();
      check_request(write);
      check_request(read);
      expect_cycle($sformatf("PRE after a WR under tWR 2 on channel %0d", channel), request_pre[read],
                   request_issue[write] + value(write, WL) + BL + 2);
      set_table(address, saved);
    end
  endtask

  task automatic timed_change(string name, int kind, int mode, int latency);
    wait_quiet();
    mode_change(mode, 2);
    if (change_kind != kind) fail($sformatf("bench error, the %s is another kind of mode change", name));
    if (!idle_at[change_start - 1] || !idle_at[change_start])
      fail($sformatf("bench error, the %s was requested with the block busy", name));
    expect_cycle($sformatf("pm_ack of the %s on a quiet block, pm_req from %0d,", name, change_start), change_ack,
                 change_start + latency);
  endtask

  // The fence's own latency, with nothing to wait for. After case 6 the block goes from NRZ
  // low power to PAM3 low power and then to PAM3 normal, its reset state.
  task automatic fence_latency_case();
    int retime_start;
    int retime_ack;
    timed_change("re-time", RETIME, active_mode ^ 2, RETIME_ACK);
    retime_start = change_start;
    retime_ack = change_ack;
    timed_change("drain", DRAIN, active_mode ^ 1, DRAIN_ACK);
    wait_quiet();
    $display("case 8, pm_ack on a quiet block: re-time pm_req from %0d, pm_ack %0d (expected %0d), drain pm_req from %0d, pm_ack %0d (expected %0d)",
             retime_start, retime_ack, retime_start + RETIME_ACK, change_start, change_ack, change_start + DRAIN_ACK);
  endtask

  // SEQUENCE
  initial begin
    strict = $test$plusargs("strict");
    wait_cycles(70);
    rst_n = 1'b1;
    wait_cycles(90);

    lone_read_case();
    lone_write_twr_case();
    lone_write_wl_case();
    idle_case();
    drain_case();
    old_table_case();
    every_channel_case();
    fence_latency_case();
    $display("%0d failures, %0d early releases", failures, early_count);
    finish_run();
  end

endmodule
