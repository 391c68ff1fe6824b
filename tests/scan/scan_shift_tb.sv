// Shift test of every scan chain of a sched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 64;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        req_ready;
  logic        pm_ack;
  logic        pm_idle;
  logic [39:0] dfi_cmd [4];
  logic [3:0]  ntc_valid;
  logic [15:0] ntc_data [4];

  sched dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (1'b0),
    .req_ready  (req_ready),
    .req_data   (96'd0),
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
    .pm_req     (1'b0),
    .pm_mode    (2'd0),
    .pm_ack     (pm_ack),
    .pm_idle    (pm_idle),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // QUIET OUTPUTS
  int loud_cycles = 0;

  function automatic bit quiet();
    for (int channel = 0; channel < 4; channel++) begin
      if (dfi_cmd[channel] !== 40'd0 || ntc_valid[channel] !== 1'b0) return 1'b0;
    end
    return req_ready === 1'b0 && pm_ack === 1'b0;
  endfunction

  // SHIFT
  logic [15:0] sent [];
  logic [15:0] seen [];
  int longest = 0;
  int shortest = 0;
  int cycles;
  int failed = 0;

  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int n = delay; n < cycles; n++) begin
      if (seen[n][chain] !== (sent[n - delay][chain] ^ invert)) count++;
    end
    return count;
  endfunction

  // Which delay the stream shows, if any, to tell a short chain from a broken one.
  function automatic string shown_delay(int chain);
    for (int delay = 1; delay <= longest + MARGIN / 2; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (mismatches(chain, delay, invert[0]) == 0)
          return $sformatf("the stream matches %0d flops, %s", delay, invert ? "inverting" : "not inverting");
      end
    end
    return "the stream matches no delay";
  endfunction

  initial begin
    if (CHAINS != 16) $fatal(1, "SCAN SHIFT FAIL: %0d chains traced, 16 expected", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) $fatal(1, "SCAN SHIFT FAIL: chain %0d is empty", chain);
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      if (shortest == 0 || CHAIN_LENGTH[chain] < shortest) shortest = CHAIN_LENGTH[chain];
    end
    cycles = 2 * longest + MARGIN;
    sent = new[cycles];
    seen = new[cycles];

    // scan_in changes at the falling edge, scan_out is read just before it
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      seen[n] = scan_out;
      if (!quiet()) begin
        if (loud_cycles < 5)
          $display("cycle %0d: output not quiet in shift: req_ready %b pm_ack %b ntc_valid %b dfi0 %h dfi1 %h dfi2 %h dfi3 %h",
                   n, req_ready, pm_ack, ntc_valid, dfi_cmd[0], dfi_cmd[1], dfi_cmd[2], dfi_cmd[3]);
        loud_cycles++;
      end
      sent[n] = 16'($urandom);
      scan_in = sent[n];
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int errors = mismatches(chain, length, CHAIN_INVERT[chain]);
      if (errors == 0) begin
        $display("chain %2d: %4d flops, %s, %0d bits compared: pass", chain, length,
                 CHAIN_INVERT[chain] ? "inverting" : "not inverting", cycles - length);
      end else begin
        $display("chain %2d: %4d flops, %s, %0d of %0d bits wrong: FAIL (%s)", chain, length,
                 CHAIN_INVERT[chain] ? "inverting" : "not inverting", errors, cycles - length, shown_delay(chain));
        failed++;
      end
    end
    $display("%0d cycles at %.0f ns shifted; outputs not quiet in %0d of them", cycles, PERIOD_NS, loud_cycles);

    if (failed == 0 && loud_cycles == 0) begin
      $display("SCAN SHIFT PASS: %0d chains flushed, %0d to %0d flops", CHAINS, shortest, longest);
    end else begin
      $error("SCAN SHIFT FAIL: %0d chains wrong, %0d cycles with loud outputs", failed, loud_cycles);
    end
    $finish;
  end

endmodule
