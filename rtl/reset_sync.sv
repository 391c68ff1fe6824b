// Two-flop synchronizer that carries the reset input as data.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic meta;

  // Assertion and release are both synchronous, because the scan flops have no asynchronous clear.
  always_ff @(posedge clk) begin
    meta <= rst_n;
    sync_rst_n <= meta;
  end

endmodule
