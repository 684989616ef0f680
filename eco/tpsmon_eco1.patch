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
diff -ruN a/tb/run_test.sh b/tb/run_test.sh
--- a/tb/run_test.sh
+++ b/tb/run_test.sh
@@ -3,8 +3,15 @@
 # too long for sign-off's bench or outside its rules. Exits 0 only when the run ends
 # with BENCH PASS.
 set -u
-cd "$(dirname "$0")/.."
-usage="usage: tb/run_test.sh [-n NETLIST] [-s ones|SEED] TEST [+PLUSARG...]"
+
+# This copy of the bench lies in build/tpsmon_eco1/src, and build may be a link, so the project's root is
+# taken four folders up or, failing that, from the working folder.
+root=$(cd "$(dirname "$0")/../../../.." && pwd)
+[ -f "$root/signoff/tpsmon_eco1.toml" ] || root=$PWD
+cd "$root" || exit 1
+[ -f signoff/tpsmon_eco1.toml ] || { echo "run from the project's root"; exit 1; }
+copy=build/tpsmon_eco1/src
+usage="usage: $copy/tb/run_test.sh [-n NETLIST] [-s ones|SEED] TEST [+PLUSARG...]"
 
 netlist=
 start=
@@ -24,11 +31,11 @@
 if [ ${#plusargs[@]} -eq 0 ]; then
     read -r -a plusargs <<< "$(python3 -c '
 import json, sys
-for line in json.load(open("design.json"))["bench"]["plusargs"]:
+for line in json.load(open(sys.argv[2]))["bench"]["plusargs"]:
     words = line.split()
     if words[0] == "+test=" + sys.argv[1]:
         print(" ".join(words[1:]))
-        break' "$test")"
+        break' "$test" "$copy/design.json")"
 fi
 for plusarg in "${plusargs[@]}"; do
     case $plusarg in
@@ -53,21 +60,21 @@
 ram_models=$(python3 -c '
 import os, tomllib
 paths = []
-for macro in tomllib.load(open("signoff/tpsmon.toml", "rb")).get("macro", []):
+for macro in tomllib.load(open("signoff/tpsmon_eco1.toml", "rb")).get("macro", []):
     paths += [os.path.expandvars(path) for path in macro.get("model", []) if os.path.expandvars(path) not in paths]
 print(" ".join(paths))')
-[ -n "$ram_models" ] || { echo "no RAM model in signoff/tpsmon.toml"; exit 1; }
+[ -n "$ram_models" ] || { echo "no RAM model in signoff/tpsmon_eco1.toml"; exit 1; }
 models="$models $ram_models"
 if [ -n "$netlist" ]; then
-    out=build/bench/netlist
+    out=build/tpsmon_eco1/bench/netlist
     design=$netlist
 else
-    out=build/bench/rtl
-    design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
+    out=build/tpsmon_eco1/bench/rtl
+    design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$copy/design.json")
 fi
 
 out=${BENCH_OUT:-$out}
-bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
+bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$copy/design.json")
 for path in $models $design $bench; do
     [ -f "$path" ] || { echo "missing input: $path"; exit 1; }
 done
@@ -75,10 +82,10 @@
 
 # The build is skipped when the command and the content of every input are those of the last one.
 command=(verilator --cc --exe --main --build --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN
-         -DFUNCTIONAL --x-initial unique --x-assign unique --top-module tpsmon_tb -Itb -Irtl --Mdir "$out/obj" -o bench
+         -DFUNCTIONAL --x-initial unique --x-assign unique --top-module tpsmon_tb -I$copy/tb -I$copy/rtl --Mdir "$out/obj" -o bench
          --build-jobs $jobs --output-split-cfuncs 1000 --output-groups $jobs -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1
          $models $design $bench)
-stamp=$( { echo "${command[*]}"; verilator --version; cat $models $design tb/*.sv tb/*.svh; } | sha256sum | cut -d' ' -f1)
+stamp=$( { echo "${command[*]}"; verilator --version; cat $models $design $copy/tb/*.sv $copy/tb/*.svh; } | sha256sum | cut -d' ' -f1)
 if [ -x "$out/obj/bench" ] && [ "$(cat "$out/obj/inputs.sha256" 2>/dev/null)" = "$stamp" ]; then
     echo "bench in $out is up to date"
 else
diff -ruN a/tb/tpsmon_checks.svh b/tb/tpsmon_checks.svh
--- a/tb/tpsmon_checks.svh
+++ b/tb/tpsmon_checks.svh
@@ -43,9 +43,9 @@
         write_mask[address] = 16'h0000;
         readable[address] = 1'b1;
     end
-    reset_value[CHIP_ID] = 16'h5450;
+    reset_value[CHIP_ID] = 16'h5451;
     reset_value[CONTROL] = 16'h0010;
-    write_mask[CONTROL] = 16'h003F;
+    write_mask[CONTROL] = 16'h007F;
     write_mask[MODE_SET] = 16'h0007;
     write_mask[TIMING_SET] = 16'hFFFF;
     write_mask[FREQ_SET] = 16'hFFFF;
diff -ruN a/tb/tpsmon_registers.svh b/tb/tpsmon_registers.svh
--- a/tb/tpsmon_registers.svh
+++ b/tb/tpsmon_registers.svh
@@ -25,6 +25,14 @@
         expect_reg(unlisted[index], 16'h0000, 16'hFFFF, "unlisted address after reset");
     check(wake_n === 1'b1, "wake_n is not high after reset");
 
+    // WAKE_ON_LOSS alone, and the reserved bits above it ignore a write of ones
+    write_reg(CONTROL, WAKE_ON_LOSS);
+    expect_reg(CONTROL, WAKE_ON_LOSS, 16'hFFFF, "WAKE_ON_LOSS written alone");
+    write_reg(CONTROL, 16'hFFFF);
+    expect_reg(CONTROL, 16'h007F, 16'hFFFF, "CONTROL written with 0xFFFF");
+    write_reg(CONTROL, AUTO_REACQUIRE | RUN_IDLE);
+    expect_reg(CONTROL, 16'h0010, 16'hFFFF, "WAKE_ON_LOSS cleared");
+
     // every settable register with every pattern, read back at once and all together
     foreach (patterns[pattern]) begin
         for (int address = 0; address < REGISTERS; address++) begin
diff -ruN a/tb/tpsmon_resets.svh b/tb/tpsmon_resets.svh
--- a/tb/tpsmon_resets.svh
+++ b/tb/tpsmon_resets.svh
@@ -192,6 +192,14 @@
     spi.frame(frame_word, 12, 1'b1, 0.0, frame_bits);
     wait (pulse_done);
     expect_clean_reset("rst_n, spi_cs_n and SOFT_RESET together");
+
+    // rst_n clears WAKE_ON_LOSS with the rest of CONTROL
+    write_reg(CONTROL, WAKE_ON_LOSS | AUTO_REACQUIRE | RUN_IDLE);
+    expect_reg(CONTROL, WAKE_ON_LOSS | AUTO_REACQUIRE | RUN_IDLE, 16'hFFFF, "WAKE_ON_LOSS before rst_n");
+    reset_pulse();
+    wait_first_frame();
+    expect_reg(CONTROL, 16'h0010, 16'hFFFF, "WAKE_ON_LOSS after rst_n");
+    check(wake_n === 1'b1, $sformatf("wake_n is %b after rst_n with WAKE_ON_LOSS set", wake_n));
 endtask
 
 // loss of lock in tracking
@@ -255,8 +263,101 @@
                                count - now, data));
     check(count - now >= 16'd8, $sformatf("lockloss: acquisition after only %0d transforms without signal", count - now));
     read_reg(EVENTS, data);
-    check((data & (EVENT_RESTART | EVENT_SYNC_LOST)) == EVENT_RESTART,
-          $sformatf("lockloss: EVENTS %04x, expected acquisition restarted without sync lost", data));
+    check((data & (EVENT_RESTART | EVENT_SYNC_LOST | EVENT_WAKE | EVENT_LOCK_LOST)) == (EVENT_RESTART | EVENT_LOCK_LOST),
+          $sformatf("lockloss: EVENTS %04x, expected lock lost and acquisition restarted, without sync lost or wake",
+                    data));
+    check(wake_n === 1'b1, "lockloss: wake_n low with WAKE_ON_LOSS at 0");
+
+    // the pilot route at the other settings; without AUTO_REACQUIRE the outage is then also
+    // reported by the sync route, here made by TEST_TPS bits
+    signal_lost(words, WAKE_ON_LOSS, 3, 3, "pilots lost with WAKE_ON_LOSS");
+    outage_sync_loss();
+    signal_lost(words, WAKE_ON_LOSS | AUTO_REACQUIRE, 2, 0, "pilots lost with WAKE_ON_LOSS and AUTO_REACQUIRE");
+    signal_lost(words, 16'h0000, 2, 0, "pilots lost without WAKE_ON_LOSS and AUTO_REACQUIRE");
+endtask
+
+// noise from a case line on, beside the polls of the test
+event noise_request;
+int   noise_line = 0;
+
+always @(noise_request) begin
+    wait (adc.case_index >= noise_line);
+    adc.source = adc.SOURCE_NOISE;
+end
+
+// A warm start on track2k whose signal gives way to noise from the useful part of a
+// symbol. Transform starts 1 to 3 count as incoherent after a warm start, and start n
+// judges buffer n - 1 against buffer n - 2. With noise from symbol 3, start 4 clears
+// the count and start 5 is the first to judge noise, so the 8th incoherent start is
+// start 12; with noise from symbol 2 no start is coherent and it is start 8. EVENTS is
+// read after every start, and the starts that follow the loss must not report it again.
+task automatic signal_lost(input word_array_t words, input logic [15:0] control, input int noise_symbol,
+                           input int more_starts, input string when);
+    logic [15:0] c0;
+    logic [15:0] data;
+    logic [15:0] count;
+    logic [15:0] expected;
+    logic [15:0] now;
+    longint start_cycle;
+    realtime start_ns;
+    bit changed;
+    int loss_start;
+    int last;
+
+    power_up();
+    warm_start(words, words[3] - 300, control | RUN_WARM, c0);
+    adc.running = 1'b1;
+    read_reg(EVENTS, data);
+    noise_line = words[3] + noise_symbol * words[4];
+    -> noise_request;
+
+    loss_start = noise_symbol < 3 ? 8 : noise_symbol + 9;
+    last = loss_start + more_starts;
+    count = 16'd0;
+    while (count < last) begin
+        poll_change(FFT_COUNT, count, 40000, changed, now, start_cycle, start_ns);
+        if (!changed || now != count + 16'd1) begin
+            fail($sformatf("%s: FFT_COUNT %0d after %0d", when, now, count));
+            report_state(when);
+            return;
+        end
+        count = now;
+        read_reg(EVENTS, data);
+        expected = EVENT_FFT_START;
+        if (count == loss_start) begin
+            expected |= EVENT_LOCK_LOST;
+            if (control & WAKE_ON_LOSS)
+                expected |= EVENT_WAKE;
+            if (control & AUTO_REACQUIRE)
+                expected |= EVENT_RESTART;
+        end
+        check(data == expected, $sformatf("%s: EVENTS %04x after transform start %0d, expected %04x",
+                                          when, data, count, expected));
+        if (count == loss_start)
+            check(wake_n === !(control & WAKE_ON_LOSS), $sformatf("%s: wake_n is %b at the loss", when, wake_n));
+    end
+    expect_state(control & AUTO_REACQUIRE ? STATE_ACQUISITION : STATE_TRACKING, {when, ", after the loss"});
+    check(wake_n === !(control & WAKE_ON_LOSS), $sformatf("%s: wake_n is %b after the loss", when, wake_n));
+endtask
+
+// The outage of signal_lost, still without AUTO_REACQUIRE and with the pilot count at 8:
+// a sync loss reports it again and, with wake_n already low, sets EVENTS[4] again. A
+// write of AUTO_REACQUIRE then starts acquisition at once without a new EVENTS[6].
+task automatic outage_sync_loss();
+    tps_fields_t fields;
+    logic [15:0] data;
+    stop_adc();
+    fields = '{length: 6'b010111, constellation: 2'd1, hierarchy: 3'd0, rate_hp: 3'd2, rate_lp: 3'd0,
+               guard: 2'd0, mode: 2'd0, cell_id: 8'd0, other: 6'd0};
+    write_reg(LOCK_CFG, 16'h0001);
+    sync_loss(fields, WAKE_ON_LOSS | TPS_TEST | RUN_WARM, EVENT_LOCK_LOST | EVENT_SYNC_LOST | EVENT_WAKE,
+              STATE_TRACKING, 1'b0, 0, "outage reported again by a sync loss");
+    write_reg(CONTROL, WAKE_ON_LOSS | AUTO_REACQUIRE | TPS_TEST | RUN_WARM);
+    expect_state(STATE_ACQUISITION, "AUTO_REACQUIRE written with the pilot count at 8");
+    read_reg(EVENTS, data);
+    check(data == EVENT_RESTART,
+          $sformatf("AUTO_REACQUIRE written with the pilot count at 8: EVENTS %04x, expected %04x", data, EVENT_RESTART));
+    check(wake_n === 1'b0, "AUTO_REACQUIRE written with the pilot count at 8: wake_n released");
 endtask
 
 // Tracking under sample-clock drift. The window of a listed buffer is held,
diff -ruN a/tb/tpsmon_tb.sv b/tb/tpsmon_tb.sv
--- a/tb/tpsmon_tb.sv
+++ b/tb/tpsmon_tb.sv
@@ -47,6 +47,7 @@
     localparam logic [15:0] TPS_TEST       = 16'h0008;
     localparam logic [15:0] AUTO_REACQUIRE = 16'h0010;
     localparam logic [15:0] FFT_HOLD       = 16'h0020;
+    localparam logic [15:0] WAKE_ON_LOSS   = 16'h0040;
 
     // STATUS and EVENTS bits
     localparam int STATE_IDLE = 0;
@@ -59,6 +60,7 @@
     localparam logic [15:0] EVENT_RESTART = 16'h0008;
     localparam logic [15:0] EVENT_WAKE = 16'h0010;
     localparam logic [15:0] EVENT_FFT_START = 16'h0020;
+    localparam logic [15:0] EVENT_LOCK_LOST = 16'h0040;
 
     localparam int WINDOW_CYCLES = 40000;
 
@@ -199,13 +201,13 @@
             "tracking":    limit_us = 1500.0;
             "idle":        limit_us = 800.0;
             "fft8k":       limit_us = 2500.0;
-            "tps":         limit_us = 8000.0;
+            "tps":         limit_us = 10000.0;
             "spi":         limit_us = 1500.0;
             "passthrough": limit_us = 800.0;
             "bist":        limit_us = 1500.0;
             "bist_fault":  limit_us = 3000.0;
             "resets":      limit_us = 2500.0;
-            "lockloss":    limit_us = 25000.0;
+            "lockloss":    limit_us = 35000.0;
             "modes":       limit_us = 10000.0;
             "lock8k":      limit_us = 160000.0;
             default:       limit_us = 1.0;
diff -ruN a/tb/tpsmon_tps.svh b/tb/tpsmon_tps.svh
--- a/tb/tpsmon_tps.svh
+++ b/tb/tpsmon_tps.svh
@@ -233,9 +233,51 @@
             check(!data[4], $sformatf("%s: still in sync after two misses (STATUS %04x)", when, data));
             check(data[1:0] == STATE_ACQUISITION,
                   $sformatf("%s: state %0d after the loss, expected acquisition", when, data[1:0]));
-            expect_events(EVENT_SYNC_LOST | EVENT_RESTART, EVENT_FAILED, frame, when);
+            expect_events(EVENT_SYNC_LOST | EVENT_RESTART | EVENT_LOCK_LOST, EVENT_FAILED, frame, when);
+            check(wake_n === 1'b1, $sformatf("%s: wake_n low with WAKE_ON_LOSS at 0", when));
         end
     end
     shown = field_registers(tps_block(2'd1, fields));
     expect_reg(TPS_FIELDS0, shown[47:32], 16'hFFFF, "fields kept through the loss");
+
+    // sync route at the other settings of WAKE_ON_LOSS and AUTO_REACQUIRE, with wake_n high and low
+    write_reg(LOCK_CFG, 16'h0001);
+    write_reg(CONTROL, TPS_TEST | RUN_IDLE);
+    sync_loss(fields, WAKE_ON_LOSS | AUTO_REACQUIRE | TPS_TEST | RUN_WARM,
+              EVENT_LOCK_LOST | EVENT_SYNC_LOST | EVENT_WAKE | EVENT_RESTART, STATE_ACQUISITION, 1'b0, 0,
+              "sync loss with WAKE_ON_LOSS and AUTO_REACQUIRE");
+    write_reg(CONTROL, TPS_TEST | RUN_IDLE);
+    sync_loss(fields, WAKE_ON_LOSS | TPS_TEST | RUN_WARM, EVENT_LOCK_LOST | EVENT_SYNC_LOST | EVENT_WAKE,
+              STATE_TRACKING, 1'b0, 1, "sync loss with WAKE_ON_LOSS and wake_n already low");
+    sync_loss(fields, TPS_TEST | RUN_WARM, EVENT_LOCK_LOST | EVENT_SYNC_LOST, STATE_TRACKING, 1'b0, 2,
+              "sync loss without WAKE_ON_LOSS and wake_n already low");
+    write_reg(WAKE_CTRL, 16'h0001);
+    sync_loss(fields, TPS_TEST | RUN_WARM, EVENT_LOCK_LOST | EVENT_SYNC_LOST, STATE_TRACKING, 1'b1, 3,
+              "sync loss without WAKE_ON_LOSS and AUTO_REACQUIRE");
+endtask
+
+// Two blocks through TEST_TPS take the decoder into sync, and the sync word of the third is
+// missed, which with LOCK_CFG at 1 loses sync at its s16. EVENTS is read once in sync, so
+// that the loss shows on its own.
+task automatic sync_loss(input tps_fields_t fields, input logic [15:0] control, input logic [15:0] required,
+                         input int state, input logic wake_after, input int ending, input string when);
+    logic [67:0] block;
+    logic [15:0] data;
+    write_reg(CONTROL, control);
+    expect_state(STATE_TRACKING, {when, ", before the loss"});
+    for (int frame = 0; frame < 2; frame++)
+        push_tps_block(tps_block(frame[1:0], fields));
+    read_reg(STATUS, data);
+    check(data[4] && data[1:0] == STATE_TRACKING, $sformatf("%s: no TPS sync in tracking (STATUS %04x)", when, data));
+    expect_events(EVENT_DECODED, 16'h0000, ending, {when, ", in sync"});
+    block = tps_block(2'd2, fields);
+    block[66:51] = ~block[66:51] ^ 16'h1248;
+    for (int index = 67; index >= 51; index--)
+        push_tps_bit(block[index]);
+    cycles(200);
+    read_reg(STATUS, data);
+    check(!data[4] && data[1:0] == state[1:0],
+          $sformatf("%s: STATUS %04x, expected state %0d without TPS sync", when, data, state));
+    expect_events(required, 16'h0000, ending + 1, when);
+    check(wake_n === wake_after, $sformatf("%s: wake_n is %b", when, wake_n));
 endtask
