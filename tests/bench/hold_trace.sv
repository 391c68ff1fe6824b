// Trace of the decoder's table-write hold and of the fence's idle status, bound into the RTL.
module hold_trace_decode (
  input logic clk,
  input logic rst_n,
  input logic head_valid,
  input logic is_table_write,
  input logic protected_table,
  input logic queues_empty,
  input logic bursts_done,
  input logic fence_busy,
  input logic take,
  input logic [6:0] reg_addr
);

  int cycle = 0;
  bit held = 1'b0;
  int since;
  int queues_from;
  int bursts_from;
  int fence_from;

  // Cycles are counted as the benches count them: a value in cycle T is the one sampled at edge T.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && head_valid && is_table_write && protected_table) begin
      if (!held) begin
        held = 1'b1;
        since = cycle;
        queues_from = -1;
        bursts_from = -1;
        fence_from = -1;
      end
      if (!queues_empty) queues_from = -1;
      else if (queues_from < 0) queues_from = cycle;
      if (!bursts_done) bursts_from = -1;
      else if (bursts_from < 0) bursts_from = cycle;
      if (fence_busy) fence_from = -1;
      else if (fence_from < 0) fence_from = cycle;
      if (take) begin
        $display("trace: table write 0x%02h held from cycle %0d leaves in cycle %0d: queues_empty from %0d, bursts_done from %0d, fence_busy low from %0d",
                 reg_addr, since, cycle, queues_from, bursts_from, fence_from);
        held = 1'b0;
      end
    end else begin
      if (held)
        $display("trace: table write 0x%02h held from cycle %0d is no longer protected in cycle %0d: queues_empty %0d, bursts_done %0d, fence_busy %0d",
                 reg_addr, since, cycle, queues_empty, bursts_done, fence_busy);
      held = 1'b0;
    end
  end

endmodule

module hold_trace_fence (
  input logic clk,
  input logic rst_n,
  input logic idle,
  input logic bursts_done,
  input logic [3:0] chan_busy,
  input logic [3:0] chan_recovery
);

  int cycle = 0;
  bit idle_last = 1'b0;
  bit done_last = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && idle != idle_last)
      $display("trace: fence idle %0d in cycle %0d, chan_busy %b, chan_recovery %b", idle, cycle, chan_busy, chan_recovery);
    if (rst_n && bursts_done != done_last)
      $display("trace: fence bursts_done %0d in cycle %0d, chan_busy %b, chan_recovery %b", bursts_done, cycle, chan_busy,
               chan_recovery);
    idle_last = idle;
    done_last = bursts_done;
  end

endmodule

bind sched_decode hold_trace_decode trace_decode (
  .clk(clk),
  .rst_n(rst_n),
  .head_valid(head_valid),
  .is_table_write(is_table_write),
  .protected_table(protected_table),
  .queues_empty(queues_empty),
  .bursts_done(bursts_done),
  .fence_busy(fence_busy),
  .take(take),
  .reg_addr(reg_addr)
);

bind sched_fence hold_trace_fence trace_fence (
  .clk(clk),
  .rst_n(rst_n),
  .idle(idle),
  .bursts_done(bursts_done),
  .chan_busy(chan_busy),
  .chan_recovery(chan_recovery)
);
