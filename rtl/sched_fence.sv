// Power-manager handshake: issue stop, drain or re-time, refresh hold and table swap.
module sched_fence
  import sched_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pm_req,
  input  logic [1:0]          pm_mode,
  input  logic [1:0]          active_mode,
  input  logic [15:0][7:0]    active_param,
  input  logic [15:0][7:0]    old_param,
  input  logic [CHANNELS-1:0] chan_busy,
  input  logic [CHANNELS-1:0] chan_recovery,
  input  logic [CHANNELS-1:0] chan_closed,
  input  logic                decode_empty,
  output logic                issue_en,
  output logic                hold_pre,
  output logic                swap,
  output logic [1:0]          swap_mode,
  output hold_t               holds,
  output logic                ack,
  output logic                idle,
  output logic                busy,
  output logic                old_live,
  output logic                bursts_done
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_SETTLE,
    S_DRAIN,
    S_PRECHARGE,
    S_SWAP,
    S_UPDATE,
    S_ACK
  } state_t;

  // Cycles from the stop until the status of every channel covers its last command.
  localparam int SETTLE_CYCLES = 8;
  // Cycles from the swap until the new table has reached every channel copy.
  localparam int UPDATE_CYCLES = 4;

  state_t     state;
  logic [3:0] wait_count;
  logic       refresh;
  logic [1:0] mode_q;
  logic       quiet;

  // CHANNEL STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
      bursts_done <= 1'b0;
      idle <= 1'b0;
    end else begin
      quiet <= !(|chan_busy) && !(|chan_recovery);
      bursts_done <= !(|chan_busy);
      idle <= decode_empty && !(|chan_busy);
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      wait_count <= '0;
      refresh <= 1'b0;
      mode_q <= 2'd0;
      issue_en <= 1'b0;
      hold_pre <= 1'b0;
      swap <= 1'b0;
      ack <= 1'b0;
    end else begin
      swap <= 1'b0;
      mode_q <= pm_mode;
      case (state)
        S_IDLE: begin
          issue_en <= !pm_req;
          if (pm_req) begin
            state <= S_SETTLE;
            wait_count <= 4'(SETTLE_CYCLES);
          end
        end
        S_SETTLE: begin
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else if (mode_q == active_mode) begin
            refresh <= 1'b1;
            state <= S_DRAIN;
          end else if (mode_q[0] != active_mode[0]) begin
            refresh <= 1'b0;
            state <= S_DRAIN;
          end else begin
            refresh <= 1'b0;
            state <= S_SWAP;
          end
        end
        S_DRAIN: begin
          if (quiet && refresh) begin
            hold_pre <= 1'b1;
            wait_count <= 4'(SETTLE_CYCLES);
            state <= S_PRECHARGE;
          end else if (quiet) begin
            state <= S_SWAP;
          end
        end
        S_PRECHARGE: begin
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else if (&chan_closed) begin
            hold_pre <= 1'b0;
            ack <= 1'b1;
            state <= S_ACK;
          end
        end
        S_SWAP: begin
          swap <= 1'b1;
          wait_count <= 4'(UPDATE_CYCLES);
          state <= S_UPDATE;
        end
        S_UPDATE: begin
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            ack <= 1'b1;
            state <= S_ACK;
          end
        end
        default: begin
          if (!pm_req) begin
            ack <= 1'b0;
            issue_en <= 1'b1;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  assign swap_mode = mode_q;
  assign busy = (state != S_IDLE) || pm_req;

  // HOLDS AFTER A SWAP
  // Latched once the new table is out, so that later writes to the old table cannot move them.
  function automatic logic [CNT_W-1:0] floor_sub(input logic [CNT_W-1:0] a, input logic [CNT_W-1:0] b);
    return (a > b) ? (a - b) : '0;
  endfunction

  logic [CNT_W-1:0] old_rl_end;
  logic [CNT_W-1:0] old_wl_end;
  logic [CNT_W-1:0] new_rl;
  logic [CNT_W-1:0] new_wl;
  logic [CNT_W-1:0] longer_twr;

  assign old_rl_end = CNT_W'(old_param[P_RL]) + CNT_W'(BL);
  assign old_wl_end = CNT_W'(old_param[P_WL]) + CNT_W'(BL);
  assign new_rl = CNT_W'(active_param[P_RL]);
  assign new_wl = CNT_W'(active_param[P_WL]);
  assign longer_twr = (old_param[P_TWR] > active_param[P_TWR]) ? CNT_W'(old_param[P_TWR]) : CNT_W'(active_param[P_TWR]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holds <= '0;
    end else if ((state == S_UPDATE) && (wait_count == 4'd1)) begin
      holds.rd_after_rd <= floor_sub(old_rl_end, new_rl);
      holds.rd_after_wr <= old_wl_end + CNT_W'(old_param[P_TWTR_L]);
      holds.wr_after_rd <= floor_sub(old_rl_end, new_wl);
      holds.wr_after_wr <= floor_sub(old_wl_end, new_wl);
      holds.pre_after_wr <= old_wl_end + longer_twr;
    end
  end

  // OLD TABLE IN USE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_live <= 1'b0;
    end else if (swap) begin
      old_live <= 1'b1;
    end else if ((state == S_IDLE) && quiet) begin
      old_live <= 1'b0;
    end
  end

endmodule
