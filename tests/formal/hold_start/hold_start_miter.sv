// Miter of the picker against its copy in which hold_start is loaded from hold_load in reset too.
module hold_start_miter
  import sched_pkg::*;
#(
  parameter int RESET_CYCLES = 2,  // shortest reset pulse taken from the interface
  parameter bit STRENGTHEN = 1'b1  // register equality as the induction invariant
)
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SLOTS-1:0]            slot_valid,
  input  entry_t [SLOTS-1:0]          slot_entry,
  input  logic [SLOTS-1:0]            slot_blocked,
  input  logic [SLOTS-1:0]            slot_urgent,
  input  logic [SLOTS-1:0]            ins_slot,
  input  entry_t [GROUPS-1:0]         ins_entry,
  input  logic [GROUPS-1:0]           ins_bypass,  // 1,000 MHz grade only
  input  logic [GROUPS-1:0]           ins_refill,  // 1,000 MHz grade only
  input  entry_t                      in_entry,    // 1,000 MHz grade only
  input  entry_t [GROUPS-1:0]         ins_read,    // 1,000 MHz grade only
  input  logic [GROUPS-1:0]           backlog,
  input  logic [BANKS-1:0]            bank_open,
  input  logic [BANKS-1:0]            bank_known,
  input  logic [BANKS-1:0][ROW_W-1:0] bank_row,
  input  logic [BANKS-1:0]            act_ok,
  input  logic [BANKS-1:0]            pre_ok,
  input  logic [BANKS-1:0]            cas_ok,
  input  timing_t                     timing,
  input  hold_t                       holds,
  input  logic                        issue_en,
  input  logic                        hold_pre,
  input  logic                        hold_load,
  input  logic                        retire
);

  // DESIGN
  logic [SLOTS-1:0]     design_remove;
  logic [BANKS-1:0]     design_cmd_bank;
  logic                 design_cmd_act;
  logic                 design_cmd_pre;
  logic                 design_cmd_rd;
  logic                 design_cmd_wr;
  logic [ROW_W-1:0]     design_cmd_row;
  logic [24:0]          design_dfi_cmd;
  logic                 design_busy;
  logic                 design_recovery;
  logic                 design_old_busy;
  logic [GROUPS-1:0]    design_queue_free;
  logic                 design_oldest_valid;
  logic [SEQ_W-1:0]     design_oldest_seq;

  sched_picker u_design (
    .*,
    .remove       (design_remove),
    .cmd_bank     (design_cmd_bank),
    .cmd_act      (design_cmd_act),
    .cmd_pre      (design_cmd_pre),
    .cmd_rd       (design_cmd_rd),
    .cmd_wr       (design_cmd_wr),
    .cmd_row      (design_cmd_row),
    .dfi_cmd      (design_dfi_cmd),
    .busy         (design_busy),
    .recovery     (design_recovery),
    .old_busy     (design_old_busy),
    .queue_free   (design_queue_free),
    .oldest_valid (design_oldest_valid),
    .oldest_seq   (design_oldest_seq)
  );

  // MUTANT
  logic [SLOTS-1:0]     mutant_remove;
  logic [BANKS-1:0]     mutant_cmd_bank;
  logic                 mutant_cmd_act;
  logic                 mutant_cmd_pre;
  logic                 mutant_cmd_rd;
  logic                 mutant_cmd_wr;
  logic [ROW_W-1:0]     mutant_cmd_row;
  logic [24:0]          mutant_dfi_cmd;
  logic                 mutant_busy;
  logic                 mutant_recovery;
  logic                 mutant_old_busy;
  logic [GROUPS-1:0]    mutant_queue_free;
  logic                 mutant_oldest_valid;
  logic [SEQ_W-1:0]     mutant_oldest_seq;

  sched_picker_mutant u_mutant (
    .*,
    .remove       (mutant_remove),
    .cmd_bank     (mutant_cmd_bank),
    .cmd_act      (mutant_cmd_act),
    .cmd_pre      (mutant_cmd_pre),
    .cmd_rd       (mutant_cmd_rd),
    .cmd_wr       (mutant_cmd_wr),
    .cmd_row      (mutant_cmd_row),
    .dfi_cmd      (mutant_dfi_cmd),
    .busy         (mutant_busy),
    .recovery     (mutant_recovery),
    .old_busy     (mutant_old_busy),
    .queue_free   (mutant_queue_free),
    .oldest_valid (mutant_oldest_valid),
    .oldest_seq   (mutant_oldest_seq)
  );

  // RESET HISTORY
  logic [1:0] cycle = 2'd0;    // saturates at 2
  logic [1:0] low_run = 2'd0;  // reset cycles just before this one, saturates at 3

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 1'b1;
    end
    if (rst_n) begin
      low_run <= 2'd0;
    end else if (low_run != 2'd3) begin
      low_run <= low_run + 1'b1;
    end
  end

  // ENVIRONMENT
  // The channel's copy of hold_load is cleared in reset, which the fence and channel tasks prove.
  always_comb begin
    if (cycle != 2'd2) begin
      assume (!rst_n);
    end
    if ((low_run != 2'd0) && (low_run < RESET_CYCLES)) begin
      assume (!rst_n);
    end
    if (low_run != 2'd0) begin
      assume (!hold_load);
    end
  end

  // PINS
  always_comb begin
    if (cycle == 2'd2) begin
      outputs_equal: assert (
        (design_remove == mutant_remove) &&
        (design_cmd_bank == mutant_cmd_bank) &&
        (design_cmd_act == mutant_cmd_act) &&
        (design_cmd_pre == mutant_cmd_pre) &&
        (design_cmd_rd == mutant_cmd_rd) &&
        (design_cmd_wr == mutant_cmd_wr) &&
        (design_cmd_row == mutant_cmd_row) &&
        (design_dfi_cmd == mutant_dfi_cmd) &&
        (design_busy == mutant_busy) &&
        (design_recovery == mutant_recovery) &&
        (design_old_busy == mutant_old_busy) &&
        (design_queue_free == mutant_queue_free) &&
        (design_oldest_valid == mutant_oldest_valid) &&
        (design_oldest_seq == mutant_oldest_seq)
      );
    end
  end

  // REGISTERS
  // hold_start differs only in the second cycle of a reset whose first cycle saw hold_load,
  // and the start values, which have no reset, are compared only while a hold starts.
  if (STRENGTHEN) begin : g_strengthen
    always_comb begin
      if (cycle == 2'd2) begin
        readiness_equal: assert (
          (u_design.ready_urgent == u_mutant.ready_urgent) &&
          (u_design.ready_cas == u_mutant.ready_cas) &&
          (u_design.ready_other == u_mutant.ready_other) &&
          (u_design.ready_hold == u_mutant.ready_hold) &&
          (u_design.type_act == u_mutant.type_act) &&
          (u_design.type_pre == u_mutant.type_pre) &&
          (u_design.type_rd == u_mutant.type_rd) &&
          (u_design.type_wr == u_mutant.type_wr) &&
          (u_design.age == u_mutant.age)
        );
        timers_equal: assert (
          (u_design.since_rd_group == u_mutant.since_rd_group) &&
          (u_design.since_wr_group == u_mutant.since_wr_group) &&
          (u_design.since_act_group == u_mutant.since_act_group) &&
          (u_design.since_rd == u_mutant.since_rd) &&
          (u_design.since_wr == u_mutant.since_wr) &&
          (u_design.since_act == u_mutant.since_act) &&
          (u_design.since_faw == u_mutant.since_faw) &&
          (u_design.reads_out == u_mutant.reads_out) &&
          (u_design.recovery_left == u_mutant.recovery_left)
        );
        holds_equal: assert (
          (u_design.rd_end == u_mutant.rd_end) &&
          (u_design.wr_end == u_mutant.wr_end) &&
          (u_design.rd_hold == u_mutant.rd_hold) &&
          (u_design.wr_hold == u_mutant.wr_hold) &&
          (u_design.pre_hold == u_mutant.pre_hold) &&
          (u_design.old_left == u_mutant.old_left)
        );
        if (low_run != 2'd1) begin
          hold_start_equal: assert (u_design.hold_start == u_mutant.hold_start);
        end
        if (u_design.hold_start || u_mutant.hold_start) begin
          starts_equal: assert (
            (u_design.rd_start == u_mutant.rd_start) &&
            (u_design.wr_start == u_mutant.wr_start) &&
            (u_design.pre_start == u_mutant.pre_start)
          );
        end
      end
    end
  end

endmodule
