diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,46 +1,46 @@
 {
   "top": "tpsmon_chip",
   "files": [
-    "rtl/adc_capture.v",
-    "rtl/bch_decoder.v",
-    "rtl/clock_gate.v",
-    "rtl/clock_reset.v",
-    "rtl/cordic_angle.v",
-    "rtl/cordic_rotate.v",
-    "rtl/demod_launch.v",
-    "rtl/fft_address.v",
-    "rtl/fft_bank.v",
-    "rtl/fft_buffer.v",
-    "rtl/fft_butterfly.v",
-    "rtl/fft_engine.v",
-    "rtl/fft_saturate.v",
-    "rtl/fft_transform.v",
-    "rtl/fft_twiddle.v",
-    "rtl/fft_twiddle_rom.v",
-    "rtl/fft_writer.v",
-    "rtl/guard_correlator.v",
-    "rtl/loop_filter.v",
-    "rtl/mbist_collar.v",
-    "rtl/mbist_sequencer.v",
-    "rtl/mode_control.v",
-    "rtl/moving_sum.v",
-    "rtl/offset_search.v",
-    "rtl/peak_search.v",
-    "rtl/phase_accumulator.v",
-    "rtl/pilot_cordic.v",
-    "rtl/pilot_engine.v",
-    "rtl/pilot_tables.v",
-    "rtl/pipelined_multiply.v",
-    "rtl/register_file.v",
-    "rtl/rotator.v",
-    "rtl/sample_sync.v",
-    "rtl/spi_slave.v",
-    "rtl/sram_1024x64.v",
-    "rtl/sram_256x32.v",
-    "rtl/sync_2ff.v",
-    "rtl/tps_decoder.v",
-    "rtl/tpsmon_core.v",
-    "rtl/tpsmon_chip.v"
+    "build/tpsmon_eco1/src/rtl/adc_capture.v",
+    "build/tpsmon_eco1/src/rtl/bch_decoder.v",
+    "build/tpsmon_eco1/src/rtl/clock_gate.v",
+    "build/tpsmon_eco1/src/rtl/clock_reset.v",
+    "build/tpsmon_eco1/src/rtl/cordic_angle.v",
+    "build/tpsmon_eco1/src/rtl/cordic_rotate.v",
+    "build/tpsmon_eco1/src/rtl/demod_launch.v",
+    "build/tpsmon_eco1/src/rtl/fft_address.v",
+    "build/tpsmon_eco1/src/rtl/fft_bank.v",
+    "build/tpsmon_eco1/src/rtl/fft_buffer.v",
+    "build/tpsmon_eco1/src/rtl/fft_butterfly.v",
+    "build/tpsmon_eco1/src/rtl/fft_engine.v",
+    "build/tpsmon_eco1/src/rtl/fft_saturate.v",
+    "build/tpsmon_eco1/src/rtl/fft_transform.v",
+    "build/tpsmon_eco1/src/rtl/fft_twiddle.v",
+    "build/tpsmon_eco1/src/rtl/fft_twiddle_rom.v",
+    "build/tpsmon_eco1/src/rtl/fft_writer.v",
+    "build/tpsmon_eco1/src/rtl/guard_correlator.v",
+    "build/tpsmon_eco1/src/rtl/loop_filter.v",
+    "build/tpsmon_eco1/src/rtl/mbist_collar.v",
+    "build/tpsmon_eco1/src/rtl/mbist_sequencer.v",
+    "build/tpsmon_eco1/src/rtl/mode_control.v",
+    "build/tpsmon_eco1/src/rtl/moving_sum.v",
+    "build/tpsmon_eco1/src/rtl/offset_search.v",
+    "build/tpsmon_eco1/src/rtl/peak_search.v",
+    "build/tpsmon_eco1/src/rtl/phase_accumulator.v",
+    "build/tpsmon_eco1/src/rtl/pilot_cordic.v",
+    "build/tpsmon_eco1/src/rtl/pilot_engine.v",
+    "build/tpsmon_eco1/src/rtl/pilot_tables.v",
+    "build/tpsmon_eco1/src/rtl/pipelined_multiply.v",
+    "build/tpsmon_eco1/src/rtl/register_file.v",
+    "build/tpsmon_eco1/src/rtl/rotator.v",
+    "build/tpsmon_eco1/src/rtl/sample_sync.v",
+    "build/tpsmon_eco1/src/rtl/spi_slave.v",
+    "build/tpsmon_eco1/src/rtl/sram_1024x64.v",
+    "build/tpsmon_eco1/src/rtl/sram_256x32.v",
+    "build/tpsmon_eco1/src/rtl/sync_2ff.v",
+    "build/tpsmon_eco1/src/rtl/tps_decoder.v",
+    "build/tpsmon_eco1/src/rtl/tpsmon_core.v",
+    "build/tpsmon_eco1/src/rtl/tpsmon_chip.v"
   ],
   "inc": [],
   "clocks": [
@@ -68,10 +68,10 @@
   "bench": {
     "top": "tpsmon_tb",
     "files": [
-      "tb/tpsmon_tb.sv"
+      "build/tpsmon_eco1/src/tb/tpsmon_tb.sv"
     ],
     "inc": [
-      "tb"
+      "build/tpsmon_eco1/src/tb"
     ],
     "data": [
       "tests/cases"
@@ -93,7 +93,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/chip.py",
+  "model": "build/tpsmon_eco1/src/model/chip.py",
   "macros": [
     "RM_IHPSG13_1P_1024x64_c2_bm_bist",
     "RM_IHPSG13_1P_256x32_c2_bm_bist"
