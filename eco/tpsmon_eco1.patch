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
diff -ruN a/model/control.py b/model/control.py
--- a/model/control.py
+++ b/model/control.py
@@ -16,7 +16,12 @@
 READ_ANSWER_MAX = 40
 BIN_TIMEOUT = 32
 
-CHIP_ID = 0x5450
+CHIP_ID = 0x5451
+
+# loss of lock in tracking: transform starts in a row with incoherent pilots, and the
+# clk_sys cycles from EVENTS[6] to EVENTS[3] when AUTO_REACQUIRE restarts acquisition
+PILOT_LOST_SYMBOLS = 8
+RESTART_AFTER_LOSS = {"sync": 5, "pilot": 6}
 
 
 @dataclass(frozen=True)
@@ -62,7 +67,7 @@
     Register(0x00, "CHIP_ID", "R", CHIP_ID, (_f("id", 15, 0),)),
     Register(0x01, "CONTROL", "RW", 0x0010, (
         _f("run", 1, 0), _f("soft_reset", 2), _f("tps_test", 3),
-        _f("auto_reacquire", 4), _f("fft_hold", 5))),
+        _f("auto_reacquire", 4), _f("fft_hold", 5), _f("wake_on_loss", 6))),
     Register(0x02, "MODE_SET", "RW", 0x0000, (_f("mode_8k", 0), _f("guard", 2, 1))),
     Register(0x03, "TIMING_SET", "RW", 0x0000, (_f("timing", 15, 0),)),
     Register(0x04, "FREQ_SET", "RW", 0x0000, (_f("freq", 15, 0),)),
@@ -82,7 +87,7 @@
         _f("block_valid", 5), _f("wake_pending", 6), _f("fft_held", 7))),
     Register(0x11, "EVENTS", "RC", 0x0000, (
         _f("block_decoded", 0), _f("block_failed", 1), _f("sync_lost", 2),
-        _f("restarted", 3), _f("wake", 4), _f("fft_started", 5))),
+        _f("restarted", 3), _f("wake", 4), _f("fft_started", 5), _f("lock_lost", 6))),
     Register(0x12, "DET_MODE", "R", 0x0000, (_f("mode_8k", 0), _f("guard", 2, 1))),
     Register(0x13, "DET_TIMING", "R", 0x0000, (_f("timing", 15, 0),)),
     Register(0x14, "DET_FREQ", "R", 0x0000, (_f("freq", 15, 0),)),
@@ -225,6 +230,35 @@
         self.write(0x1D, 1)
         self.event("wake")
 
+    def wake_on_loss(self):
+        return bool(self.stored[BY_NAME["CONTROL"].address] & (1 << 6))
+
+    def loss(self, wake_on_loss=None):
+        """A loss of lock in tracking by either route. WAKE_ON_LOSS is taken as it
+        stands in the cycle of the loss, so a CONTROL write of that cycle passes the
+        old value here."""
+        if wake_on_loss is None:
+            wake_on_loss = self.wake_on_loss()
+        self.event("lock_lost")
+        if wake_on_loss:
+            self.event("wake")
+
+    def write_with_loss(self, address, data):
+        """A write and a loss in one cycle; the loss sees the registers before the write."""
+        wake_on_loss = self.wake_on_loss()
+        if BY_ADDRESS.get(address) is BY_NAME["WAKE_CTRL"]:
+            self.write(address, data)
+            self.loss(wake_on_loss)
+        else:
+            self.loss(wake_on_loss)
+            self.write(address, data)
+
+    def read_with_loss(self, address):
+        """A read and a loss in one cycle; the read returns the registers before the loss."""
+        value = self.read(address)
+        self.loss()
+        return value
+
 
 def emit_sv(path):
     lines = ["localparam int REGISTER_COUNT = %d;" % len(REGISTERS)]
@@ -251,12 +285,48 @@
     assert window_start(100, 1, 3) == 100 + 2049
     regs = Registers()
     assert regs.read(0x01) == 0x0010 and regs.read(0x06) == 0x00FF
+    assert regs.read(0x00) == 0x5451
     regs.write(0x01, 0xFFFF)
