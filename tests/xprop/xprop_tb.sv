// Four-state run of sched from an unknown start that checks the control outputs after reset.
`timescale 1ns/1ps

module xprop_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int RESET_EDGES = 4;
  localparam int RUN_CYCLES = 400;
  localparam int WAIT_LIMIT = 600;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [95:0] req_data = '0;
  logic        pm_req = 1'b0;
  logic [1:0]  pm_mode = 2'd0;
  logic        pm_ack;
  logic        pm_idle;
  logic [15:0] scan_out;
  logic [39:0] dfi_cmd [4];
  logic [3:0]  ntc_valid;
  logic [15:0] ntc_data [4];

  sched dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .dfi0_cmd   (dfi_cmd[0]),
    .dfi1_cmd   (dfi_cmd[1]),
    .dfi2_cmd   (dfi_cmd[2]),
    .dfi3_cmd   (dfi_cmd[3]),
    .ntc0_valid (ntc_valid[0]),
    .ntc1_valid (ntc_valid[1]),
    .ntc2_valid (ntc_valid[2]),
    .ntc3_valid (ntc_valid[3]),
    .ntc0_data  (ntc_data[0]),
    .ntc1_data  (ntc_data[1]),
    .ntc2_data  (ntc_data[2]),
    .ntc3_data  (ntc_data[3]),
    .pm_req     (pm_req),
    .pm_mode    (pm_mode),
    .pm_ack     (pm_ack),
    .pm_idle    (pm_idle),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // CHECK
  // Outputs are read at the falling edge, where the values of the coming rising edge are settled.
  bit checking = 1'b0;
  int checked = 0;
  int unknown_cycles = 0;
  int column_commands = 0;
  int notices = 0;
  string first_unknown = "";
  bit start_unknown;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(req_ready)) names = {names, " req_ready"};
    if ($isunknown(pm_ack)) names = {names, " pm_ack"};
    if ($isunknown(pm_idle)) names = {names, " pm_idle"};
    for (int channel = 0; channel < 4; channel++) begin
      if ($isunknown(ntc_valid[channel])) names = {names, $sformatf(" ntc%0d_valid", channel)};
      if ($isunknown(dfi_cmd[channel])) names = {names, $sformatf(" dfi%0d_cmd=%h", channel, dfi_cmd[channel])};
    end
    return names;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      automatic string names = unknown_outputs();
      checked++;
      if (names != "") begin
        if (unknown_cycles < 5) $display("cycle %0d after release: unknown:%s", checked, names);
        if (first_unknown == "") first_unknown = names;
        unknown_cycles++;
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (dfi_cmd[channel][2:0] === 3'd2 || dfi_cmd[channel][2:0] === 3'd3) column_commands++;
        if (ntc_valid[channel] === 1'b1) notices++;
      end
    end
  end

  // TRAFFIC
  int sent = 0;
  int reads = 0;
  string stalled = "";

  function automatic logic [95:0] request(logic [1:0] op, logic [11:0] id, logic [1:0] channel,
                                          logic [1:0] group, logic [1:0] bank, logic [14:0] row,
                                          logic [5:0] column);
    return {op, id, 2'd0, 40'd0, 8'd0, row, bank, column, group, channel, 5'd0};
  endfunction

  // Called at a falling edge. The transfer takes place at the next rising edge with req_ready 1.
  task automatic send(logic [95:0] packet);
    int waited = 0;
    if (stalled != "") return;
    req_valid = 1'b1;
    req_data = packet;
    while (req_ready !== 1'b1 && waited <= WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited > WAIT_LIMIT) stalled = $sformatf("request %0d not accepted in %0d cycles", sent, WAIT_LIMIT);
    else @(negedge clk);
    req_valid = 1'b0;
    req_data = '0;
    if (stalled != "") return;
    sent++;
    if (packet[95:94] == 2'd0) reads++;
  endtask

  task automatic traffic(int first_id, int count);
    for (int n = 0; n < count; n++) begin
      automatic logic [1:0] op = (n % 3 == 1) ? 2'd1 : 2'd0;
      send(request(op, 12'(first_id + n), 2'(n), 2'(n / 4), 2'(n / 2), 15'(100 + n % 3), 6'(n)));
    end
  endtask

  task automatic wait_for(ref logic signal, input logic level, input string what);
    int waited = 0;
    if (stalled != "") return;
    while (signal !== level && waited <= WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited > WAIT_LIMIT) stalled = $sformatf("%s not seen in %0d cycles", what, WAIT_LIMIT);
  endtask

  initial begin
    // reset from an unknown state, clk running
    // The design's assertions see unknown registers until the reset has acted, so they
    // are switched on at the release.
    $assertoff(0, dut);
    @(negedge clk);
    start_unknown = unknown_outputs() != "";
    repeat (RESET_EDGES - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    $asserton(0, dut);
    checking = 1'b1;
    @(negedge clk);

    // reads and writes, a write and a read to one address among them
    traffic(12'h100, 8);
    send(request(2'd1, 12'h200, 2'd2, 2'd1, 2'd0, 15'd7, 6'd9));
    send(request(2'd0, 12'h201, 2'd2, 2'd1, 2'd0, 15'd7, 6'd9));

    // mode change to PAM3 low power, which drains, with requests queued behind the fence
    pm_mode = 2'd1;
    pm_req = 1'b1;
    traffic(12'h300, 2);
    wait_for(pm_ack, 1'b1, "pm_ack rising");
    repeat (3) @(negedge clk);
    pm_req = 1'b0;
    wait_for(pm_ack, 1'b0, "pm_ack falling");

    traffic(12'h400, 6);
    repeat (4) @(negedge clk);
    wait_for(pm_idle, 1'b1, "pm_idle after the traffic");
    while (checked < RUN_CYCLES) @(negedge clk);

    // VERDICT
    $display("%0d cycles checked from the release, %0d requests (%0d reads), %0d column commands, %0d notices",
             checked, sent, reads, column_commands, notices);
    if (!start_unknown) begin
      $error("XPROP FAIL: the outputs were known before the reset acted, so the run did not start from X");
    end else if (unknown_cycles != 0) begin
      $error("XPROP FAIL: unknown control outputs in %0d cycles, first:%s", unknown_cycles, first_unknown);
    end else if (stalled != "" || checked < RUN_CYCLES || column_commands != sent || notices != reads) begin
      $error("XPROP FAIL: the traffic did not go through (%s)", stalled == "" ? "commands or notices missing" : stalled);
    end else begin
      $display("XPROP PASS: req_ready, pm_ack, pm_idle, ntc0..3_valid and dfi0..3_cmd known in every cycle");
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 4000);
    $fatal(1, "XPROP FAIL: watchdog after 4000 cycles");
  end

endmodule
