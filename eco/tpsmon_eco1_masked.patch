diff -ruN a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -92,7 +92,7 @@
     localparam ADDR_WAKE_CTRL = 7'h1D;
     localparam ADDR_SCRATCH = 7'h1E;
 
-    localparam CHIP_ID = 16'h5451;
+    localparam CHIP_ID = 16'h5450;
     localparam CONTROL_RESET = 7'h10;
     localparam WAKE_MASK_RESET = 8'hFF;
     localparam LOCK_CFG_RESET = 4'h4;
@@ -229,7 +229,7 @@
         if (!rst_n) begin
             control <= CONTROL_RESET;
         end else if (write_control) begin
-            control <= wdata_q[6:0];
+            control <= {1'b0, wdata_q[5:0]};
         end
     end
 
@@ -416,7 +416,7 @@
             ADDR_FFT_BIN_ADDR: read_value = {3'd0, bin_addr};
             ADDR_FFT_CYCLES: read_value = fft_cycles;
             ADDR_STATUS: read_value = {8'd0, fft_held, wake_pending, tps_block_ok, tps_sync, int_found, peak_lock, state};
-            ADDR_EVENTS: read_value = {9'd0, events};
+            ADDR_EVENTS: read_value = {10'd0, events[5:0]};
             ADDR_DET_MODE: read_value = {13'd0, sym_guard, sym_mode_8k};
             ADDR_DET_TIMING: read_value = timing_start;
             ADDR_DET_FREQ: read_value = coarse_freq;