-    assert regs.read(0x01) == 0x003F
+    assert regs.read(0x01) == 0x007F
     regs.event("restarted")
     assert regs.read(0x11) == 0x0008 and regs.read(0x11) == 0
     regs.release_with_event()
     assert regs.wake_n == 0
+
+    # loss of lock at both settings of WAKE_ON_LOSS
+    regs.reset()
+    assert regs.read(0x01) == 0x0010
+    regs.loss()
+    assert regs.read(0x11) == 0x0040 and regs.wake_n == 1
+    regs.write(0x01, 0x0052)
+    regs.loss()
+    assert regs.read(0x11) == 0x0050 and regs.wake_n == 0
+
+    # wake_n already low: EVENTS[4] again only with WAKE_ON_LOSS
+    regs.loss()
+    assert regs.read(0x11) == 0x0050 and regs.wake_n == 0
+    regs.write(0x01, 0x0012)
+    regs.loss()
+    assert regs.read(0x11) == 0x0040 and regs.wake_n == 0
+
+    # a CONTROL write in the loss cycle applies from the next cycle on
+    regs.write(0x1D, 1)
+    regs.write_with_loss(0x01, 0x0052)
+    assert regs.read(0x11) == 0x0040 and regs.wake_n == 1
+    regs.write_with_loss(0x01, 0x0012)
+    assert regs.read(0x11) == 0x0050 and regs.wake_n == 0
+
+    # a release in the loss cycle takes effect only with WAKE_ON_LOSS at 0
+    regs.write_with_loss(0x1D, 1)
+    assert regs.wake_n == 1
+    regs.write(0x01, 0x0052)
+    regs.event("wake")
+    regs.write_with_loss(0x1D, 1)
+    assert regs.wake_n == 0
+
+    # a read of EVENTS in the loss cycle keeps the loss for the next read
+    regs.read(0x11)
+    assert regs.read_with_loss(0x11) == 0x0000 and regs.read(0x11) == 0x0050
     return True
 
 
diff -ruN a/rtl/mode_control.v b/rtl/mode_control.v
--- a/rtl/mode_control.v
+++ b/rtl/mode_control.v
@@ -23,6 +23,7 @@
     input  wire        pilot_ok,
     input  wire        sync_lost,
     input  wire        fft_start,
+    output wire        lock_loss,
     output wire        en_front,
     output wire        en_corr,
     output wire        en_fft,
@@ -72,6 +73,11 @@
     wire stop = cfg_soft_reset | run_idle;
     wire pilot_lost = (pilot_misses == PILOT_LOST_SYMBOLS);
     wire lock_lost = cfg_auto_reacquire & (sync_lost | pilot_lost);
