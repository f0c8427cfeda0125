diff -ruN a/tests/unit/spi_regs_tb.sv b/tests/unit/spi_regs_tb.sv
--- a/tests/unit/spi_regs_tb.sv
+++ b/tests/unit/spi_regs_tb.sv
@@ -3,8 +3,9 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam int GROUPS = 8;
+  localparam int GROUPS = 10;
   localparam int MACROS = GROUPS + 2;
+  localparam int MEDIAN_RANK = (GROUPS - 1) / 2;
   localparam realtime CORE_HALF = 4.3475;
   localparam realtime CORE_PERIOD = 8.695;
   localparam realtime SPI_HALF = 20.0;
@@ -187,7 +188,7 @@
       ADDR_DRAIN: result = value;
       ADDR_DITHER_MAX: result = (value[3:0] < 4'(GROUPS - 1)) ? 16'(GROUPS - 1) : {12'd0, value[3:0]};
       ADDR_BINS_PER_TICK: result = value;
-      ADDR_RANK: result = (value[3:0] >= 4'(GROUPS)) ? 16'(GROUPS - 1) : {12'd0, value[3:0]};
+      ADDR_RANK: result = (value[3:0] > 4'(MEDIAN_RANK)) ? 16'(MEDIAN_RANK) : {12'd0, value[3:0]};
       ADDR_MIN_SEP: result = {6'd0, value[9:0]};
       default: result = model[address];
     endcase
@@ -203,7 +204,7 @@
       model[a] = 16'd0;
     end
     model[ADDR_ID] = 16'h5348;
-    model[ADDR_INFO] = {8'd1, 4'd0, 4'(GROUPS)};
+    model[ADDR_INFO] = {8'd2, 4'd0, 4'(GROUPS)};
     model[ADDR_SHOTS] = 16'd64;
     model[ADDR_SHOT_PERIOD] = 16'd256;
     model[ADDR_DRAIN] = 16'd256;
@@ -484,6 +485,7 @@
 
     // Reset values of the whole map
     read_all("reset value");
+    expect_read(ADDR_INFO, 16'h020A, "INFO revision 2 with ten groups");
     check_outputs("after reset");
 
     // Every writable register, back-to-back writes with the shortest gap
@@ -526,7 +528,8 @@
     end
     for (int r = 0; r < 16; r++) begin
       write_model(ADDR_RANK, 16'hABC0 | 16'(r));
-      expect_read(ADDR_RANK, (r >= GROUPS) ? 16'(GROUPS - 1) : 16'(r), $sformatf("RANK %0d", r));
+      expect_read(ADDR_RANK, (r > MEDIAN_RANK) ? 16'(MEDIAN_RANK) : 16'(r), $sformatf("RANK %0d", r));
+      check(rank === ((r > MEDIAN_RANK) ? 4'(MEDIAN_RANK) : 4'(r)), $sformatf("rank port %0d after a RANK write of %0d", rank, r));
     end
     write_model(ADDR_MIN_SEP, 16'hFC00);
     expect_read(ADDR_MIN_SEP, 16'd0, "MIN_SEP upper bits dropped");
