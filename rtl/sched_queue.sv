// Command queue of one bank group: SRAM FIFO behind a window of flop entries.
module sched_queue
  import sched_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  entry_t                        in_entry,
  input  logic [WINDOW_DEPTH-1:0]       remove,
  input  logic [3:0][7:0]               urgency,
  output logic [WINDOW_DEPTH-1:0]       slot_valid,
  output entry_t [WINDOW_DEPTH-1:0]     slot_entry,
  output logic [WINDOW_DEPTH-1:0]       slot_blocked,
  output logic [WINDOW_DEPTH-1:0]       slot_urgent,
  output logic [WINDOW_DEPTH-1:0]       ins_slot,
  output entry_t                        ins_entry,
  output logic                          backlog
);

  localparam int D = WINDOW_DEPTH;

  // FIFO STATE
  logic [4:0]              wptr;
  logic [4:0]              rptr;
  logic [5:0]              fifo_count;
  logic                    refill;
  logic [D-1:0]            refill_slot;
  logic [ENTRY_W-1:0]      rdata;
  logic                    fifo_empty;
  logic [D-1:0]            free;
  logic [D-1:0]            first_free;
  logic                    bypass;
  logic                    fifo_write;
  logic                    fifo_read;

  assign fifo_empty = (fifo_count == 6'd0);
  assign free = ~slot_valid;

  always_comb begin
    first_free = '0;
    for (int d = D - 1; d >= 0; d--) begin
      if (free[d]) begin
        first_free = '0;
        first_free[d] = 1'b1;
      end
    end
  end

  // The window is fed around the SRAM only while no older entry is in the SRAM or on its way out, to keep FIFO order.
  assign bypass = in_valid && fifo_empty && !refill && (|free);
  assign fifo_write = in_valid && !bypass;
  assign fifo_read = !fifo_empty && !refill && (|free);

  sram_1r1w_32x46 u_sram (
    .clk   (clk),
    .ren   (fifo_read),
    .raddr (rptr),
    .rdata (rdata),
    .wen   (fifo_write),
    .waddr (wptr),
    .wdata (in_entry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wptr <= '0;
      rptr <= '0;
      fifo_count <= '0;
      refill <= 1'b0;
      refill_slot <= '0;
    end else begin
      if (fifo_write) begin
        wptr <= wptr + 1'b1;
      end
      if (fifo_read) begin
        rptr <= rptr + 1'b1;
        refill_slot <= first_free;
      end
      fifo_count <= fifo_count + {5'd0, fifo_write} - {5'd0, fifo_read};
      refill <= fifo_read;
    end
  end

  assign backlog = !fifo_empty || refill;

  // WINDOW INSERT
  assign ins_slot = bypass ? first_free : (refill ? refill_slot : '0);
  assign ins_entry = bypass ? in_entry : entry_t'(rdata);

  logic [D-1:0] valid_next;

  assign valid_next = (slot_valid & ~remove) | ins_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= valid_next;
    end
  end

  for (genvar d = 0; d < D; d++) begin : g_slot
    logic   slot_clk;
    entry_t stored;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (ins_slot[d]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= ins_entry;
    end

    assign slot_entry[d] = stored;
  end

  // SAME-ADDRESS ORDER
  // An entry waits for every older window entry with its bank, row and column.
  logic [D-1:0][D-1:0] blocked_by;
  logic [D-1:0]        same_address;

  for (genvar d = 0; d < D; d++) begin : g_match
    assign same_address[d] = (slot_entry[d].bank == ins_entry.bank) && (slot_entry[d].row == ins_entry.row) && (slot_entry[d].col == ins_entry.col);
    assign slot_blocked[d] = |(blocked_by[d] & slot_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_by <= '0;
    end else begin
      for (int i = 0; i < D; i++) begin
        for (int j = 0; j < D; j++) begin
          if (i == j) begin
            blocked_by[i][j] <= 1'b0;
          end else if (ins_slot[i]) begin
            blocked_by[i][j] <= same_address[j] && slot_valid[j] && !remove[j];
          end else if (ins_slot[j]) begin
            blocked_by[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // URGENCY
  logic [D-1:0][7:0] wait_left;
  logic [D-1:0]      urgency_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_left <= '0;
      urgency_on <= '0;
    end else begin
      for (int d = 0; d < D; d++) begin
        if (ins_slot[d]) begin
          wait_left[d] <= urgency[ins_entry.qos];
          urgency_on[d] <= (urgency[ins_entry.qos] != 8'd0);
        end else if (wait_left[d] != 8'd0) begin
          wait_left[d] <= wait_left[d] - 1'b1;
        end
      end
    end
  end

  for (genvar d = 0; d < D; d++) begin : g_urgent
    assign slot_urgent[d] = urgency_on[d] && (wait_left[d] == 8'd0);
  end

endmodule