+
+    // either route of a loss in tracking, with or without AUTO_REACQUIRE; the pilot count stops at its
+    // limit, so the pilot route reports once until a coherent transform start clears the count
+    wire pilot_step = fft_start & ~pilot_ok & (pilot_misses == PILOT_LOST_SYMBOLS - 4'd1);
+    wire loss_seen = (state_q == TRACKING) & (sync_lost | pilot_step);
     wire locked = corr_lock & int_found & peak_seen;
 
     // next state
@@ -396,6 +402,7 @@
     assign bist_launch = bist_launch_q;
     assign acquire = acquire_q;
     assign restart = restart_q;
+    assign lock_loss = loss_seen;
     assign timing_load = timing_load_q;
     assign timing_start = timing_start_q;
     assign coarse_freq = coarse_freq_q;
diff -ruN a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -53,6 +53,7 @@
     input  wire        wake_event,
     input  wire        wake_pending,
     input  wire        sync_lost,
+    input  wire        lock_loss,
     input  wire        bist_done,
     input  wire        bist_pass,
     input  wire [11:0] bist_fail_mask,
@@ -91,8 +92,8 @@
     localparam ADDR_WAKE_CTRL = 7'h1D;
     localparam ADDR_SCRATCH = 7'h1E;
 
-    localparam CHIP_ID = 16'h5450;
-    localparam CONTROL_RESET = 6'h10;
+    localparam CHIP_ID = 16'h5451;
+    localparam CONTROL_RESET = 7'h10;
     localparam WAKE_MASK_RESET = 8'hFF;
     localparam LOCK_CFG_RESET = 4'h4;
     localparam STATE_ACQUISITION = 2'd1;
@@ -214,7 +215,7 @@
     wire read_events = plain_answer & (addr_q == ADDR_EVENTS);
 
     // configuration registers
-    reg [5:0]  control;
+    reg [6:0]  control;
     reg [2:0]  mode_set;
     reg [15:0] timing_set;
     reg [15:0] freq_set;
@@ -228,7 +229,7 @@
         if (!rst_n) begin
             control <= CONTROL_RESET;
         end else if (write_control) begin
-            control <= wdata_q[5:0];
+            control <= wdata_q[6:0];
         end
     end
 
@@ -319,19 +320,22 @@
     wire block_good = block_valid & active;
     wire block_bad = block_failed & active;
     wire block_done = block_good | block_bad;
-    wire wake_set = wake_event & active;
     wire sync_missed = sync_lost & active;
 
+    // lock_loss comes only in tracking, so it needs no such qualification
+    wire wake_on_loss = control[6];
+    wire wake_set = (wake_event & active) | (lock_loss & wake_on_loss);
+
     // events, cleared on read; an event in the read cycle stays set
-    reg [5:0] events;
+    reg [6:0] events;
 
-    wire [5:0] events_new = {fft_started, wake_set, restart, sync_missed, block_bad, block_good};
+    wire [6:0] events_new = {lock_loss, fft_started, wake_set, restart, sync_missed, block_bad, block_good};
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            events <= 6'd0;
+            events <= 7'd0;
         end else if (read_events | (|events_new)) begin
-            events <= (events & {6{~read_events}}) | events_new;
+            events <= (events & {7{~read_events}}) | events_new;
         end
     end
 
@@ -400,7 +404,7 @@
     always @(*) begin
         case (addr_q)
             ADDR_CHIP_ID: read_value = CHIP_ID;
-            ADDR_CONTROL: read_value = {10'd0, control};
+            ADDR_CONTROL: read_value = {9'd0, control};
             ADDR_MODE_SET: read_value = {13'd0, mode_set};
             ADDR_TIMING_SET: read_value = timing_set;
             ADDR_FREQ_SET: read_value = freq_set;
@@ -412,7 +416,7 @@
             ADDR_FFT_BIN_ADDR: read_value = {3'd0, bin_addr};
             ADDR_FFT_CYCLES: read_value = fft_cycles;
             ADDR_STATUS: read_value = {8'd0, fft_held, wake_pending, tps_block_ok, tps_sync, int_found, peak_lock, state};
-            ADDR_EVENTS: read_value = {10'd0, events};
+            ADDR_EVENTS: read_value = {9'd0, events};
             ADDR_DET_MODE: read_value = {13'd0, sym_guard, sym_mode_8k};
             ADDR_DET_TIMING: read_value = timing_start;
             ADDR_DET_FREQ: read_value = coarse_freq;
diff -ruN a/rtl/tpsmon_core.v b/rtl/tpsmon_core.v
--- a/rtl/tpsmon_core.v
+++ b/rtl/tpsmon_core.v
@@ -332,6 +332,7 @@
     wire        wake_event;
     wire        wake_pending;
     wire        sync_lost;
+    wire        lock_loss;
 
     tps_decoder u_tps_decoder (
         .clk             (clk_pilot),
@@ -447,6 +448,7 @@
         .wake_event         (wake_event),
         .wake_pending       (wake_pending),
         .sync_lost          (sync_lost),
+        .lock_loss          (lock_loss),
         .bist_done          (bist_done),
         .bist_pass          (bist_pass),
         .bist_fail_mask     (bist_fail_mask),
@@ -479,6 +481,7 @@
         .pilot_ok           (pilot_ok),
         .sync_lost          (sync_lost),
         .fft_start          (fft_start),
+        .lock_loss          (lock_loss),
         .en_front           (en_front),
         .en_corr            (en_corr),
         .en_fft             (en_fft),
