// tRAS HOLD: THE REGISTERED FORM AGAINST THE DIRECT FORM
// The timing tables unit alone, driven at random for many cycles: configuration writes to
// every table's tRAS and to other parameters, swaps to every state with gaps from none
// (swaps in back-to-back cycles) to longer than any hold, power-mode changes and resets.
// A reference in this bench computes the tRAS threshold by the rule's direct form: its
// next state is the larger of the active tRAS and the held value while the count runs, and
// at each swap the held value takes that next state and the count the larger of what it
// holds and the active (old) table's tRAS. The unit's threshold register must equal the
// reference in every cycle after reset. The active tRAS is read from the unit's own table
// select (active_next), so the bench checks the form of the hold and nothing else.
// Prints one line per figure, then FORM PASS or FORM FAIL.
module sched_tras_form_tb;
  import sched_pkg::*;

  localparam int CYCLES = 200000;
  localparam int TRAS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] pm_mode = 2'd0;
  logic cfg_we = 1'b0;
  logic [6:0] cfg_addr = '0;
  logic [7:0] cfg_value = '0;
  logic swap = 1'b0;
  logic [1:0] swap_mode = 2'd0;
  logic [1:0] active_mode;
  logic [1:0] old_mode;
  timing_t timing;
  logic [15:0][7:0] active_param;
  logic [15:0][7:0] old_param;
  logic [3:0][7:0] urgency;

  sched_tables dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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

  always #1 clk = ~clk;

  // REFERENCE: THE DIRECT FORM
  logic [7:0] active_tras;
  logic [7:0] ref_held;
  logic [7:0] ref_count;
  logic [7:0] ref_next;
  logic [7:0] ref_tras;
  assign active_tras = dut.active_next[TRAS];
  assign ref_next = ((|ref_count) && (ref_held > active_tras)) ? ref_held : active_tras;

  always_ff @(posedge clk) begin
    ref_tras <= ref_next;
    if (!rst_n) begin
      ref_held <= '0;
      ref_count <= '0;
    end else if (swap) begin
      ref_held <= ref_next;
      ref_count <= (ref_count > active_tras) ? ref_count : active_tras;
    end else if (|ref_count) begin
      ref_count <= ref_count - 1'b1;
    end
  end

  // STIMULUS AND CHECK
  int errors = 0;
  int checked = 0;
  int swaps = 0;
  int back_to_back = 0;
  int hold_cycles = 0;
  int raised = 0;
  int resets = 0;
  int tras_writes = 0;
  int since_reset = 0;
  int gap = 0;
  logic last_swap = 1'b0;

  task automatic drive();
    int roll;
    roll = $urandom_range(0, 999);
    cfg_we = 1'b0;
    swap = 1'b0;
    if (roll < 2 && since_reset > 50) begin
      rst_n = 1'b0;
      since_reset = 0;
      resets++;
      pm_mode = 2'($urandom_range(0, 3));
      return;
    end
    rst_n = (since_reset >= 3);
    if ($urandom_range(0, 9) == 0) begin
      cfg_we = 1'b1;
      if ($urandom_range(0, 3) != 0) begin
        cfg_addr = {1'b0, 2'($urandom_range(0, 3)), 4'(TRAS)};
        cfg_value = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(0, 255)) : 8'($urandom_range(0, 80));
        tras_writes++;
      end else begin
        cfg_addr = 7'($urandom_range(0, 127));
        cfg_value = 8'($urandom_range(0, 255));
      end
    end
    // Swaps come in bursts (back to back or a few cycles apart) and after long gaps.
    if (gap > 0) begin
      gap--;
    end else begin
      swap = 1'b1;
      swap_mode = 2'($urandom_range(0, 3));
      case ($urandom_range(0, 3))
        0: gap = 0;
        1: gap = $urandom_range(1, 8);
        2: gap = $urandom_range(9, 80);
        default: gap = $urandom_range(81, 300);
      endcase
    end
    if ($urandom_range(0, 99) == 0) pm_mode = 2'($urandom_range(0, 3));
  endtask

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      // The threshold register is checked once it has taken a next state after reset.
      if (rst_n && since_reset > 4) begin
        checked++;
        if (timing.tras !== ref_tras) begin
          errors++;
          if (errors <= 10) begin
            $display("form: cycle %0d threshold %0d, direct form %0d (active tRAS %0d, held %0d, count %0d)",
                     cycle, timing.tras, ref_tras, active_tras, ref_held, ref_count);
          end
        end
        if (|ref_count) hold_cycles++;
        if (ref_tras > active_param[TRAS] && |ref_count) raised++;
      end
      since_reset++;
      drive();
      if (swap && rst_n) begin
        swaps++;
        if (last_swap) back_to_back++;
      end
      last_swap = swap && rst_n;
    end
    $display("form: %0d cycles checked, %0d swaps (%0d back to back), %0d resets, %0d tRAS writes",
             checked, swaps, back_to_back, resets, tras_writes);
    $display("form: %0d cycles in a hold, %0d of them with the threshold above the active tRAS",
             hold_cycles, raised);
    if (checked < CYCLES / 2 || swaps < 1000 || back_to_back < 100 || raised < 1000 || resets < 10) begin
      $display("FORM FAIL: the stimulus did not reach every case");
    end else if (errors > 0) begin
      $display("FORM FAIL: %0d cycles differ", errors);
    end else begin
      $display("FORM PASS");
    end
    $finish;
  end
endmodule
