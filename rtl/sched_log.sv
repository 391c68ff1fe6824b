// Read log of one channel: due cycles of issued reads and the notice port.
module sched_log
  import sched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [11:0] in_id,
  input  logic [3:0]  in_bank,
  input  logic [7:0]  in_rl,
  output logic        ntc_valid,
  output logic [15:0] ntc_data,
  output logic        retire
);

  localparam int WORD_W = TAG_W + 16;

  // TIME BASE
  // The entry reaches this stage two cycles after its RD left the DFI port.
  // Its tag is the cycle before the due cycle, because the notice goes out through a register.
  logic [TAG_W-1:0]  now;
  logic [WORD_W-1:0] word_in;
  logic [TAG_W-1:0]  tag_in;

  assign tag_in = now + TAG_W'(in_rl) - TAG_W'(3);
  assign word_in = {tag_in, in_id, in_bank};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // FIFO
  logic [4:0]         wptr;
  logic [4:0]         rptr;
  logic [5:0]         fifo_count;
  logic               pending;
  logic [ENTRY_W-1:0] rdata;
  logic               fifo_empty;
  logic               bypass;
  logic               fifo_write;
  logic               fifo_read;

  // HEAD
  logic [1:0]              head_valid;
  logic [1:0][WORD_W-1:0]  head;
  logic                    due;
  logic [TAG_W-1:0]        late;
  logic [1:0]              kept;
  logic                    add;
  logic [WORD_W-1:0]       add_word;

  assign fifo_empty = (fifo_count == 6'd0);

  // A notice is due at or after its tag, so a head that arrives late never blocks the log.
  assign late = now - head[0][WORD_W-1 -: TAG_W];
  assign due = head_valid[0] && !late[TAG_W-1];
  assign kept = due ? {1'b0, head_valid[1]} : head_valid;

  assign bypass = in_valid && fifo_empty && !pending && !kept[1];
  assign fifo_write = in_valid && !bypass;
  assign add = bypass || pending;
  assign add_word = bypass ? word_in : rdata[WORD_W-1:0];
  assign fifo_read = !fifo_empty && !pending && !(kept[0] && add) && !kept[1];

  sram_1r1w_32x46 u_sram (
    .clk   (clk),
    .ren   (fifo_read),
    .raddr (rptr),
    .rdata (rdata),
    .wen   (fifo_write),
    .waddr (wptr),
    .wdata ({{(ENTRY_W - WORD_W){1'b0}}, word_in})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wptr <= '0;
      rptr <= '0;
      fifo_count <= '0;
      pending <= 1'b0;
      head_valid <= '0;
    end else begin
      if (fifo_write) begin
        wptr <= wptr + 1'b1;
      end
      if (fifo_read) begin
        rptr <= rptr + 1'b1;
      end
      fifo_count <= fifo_count + {5'd0, fifo_write} - {5'd0, fifo_read};
      pending <= fifo_read;
      head_valid[0] <= kept[0] || add;
      head_valid[1] <= kept[1] || (kept[0] && add);
    end
  end

  logic head_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (due || add),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (due) begin
      head[0] <= head_valid[1] ? head[1] : add_word;
    end else if (!head_valid[0]) begin
      head[0] <= add_word;
    end
    if (kept[0] && add) begin
      head[1] <= add_word;
    end
  end

  // NOTICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ntc_valid <= 1'b0;
      ntc_data <= '0;
    end else begin
      ntc_valid <= due;
      ntc_data <= due ? head[0][15:0] : 16'd0;
    end
  end

  assign retire = ntc_valid;

endmodule
