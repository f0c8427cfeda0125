diff -ru a/rtl/ctrl_regs.sv b/rtl/ctrl_regs.sv
--- a/rtl/ctrl_regs.sv	2026-12-21 18:08:42.145204792 +0000
+++ b/rtl/ctrl_regs.sv	2026-12-21 18:08:42.425519660 +0000
@@ -199,7 +199,7 @@
           bins_per_tick_q <= wr_data;
         end
         ADDR_RANK: begin
-          rank_q <= (wr_data[3:0] >= GROUPS_CODE) ? LAST_GROUP : wr_data[3:0];
+          rank_q <= (wr_data[3:0] > MEDIAN_RANK) ? MEDIAN_RANK : wr_data[3:0];
         end
         ADDR_MIN_SEP: begin
           min_sep_q <= wr_data[9:0];
@@ -338,7 +338,7 @@
   always_comb begin
     case (rd_addr)
       ADDR_ID: read_word = 16'h5348;
-      ADDR_INFO: read_word = {8'd1, 4'd0, GROUPS_CODE};
+      ADDR_INFO: read_word = {8'd2, 4'd0, GROUPS_CODE};
       ADDR_CTRL: read_word = {14'd0, run_q, soft_reset_q};
       ADDR_STATUS: read_word = status_word;
       ADDR_FAIL_MAP: read_word = {{(16 - MACROS){1'b0}}, bist_fail_map};
