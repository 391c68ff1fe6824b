// One-read one-write 32 x 46 register file on a single clock.
module sram_1r1w_32x46 (
  input  logic        clk,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  // The macro does not define a read of the word being written. The implication form passes
  // while the enables are still unknown before reset, so four-state runs don't stop on it.
  read_write_apart: assert property (@(posedge clk) (ren && wen) |-> (raddr != waddr));

endmodule
