// Timing tables of the four device states, urgency bounds and the active and old state.
module sched_tables
  import sched_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       pm_mode,
  input  logic             cfg_we,
  input  logic [6:0]       cfg_addr,
  input  logic [7:0]       cfg_value,
  input  logic             swap,
  input  logic [1:0]       swap_mode,
  output logic [1:0]       active_mode,
  output logic [1:0]       old_mode,
  output timing_t          timing,
  output logic [15:0][7:0] active_param,
  output logic [15:0][7:0] old_param,
  output logic [3:0][7:0]  urgency
);

  logic [3:0][15:0][7:0] table_q;
  logic [3:0]            table_we;
  logic [3:0]            table_clk;
  logic [7:0]            clamped;
  logic                  started;
  logic [15:0][7:0]      active_next;
  logic [15:0][7:0]      old_next;

  // CONFIGURATION WRITE
  assign clamped = (cfg_value < least_value(cfg_addr[3:0])) ? least_value(cfg_addr[3:0]) : cfg_value;

  for (genvar s = 0; s < 4; s++) begin : g_state
    logic [15:0][7:0] values;

    assign table_we[s] = cfg_we && (cfg_addr[6] == 1'b0) && (cfg_addr[5:4] == 2'(s));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (table_we[s] || !rst_n),
      .scan_en (scan_en),
      .gclk    (table_clk[s])
    );

    always_ff @(posedge table_clk[s]) begin
      if (!rst_n) begin
        for (int p = 0; p < 16; p++) begin
          values[p] <= reset_value(s, p);
        end
      end else if (table_we[s]) begin
        values[cfg_addr[3:0]] <= clamped;
      end
    end

    assign table_q[s] = values;
  end

  // URGENCY BOUNDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        urgency[q] <= urgency_reset(q);
      end
    end else if (cfg_we && (cfg_addr[6:2] == URGENCY_BASE[6:2])) begin
      urgency[cfg_addr[1:0]] <= cfg_value;
    end
  end

  // ACTIVE AND OLD STATE
  // The active state follows pm_mode in the first cycle after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      active_mode <= 2'd0;
      old_mode <= 2'd0;
    end else if (!started) begin
      started <= 1'b1;
      active_mode <= pm_mode;
      old_mode <= pm_mode;
    end else if (swap) begin
      active_mode <= swap_mode;
      old_mode <= active_mode;
    end
  end

  assign active_next = table_q[active_mode];
  assign old_next = table_q[old_mode];

  always_ff @(posedge clk) begin
    active_param <= active_next;
    old_param <= old_next;
  end

  // DERIVED THRESHOLDS
  function automatic logic [CNT_W-1:0] max10(input logic [CNT_W-1:0] a, input logic [CNT_W-1:0] b);
    return (a > b) ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    timing.trcd <= active_next[P_TRCD];
    timing.trp <= active_next[P_TRP];
    timing.tras <= active_next[P_TRAS];
    timing.trc <= active_next[P_TRC];
    timing.trrd_s <= active_next[P_TRRD_S];
    timing.trrd_l <= active_next[P_TRRD_L];
    timing.tfaw <= active_next[P_TFAW];
    timing.tccd_s <= active_next[P_TCCD_S];
    timing.tccd_l <= active_next[P_TCCD_L];
    timing.trtp <= active_next[P_TRTP];
    timing.rd2wr_s <= (active_next[P_TRTW] > active_next[P_TCCD_S]) ? active_next[P_TRTW] : active_next[P_TCCD_S];
    timing.rd2wr_l <= (active_next[P_TRTW] > active_next[P_TCCD_L]) ? active_next[P_TRTW] : active_next[P_TCCD_L];
    timing.wr2rd_s <= max10(CNT_W'(active_next[P_WL]) + CNT_W'(BL) + CNT_W'(active_next[P_TWTR_S]), CNT_W'(active_next[P_TCCD_S]));
    timing.wr2rd_l <= max10(CNT_W'(active_next[P_WL]) + CNT_W'(BL) + CNT_W'(active_next[P_TWTR_L]), CNT_W'(active_next[P_TCCD_L]));
    timing.wr2pre <= CNT_W'(active_next[P_WL]) + CNT_W'(BL) + CNT_W'(active_next[P_TWR]);
    timing.rl <= active_next[P_RL];
    timing.rd_burst <= CNT_W'(active_next[P_RL]) + CNT_W'(BL - 1);
    timing.wr_burst <= CNT_W'(active_next[P_WL]) + CNT_W'(BL - 1);
    timing.wr_recovery <= CNT_W'(active_next[P_WL]) + CNT_W'(BL - 1) + CNT_W'(active_next[P_TWR]);
  end

endmodule
