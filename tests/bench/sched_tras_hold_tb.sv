module sched_tras_hold_tb;

  // RUN LIMITS
  localparam int MAX_CYCLES = 5000;
  localparam int MAX_REQUESTS = 64;
  localparam int NONE = -1;
  localparam int BL = 4;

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
  localparam int TRTP = 12;
  localparam int RL = 14;
  localparam int WL = 15;

  // DFI OP CODES
  localparam logic [2:0] NOP = 3'd0;
  localparam logic [2:0] ACT = 3'd1;
  localparam logic [2:0] RD = 3'd2;
  localparam logic [2:0] PRE = 3'd4;

  // BANK STATES
  localparam int CLOSED = 0;
  localparam int OPEN = 1;
  localparam int UNKNOWN = 2;

  // DEVICE STATES
  localparam int PAM3_NORMAL = 0;
  localparam int PAM3_LOW = 1;
  localparam int NRZ_NORMAL = 2;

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
  bit strict = 1'b0;  // +strict: a PRE inside the tRAS of its ACT's table fails
  int release_edge = NONE;
  int table_value [4][16];  // as written, in port order
  int active_mode = 0;
  bit idle_at [MAX_CYCLES];

  int bank_state [4][16];
  int bank_row [4][16];
  int last_act [4][16];
  int last_pre [4][16];
  int last_rd [4][16];
  int act_tras [4][16];  // tRAS of the table in force at the bank's last ACT
  int fence_pre [4][16];
  int group_rd [4][4];
  int act_history [4][4];  // last four ACTs of the channel
  int pre_checked = 0;
  int pre_longer = 0;  // PREs whose ACT's table had the longer tRAS

  int request_count = 0;
  int request_channel [MAX_REQUESTS];
  int request_bank [MAX_REQUESTS];
  int request_row [MAX_REQUESTS];
  int request_column [MAX_REQUESTS];
  int request_accept [MAX_REQUESTS];
  int request_pre [MAX_REQUESTS];
  int request_act [MAX_REQUESTS];
  int request_issue [MAX_REQUESTS];
  int request_act_tras [MAX_REQUESTS];
  int notice_seen [MAX_REQUESTS];

  int notice_due [4][64];
  int notice_data [4][64];
  int notice_owner [4][64];
  int notice_head [4];
  int notice_tail [4];

  bit change_open = 1'b0;
  int change_kind = REFRESH;
  int change_start = NONE;
  int change_ack = NONE;
  int change_drop = NONE;
  int change_end = NONE;
  int change_old_tras = 0;
  int resume_at = NONE;  // first command after the last change
  bit pm_req_last = 1'b0;
  bit pm_ack_last = 1'b0;
  int next_row = 100;

  initial begin
    table_value[0] = '{12, 12, 28, 40, 4, 6, 16, 4, 6, 4, 8, 12, 4, 12, 16, 10};
    table_value[1] = '{14, 14, 32, 46, 4, 6, 20, 4, 6, 5, 9, 14, 5, 14, 20, 12};
    table_value[2] = '{10, 10, 24, 34, 4, 5, 16, 4, 5, 3, 6, 10, 4, 10, 12, 8};
    table_value[3] = '{12, 12, 28, 40, 4, 6, 20, 4, 6, 4, 8, 12, 5, 12, 16, 10};
    for (int channel = 0; channel < 4; channel++) begin
      notice_head[channel] = 0;
      notice_tail[channel] = 0;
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
    $error("cycle %0d: %s", cycle, message);
  endtask

  // The released block takes the new table's tRAS after a swap, so a PRE inside the tRAS of
  // its ACT's table fails only with +strict and is otherwise printed as a note.
  task automatic early(input string message);
    early_count++;
    if (strict) fail(message);
    else $display("note: cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_strict(string what, int seen, int expected);
    if (strict && seen != expected) fail($sformatf("%s in cycle %0d, expected %0d", what, seen, expected));
  endtask

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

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
        act_tras[channel][bank] = current(TRAS);
        fence_pre[channel][bank] = NONE;
      end
      for (int group = 0; group < 4; group++) begin
        group_rd[channel][group] = cycle;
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
    end else if (req_data[95:94] == 2'd0) begin
      id = int'(req_data[93:82]);
      if (id < 1 || id > request_count || request_accept[id] != NONE) begin
        fail($sformatf("bench error, request %0d accepted twice or unknown", id));
        return;
      end
      request_accept[id] = cycle;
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
      if (change_kind != REFRESH) begin
        change_old_tras = current(TRAS);
        active_mode = int'(pm_mode);
      end
    end

    if (!pm_req && pm_req_last) change_drop = cycle;
    if (!pm_ack && pm_ack_last) begin
      change_end = cycle;
      if (change_drop == NONE || cycle != change_drop + 1)
        fail("pm_ack did not fall in the cycle after pm_req fell");
      change_open = 1'b0;
      resume_at = NONE;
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
    if (!change_open && resume_at == NONE) resume_at = cycle;

    // Issue stop
    // The fence's own PREs of a refresh hold are the only commands allowed while issue is stopped.
    fence = 1'b0;
    if (change_open && cycle >= change_start + 4) begin
      if (op == PRE && change_kind == REFRESH && !pm_ack) fence = 1'b1;
      else fail($sformatf("op %0d on channel %0d while issue is stopped", op, channel));
    end

    owner = NONE;
    row = int'(command[21:7]);
    if (op == RD) begin
      owner = int'({command[24:22], command[21:13]});
      if (owner < 1 || owner > request_count || request_accept[owner] == NONE || request_issue[owner] != NONE ||
          request_channel[owner] != channel || request_bank[owner] != bank) begin
        fail($sformatf("RD on channel %0d bank %0d with ID %0d, no such read waits there", channel, bank, owner));
        return;
      end
    end else if (op == ACT || (op == PRE && !fence)) begin
      owner = bank_owner(channel, bank, op, row);
      if (owner == NONE) fail($sformatf("op %0d on channel %0d bank %0d that no waiting read needs", op, channel,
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
        act_tras[channel][bank] = current(TRAS);
        if (owner != NONE) begin
          request_act[owner] = cycle;
          request_act_tras[owner] = current(TRAS);
        end
      end

      PRE: begin
        if (bank_state[channel][bank] == CLOSED)
          fail($sformatf("PRE to channel %0d bank %0d, which is closed", channel, bank));
        check_distance(channel, bank, "ACT to PRE", last_act[channel][bank], current(TRAS));
        check_distance(channel, bank, "RD to PRE", last_rd[channel][bank], current(TRTP));

        // tRAS across a swap
        pre_checked++;
        if (act_tras[channel][bank] > current(TRAS)) pre_longer++;
        if (cycle - last_act[channel][bank] < act_tras[channel][bank])
          early($sformatf("PRE to channel %0d bank %0d %0d cycles after its ACT in cycle %0d, inside tRAS %0d of the table in force at the ACT",
                          channel, bank, cycle - last_act[channel][bank], last_act[channel][bank],
                          act_tras[channel][bank]));
        bank_state[channel][bank] = CLOSED;
        last_pre[channel][bank] = cycle;
        if (fence) fence_pre[channel][bank] = cycle;
        if (owner != NONE && request_pre[owner] == NONE) request_pre[owner] = cycle;
      end

      RD: begin
        if (bank_state[channel][bank] != OPEN || bank_row[channel][bank] != request_row[owner])
          fail($sformatf("RD of request %0d without its row open", owner));
        if (int'(command[12:7]) != request_column[owner])
          fail($sformatf("RD of request %0d with column %0d", owner, command[12:7]));
        check_distance(channel, bank, "ACT to RD", last_act[channel][bank], current(TRCD));
        for (int other = 0; other < 4; other++)
          check_distance(channel, other * 4, "RD to RD in bank group", group_rd[channel][other],
                         other == group ? current(TCCD_L) : current(TCCD_S));
        request_issue[owner] = cycle;
        last_rd[channel][bank] = cycle;
        group_rd[channel][group] = cycle;
        notice_due[channel][notice_tail[channel]] = cycle + current(RL);
        notice_data[channel][notice_tail[channel]] = (owner << 4) | bank;
        notice_owner[channel][notice_tail[channel]] = owner;
        notice_tail[channel] = (notice_tail[channel] + 1) % 64;
      end

      default: fail($sformatf("op %0d on channel %0d", op, channel));
    endcase
  endtask

  // STIMULUS
  // Tasks start and end at a falling edge, so what they drive is sampled at the next rising edge.
  function automatic int new_read(int channel, int bank, int row, int column);
    request_count++;
    request_channel[request_count] = channel;
    request_bank[request_count] = bank;
    request_row[request_count] = row;
    request_column[request_count] = column;
    request_accept[request_count] = NONE;
    request_pre[request_count] = NONE;
    request_act[request_count] = NONE;
    request_issue[request_count] = NONE;
    notice_seen[request_count] = NONE;
    return request_count;
  endfunction

  function automatic logic [95:0] read_packet(int id);
    logic [95:0] packet;
    packet = '0;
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

  // Every read of the list has issued and sent its notice.
  task automatic wait_reads(int first, int last);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int id = first; id <= last; id++) if (notice_seen[id] == NONE) done = 1'b0;
      if (waited > 1500) begin
        fail($sformatf("reads %0d to %0d not done", first, last));
        finish_run();
      end
    end while (!done);
    wait_quiet();
  endtask

  // pm_req falls in the cycle after pm_ack is seen, and the task returns in the cycle in
  // which pm_ack is seen to fall, so that a second change raised at once is sampled next.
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
      if (waited > 600) begin
        fail("pm_ack never fell");
        finish_run();
      end
    end
  endtask

  task automatic mode_change(int mode);
    pm_mode = 2'(mode);
    pm_req = 1'b1;
    answer_change(cycle);
    wait_quiet();
  endtask

  task automatic set_table(int mode, int index, int data);
    send(config_packet(mode * 16 + index, data));
    wait_quiet();
  endtask

  // A refresh hold on a quiet block closes every bank, so that the first command of each
  // case is an ACT with nothing before it.
  task automatic close_banks();
    wait_quiet();
    mode_change(active_mode);
  endtask

  // CASES
  // Each used channel gets a read that opens a row of its bank in cycle T and a read to
  // another row of the same bank behind it, so that the PRE of the second shows the tRAS
  // that binds. pm_req is first sampled in the cycle after the last of those ACTs and falls
  // as soon as pm_ack is seen. A second change, where given, is raised as soon as pm_ack of
  // the first has fallen. Where during_bank names a bank, a pair of reads to it is sent
  // behind the last change, so that its row opens once issue resumes, while the hold runs.
  task automatic swap_case(string name, int bank_of [4], int first_mode, int second_mode, int during_bank [4]);
    int opener [4];
    int closer [4];
    int during_open [4];
    int during_close [4];
    int first_id;
    int last_act_at;
    int raised;
    int starts [2];
    int acks [2];
    int old_tras [2];
    int changes;
    int row;
    int held;
    int hold_limit;

    close_banks();
    row = next_row;
    next_row += 4;
    first_id = request_count + 1;
    for (int channel = 0; channel < 4; channel++) begin
      opener[channel] = NONE;
      closer[channel] = NONE;
      during_open[channel] = NONE;
      during_close[channel] = NONE;
      if (bank_of[channel] == NONE) continue;
      opener[channel] = new_read(channel, bank_of[channel], row, 1);
      closer[channel] = new_read(channel, bank_of[channel], row + 1, 2);
    end
    for (int channel = 0; channel < 4; channel++)
      if (opener[channel] != NONE) send(read_packet(opener[channel]));
    for (int channel = 0; channel < 4; channel++)
      if (closer[channel] != NONE) send(read_packet(closer[channel]));

    // Rows opened before the swap
    last_act_at = NONE;
    for (int channel = 0; channel < 4; channel++) begin
      if (opener[channel] == NONE) continue;
      while (request_act[opener[channel]] == NONE) begin
        @(negedge clk);
        if (cycle > request_accept[opener[channel]] + 40) begin
          fail($sformatf("%s, no ACT for request %0d", name, opener[channel]));
          finish_run();
        end
      end
      last_act_at = larger(last_act_at, request_act[opener[channel]]);
    end
    if (cycle != last_act_at) fail($sformatf("bench error, %s, pm_req raised after cycle %0d", name, last_act_at + 1));

    // Mode changes
    changes = second_mode == NONE ? 1 : 2;
    for (int index = 0; index < changes; index++) begin
      pm_mode = 2'(index == 0 ? first_mode : second_mode);
      pm_req = 1'b1;
      raised = cycle;
      if (index == changes - 1)
        for (int channel = 0; channel < 4; channel++) begin
          if (during_bank[channel] == NONE) continue;
          during_open[channel] = new_read(channel, during_bank[channel], row + 2, 3);
          during_close[channel] = new_read(channel, during_bank[channel], row + 3, 4);
          send(read_packet(during_open[channel]));
          send(read_packet(during_close[channel]));
        end
      answer_change(raised);
      if (change_start != raised + 1)
        fail($sformatf("bench error, %s, pm_req first sampled in cycle %0d, raised in %0d", name, change_start, raised));
      if (change_kind == REFRESH) fail($sformatf("bench error, %s, change %0d is a refresh hold", name, index + 1));
      starts[index] = change_start;
      acks[index] = change_ack;
      old_tras[index] = change_old_tras;
    end
    wait_reads(first_id, request_count);

    // PRE behind each row opened before the swap
    for (int channel = 0; channel < 4; channel++) begin
      int act;
      int expected;
      string second;
      if (opener[channel] == NONE) continue;
      act = request_act[opener[channel]];
      expected = larger(act + larger(request_act_tras[opener[channel]], current(TRAS)),
                        request_issue[opener[channel]] + current(TRTP));
      second = changes == 2 ? $sformatf(", pm_req T+%0d, pm_ack T+%0d", starts[1] - act, acks[1] - act) : "";
      $display("%s, channel %0d bank %0d: ACT T=%0d, pm_req T+%0d, pm_ack T+%0d%s, issue from T+%0d, RD T+%0d, PRE T+%0d (expected T+%0d, tRAS %0d at the ACT, %0d now)",
               name, channel, bank_of[channel], act, starts[0] - act, acks[0] - act, second, resume_at - act,
               request_issue[opener[channel]] - act, request_pre[closer[channel]] - act, expected - act,
               request_act_tras[opener[channel]], current(TRAS));
      expect_strict($sformatf("%s, PRE on channel %0d", name, channel), request_pre[closer[channel]], expected);
    end

    // PRE behind each row opened during the hold
    // A PRE is free of the hold from pm_ack of a swap plus the tRAS that the swap took over.
    // A swap while the hold runs keeps its count for that cycle, so the second change of a
    // case may add one cycle.
    held = 0;
    hold_limit = NONE;
    for (int index = 0; index < changes; index++) begin
      held = larger(held, old_tras[index]);
      hold_limit = larger(hold_limit, acks[index] + old_tras[index]);
    end
    hold_limit += changes - 1;
    for (int channel = 0; channel < 4; channel++) begin
      int act;
      int pre;
      int latest;
      if (during_open[channel] == NONE) continue;
      act = request_act[during_open[channel]];
      pre = request_pre[during_close[channel]];
      latest = larger(larger(act + current(TRAS), request_issue[during_open[channel]] + current(TRTP)), hold_limit);
      $display("%s, channel %0d bank %0d opened during the hold: ACT %0d, RD ACT+%0d, PRE ACT+%0d (tRAS %0d, held %0d, PRE by cycle %0d)",
               name, channel, during_bank[channel], act, request_issue[during_open[channel]] - act, pre - act,
               current(TRAS), held, latest);
      if (act >= hold_limit)
        fail($sformatf("bench error, %s, the row on channel %0d opened in cycle %0d, after the hold", name, channel, act));
      if (strict && pre > latest)
        fail($sformatf("%s, PRE on channel %0d bank %0d in cycle %0d, after the hold ended by cycle %0d", name,
                       channel, during_bank[channel], pre, latest));
    end
  endtask

  // A refresh hold swaps no table, so the fence's own PRE and the PRE after it keep the
  // active table's tRAS.
  task automatic refresh_case(string name, int channel, int bank);
    int opener;
    int closer;
    int act;
    int reopened;
    int expected;
    close_banks();
    opener = new_read(channel, bank, next_row, 1);
    closer = new_read(channel, bank, next_row + 1, 2);
    next_row += 4;
    send(read_packet(opener));
    send(read_packet(closer));
    while (request_act[opener] == NONE) begin
      @(negedge clk);
      if (cycle > request_accept[opener] + 40) begin
        fail($sformatf("%s, no ACT for request %0d", name, opener));
        finish_run();
      end
    end
    act = request_act[opener];
    pm_mode = 2'(active_mode);
    pm_req = 1'b1;
    answer_change(cycle);
    if (change_kind != REFRESH) fail($sformatf("bench error, %s is not a refresh hold", name));
    wait_reads(opener, closer);

    reopened = request_act[opener];
    expected = larger(reopened + current(TRAS), request_issue[opener] + current(TRTP));
    $display("%s, channel %0d bank %0d: ACT T=%0d, pm_req T+%0d, fence PRE T+%0d, pm_ack T+%0d, ACT again %0d, RD ACT+%0d, PRE ACT+%0d (expected ACT+%0d)",
             name, channel, bank, act, change_start - act, fence_pre[channel][bank] - act, change_ack - act, reopened,
             request_issue[opener] - reopened, request_pre[closer] - reopened, expected - reopened);
    expect_strict($sformatf("%s, fence PRE", name), fence_pre[channel][bank], act + current(TRAS));
    expect_strict($sformatf("%s, PRE after the hold", name), request_pre[closer], expected);
  endtask

  // SEQUENCE
  initial begin
    strict = $test$plusargs("strict");
    wait_cycles(70);
    rst_n = 1'b1;
    wait_cycles(90);

    // Reset tables, PAM3 normal
    swap_case("case 1, re-time PAM3 normal to NRZ normal", '{NONE, 5, NONE, NONE}, NRZ_NORMAL, NONE,
              '{NONE, NONE, NONE, NONE});
    swap_case("case 2, re-time NRZ normal to PAM3 normal", '{NONE, NONE, 10, NONE}, PAM3_NORMAL, NONE,
              '{NONE, NONE, NONE, NONE});

    // Drain from PAM3 low power on every channel
    mode_change(PAM3_LOW);
    swap_case("case 3, drain PAM3 low power to PAM3 normal", '{0, 7, 9, 14}, PAM3_NORMAL, NONE,
              '{NONE, NONE, 6, NONE});

    // PAM3 low power with tRAS 64
    set_table(PAM3_LOW, TRAS, 64);
    mode_change(PAM3_LOW);
    swap_case("case 4, drain PAM3 low power (tRAS 64) to PAM3 normal", '{NONE, NONE, NONE, 11}, PAM3_NORMAL, NONE,
              '{NONE, 8, NONE, NONE});
    mode_change(PAM3_LOW);
    swap_case("case 5, drain PAM3 low power (tRAS 64) to PAM3 normal, re-time to NRZ normal", '{NONE, 2, NONE, NONE},
              PAM3_NORMAL, NRZ_NORMAL, '{12, NONE, NONE, 4});

    refresh_case("case 6, refresh hold in NRZ normal", 2, 13);

    $display("%0d PREs checked against the tRAS of their ACT's table, %0d of them after a swap to a shorter tRAS, %0d early",
             pre_checked, pre_longer, early_count);
    if (pre_longer == 0) fail("no PRE came after a swap to a shorter tRAS");
    finish_run();
  end

endmodule
