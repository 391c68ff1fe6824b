--- a/rtl/sched_fence.sv
+++ b/rtl/sched_fence.sv
@@ -151,6 +151,7 @@
   logic [CNT_W-1:0] new_rl;
   logic [CNT_W-1:0] new_wl;
   logic [CNT_W-1:0] longer_twr;
+  logic [CNT_W-1:0] longer_twtr;
 
   assign old_rl_end = CNT_W'(old_param[P_RL]) + CNT_W'(BL);
   assign old_wl_end = CNT_W'(old_param[P_WL]) + CNT_W'(BL);
@@ -158,12 +159,15 @@
   assign new_wl = CNT_W'(active_param[P_WL]);
   assign longer_twr = (old_param[P_TWR] > active_param[P_TWR]) ? CNT_W'(old_param[P_TWR]) : CNT_W'(active_param[P_TWR]);
 
+  // Write-to-read erratum: a write in flight at the swap takes the longer tWTR_L of the two tables.
+  assign longer_twtr = (old_param[P_TWTR_L] > active_param[P_TWTR_L]) ? CNT_W'(old_param[P_TWTR_L]) : CNT_W'(active_param[P_TWTR_L]);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       holds <= '0;
     end else if ((state == S_UPDATE) && (wait_count == 4'd1)) begin
       holds.rd_after_rd <= floor_sub(old_rl_end, new_rl);
-      holds.rd_after_wr <= old_wl_end + CNT_W'(old_param[P_TWTR_L]);
+      holds.rd_after_wr <= old_wl_end + longer_twtr;
       holds.wr_after_rd <= floor_sub(old_rl_end, new_wl);
       holds.wr_after_wr <= floor_sub(old_wl_end, new_wl);
       holds.pre_after_wr <= old_wl_end + longer_twr;
