// Open rows and per-bank elapsed-cycle timers of one channel.
module sched_banks
  import sched_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  timing_t                    timing,
  input  logic [BANKS-1:0]           cmd_bank,
  input  logic                       cmd_act,
  input  logic                       cmd_pre,
  input  logic                       cmd_rd,
  input  logic                       cmd_wr,
  input  logic [ROW_W-1:0]           cmd_row,
  output logic [BANKS-1:0]           bank_open,
  output logic [BANKS-1:0]           bank_known,
  output logic [BANKS-1:0][ROW_W-1:0] bank_row,
  output logic [BANKS-1:0]           act_ok,
  output logic [BANKS-1:0]           pre_ok,
  output logic [BANKS-1:0]           cas_ok,
  output logic                       all_closed
);

  // Every counter reads the distance from its last command to a command picked in the current cycle.
  // It restarts at 2 because the picked command appears one cycle later and the next pick can come no sooner.
  logic [BANKS-1:0][7:0]       since_act;
  logic [BANKS-1:0][7:0]       since_pre;
  logic [BANKS-1:0][7:0]       since_rd;
  logic [BANKS-1:0][CNT_W-1:0] since_wr;

  function automatic logic [7:0] step8(input logic [7:0] value);
    return (value == 8'hff) ? value : value + 1'b1;
  endfunction

  function automatic logic [CNT_W-1:0] step10(input logic [CNT_W-1:0] value);
    return (&value) ? value : value + 1'b1;
  endfunction

  // STATE AND TIMERS
  // After reset every bank is taken as open with an unknown row and every command as just issued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_open <= '1;
      bank_known <= '0;
      for (int b = 0; b < BANKS; b++) begin
        since_act[b] <= 8'd2;
        since_pre[b] <= 8'd2;
        since_rd[b] <= 8'd2;
        since_wr[b] <= CNT_W'(2);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (cmd_bank[b] && cmd_act) begin
          bank_open[b] <= 1'b1;
          bank_known[b] <= 1'b1;
        end else if (cmd_bank[b] && cmd_pre) begin
          bank_open[b] <= 1'b0;
          bank_known[b] <= 1'b0;
        end
        since_act[b] <= (cmd_bank[b] && cmd_act) ? 8'd2 : step8(since_act[b]);
        since_pre[b] <= (cmd_bank[b] && cmd_pre) ? 8'd2 : step8(since_pre[b]);
        since_rd[b] <= (cmd_bank[b] && cmd_rd) ? 8'd2 : step8(since_rd[b]);
        since_wr[b] <= (cmd_bank[b] && cmd_wr) ? CNT_W'(2) : step10(since_wr[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (cmd_bank[b] && cmd_act) begin
        bank_row[b] <= cmd_row;
      end
    end
  end

  // READINESS PER BANK
  for (genvar b = 0; b < BANKS; b++) begin : g_ready
    assign act_ok[b] = (since_act[b] >= timing.trc) && (since_pre[b] >= timing.trp);
    assign pre_ok[b] = (since_act[b] >= timing.tras) && (since_rd[b] >= timing.trtp) && (since_wr[b] >= timing.wr2pre);
    assign cas_ok[b] = (since_act[b] >= timing.trcd);
  end

  assign all_closed = !(|bank_open);

endmodule
