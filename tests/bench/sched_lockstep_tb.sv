module sched_lockstep_tb;

  // RUN LIMITS
  localparam int NONE = -1;
  localparam int STALL_LIMIT = 10000;
  localparam int END_LIMIT = 12000;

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
  localparam int BL = 4;

  // PACKET OPS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // CLOCK AND INPUTS
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [95:0] req_data = '0;
  logic pm_req = 1'b0;
  logic [1:0] pm_mode = 2'd0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // SPEED GRADE
  logic req_ready;
  logic [3:0][39:0] dfi_cmd;
  logic [3:0] ntc_valid;
  logic [3:0][15:0] ntc_data;
  logic pm_ack;
  logic pm_idle;
  logic [15:0] scan_out;

  sched dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .dfi0_cmd(dfi_cmd[0]),
    .dfi1_cmd(dfi_cmd[1]),
    .dfi2_cmd(dfi_cmd[2]),
    .dfi3_cmd(dfi_cmd[3]),
    .ntc0_valid(ntc_valid[0]),
    .ntc1_valid(ntc_valid[1]),
    .ntc2_valid(ntc_valid[2]),
    .ntc3_valid(ntc_valid[3]),
    .ntc0_data(ntc_data[0]),
    .ntc1_data(ntc_data[1]),
    .ntc2_data(ntc_data[2]),
    .ntc3_data(ntc_data[3]),
    .pm_req(pm_req),
    .pm_mode(pm_mode),
    .pm_ack(pm_ack),
    .pm_idle(pm_idle),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ECO REFERENCE
  logic eco_req_ready;
  logic [3:0][39:0] eco_dfi_cmd;
  logic [3:0] eco_ntc_valid;
  logic [3:0][15:0] eco_ntc_data;
  logic eco_pm_ack;
  logic eco_pm_idle;
  logic [15:0] eco_scan_out;

  eco_sched reference (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(eco_req_ready),
    .req_data(req_data),
    .dfi0_cmd(eco_dfi_cmd[0]),
    .dfi1_cmd(eco_dfi_cmd[1]),
    .dfi2_cmd(eco_dfi_cmd[2]),
    .dfi3_cmd(eco_dfi_cmd[3]),
    .ntc0_valid(eco_ntc_valid[0]),
    .ntc1_valid(eco_ntc_valid[1]),
    .ntc2_valid(eco_ntc_valid[2]),
    .ntc3_valid(eco_ntc_valid[3]),
    .ntc0_data(eco_ntc_data[0]),
    .ntc1_data(eco_ntc_data[1]),
    .ntc2_data(eco_ntc_data[2]),
    .ntc3_data(eco_ntc_data[3]),
    .pm_req(pm_req),
    .pm_mode(pm_mode),
    .pm_ack(eco_pm_ack),
    .pm_idle(eco_pm_idle),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(eco_scan_out)
  );

  // RUN STATE
  int seed = 1;
  int run_cycles = 20000;
  int cycle = 0;
  int release_edge = NONE;
  bit compare_on = 1'b0;
  int mismatches = 0;
  bit [15:0] port_reported = '0;
  int first_mismatch = NONE;

  int packets = 0;
  int reads = 0;
  int writes = 0;
  int configs = 0;
  int reserved = 0;
  int resets = 0;
  int refresh_holds = 0;
  int drains = 0;
  int retimes = 0;
  int next_id = 0;
  int write_share = 35;

  bit reset_wanted = 1'b0;
  bit manager_parked = 1'b0;
  bit stopping = 1'b0;
  int active_state = 0;

  int refill_count [16];
  int pair_count [16];
  int high_count [16];
  int site_pairs;
  int site_highs;

  int table_value [4][16];
  logic [14:0] row_pool [4][16][4];
  logic [5:0] column_pool [4];

  task automatic finish_run();
    int refill_total;
    int pair_total;
    int high_total;
    refill_total = 0;
    pair_total = 0;
    high_total = 0;
    for (int queue = 0; queue < 16; queue++) begin
      refill_total += refill_count[queue];
      pair_total += pair_count[queue];
      high_total += high_count[queue];
    end
    $display("seed %0d: %0d cycles, %0d packets (%0d reads, %0d writes, %0d configuration, %0d reserved)", seed, cycle,
             packets, reads, writes, configs, reserved);
    $display("seed %0d: %0d refresh holds, %0d drains, %0d re-times, %0d resets after the first", seed, refresh_holds,
             drains, retimes, resets);
    $display("seed %0d: %0d refills, %0d against an open row that differs in row bit 12 only (%0d on channel 1 group 0 bank 1)",
             seed, refill_total, pair_total, site_pairs);
    $display("seed %0d: %0d refills that hit an open row with bit 12 set (%0d on channel 1 group 0 bank 1)", seed,
             high_total, site_highs);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("seed %0d: first mismatch in cycle %0d", seed, first_mismatch);
      $display("BENCH FAIL: %0d mismatches", mismatches);
    end
    $finish;
  endtask

  // PORT COMPARE
  task automatic compare(int port, string name, logic [39:0] grade, logic [39:0] eco);
    if (grade !== eco || $isunknown(grade) || $isunknown(eco)) begin
      mismatches++;
      if (first_mismatch == NONE) first_mismatch = cycle;
      if (!port_reported[port]) begin
        port_reported[port] = 1'b1;
        $error("cycle %0d: %s is %0h on sched and %0h on eco_sched", cycle, name, grade, eco);
      end
    end
  endtask

  // Outputs are read at the rising edge, before either copy updates them, so the values
  // are those of the cycle that the edge ends.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (release_edge == NONE && rst_n) release_edge = cycle;
    if (release_edge != NONE && cycle == release_edge + 2) compare_on = 1'b1;
    if (compare_on) begin
      compare(0, "req_ready", 40'(req_ready), 40'(eco_req_ready));
      for (int channel = 0; channel < 4; channel++) begin
        compare(1 + channel, $sformatf("dfi%0d_cmd", channel), dfi_cmd[channel], eco_dfi_cmd[channel]);
        compare(5 + channel, $sformatf("ntc%0d_valid", channel), 40'(ntc_valid[channel]), 40'(eco_ntc_valid[channel]));
        compare(9 + channel, $sformatf("ntc%0d_data", channel), 40'(ntc_data[channel]), 40'(eco_ntc_data[channel]));
      end
      compare(13, "pm_ack", 40'(pm_ack), 40'(eco_pm_ack));
      compare(14, "pm_idle", 40'(pm_idle), 40'(eco_pm_idle));
      compare(15, "scan_out", 40'(scan_out), 40'(eco_scan_out));
    end
    if (cycle > run_cycles + END_LIMIT) begin
      $error("cycle %0d: watchdog, the run does not end", cycle);
      mismatches++;
      finish_run();
    end
  end

  // REFILL COUNTS
  // Entries that the ECO copy refills from a queue SRAM, against the open row of their bank.
  // Entry layout, low bits first: bank [1:0], row [16:2].
  for (genvar c = 0; c < 4; c++) begin : g_probe
    for (genvar g = 0; g < 4; g++) begin : g_group
      int refills = 0;
      int pairs = 0;
      int highs = 0;
      int focus_pairs = 0;
      int focus_highs = 0;

      always @(posedge clk) begin
        logic [45:0] entry;
        int bank;
        bit live;
        logic [14:0] open_row;
        if (compare_on && reference.u_chan[c].u_channel.u_queue[g].u_queue.refill) begin
          entry = reference.u_chan[c].u_channel.u_queue[g].u_queue.ins_entry;
          bank = g * 4 + int'(entry[1:0]);
          live = reference.u_chan[c].u_channel.bank_open[bank] && reference.u_chan[c].u_channel.bank_known[bank];
          open_row = reference.u_chan[c].u_channel.bank_row[bank];
          refills++;
          if (live && (open_row ^ entry[16:2]) == 15'h1000) begin
            pairs++;
            if (c == 1 && bank == 1) focus_pairs++;
          end
          if (live && open_row == entry[16:2] && open_row[12]) begin
            highs++;
            if (c == 1 && bank == 1) focus_highs++;
          end
        end
      end

      assign refill_count[c*4 + g] = refills;
      assign pair_count[c*4 + g] = pairs;
      assign high_count[c*4 + g] = highs;
      if (c == 1 && g == 0) begin : g_focus
        assign site_pairs = focus_pairs;
        assign site_highs = focus_highs;
      end
    end
  end

  // TIMING TABLES
  // The bench's copy of the four tables, in port order, so that every write keeps its table legal.
  function automatic int least_value(int index);
    if (index == TCCD_S || index == TCCD_L) return 4;
    if (index == RL || index == WL) return 8;
    return 2;
  endfunction

  // Upper bounds keep tRC and WL + BL + tWR of every table within the 64-cycle reset.
  function automatic int most_value(int index);
    case (index)
      TRAS: return 36;
      TRC: return 50;
      TFAW: return 24;
      TWTR_L: return 10;
      TRTW: return 24;
      RL: return 20;
      TRCD, TRP, TWR, WL: return 16;
      default: return 8;
    endcase
  endfunction

  task automatic reset_tables();
    table_value[0] = '{12, 12, 28, 40, 4, 6, 16, 4, 6, 4, 8, 12, 4, 12, 16, 10};
    table_value[1] = '{14, 14, 32, 46, 4, 6, 20, 4, 6, 5, 9, 14, 5, 14, 20, 12};
    table_value[2] = '{10, 10, 24, 34, 4, 5, 16, 4, 5, 3, 6, 10, 4, 10, 12, 8};
    table_value[3] = '{12, 12, 28, 40, 4, 6, 20, 4, 6, 4, 8, 12, 5, 12, 16, 10};
  endtask

  function automatic bit legal(int state, int index, int value);
    int trial [16];
    for (int other = 0; other < 16; other++) trial[other] = table_value[state][other];
    trial[index] = value;
    if (trial[TRAS] < trial[TRCD]) return 1'b0;
    if (trial[TRTW] <= trial[RL] + BL - trial[WL]) return 1'b0;
    if (trial[TRRD_L] < trial[TRRD_S]) return 1'b0;
    if (trial[TCCD_L] < trial[TCCD_S]) return 1'b0;
    if (trial[TWTR_L] < trial[TWTR_S]) return 1'b0;
    return 1'b1;
  endfunction

  // PACKETS
  // Ignored bits are random in every packet, and req_data is random while req_valid is 0.
  function automatic logic [95:0] noise();
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic logic [95:0] request_packet(int channel, int group, int bank);
    logic [95:0] packet;
    packet = noise();
    packet[95:94] = ($urandom_range(99, 0) < write_share) ? OP_WRITE : OP_READ;
    packet[93:82] = 12'(next_id);
    packet[81:80] = 2'($urandom_range(3, 0));
    packet[6:5] = 2'(channel);
    packet[8:7] = 2'(group);
    packet[14:9] = column_pool[$urandom_range(3, 0)];
    packet[16:15] = 2'(bank);
    packet[31:17] = row_pool[channel][group*4 + bank][$urandom_range(3, 0)];
    next_id = (next_id + 1) % 4096;
    return packet;
  endfunction

  function automatic logic [95:0] config_packet(int address, int value);
    logic [95:0] packet;
    packet = noise();
    packet[95:94] = OP_CONFIG;
    packet[14:8] = 7'(address);
    packet[7:0] = 8'(value);
    return packet;
  endfunction

  task automatic send(logic [95:0] packet);
    int waited;
    waited = 0;
    req_valid = 1'b1;
    req_data = packet;
    while (!req_ready) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        $error("cycle %0d: request port stalled for %0d cycles", cycle, waited);
        mismatches++;
        finish_run();
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
    req_data = noise();
    packets++;
    case (packet[95:94])
      OP_READ: reads++;
      OP_WRITE: writes++;
      OP_CONFIG: configs++;
      default: reserved++;
    endcase
  endtask

  task automatic pause(int count);
    repeat (count) begin
      @(negedge clk);
      req_data = noise();
      scan_in = 16'($urandom);
    end
  endtask

  task automatic gap(int back_to_back);
    if ($urandom_range(99, 0) >= back_to_back) pause($urandom_range(4, 1));
  endtask

  // Half of the single writes change a row rule, most often tRTP.
  function automatic int pick_index();
    if ($urandom_range(1, 0) == 1) return $urandom_range(15, 0);
    case ($urandom_range(7, 0))
      0: return TRCD;
      1: return TRAS;
      2: return TRP;
      3: return TWR;
      default: return TRTP;
    endcase
  endfunction

  // Half of the timing writes go to the active table, which the decoder holds until the block drains.
  task automatic send_config();
    int kind;
    int state;
    int index;
    int value;
    int stored;
    kind = $urandom_range(99, 0);
    if (kind < 70) begin
      state = ($urandom_range(1, 0) == 1) ? active_state : $urandom_range(3, 0);
      for (int attempt = 0; attempt < 8; attempt++) begin
        index = pick_index();
        if ($urandom_range(1, 0) == 1) value = $urandom_range(least_value(index) + 2, least_value(index) - 1);
        else value = $urandom_range(most_value(index), least_value(index) - 1);
        stored = (value < least_value(index)) ? least_value(index) : value;
        if (legal(state, index, stored)) break;
        value = table_value[state][index];
        stored = value;
      end
      table_value[state][index] = stored;
      send(config_packet(state * 16 + index, value));
    end else if (kind < 92) begin
      case ($urandom_range(6, 0))
        0: value = 0;
        1: value = $urandom_range(4, 1);
        2: value = $urandom_range(16, 5);
        3: value = 64;
        4: value = 128;
        default: value = 255;
      endcase
      send(config_packet('h40 + $urandom_range(3, 0), value));
    end else begin
      send(config_packet($urandom_range('h7f, 'h44), $urandom_range(255, 0)));
    end
  endtask

  // New row rules for one table, written in an order that keeps the table legal after every write.
  // The short set lets a PRE become ready in the cycle that a refill from the SRAM arrives.
  task automatic table_phase();
    int state;
    int wanted [16];
    bit progress;
    state = ($urandom_range(99, 0) < 60) ? active_state : $urandom_range(3, 0);
    for (int index = 0; index < 16; index++) wanted[index] = table_value[state][index];
    if ($urandom_range(99, 0) < 65) begin
      wanted[TRCD] = $urandom_range(6, 2);
      wanted[TRAS] = wanted[TRCD] + $urandom_range(8, 0);
      wanted[TRTP] = $urandom_range(3, 2);
      wanted[TRP] = $urandom_range(8, 2);
      wanted[TWR] = $urandom_range(6, 2);
    end else begin
      wanted[TRCD] = $urandom_range(16, 2);
      wanted[TRAS] = $urandom_range(most_value(TRAS), wanted[TRCD]);
      wanted[TRTP] = $urandom_range(8, 2);
      wanted[TRP] = $urandom_range(16, 2);
      wanted[TWR] = $urandom_range(16, 2);
    end
    do begin
      progress = 1'b0;
      for (int index = 0; index < 16; index++)
        if (wanted[index] != table_value[state][index] && legal(state, index, wanted[index])) begin
          table_value[state][index] = wanted[index];
          send(config_packet(state * 16 + index, wanted[index]));
          progress = 1'b1;
        end
    end while (progress);
  endtask

  task automatic send_other(int config_share);
    int roll;
    roll = $urandom_range(999, 0);
    if (roll < config_share) send_config();
    else if (roll < config_share + 5) send(noise() | {OP_RESERVED, 94'd0});
  endtask

  // PHASES
  task automatic spread_phase(int count);
    for (int index = 0; index < count; index++) begin
      send_other(20);
      send(request_packet($urandom_range(3, 0), $urandom_range(3, 0), $urandom_range(3, 0)));
      gap(50);
    end
  endtask

  // Most requests go to one bank, so its queue fills past the window and refills from the SRAM
  // while the bank holds one of the rows of its pool.
  task automatic deep_phase(int channel, int group, int bank, int count);
    write_share = $urandom_range(30, 5);
    for (int index = 0; index < count; index++) begin
      send_other(10);
      if ($urandom_range(99, 0) < 80) send(request_packet(channel, group, bank));
      else if ($urandom_range(99, 0) < 70) send(request_packet(channel, group, $urandom_range(3, 0)));
      else send(request_packet($urandom_range(3, 0), $urandom_range(3, 0), $urandom_range(3, 0)));
      gap(85);
    end
  endtask

  task automatic wide_phase(int count);
    int channel;
    for (int index = 0; index < count; index++) begin
      channel = index % 4;
      send_other(10);
      send(request_packet(channel, $urandom_range(1, 0), $urandom_range(3, 0)));
    end
  endtask

  // MID-RUN RESET
  task automatic reset_block();
    reset_wanted = 1'b1;
    while (!manager_parked) pause(1);
    rst_n = 1'b0;
    pause($urandom_range(100, 70));
    rst_n = 1'b1;
    reset_tables();
    active_state = int'(pm_mode);
    resets++;
    reset_wanted = 1'b0;
    pause(2);
    table_phase();
  endtask

  // SEQUENCE
  initial begin
    int reset_at;
    int roll;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($urandom(seed));
    reset_tables();
    for (int channel = 0; channel < 4; channel++)
      for (int bank = 0; bank < 16; bank++) begin
        row_pool[channel][bank][0] = 15'($urandom) & 15'h6fff;
        row_pool[channel][bank][1] = row_pool[channel][bank][0] | 15'h1000;
        row_pool[channel][bank][2] = 15'($urandom) & 15'h6fff;
        row_pool[channel][bank][3] = row_pool[channel][bank][2] | 15'h1000;
      end
    for (int index = 0; index < 4; index++) column_pool[index] = 6'($urandom);
    reset_at = $urandom_range(run_cycles * 6 / 10, run_cycles * 4 / 10);
    req_data = noise();

    pause(80);
    rst_n = 1'b1;
    active_state = int'(pm_mode);
    pause(4);
    table_phase();

    while (cycle < run_cycles) begin
      if (resets == 0 && cycle >= reset_at) reset_block();
      roll = $urandom_range(99, 0);
      write_share = $urandom_range(60, 20);
      if (roll < 25) spread_phase($urandom_range(60, 20));
      else if (roll < 45) deep_phase($urandom_range(3, 0), $urandom_range(3, 0), $urandom_range(3, 0), $urandom_range(40, 10));
      else if (roll < 70) deep_phase(1, 0, 1, $urandom_range(40, 10));
      else if (roll < 82) wide_phase($urandom_range(48, 16));
      else if (roll < 90) table_phase();
      else pause($urandom_range(200, 20));
    end

    // Drain
    stopping = 1'b1;
    while (pm_req || pm_ack || !pm_idle) pause(1);
    pause(40);
    finish_run();
  end

  // POWER MANAGER
  task automatic handshake();
    int waited;
    waited = 0;
    while (!pm_ack) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        $error("cycle %0d: pm_ack did not rise within %0d cycles", cycle, waited);
        mismatches++;
        finish_run();
      end
    end
    repeat ($urandom_range(24, 0)) @(negedge clk);
    pm_req = 1'b0;
    while (pm_ack) @(negedge clk);
    active_state = int'(pm_mode);
  endtask

  task automatic count_change(logic [1:0] mode);
    if (int'(mode) == active_state) refresh_holds++;
    else if (mode[0] != active_state[0]) drains++;
    else retimes++;
  endtask

  initial begin
    int wait_left;
    int manager_seed;
    logic [1:0] mode;
    manager_seed = 1;
    void'($value$plusargs("seed=%d", manager_seed));
    void'($urandom(manager_seed * 7 + 3));
    pm_mode = 2'($urandom_range(3, 0));
    while (!compare_on) @(negedge clk);

    forever begin
      wait_left = $urandom_range(1500, 300);
      while (wait_left > 0 && !reset_wanted) begin
        @(negedge clk);
        wait_left--;
      end
      while (stopping) @(negedge clk);

      // A request raised while rst_n is low is served at the release.
      if (reset_wanted) begin
        manager_parked = 1'b1;
        pm_mode = 2'($urandom_range(3, 0));
        while (rst_n) @(negedge clk);
        mode = pm_mode;
        if ($urandom_range(1, 0) == 1) begin
          repeat ($urandom_range(40, 10)) @(negedge clk);
          pm_req = 1'b1;
        end
        while (reset_wanted) @(negedge clk);
        manager_parked = 1'b0;
        if (pm_req) begin
          count_change(mode);
          handshake();
        end
      end else begin
        mode = 2'($urandom_range(3, 0));
        count_change(mode);
        pm_mode = mode;
        @(negedge clk);
        pm_req = 1'b1;
        handshake();
      end
    end
  end

endmodule
