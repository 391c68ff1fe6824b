module sched_swap_bursts_tb;

  // RUN LIMITS
  localparam int MAX_CYCLES = 16000;
  localparam int MAX_REQUESTS = 400;
  localparam int NONE = -1;
  localparam int BL = 4;
  localparam int REQUEST_PATH = 5;  // accept to first command on an idle channel
  localparam int TABLE_WRITE_CYCLES = 3;  // decoder cycles of a table write
  localparam int IDLE_RISE = 4;
  localparam int LEFT_WRITE_GAP = 30;

  // A drain on a quiet block acknowledges 17 cycles after pm_req: 8 settling cycles, the swap
  // and 4 update cycles. When it has waited for a burst, the settling is spent in the wait, so
  // pm_ack comes no earlier than 9 cycles after the burst is out of flight.
  localparam int DRAIN_TAIL = 9;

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

  // DEVICE STATES
  localparam int PAM3_NORMAL = 0;
  localparam int NRZ_NORMAL = 2;
  localparam int NRZ_LOW = 3;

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
  int release_edge = NONE;
  int reset_edge = NONE;
  int table_value [4][16];  // as written, in port order
  int reset_value [4][16];
  int active_mode = 0;
  int swap_cycle = NONE;
  bit idle_at [MAX_CYCLES];

  int bank_state [4][16];
  int bank_row [4][16];
  int last_act [4][16];
  int last_pre [4][16];
  int last_rd [4][16];
  int last_wr [4][16];
  int wr_wl [4][16];  // WL and tWR that the bank's last WR was issued with
  int wr_twr [4][16];

  int group_rd [4][4];
  int group_wr [4][4];
  int act_history [4][4];  // last four ACTs of the channel
  int burst_start [4][8];
  int burst_next [4];

  // Per channel: the last WR, the end of the last burst, and the holds left by the swaps.
  int write_at [4];
  int write_wl [4];
  int burst_end [4];  // first cycle after the data of every burst issued so far
  int swap_data [4];  // a RD or WR after a swap starts its data no earlier
  int rd_hold [4];
  int pre_hold [4];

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
  int request_latency [MAX_REQUESTS];  // WL or RL at issue
  int request_twr [MAX_REQUESTS];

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
  int resume_from = NONE;  // first cycle of issue after the last change
  bit pm_req_last = 1'b0;
  bit pm_ack_last = 1'b0;
  int config_accept = NONE;
  int next_row = 100;

  // IDLE RULE
  // With +idle_rule=data, case 1 checks pm_idle by the rule of the levels without the second
  // ECO. Their idle status has no tWR term, so a write holds pm_idle at 0 until its data ends.
  string idle_rule = "recovery";

  // CASE RESULTS
  int case_failures [5];
  string case_text [5];
  bit case_done [5];
  int case_now = 0;

  initial begin
    table_value[0] = '{12, 12, 28, 40, 4, 6, 16, 4, 6, 4, 8, 12, 4, 12, 16, 10};
    table_value[1] = '{14, 14, 32, 46, 4, 6, 20, 4, 6, 5, 9, 14, 5, 14, 20, 12};
    table_value[2] = '{10, 10, 24, 34, 4, 5, 16, 4, 5, 3, 6, 10, 4, 10, 12, 8};
    table_value[3] = '{12, 12, 28, 40, 4, 6, 20, 4, 6, 4, 8, 12, 5, 12, 16, 10};
    reset_value = table_value;
    for (int channel = 0; channel < 4; channel++) begin
      notice_head[channel] = 0;
      notice_tail[channel] = 0;
      burst_next[channel] = 0;
      for (int index = 0; index < 8; index++) burst_start[channel][index] = NONE;
    end
    for (int number = 0; number < 5; number++) begin
      case_failures[number] = 0;
      case_text[number] = "";
      case_done[number] = 1'b0;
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

  function automatic int current(int index);
    return table_value[active_mode][index];
  endfunction

  task automatic fail(input string message);
    failures++;
    case_failures[case_now]++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic string verdict(int number);
    return case_failures[number] == 0 ? "PASS" : "FAIL";
  endfunction

  task automatic finish_run();
    for (int number = 1; number < 5; number++)
      if (!case_done[number])
        $display("case %0d: %s stopped in cycle %0d before the case ended FAIL", number, case_text[number], cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // REQUEST TIMES
  function automatic int data_start(int id);
    return request_issue[id] + request_latency[id];
  endfunction

  // First cycle in which the burst is no longer in flight. A read leaves with its notice sent
  // and its data ended, a write with its data ended plus the tWR it was issued under.
  function automatic int free_from(int id);
    if (request_write[id]) return data_start(id) + BL + request_twr[id];
    return data_start(id) + BL;
  endfunction

  function automatic int idle_from(int id);
    if (idle_rule == "data" && case_now == 1) return data_start(id) + BL;
    return free_from(id);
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
    if (release_edge != NONE && reset_edge == NONE && !rst_n) reset_edge = cycle;
    if (reset_edge != NONE && cycle == reset_edge + 2) begin
      release_edge = NONE;
      forget_model();
    end
    if (reset_edge != NONE && cycle >= reset_edge + 2 && (release_edge == NONE || cycle < release_edge + 2))
      watch_reset();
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

  // A reset seen at edge E empties the block from E+2, and the tables return to their reset
  // values. Requests still waiting are lost and reads issued before it send no notice.
  task automatic forget_model();
    table_value = reset_value;
    swap_cycle = NONE;
    change_open = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      notice_head[channel] = 0;
      notice_tail[channel] = 0;
      burst_next[channel] = 0;
      for (int index = 0; index < 8; index++) burst_start[channel][index] = NONE;
    end
  endtask

  task automatic watch_reset();
    if (req_ready || pm_ack || pm_idle) fail("req_ready, pm_ack or pm_idle is 1 during reset");
    for (int channel = 0; channel < 4; channel++)
      if (dfi_cmd[channel] != '0 || ntc_valid[channel])
        fail($sformatf("command or notice on channel %0d during reset", channel));
  endtask

  // Banks are open with an unknown row, and every command counts as issued at the release.
  task automatic start_model();
    reset_edge = NONE;
    active_mode = int'(pm_mode);
    for (int channel = 0; channel < 4; channel++) begin
      for (int bank = 0; bank < 16; bank++) begin
        bank_state[channel][bank] = UNKNOWN;
        last_act[channel][bank] = cycle;
        last_pre[channel][bank] = cycle;
        last_rd[channel][bank] = cycle;
        last_wr[channel][bank] = cycle;
        wr_wl[channel][bank] = current(WL);
        wr_twr[channel][bank] = current(TWR);
      end
      for (int group = 0; group < 4; group++) begin
        group_rd[channel][group] = cycle;
        group_wr[channel][group] = cycle;
        act_history[channel][group] = cycle;
      end
      write_at[channel] = cycle;
      write_wl[channel] = current(WL);
      burst_end[channel] = cycle;
      swap_data[channel] = cycle;
      rd_hold[channel] = cycle;
      pre_hold[channel] = cycle;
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
      config_accept = cycle;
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
    end
  endtask

  // Holds of a swap. The end of the last write's data is counted with its own WL. A re-time
  // holds a RD the larger tWTR_L of the two tables after it, any swap holds a PRE the larger
  // tWR, each releasing one cycle after its bound, and a hold of an earlier swap that ends
  // later stands.
  task automatic swap_holds(int old_mode, int new_mode, int kind);
    int write_end;
    for (int channel = 0; channel < 4; channel++) begin
      write_end = write_at[channel] + write_wl[channel] + BL;
      if (kind == RETIME)
        rd_hold[channel] = larger(rd_hold[channel], write_end + larger(table_value[old_mode][TWTR_L],
                                                                       table_value[new_mode][TWTR_L]) + 1);
      pre_hold[channel] = larger(pre_hold[channel], write_end + larger(table_value[old_mode][TWR],
                                                                       table_value[new_mode][TWR]) + 1);
      swap_data[channel] = larger(swap_data[channel], burst_end[channel]);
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
      if (change_kind == REFRESH) fail("bench error, refresh hold requested");
    end

    if (pm_ack && !pm_ack_last) begin
      if (!change_open) fail("pm_ack rose without a request");
      change_ack = cycle;
      if (change_kind == DRAIN)
        for (int id = 1; id <= request_count; id++)
          if (request_issue[id] != NONE && free_from(id) > cycle)
            fail($sformatf("pm_ack of a drain, request %0d in flight until %0d", id, free_from(id)));
      if (change_kind != REFRESH) begin
        swap_holds(active_mode, int'(pm_mode), change_kind);
        active_mode = int'(pm_mode);
        swap_cycle = cycle;
      end
    end

    if (!pm_req && pm_req_last) begin
      change_drop = cycle;
      resume_from = cycle + 4;
    end
    if (!pm_ack && pm_ack_last) begin
      change_end = cycle;
      if (change_drop == NONE || cycle != change_drop + 1)
        fail("pm_ack did not fall in the cycle after pm_req fell");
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
    if (start < swap_data[channel])
      fail($sformatf("%s data from cycle %0d on channel %0d, a burst from before the swap ends in %0d", what, start,
                     channel, swap_data[channel] - 1));
    for (int index = 0; index < 8; index++) begin
      other = burst_start[channel][index];
      if (other != NONE && start < other + BL && other < start + BL)
        fail($sformatf("%s data from cycle %0d on channel %0d overlaps the burst from %0d", what, start, channel,
                       other));
    end
    burst_start[channel][burst_next[channel]] = start;
    burst_next[channel] = (burst_next[channel] + 1) % 8;
    burst_end[channel] = larger(burst_end[channel], start + BL);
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
    if ((change_open && cycle >= change_start + 4) || (resume_from != NONE && cycle < resume_from))
      fail($sformatf("op %0d on channel %0d while issue is stopped", op, channel));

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
    end else if (op == ACT || op == PRE) begin
      owner = bank_owner(channel, bank, op, row);
      if (owner == NONE) fail($sformatf("op %0d on channel %0d bank %0d that no waiting request needs", op, channel,
                                        bank));
    end

    case (op)
      ACT: begin
        if (bank_state[channel][bank] != CLOSED)
          fail($sformatf("ACT to channel %0d bank %0d, which is not closed", channel, bank));
        check_distance(channel, bank, "PRE to ACT", last_pre[channel][bank], current(TRP));
        check_distance(channel, bank, "ACT to ACT", last_act[channel][bank], current(TRC));
        for (int other = 0; other < 16; other++)
          if (other != bank)
            check_distance(channel, other, "ACT to ACT of another bank", last_act[channel][other],
                           other / 4 == group ? larger(current(TRRD_L), current(TRRD_S)) : current(TRRD_S));
        check_distance(channel, bank, "four ACTs to the fifth", act_history[channel][0], current(TFAW));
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
        check_distance(channel, bank, "ACT to PRE", last_act[channel][bank], current(TRAS));
        check_distance(channel, bank, "RD to PRE", last_rd[channel][bank], current(TRTP));
        least = current(WL) + BL + current(TWR);
        if (swap_cycle != NONE && last_wr[channel][bank] < swap_cycle)
          least = larger(least, wr_wl[channel][bank] + BL + larger(wr_twr[channel][bank], current(TWR)));
        check_distance(channel, bank, "WR to PRE", last_wr[channel][bank], least);
        if (cycle < pre_hold[channel])
          fail($sformatf("PRE on channel %0d bank %0d, held after the swap until %0d", channel, bank,
                         pre_hold[channel]));
        bank_state[channel][bank] = CLOSED;
        last_pre[channel][bank] = cycle;
        if (owner != NONE && request_act[owner] == NONE && request_pre[owner] == NONE) request_pre[owner] = cycle;
      end

      RD, WR: begin
        if (bank_state[channel][bank] != OPEN || bank_row[channel][bank] != request_row[owner])
          fail($sformatf("column command of request %0d without its row open", owner));
        if (int'(command[12:7]) != request_column[owner])
          fail($sformatf("column command of request %0d with column %0d", owner, command[12:7]));
        check_distance(channel, bank, "ACT to column", last_act[channel][bank], current(TRCD));
        for (int other = 0; other < 4; other++) begin
          if (op == RD) begin
            check_distance(channel, other * 4, "RD to RD in bank group", group_rd[channel][other],
                           other == group ? current(TCCD_L) : current(TCCD_S));

            least = current(WL) + BL + (other == group ? current(TWTR_L) : current(TWTR_S));
            least = larger(least, other == group ? current(TCCD_L) : current(TCCD_S));
            check_distance(channel, other * 4, "WR to RD in bank group", group_wr[channel][other], least);
          end else begin
            check_distance(channel, other * 4, "WR to WR in bank group", group_wr[channel][other],
                           other == group ? current(TCCD_L) : current(TCCD_S));
            check_distance(channel, other * 4, "RD to WR in bank group", group_rd[channel][other],
                           larger(current(TRTW), other == group ? current(TCCD_L) : current(TCCD_S)));
          end
        end
        if (op == RD && cycle < rd_hold[channel])
          fail($sformatf("RD of request %0d on channel %0d, held after the re-time until %0d", owner, channel,
                         rd_hold[channel]));

        request_issue[owner] = cycle;
        request_latency[owner] = op == RD ? current(RL) : current(WL);
        request_twr[owner] = current(TWR);
        if (op == RD) begin
          last_rd[channel][bank] = cycle;
          group_rd[channel][group] = cycle;
          check_burst(channel, cycle + current(RL), "RD");
          notice_due[channel][notice_tail[channel]] = cycle + current(RL);
          notice_data[channel][notice_tail[channel]] = (owner << 4) | bank;
          notice_owner[channel][notice_tail[channel]] = owner;
          notice_tail[channel] = (notice_tail[channel] + 1) % 64;
        end else begin
          last_wr[channel][bank] = cycle;
          wr_wl[channel][bank] = current(WL);
          wr_twr[channel][bank] = current(TWR);
          group_wr[channel][group] = cycle;
          write_at[channel] = cycle;
          write_wl[channel] = current(WL);
          check_burst(channel, cycle + current(WL), "WR");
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
      if (waited > 2000) begin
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

  task automatic set_table(int mode, int index, int data);
    send(config_packet(mode * 16 + index, data));
    wait_quiet();
  endtask

  task automatic open_row(int channel, int bank, int row);
    int id;
    id = new_request(1'b0, channel, bank, row, 63);
    send(request_packet(id));
    wait_free(id, id);
    wait_quiet();
    check_request(id);
  endtask

  // pm_req falls in the cycle after pm_ack is seen, and the task returns in the cycle in
  // which pm_ack is seen to fall, so that a change raised at once is first sampled next.
  task automatic raise_change(int mode, output int raised);
    pm_mode = 2'(mode);
    pm_req = 1'b1;
    raised = cycle;
  endtask

  task automatic answer_change(int raised);
    int waited;
    waited = 0;
    while (change_ack == NONE || change_ack <= raised) begin
      @(negedge clk);
      waited++;
      if (waited > 600) begin
        fail("pm_ack never rose");
        finish_run();
      end
    end
    pm_req = 1'b0;
    while (change_end == NONE || change_end <= change_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 1200) begin
        fail("pm_ack never fell");
        finish_run();
      end
    end
  endtask

  task automatic mode_change(int mode);
    int raised;
    raise_change(mode, raised);
    answer_change(raised);
    wait_quiet();
  endtask

  task automatic return_home();
    if (active_mode != PAM3_NORMAL) mode_change(PAM3_NORMAL);
  endtask

  task automatic expect_kind(string name, int kind, int raised);
    if (change_kind != kind) fail($sformatf("bench error, %s: the change is of kind %0d", name, change_kind));
    if (change_start != raised + 1)
      fail($sformatf("bench error, %s: pm_req first sampled in cycle %0d, raised in %0d", name, change_start, raised));
  endtask

  // CHECKS
  task automatic check_request(int id);
    if (request_issue[id] == NONE) begin
      fail($sformatf("request %0d never issued", id));
      return;
    end
    if (!request_write[id] && notice_seen[id] != request_issue[id] + request_latency[id])
      fail($sformatf("read %0d has its notice in cycle %0d, RD in %0d", id, notice_seen[id], request_issue[id]));
    for (int at = request_accept[id] + 2; at < idle_from(id); at++)
      if (idle_at[at]) begin
        fail($sformatf("pm_idle is 1 in cycle %0d, request %0d accepted in %0d is in flight until %0d", at, id,
                       request_accept[id], idle_from(id)));
        break;
      end
  endtask

  function automatic int idle_rise(int from);
    for (int at = from; at < cycle; at++) if (idle_at[at]) return at;
    return NONE;
  endfunction

  function automatic string relative(int at, int base, string label = "T");
    if (at == NONE) return "never";
    return $sformatf("%s+%0d", label, at - base);
  endfunction

  task automatic add_text(int number, string text);
    case_text[number] = case_text[number] == "" ? text : {case_text[number], "; ", text};
  endtask

  // CASE 1, A WRITE'S RECOVERY ACROSS A RE-TIME
  // A WR to bank group 0 in cycle T, a re-time to NRZ normal from T+1 with a WR to bank group
  // 1 accepted in T+1, and, where asked, a drain to NRZ low power raised in the cycle in which
  // the second WR issues. The first write is in flight until T + WL + BL + tWR.
  // The drain must follow the second WR, because a WR held behind the drain's stop leaves the
  // first write's recovery alone.
  task automatic recovery_case(int channel, int write_latency, int recovery, bit drain);
    string name;
    int row;
    int first;
    int second;
    int write_cycle;
    int raised;
    int retime_start;
    int retime_ack;
    int drain_start;
    int drain_ack;
    int recovered;
    int ack_bound;
    int idle_bound;
    string idle_cause;
    string idle_note;
    int rise;
    int failures_before;
    name = $sformatf("WL %0d tWR %0d, %s", write_latency, recovery, drain ? "drain" : "no drain");
    failures_before = failures;
    set_table(PAM3_NORMAL, WL, write_latency);
    set_table(PAM3_NORMAL, TWR, recovery);
    row = next_row;
    next_row += 4;
    open_row(channel, 0, row);
    open_row(channel, 4, row);
    first = new_request(1'b1, channel, 0, row, 1);
    second = new_request(1'b1, channel, 4, row, 2);

    send(request_packet(first));
    wait_issued(first);
    write_cycle = request_issue[first];
    raise_change(NRZ_NORMAL, raised);
    send(request_packet(second));
    answer_change(raised);
    expect_kind(name, RETIME, raised);
    retime_start = change_start;
    retime_ack = change_ack;
    drain_start = NONE;
    drain_ack = NONE;
    if (drain) begin
      wait_issued(second);
      raise_change(NRZ_LOW, raised);
      answer_change(raised);
      expect_kind(name, DRAIN, raised);
      drain_start = change_start;
      drain_ack = change_ack;
    end
    wait_free(first, second);
    wait_quiet();
    check_request(first);
    check_request(second);

    if (write_cycle != request_accept[first] + REQUEST_PATH)
      fail($sformatf("bench error, %s: WR in cycle %0d, accepted in %0d", name, write_cycle, request_accept[first]));
    if (request_accept[second] != write_cycle + 1)
      fail($sformatf("bench error, %s: second WR accepted in %0d", name, request_accept[second]));
    recovered = free_from(first);
    if (recovered != write_cycle + write_latency + BL + recovery)
      fail($sformatf("bench error, %s: first WR issued with WL %0d and tWR %0d", name, request_latency[first],
                     request_twr[first]));
    rise = idle_rise(request_accept[second] + 2);
    ack_bound = recovered + DRAIN_TAIL;
    if (drain && drain_ack < ack_bound)
      fail($sformatf("%s: pm_ack of the drain in cycle %0d, before %0d (first WR in flight until %0d)", name,
                     drain_ack, ack_bound, recovered));

    // pm_idle bound
    idle_bound = recovered;
    idle_cause = "first WR in flight";
    idle_note = "";
    if (idle_rule == "data") begin
      idle_bound = larger(idle_from(first), idle_from(second));
      idle_cause = "WR data in flight";
      idle_note = ", data end";
    end
    if (rise != NONE && rise < idle_bound)
      fail($sformatf("%s: pm_idle is 1 from cycle %0d, %s until %0d", name, rise, idle_cause, idle_bound));
    if (!drain && (rise == NONE || rise > idle_bound + IDLE_RISE))
      fail($sformatf("%s: pm_idle rises in cycle %0d, not within %0d cycles of %0d", name, rise, IDLE_RISE,
                     idle_bound));

    $display("recovery, %s: WR T=%0d, data T+%0d, in flight to T+%0d; re-time pm_req T+%0d, pm_ack T+%0d; second WR T+%0d, in flight to T+%0d%s; pm_idle from %s (0 until T+%0d)",
             name, write_cycle, request_latency[first], recovered - write_cycle, retime_start - write_cycle,
             retime_ack - write_cycle, request_issue[second] - write_cycle, free_from(second) - write_cycle,
             drain ? $sformatf("; drain pm_req %s, pm_ack %s (bound T+%0d)", relative(drain_start, write_cycle),
                               relative(drain_ack, write_cycle), ack_bound - write_cycle) : "",
             relative(rise, write_cycle), idle_bound - write_cycle);
    add_text(1, drain ? $sformatf("WL %0d tWR %0d drain pm_ack %s (from T+%0d)", write_latency, recovery,
                                  relative(drain_ack, write_cycle), ack_bound - write_cycle)
                      : $sformatf("WL %0d tWR %0d pm_idle from %s (from T+%0d to T+%0d%s)", write_latency, recovery,
                                  relative(rise, write_cycle), idle_bound - write_cycle,
                                  idle_bound + IDLE_RISE - write_cycle, idle_note));
    if (failures != failures_before) $display("recovery, %s: %0d failures", name, failures - failures_before);

    return_home();
    set_table(PAM3_NORMAL, WL, 10);
    set_table(PAM3_NORMAL, TWR, 12);
  endtask

  // CASE 2, A WRITE FROM BEFORE THE FIRST OF TWO SWAPS
  // A WR to bank 0 of bank group 4 * group in cycle T under PAM3 normal, a re-time to NRZ
  // normal from T+1, and a second change (a re-time back or a drain) raised as soon as
  // pm_ack of the first has fallen. Accepted during the second: a RD that hits the open row
  // of bank 1 of the same bank group and, where asked, a RD that misses on bank 2 of the next
  // bank group.
  task automatic turnaround_case(string label, int channel, int group, int pam3_latency, int nrz_latency,
                                 int nrz_turnaround, int second_mode, bit miss_read);
    string name;
    int row;
    int write;
    int hit;
    int miss;
    int write_cycle;
    int raised;
    int first_ack;
    int second_start;
    int second_ack;
    int write_end;
    int read_bound;
    int pre_bound;
    int other;
    int failures_before;
    name = $sformatf("%s, PAM3 WL %0d, NRZ WL %0d tWTR_L %0d, %s", label, pam3_latency, nrz_latency, nrz_turnaround,
                     second_mode == PAM3_NORMAL ? "two re-times" : "re-time and drain");
    failures_before = failures;
    other = (group + 1) % 4;
    set_table(PAM3_NORMAL, WL, pam3_latency);
    set_table(NRZ_NORMAL, WL, nrz_latency);
    set_table(NRZ_NORMAL, TWTR_L, nrz_turnaround);
    row = next_row;
    next_row += 4;
    open_row(channel, group * 4, row);
    open_row(channel, group * 4 + 1, row);
    if (miss_read) open_row(channel, other * 4 + 2, row);
    write = new_request(1'b1, channel, group * 4, row, 5);
    hit = new_request(1'b0, channel, group * 4 + 1, row, 6);
    miss = miss_read ? new_request(1'b0, channel, other * 4 + 2, row + 1, 7) : NONE;

    send(request_packet(write));
    wait_issued(write);
    write_cycle = request_issue[write];
    raise_change(NRZ_NORMAL, raised);
    answer_change(raised);
    expect_kind(name, RETIME, raised);
    first_ack = change_ack;
    raise_change(second_mode, raised);
    send(request_packet(hit));
    if (miss_read) send(request_packet(miss));
    answer_change(raised);
    expect_kind(name, second_mode == PAM3_NORMAL ? RETIME : DRAIN, raised);
    second_start = change_start;
    second_ack = change_ack;
    wait_free(write, request_count);
    wait_quiet();
    for (int id = write; id <= request_count; id++) check_request(id);
    if (request_accept[hit] < second_start || (miss_read && request_accept[miss] >= second_ack))
      fail($sformatf("bench error, %s: reads accepted in %0d and %0d, outside the second change", name,
                     request_accept[hit], miss_read ? request_accept[miss] : NONE));

    // The write's end is counted with its own WL, and the RD waits the larger tWTR_L of the two
    // tables after it. Every PRE waits the larger tWR after the same end. Both holds release
    // one cycle after their bound.
    write_end = write_cycle + request_latency[write] + BL;
    if (request_latency[write] != pam3_latency)
      fail($sformatf("bench error, %s: WR issued with WL %0d", name, request_latency[write]));
    read_bound = write_end + larger(table_value[PAM3_NORMAL][TWTR_L], table_value[NRZ_NORMAL][TWTR_L]) + 1;
    pre_bound = write_end + larger(table_value[PAM3_NORMAL][TWR], table_value[NRZ_NORMAL][TWR]) + 1;
    if (request_issue[hit] < read_bound)
      fail($sformatf("%s: RD of the hit in cycle %0d, before %0d", name, request_issue[hit], read_bound));
    if (miss_read && request_pre[miss] == NONE)
      fail($sformatf("%s: the miss has no PRE", name));
    else if (miss_read && request_pre[miss] < pre_bound)
      fail($sformatf("%s: PRE of the miss in cycle %0d, before %0d", name, request_pre[miss], pre_bound));

    $display("turnaround, %s: WR T=%0d, data end T+%0d; pm_ack T+%0d and T+%0d; hit RD %s (bound T+%0d)%s",
             name, write_cycle, write_end - write_cycle, first_ack - write_cycle, second_ack - write_cycle,
             relative(request_issue[hit], write_cycle), read_bound - write_cycle,
             miss_read ? $sformatf(", miss PRE %s (bound T+%0d), RD %s", relative(request_pre[miss], write_cycle),
                                   pre_bound - write_cycle, relative(request_issue[miss], write_cycle)) : "");
    add_text(2, $sformatf("%s RD %s (from T+%0d)%s", label, relative(request_issue[hit], write_cycle),
                          read_bound - write_cycle,
                          miss_read ? $sformatf(" PRE %s (from T+%0d)", relative(request_pre[miss], write_cycle),
                                                pre_bound - write_cycle) : ""));
    if (failures != failures_before) $display("turnaround, %s: %0d failures", name, failures - failures_before);

    return_home();
    set_table(PAM3_NORMAL, WL, 10);
    set_table(NRZ_NORMAL, WL, 8);
    set_table(NRZ_NORMAL, TWTR_L, 6);
  endtask

  // CASE 3, A WRITE TO THE LEFT TABLE AFTER ITS BURSTS HAVE ENDED
  // A read every STREAM_GAP cycles to the open rows of the channel's four bank groups, so its
  // queues never drain. The re-time from PAM3 normal to NRZ normal is raised with reads in
  // flight. LEFT_WRITE_GAP cycles after every burst from before the swap is out of flight, a
  // write of PAM3 normal's tRCD with its own value, then a read to an open row of another
  // channel, back to back.
  localparam int STREAM_GAP = 5;
  localparam int STREAM_BEFORE = 12;
  localparam int STREAM_AFTER = 12;

  int stream_raised = NONE;

  // Raised a cycle after a stream read is accepted, so that the read issues in the last cycle
  // before the stop and its burst outlasts the stop. The channel then has a burst in flight
  // in every cycle, and a fence that waits for a quiet channel holds the write.
  task automatic stream_change();
    wait_cycles(1);
    raise_change(NRZ_NORMAL, stream_raised);
    answer_change(stream_raised);
  endtask

  task automatic left_table_case(int channel, int lone_channel);
    int row;
    int first;
    int lone;
    int sent;
    int after;
    int change_at;
    int ack_at;
    int drained;
    int written;
    int expected;
    int failures_before;
    failures_before = failures;
    row = next_row;
    next_row += 4;
    for (int group = 0; group < 4; group++) open_row(channel, group * 4, row);
    open_row(lone_channel, 0, row);

    first = request_count + 1;
    lone = NONE;
    sent = 0;
    after = 0;
    change_at = NONE;
    ack_at = NONE;
    drained = NONE;
    written = NONE;
    while (after < STREAM_AFTER) begin
      int id;

      // The last burst from before the swap is known once pm_ack has risen, since issue
      // stopped before it.
      if (change_at != NONE && drained == NONE && change_ack != NONE && change_ack > change_at) begin
        ack_at = change_ack;
        for (int other = first; other <= request_count; other++)
          if (request_issue[other] != NONE && request_issue[other] < ack_at)
            drained = larger(drained, free_from(other));
      end

      // Table write and the read behind it, in a gap of the stream
      if (drained != NONE && written == NONE && cycle + STREAM_GAP >= drained + LEFT_WRITE_GAP) begin
        wait_cycles(drained + LEFT_WRITE_GAP - 1 - cycle);
        send(config_packet(PAM3_NORMAL * 16 + TRCD, table_value[PAM3_NORMAL][TRCD]));
        written = config_accept;
        lone = new_request(1'b0, lone_channel, 0, row, 9);
        send(request_packet(lone));
        wait_cycles(STREAM_GAP - 1);
      end

      id = new_request(1'b0, channel, (sent % 4) * 4, row, sent % 60);
      send(request_packet(id));
      sent++;
      if (sent == STREAM_BEFORE) begin
        change_at = cycle;
        fork
          stream_change();
        join_none
      end
      if (written != NONE) after++;
      wait_cycles(STREAM_GAP - 1);
    end
    wait_free(first, request_count);
    wait_quiet();
    for (int id = first; id <= request_count; id++) check_request(id);

    if (stream_raised == NONE || change_kind != RETIME || change_start != stream_raised + 1)
      fail("bench error, case 3: the re-time was not requested as planned");
    if (active_mode != NRZ_NORMAL) fail("bench error, case 3: NRZ normal is not active");
    expected = NONE;
    if (written == NONE) fail("case 3: the table write was never sent");
    else begin
      if (written != drained + LEFT_WRITE_GAP)
        fail($sformatf("bench error, case 3: table write accepted in %0d, planned for %0d", written,
                       drained + LEFT_WRITE_GAP));
      expected = written + 1 + REQUEST_PATH + TABLE_WRITE_CYCLES - 1;
      if (request_accept[lone] != written + 1)
        fail($sformatf("case 3: the read behind the table write is accepted in %0d, the write in %0d",
                       request_accept[lone], written));
      if (request_first[lone] != expected)
        fail($sformatf("case 3: first command of the read behind the table write in %0d, expected %0d",
                       request_first[lone], expected));
      if (request_issue[lone] != request_first[lone])
        fail($sformatf("bench error, case 3: the read behind the table write is not a row hit"));
    end

    $display("left table: re-time pm_req %0d, pm_ack %0d; bursts from before the swap out of flight from %0d; table write accepted W=%0d; read behind accepted W+%0d, first command %s (expected W+%0d); %0d stream reads",
             change_start, ack_at, drained, written, request_accept[lone] - written, relative(request_first[lone], written, "W"),
             expected - written, sent);
    add_text(3, $sformatf("table write W=%0d (%0d after the last burst before the swap), read behind accepted %s, first command %s (expected W+1 and W+%0d)",
                          written, LEFT_WRITE_GAP, relative(request_accept[lone], written, "W"),
                          relative(request_first[lone], written, "W"), expected - written));
    if (failures != failures_before) $display("left table: %0d failures", failures - failures_before);

    return_home();
  endtask

  // CASE 4, A RESET DURING THE HOLD OF A RE-TIME
  // A WR to bank 0 in cycle T under PAM3 normal and a re-time to NRZ normal from T+1, whose
  // tWTR_L holds a RD on the channel far beyond the release of a reset asserted once pm_ack
  // has fallen. rst_n stays low for the shortest time that the tables in use allow. A RD offered
  // during the reset is accepted at the release and is timed as on an idle channel, against
  // the reset table of NRZ normal.
  localparam int RESET_LEAST = 64;
  localparam int HOLD_MARGIN = 100;  // hold left at the release

  function automatic int longest_rule(int mode);
    return larger(table_value[mode][TRC], table_value[mode][WL] + BL + table_value[mode][TWR]);
  endfunction

  task automatic reset_case(int channel, int pam3_latency, int nrz_turnaround);
    string name;
    int row;
    int write;
    int read;
    int write_cycle;
    int raised;
    int hold_end;
    int low_cycles;
    int low_from;
    int released;
    int pre_wait;
    int expected_pre;
    int expected_act;
    int expected_read;
    int failures_before;
    name = $sformatf("PAM3 WL %0d, NRZ tWTR_L %0d", pam3_latency, nrz_turnaround);
    failures_before = failures;
    set_table(PAM3_NORMAL, WL, pam3_latency);
    set_table(NRZ_NORMAL, TWTR_L, nrz_turnaround);
    row = next_row;
    next_row += 4;
    open_row(channel, 0, row);
    write = new_request(1'b1, channel, 0, row, 3);
    read = new_request(1'b0, channel, 0, row, 4);

    send(request_packet(write));
    wait_issued(write);
    write_cycle = request_issue[write];
    raise_change(NRZ_NORMAL, raised);
    answer_change(raised);
    expect_kind(name, RETIME, raised);
    hold_end = rd_hold[channel];

    // Reset
    low_cycles = larger(RESET_LEAST, larger(longest_rule(PAM3_NORMAL), longest_rule(NRZ_NORMAL)));
    rst_n = 1'b0;
    low_from = cycle + 1;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
    send(request_packet(read));
    released = release_edge + 2;
    if (reset_edge != NONE || low_from + low_cycles != release_edge)
      fail($sformatf("bench error, %s: rst_n low from %0d, released in %0d", name, low_from, release_edge));
    if (hold_end < released + HOLD_MARGIN)
      fail($sformatf("bench error, %s: the RD hold ends in %0d, release in %0d", name, hold_end, released));
    wait_free(read, read);
    wait_quiet();
    check_request(write);
    check_request(read);

    // The bank is open with an unknown row at the release, so the read takes a PRE, an ACT and
    // its RD, each at the first cycle that the reset table allows.
    pre_wait = larger(current(TRAS), larger(current(TRTP), current(WL) + BL + current(TWR)));
    expected_pre = larger(request_accept[read] + REQUEST_PATH, released + pre_wait);
    expected_act = larger(expected_pre + current(TRP), released + current(TRC));
    expected_read = expected_act + current(TRCD);
    if (request_accept[read] != released)
      fail($sformatf("%s: read accepted in %0d, the release is %0d", name, request_accept[read], released));
    if (request_first[read] != expected_pre || request_pre[read] != expected_pre)
      fail($sformatf("%s: first command of the read in %0d (PRE %0d), expected the PRE in %0d", name,
                     request_first[read], request_pre[read], expected_pre));
    if (request_act[read] != expected_act)
      fail($sformatf("%s: ACT of the read in %0d, expected %0d", name, request_act[read], expected_act));
    if (request_issue[read] != expected_read)
      fail($sformatf("%s: RD in %0d, expected %0d (the hold from before the reset ran to %0d)", name,
                     request_issue[read], expected_read, hold_end));

    $display("reset, %s: WR T=%0d; re-time pm_ack T+%0d, RD held to T+%0d; rst_n low from T+%0d for %0d cycles, release R=%0d; read accepted %s, PRE %s, ACT %s, RD %s (expected R+%0d, R+%0d, R+%0d)",
             name, write_cycle, change_ack - write_cycle, hold_end - write_cycle, low_from - write_cycle, low_cycles,
             released, relative(request_accept[read], released, "R"), relative(request_pre[read], released, "R"),
             relative(request_act[read], released, "R"), relative(request_issue[read], released, "R"),
             expected_pre - released, expected_act - released, expected_read - released);
    add_text(4, $sformatf("%s: reset %0d cycles, RD hold to R+%0d; read accepted %s, first command %s, RD %s (expected R+0, R+%0d, R+%0d)",
                          name, low_cycles, hold_end - released, relative(request_accept[read], released, "R"),
                          relative(request_first[read], released, "R"), relative(request_issue[read], released, "R"),
                          expected_pre - released, expected_read - released));
    if (failures != failures_before) $display("reset, %s: %0d failures", name, failures - failures_before);

    return_home();
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("idle_rule=%s", idle_rule));
    if (idle_rule != "recovery" && idle_rule != "data")
      fail($sformatf("bench error, +idle_rule=%s is neither recovery nor data", idle_rule));
    wait_cycles(70);
    rst_n = 1'b1;
    wait_cycles(90);

    case_now = 1;
    recovery_case(0, 24, 30, 1'b1);
    recovery_case(1, 24, 30, 1'b0);
    recovery_case(2, 60, 100, 1'b1);
    recovery_case(3, 60, 100, 1'b0);
    $display("case 1: %s %s", case_text[1], verdict(1));
    case_done[1] = 1'b1;

    case_now = 2;
    turnaround_case("2a", 1, 2, 30, 8, 20, PAM3_NORMAL, 1'b1);
    turnaround_case("2a'", 2, 1, 120, 60, 40, PAM3_NORMAL, 1'b1);
    turnaround_case("2b", 3, 3, 30, 8, 60, NRZ_LOW, 1'b0);
    $display("case 2: %s %s", case_text[2], verdict(2));
    case_done[2] = 1'b1;

    case_now = 3;
    left_table_case(2, 0);
    $display("case 3: %s %s", case_text[3], verdict(3));
    case_done[3] = 1'b1;

    case_now = 4;
    for (int channel = 0; channel < 4; channel++) reset_case(channel, 30, 240);
    $display("case 4: %s %s", case_text[4], verdict(4));
    case_done[4] = 1'b1;

    case_now = 0;
    finish_run();
  end

endmodule
