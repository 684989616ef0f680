diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "tpsmon_chip",
   "files": [
     "build/tpsmon_eco1/src/rtl/adc_capture.v",
+    "build/tpsmon_eco1/src/rtl/async_flag.v",
     "build/tpsmon_eco1/src/rtl/bch_decoder.v",
     "build/tpsmon_eco1/src/rtl/clock_gate.v",
     "build/tpsmon_eco1/src/rtl/clock_reset.v",
diff -ruN a/rtl/async_flag.v b/rtl/async_flag.v
--- a/rtl/async_flag.v
+++ b/rtl/async_flag.v
@@ -0,0 +1,21 @@
+module async_flag (
+    input  wire clk,
+    input  wire set_n,
+    input  wire clear_n,
+    output wire q
+);
+
+    // The kit's one flip-flop with both an asynchronous set and clear, placed by hand because synthesis does not
+    // map to it. Its clock edges clear it.
+    sg13g2_sdfbbp_1 u_flop (
+        .CLK     (clk),
+        .D       (1'b0),
+        .SCD     (1'b0),
+        .SCE     (1'b0),
+        .SET_B   (set_n),
+        .RESET_B (clear_n),
+        .Q       (q),
+        .Q_N     ()
+    );
+
+endmodule
diff -ruN a/rtl/cordic_rotate.v b/rtl/cordic_rotate.v
--- a/rtl/cordic_rotate.v
+++ b/rtl/cordic_rotate.v
@@ -2,6 +2,7 @@
     input  wire               clk,
     input  wire               rst_n,
     input  wire               start,
+    input  wire               clear,
     input  wire signed [9:0]  x_in,
     input  wire signed [9:0]  y_in,
     input  wire        [23:0] phase,
@@ -115,7 +116,9 @@
             y_out <= 12'sd0;
         end else begin
             done <= 1'b0;
-            if (start) begin
+            if (clear) begin
+                step <= 3'd0;
+            end else if (start) begin
                 step <= 3'd1;
                 x <= x_start;
                 y <= y_start;
diff -ruN a/rtl/fft_engine.v b/rtl/fft_engine.v
--- a/rtl/fft_engine.v
+++ b/rtl/fft_engine.v
@@ -12,6 +12,7 @@
     input  wire [11:0] rot_i,
     input  wire [11:0] rot_q,
     input  wire [15:0] rot_count,
+    input  wire [15:0] received_count,
     input  wire        timing_load,
     input  wire [15:0] timing_start,
     input  wire        timing_move,
@@ -78,6 +79,7 @@
         .rot_i          (rot_i),
         .rot_q          (rot_q),
         .rot_count      (rot_count),
+        .received_count (received_count),
         .timing_load    (timing_load),
         .timing_start   (timing_start),
         .timing_move    (timing_move),
diff -ruN a/rtl/fft_writer.v b/rtl/fft_writer.v
--- a/rtl/fft_writer.v
+++ b/rtl/fft_writer.v
@@ -9,6 +9,7 @@
     input  wire [11:0] rot_i,
     input  wire [11:0] rot_q,
     input  wire [15:0] rot_count,
+    input  wire [15:0] received_count,
     input  wire        timing_load,
     input  wire [15:0] timing_start,
     input  wire        timing_move,
@@ -36,16 +37,16 @@
     reg [3:0]  move_since;
     reg [1:0]  guard;
     reg [15:0] target;
-    reg [15:0] last_count;
 
     // window geometry
     wire [13:0] size = mode_8k ? 14'd8192 : 14'd2048;
     wire [13:0] nominal = size + (size >> (3'd5 - {1'b0, guard}));
     wire [13:0] period = nominal + {{10{offset[3]}}, offset};
 
-    // a target at or behind the last sample moves on by whole periods
-    wire [15:0] target_distance = target - last_count;
-    wire        target_passed = (target_distance == 16'd0) || target_distance[15];
+    // A target behind the last sample that the chip received moves on by whole periods. That sample itself may
+    // still be in the rotator, so a target equal to it waits.
+    wire [15:0] target_distance = target - received_count;
+    wire        target_passed = target_distance[15];
 
     // samples
     wire        sample = rot_valid && !clear && !restart;
@@ -133,15 +134,6 @@
         end
     end
 
-    // last sample seen, also while the engine is stopped
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            last_count <= 16'd0;
-        end else if (rot_valid) begin
-            last_count <= rot_count;
-        end
-    end
-
     // sample writes
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN a/rtl/mode_control.v b/rtl/mode_control.v
--- a/rtl/mode_control.v
+++ b/rtl/mode_control.v
@@ -29,6 +29,7 @@
     output wire        en_fft,
     output wire        en_pilot,
     output wire        en_bist,
+    output wire        run_front,
     output wire        run_corr,
     output wire        run_fft,
     output wire        run_pilot,
@@ -342,6 +343,8 @@
     // branch clock enables
     // an enable stays high for two cycles after its run level falls, so the unit sees run low on two edges
     // before its clock stops and can park its RAM enables
+    reg run_front_q;
+    reg run_front_d;
     reg run_corr_d;
     reg run_fft_d;
     reg run_pilot_d;
@@ -360,6 +363,8 @@
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            run_front_q <= 1'b0;
+            run_front_d <= 1'b0;
             run_corr_d <= 1'b0;
             run_fft_d <= 1'b0;
             run_pilot_d <= 1'b0;
@@ -370,11 +375,13 @@
             en_pilot_q <= 1'b0;
             en_bist_q <= 1'b0;
         end else begin
+            run_front_q <= want_front;
+            run_front_d <= run_front_q;
             run_corr_d <= run_corr_q;
             run_fft_d <= run_fft_q;
             run_pilot_d <= run_pilot_q;
             bist_active_d <= bist_active;
-            en_front_q <= want_front;
+            en_front_q <= want_front | run_front_q | run_front_d;
             en_corr_q <= want_corr | run_corr_q | run_corr_d | bist_active | bist_active_d;
             en_fft_q <= want_rams | run_fft_q | run_fft_d | bist_active | bist_active_d;
             en_pilot_q <= want_rams | run_pilot_q | run_pilot_d | bist_active | bist_active_d;
@@ -385,6 +392,7 @@
     // a unit never runs on a stopped clock
     always @(posedge clk) begin
         if (rst_n) begin
+            assert (~run_front_q | en_front_q);
             assert (~run_corr_q | en_corr_q);
             assert (~run_fft_q | en_fft_q);
             assert (~run_pilot_q | en_pilot_q);
@@ -396,6 +404,7 @@
     assign en_fft = en_fft_q;
     assign en_pilot = en_pilot_q;
     assign en_bist = en_bist_q;
+    assign run_front = run_front_q;
     assign run_corr = run_corr_q;
     assign run_fft = run_fft_q;
     assign run_pilot = run_pilot_q;
diff -ruN a/rtl/rotator.v b/rtl/rotator.v
--- a/rtl/rotator.v
+++ b/rtl/rotator.v
@@ -1,6 +1,7 @@
 module rotator (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        run,
     input  wire        smp_valid,
     input  wire [9:0]  smp_i,
     input  wire [9:0]  smp_q,
@@ -22,10 +23,14 @@
 
     reg [15:0] count_held;
 
+    // with run low the clock runs on for two cycles, which empty the CORDIC, so no sample from before a stop
+    // leaves after it
+    wire take = smp_valid & run;
+
     phase_accumulator u_phase (
         .clk         (clk),
         .rst_n       (rst_n),
-        .advance     (smp_valid),
+        .advance     (take),
         .coarse_freq (coarse_freq),
         .int_offset  (int_offset),
         .fine_freq   (fine_freq),
@@ -36,7 +41,8 @@
     cordic_rotate u_cordic (
         .clk       (clk),
         .rst_n     (rst_n),
-        .start     (smp_valid),
+        .start     (take),
+        .clear     (~run),
         .x_in      (smp_i),
         .y_in      (smp_q),
         .phase     (phase),
@@ -47,17 +53,17 @@
         .y_out     (rot_q)
     );
 
-    assign rot_valid = done;
+    assign rot_valid = done & run;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             count_held <= 16'd0;
             rot_count <= 16'd0;
         end else begin
-            if (smp_valid) begin
+            if (take) begin
                 count_held <= smp_count;
             end
-            if (finishing) begin
+            if (finishing & run) begin
                 rot_count <= count_held;
             end
         end
@@ -65,7 +71,7 @@
 
     // a strobe during the CORDIC's 8 cycles would overwrite the sample in work
     always @(posedge clk) begin
-        if (rst_n && smp_valid) begin
+        if (rst_n && take) begin
             assert (!busy);
         end
     end
diff -ruN a/rtl/spi_slave.v b/rtl/spi_slave.v
--- a/rtl/spi_slave.v
+++ b/rtl/spi_slave.v
@@ -40,13 +40,27 @@
         end
     end
 
+    // frames that a chip reset overlapped
+    // A reset while spi_cs_n is low sets frame_stale, and only the frame's next rising edge or spi_cs_n high
+    // clears it, so the first edge of a frame that began before the reset never makes the frame valid. The set
+    // needs spi_cs_n low and the clear spi_cs_n high, so the two never meet.
+    wire stale_set_n = rst_n | spi_cs_n;
+    wire frame_stale;
+
+    async_flag u_stale (
+        .clk     (spi_sclk),
+        .set_n   (stale_set_n),
+        .clear_n (frame_rst_n),
+        .q       (frame_stale)
+    );
+
     // frame valid
     reg frame_valid;
 
     always @(posedge spi_sclk or negedge valid_rst_n) begin
         if (!valid_rst_n) begin
             frame_valid <= 1'b0;
-        end else if (first_edge) begin
+        end else if (first_edge & ~frame_stale) begin
             frame_valid <= 1'b1;
         end
     end
diff -ruN a/rtl/tpsmon_core.v b/rtl/tpsmon_core.v
--- a/rtl/tpsmon_core.v
+++ b/rtl/tpsmon_core.v
@@ -109,10 +109,12 @@
     wire [11:0] rot_i;
     wire [11:0] rot_q;
     wire [15:0] rot_count;
+    wire        run_front;
 
     rotator u_rotator (
         .clk         (clk_front),
         .rst_n       (rst_dp_n),
+        .run         (run_front),
         .smp_valid   (smp_valid),
         .smp_i       (smp_i),
         .smp_q       (smp_q),
@@ -237,6 +239,7 @@
         .rot_i           (rot_i),
         .rot_q           (rot_q),
         .rot_count       (rot_count),
+        .received_count  (smp_count),
         .timing_load     (timing_load),
         .timing_start    (timing_start),
         .timing_move     (timing_move),
@@ -487,6 +490,7 @@
         .en_fft             (en_fft),
         .en_pilot           (en_pilot),
         .en_bist            (en_bist),
+        .run_front          (run_front),
         .run_corr           (run_corr),
         .run_fft            (run_fft),
         .run_pilot          (run_pilot),
diff -ruN a/tb/run_test.sh b/tb/run_test.sh
--- a/tb/run_test.sh
+++ b/tb/run_test.sh
@@ -65,12 +65,15 @@
 print(" ".join(paths))')
 [ -n "$ram_models" ] || { echo "no RAM model in signoff/tpsmon_eco1.toml"; exit 1; }
 models="$models $ram_models"
+# the rotator taps of stop_restart by the RTL's names or the flat netlist's
 if [ -n "$netlist" ]; then
     out=build/tpsmon_eco1/bench/netlist
     design=$netlist
+    taps=-DNETLIST_TAPS
 else
     out=build/tpsmon_eco1/bench/rtl
     design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$copy/design.json")
+    taps=-DRTL_TAPS
 fi
 
 out=${BENCH_OUT:-$out}
@@ -82,7 +85,7 @@
 
 # The build is skipped when the command and the content of every input are those of the last one.
 command=(verilator --cc --exe --main --build --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN
-         -DFUNCTIONAL --x-initial unique --x-assign unique --top-module tpsmon_tb -I$copy/tb -I$copy/rtl --Mdir "$out/obj" -o bench
+         -DFUNCTIONAL $taps --x-initial unique --x-assign unique --top-module tpsmon_tb -I$copy/tb -I$copy/rtl --Mdir "$out/obj" -o bench
          --build-jobs $jobs --output-split-cfuncs 1000 --output-groups $jobs -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1
          $models $design $bench)
 stamp=$( { echo "${command[*]}"; verilator --version; cat $models $design $copy/tb/*.sv $copy/tb/*.svh; } | sha256sum | cut -d' ' -f1)
diff -ruN a/tb/tpsmon_modes.svh b/tb/tpsmon_modes.svh
--- a/tb/tpsmon_modes.svh
+++ b/tb/tpsmon_modes.svh
@@ -232,3 +232,179 @@
     stop_adc();
     acquisition_checks("lock8k", words, c0);
 endtask
+
+// Rotator strobes for stop_restart. The bench otherwise sees the chip at its pins only, so
+// run_test.sh defines RTL_TAPS or NETLIST_TAPS, which read the same three flip-flops by their
+// RTL names or by the flat netlist's. Builds without either see no strobes.
+logic        tap_sample;
+logic        tap_rotated;
+logic [15:0] tap_count;
+
+`ifdef RTL_TAPS
+assign tap_sample = dut.u_core.u_sample_sync.valid_q;
+assign tap_rotated = dut.u_core.u_rotator.u_cordic.done;
+assign tap_count = dut.u_core.u_rotator.rot_count;
+`elsif NETLIST_TAPS
+assign tap_sample = dut.\u_core.u_sample_sync.valid_q ;
+assign tap_rotated = dut.\u_core.u_rotator.u_cordic.done ;
+assign tap_count = {dut.\u_core.u_rotator.rot_count[15] , dut.\u_core.u_rotator.rot_count[14] ,
+                    dut.\u_core.u_rotator.rot_count[13] , dut.\u_core.u_rotator.rot_count[12] ,
+                    dut.\u_core.u_rotator.rot_count[11] , dut.\u_core.u_rotator.rot_count[10] ,
+                    dut.\u_core.u_rotator.rot_count[9] , dut.\u_core.u_rotator.rot_count[8] ,
+                    dut.\u_core.u_rotator.rot_count[7] , dut.\u_core.u_rotator.rot_count[6] ,
+                    dut.\u_core.u_rotator.rot_count[5] , dut.\u_core.u_rotator.rot_count[4] ,
+                    dut.\u_core.u_rotator.rot_count[3] , dut.\u_core.u_rotator.rot_count[2] ,
+                    dut.\u_core.u_rotator.rot_count[1] , dut.\u_core.u_rotator.rot_count[0] };
+`else
+assign tap_sample = 1'b0;
+assign tap_rotated = 1'b0;
+assign tap_count = 16'h0000;
+`endif
+
+// strobe cycles, taken between clk_sys edges
+bit          taps_on = 1'b0;
+bit          rotated_before = 1'b0;
+logic [15:0] count_before = 16'h0000;
+longint      sample_cycles [$];
+longint      rotated_cycles [$];
+logic [15:0] rotated_counts [$];
+bit          rotated_strobes [$];
+
+// rot_valid is a one-cycle strobe while the front branch runs and holds its level while the
+// branch is stopped, so a rotated sample is a rise of the strobe or a new rot_count with it high.
+// rot_count may change only with the strobe, so a change without it is kept as well.
+always @(negedge clk_sys) begin
+    if (taps_on) begin
+        bit strobe;
+        strobe = tap_rotated === 1'b1 && (!rotated_before || tap_count !== count_before);
+        if (tap_sample === 1'b1)
+            sample_cycles.push_back(sys_cycles);
+        if (strobe || tap_count !== count_before) begin
+            rotated_cycles.push_back(sys_cycles);
+            rotated_counts.push_back(tap_count);
+            rotated_strobes.push_back(strobe);
+        end
+    end
+    rotated_before = tap_rotated === 1'b1;
+    count_before = tap_count;
+end
+
+function automatic bit entered_at(input longint cycle, input longint after);
+    foreach (sample_cycles[index])
+        if (sample_cycles[index] == cycle && cycle > after)
+            return 1'b1;
+    return 1'b0;
+endfunction
+
+function automatic int entered_between(input longint after, input longint through);
+    int entries;
+    entries = 0;
+    foreach (sample_cycles[index])
+        if (sample_cycles[index] > after && sample_cycles[index] <= through)
+            entries++;
+    return entries;
+endfunction
+
+function automatic bit rotated_at(input longint cycle);
+    foreach (rotated_cycles[index])
+        if (rotated_cycles[index] == cycle && rotated_strobes[index])
+            return 1'b1;
+    return 1'b0;
+endfunction
+
+// Strobes of one restart, up to last_cycle. A sample in the CORDIC when the stop lands may
+// still leave within 30 cycles of rising edge 24 (10 for the write, 8 busy cycles and a
+// branch hold), and the front branch runs 20 cycles after rising edge 24 of the start.
+// Every sample strobe advances the count by one, so the count of a new sample follows from
+// the last rotated sample before the stop.
+task automatic check_restart(input string when, input longint stop_cycle, input longint start_cycle,
+                             input longint last_cycle);
+    logic [15:0] last_count;
+    longint last_entry;
+    bit known;
+    int entered;
+    known = 1'b0;
+    last_count = 16'h0000;
+    last_entry = 0;
+    foreach (rotated_cycles[index])
+        if (rotated_cycles[index] <= stop_cycle + 30 && rotated_strobes[index]) begin
+            known = 1'b1;
+            last_count = rotated_counts[index];
+            last_entry = rotated_cycles[index] - 8;
+        end
+
+    // no sample from before the stop
+    foreach (rotated_cycles[index]) begin
+        longint cycle;
+        logic [15:0] expected;
+        cycle = rotated_cycles[index];
+        if (cycle <= stop_cycle + 30 || cycle > last_cycle)
+            continue;
+        expected = last_count + 16'(entered_between(last_entry, cycle - 8));
+        if (!rotated_strobes[index])
+            fail($sformatf("%s: rot_count changed to %0d without rot_valid, %0d cycles after the start (last count before the stop %0d)",
+                           when, rotated_counts[index], cycle - start_cycle, last_count));
+        else if (!entered_at(cycle - 8, start_cycle))
+            fail($sformatf("%s: a rotated sample (count %0d) left the rotator %0d cycles after the start, not 8 cycles after a new sample (last count before the stop %0d)",
+                           when, rotated_counts[index], cycle - start_cycle, last_count));
+        else
+            check(!known || rotated_counts[index] == expected,
+                  $sformatf("%s: the rotated sample %0d cycles after the start carries count %0d, where the sample that entered 8 cycles before has %0d (last count before the stop %0d)",
+                            when, cycle - start_cycle, rotated_counts[index], expected, last_count));
+    end
+
+    // the start finds the rotator empty
+    entered = 0;
+    foreach (sample_cycles[index]) begin
+        longint cycle;
+        cycle = sample_cycles[index];
+        if (cycle < start_cycle + 20 || cycle + 8 > last_cycle)
+            continue;
+        entered++;
+        check(rotated_at(cycle + 8),
+              $sformatf("%s: the sample that entered %0d cycles after the start left no rotated sample 8 cycles later",
+                        when, cycle - start_cycle));
+    end
+    check(entered > 0, $sformatf("%s: no sample strobe seen, the rotator taps need run_test.sh", when));
+endtask
+
+// RUN written 0 at twelve phases of the sample period, one clk_sys cycle apart, and 1 again.
+// The start is placed at its own phase, because with a fixed time from the stop a sample in
+// the CORDIC would always be met by the same new strobe.
+task automatic test_stop_restart();
+    longint stop_cycle;
+    longint start_cycle;
+
+    power_up();
+    adc.source = adc.SOURCE_NOISE;
+    adc.cue(0);
+    adc.running = 1'b1;
+
+    // The rotator's and the correlator's assertions would end an RTL run at the first stale
+    // strobe, which the netlist has no assertion for, so they are held off and the taps judge.
+    $assertoff(0, dut);
+    taps_on = 1'b1;
+    stop_cycle = 0;
+    write_reg(CONTROL, RUN_ACQUIRE);
+    start_cycle = end_cycle;
+    for (int restart = 0; restart <= 12; restart++) begin
+        cycles(400);
+        check_restart(restart == 0 ? "first start" : $sformatf("restart %0d", restart),
+                      stop_cycle, start_cycle, sys_cycles);
+        if (restart == 12)
+            break;
+        @(posedge adc_clk);
+        #(restart * period_ns);
+        write_reg(CONTROL, RUN_IDLE);
+        stop_cycle = end_cycle;
+        @(posedge adc_clk);
+        #((restart * 5 % 12) * period_ns);
+        write_reg(CONTROL, RUN_ACQUIRE);
+        start_cycle = end_cycle;
+    end
+    taps_on = 1'b0;
+    $asserton(0, dut);
+
+    write_reg(CONTROL, AUTO_REACQUIRE | RUN_IDLE);
+    expect_state(STATE_IDLE, "after the restarts");
+endtask
diff -ruN a/tb/tpsmon_resets.svh b/tb/tpsmon_resets.svh
--- a/tb/tpsmon_resets.svh
+++ b/tb/tpsmon_resets.svh
@@ -202,6 +202,42 @@
     check(wake_n === 1'b1, $sformatf("wake_n is %b after rst_n with WAKE_ON_LOSS set", wake_n));
 endtask
 
+// A write frame whose spi_cs_n falls 5 ns before a minimum rst_n pulse. The master's
+// first rising edge follows the release after the gaps below, so the frame overlaps the
+// reset and must not be executed.
+task automatic overlapped_write(input logic [6:0] address, input logic [15:0] data, input real gap_ns);
+    spi.cs_n = 1'b0;
+    #(5.0);
+    chip_reset(20.0);
+    #(gap_ns - spi.half_ns);
+    spi.write(address, data);
+endtask
+
+task automatic test_spi_reset_frame();
+    real gaps [3] = '{100.0, 200.0, 300.0};
+
+    power_up();
+    write_reg(SCRATCH, 16'h1111);
+
+    foreach (gaps[index]) begin
+        string when;
+        when = $sformatf("write frame begun before rst_n, first edge %0.0f ns after the release", gaps[index]);
+        overlapped_write(SCRATCH, 16'h4000, gaps[index]);
+        expect_reg(SCRATCH, 16'h0000, 16'hFFFF, when);
+        write_reg(SCRATCH, 16'h2000 + index[15:0]);
+        expect_reg(SCRATCH, 16'h2000 + index[15:0], 16'hFFFF, {when, ", then a whole write frame"});
+    end
+
+    // the same frame on CONTROL leaves the chip idle
+    overlapped_write(CONTROL, RUN_ACQUIRE, 200.0);
+    expect_reg(CONTROL, 16'h0010, 16'hFFFF, "write of RUN begun before rst_n");
+    expect_state(STATE_IDLE, "write of RUN begun before rst_n");
+    write_reg(CONTROL, AUTO_REACQUIRE | RUN_ACQUIRE);
+    expect_state(STATE_ACQUISITION, "write of RUN after the overlapped frame");
+    write_reg(CONTROL, AUTO_REACQUIRE | RUN_IDLE);
+    expect_state(STATE_IDLE, "RUN written 0");
+endtask
+
 // loss of lock in tracking
 
 task automatic test_lockloss();
diff -ruN a/tb/tpsmon_tb.sv b/tb/tpsmon_tb.sv
--- a/tb/tpsmon_tb.sv
+++ b/tb/tpsmon_tb.sv
@@ -202,14 +202,17 @@
             "idle":        limit_us = 800.0;
             "fft8k":       limit_us = 2500.0;
             "tps":         limit_us = 9000.0;
-            "spi":         limit_us = 1500.0;
+            "spi":         limit_us = 1700.0;
             "passthrough": limit_us = 800.0;
             "bist":        limit_us = 1500.0;
             "bist_fault":  limit_us = 3000.0;
             "resets":      limit_us = 2500.0;
             "lockloss":    limit_us = 30000.0;
-            "modes":       limit_us = 10000.0;
+            "modes":       limit_us = 14500.0;
             "lock8k":      limit_us = 160000.0;
+            "spi_reset_frame": limit_us = 200.0;
+            "stop_restart":    limit_us = 400.0;
+            "warm_after_idle": limit_us = 4500.0;
             default:       limit_us = 1.0;
         endcase
         $display("test %s, seed %0d, clk_sys period %0.4f ns", test, seed, period_ns);
@@ -219,14 +222,23 @@
             "idle":        test_idle();
             "fft8k":       test_fft8k();
             "tps":         test_tps();
-            "spi":         test_spi();
+            "spi": begin
+                test_spi();
+                test_spi_reset_frame();
+            end
             "passthrough": test_passthrough();
             "bist":        test_bist();
             "bist_fault":  test_bist_fault();
             "resets":      test_resets();
             "lockloss":    test_lockloss();
-            "modes":       test_modes();
+            "modes": begin
+                test_modes();
+                test_warm_after_idle();
+            end
             "lock8k":      test_lock8k();
+            "spi_reset_frame": test_spi_reset_frame();
+            "stop_restart":    test_stop_restart();
+            "warm_after_idle": test_warm_after_idle();
             default:       fail($sformatf("unknown test %s", test));
         endcase
         finish();
diff -ruN a/tb/tpsmon_workloads.svh b/tb/tpsmon_workloads.svh
--- a/tb/tpsmon_workloads.svh
+++ b/tb/tpsmon_workloads.svh
@@ -406,3 +406,42 @@
     read_reg(STATUS, data);
     check(!data[7], "fft8k: transform still held after FFT_HOLD was cleared");
 endtask
+
+// warm start after idle
+
+// A warm start after more than 32,768 samples of idle from reset. The window must open at
+// TIMING_SET and not whole periods later.
+task automatic test_warm_after_idle();
+    logic [15:0] count;
+    logic [15:0] timing;
+    int last_rise;
+
+    power_up();
+    adc.source = adc.SOURCE_NOISE;
+    adc.cue(0);
+    run_adc_for(34000);
+
+    // The sample on the pins gets count + 1, so the sample of count TIMING_SET + 2047, the
+    // last of the first 2K window, is taken at adc_clk rise last_rise.
+    settled_sample_count(count);
+    timing = count + 16'd300;
+    last_rise = adc.rises + 300 + 2047;
+    adc.running = 1'b1;
+    write_reg(MODE_SET, 16'h0000);
+    write_reg(TIMING_SET, timing);
+    write_reg(CONTROL, RUN_WARM);
+    expect_state(STATE_TRACKING, "warm start after idle");
+    note($sformatf("warm start after idle: SAMPLE_COUNT %0d, TIMING_SET %0d", count, timing));
+
+    // A read's request reaches the core about 7 samples after its frame starts, so the reads
+    // below take FFT_COUNT about 33 samples before and 23 samples after the sample of count
+    // TIMING_SET + 2047 is taken. Capture, handoff, rotator and writer bring that sample to
+    // the engine within a few samples, so FFT_COUNT must step from 0 to 1 between the two
+    // reads. A window one period late would read 0 for 2,112 samples more.
+    wait (adc.rises == last_rise - 40);
+    expect_reg(FFT_COUNT, 16'd0, 16'hFFFF, "warm start after idle, before the end of the window at TIMING_SET");
+    wait (adc.rises == last_rise + 16);
+    expect_reg(FFT_COUNT, 16'd1, 16'hFFFF, "warm start after idle, after the end of the window at TIMING_SET");
+    write_reg(CONTROL, RUN_IDLE);
+    stop_adc();
+endtask
diff -ruN a/tests/unit/control/mode_control_tb.sv b/tests/unit/control/mode_control_tb.sv
--- a/tests/unit/control/mode_control_tb.sv
+++ b/tests/unit/control/mode_control_tb.sv
@@ -38,6 +38,7 @@
     wire        en_fft;
     wire        en_pilot;
     wire        en_bist;
+    wire        run_front;
     wire        run_corr;
     wire        run_fft;
     wire        run_pilot;
@@ -85,6 +86,7 @@
         .en_fft             (en_fft),
         .en_pilot           (en_pilot),
         .en_bist            (en_bist),
+        .run_front          (run_front),
         .run_corr           (run_corr),
         .run_fft            (run_fft),
         .run_pilot          (run_pilot),
@@ -125,15 +127,15 @@
     end
 
     // a branch keeps its clock for two edges after its run level falls, and never runs before its clock
-    logic [2:0] run_bits_prev = 3'd0;
-    int hold_left [3] = '{0, 0, 0};
+    logic [3:0] run_bits_prev = 4'd0;
+    int hold_left [4] = '{0, 0, 0, 0};
 
     always @(posedge clk) begin
-        logic [2:0] run_bits;
-        logic [2:0] en_bits;
-        run_bits = {run_pilot, run_fft, run_corr};
-        en_bits = {en_pilot, en_fft, en_corr};
-        for (int index = 0; index < 3; index++) begin
+        logic [3:0] run_bits;
+        logic [3:0] en_bits;
+        run_bits = {run_front, run_pilot, run_fft, run_corr};
+        en_bits = {en_front, en_pilot, en_fft, en_corr};
+        for (int index = 0; index < 4; index++) begin
             if (run_bits[index] && !en_bits[index]) check(0, $sformatf("run %0d without its clock", index));
             if (run_bits_prev[index] && !run_bits[index]) hold_left[index] = 2;
             if (hold_left[index] > 0) begin
@@ -141,7 +143,7 @@
                 hold_left[index]--;
             end
         end
-        if (state == 2'd3) check(!en_front && !run_corr && !run_fft && !run_pilot, "datapath running in BIST");
+        if (state == 2'd3) check(!run_front && !run_corr && !run_fft && !run_pilot, "datapath running in BIST");
         if (restart) check(run_corr && run_fft && run_pilot && acquire, "restart outside acquisition");
         run_bits_prev <= run_bits;
     end
@@ -365,9 +367,9 @@
         int previous = launches;
         cfg_run = 2'd0;
         cycles(1);
-        check(state == 2'd0 && !run_corr && !run_fft && !run_pilot && !en_front, "idle at once");
+        check(state == 2'd0 && !run_front && !run_corr && !run_fft && !run_pilot, "idle at once");
         cycles(3);
-        check({en_corr, en_fft, en_pilot, en_bist} == 4'd0, "idle enables");
+        check({en_front, en_corr, en_fft, en_pilot, en_bist} == 5'd0, "idle enables");
         bist_done = 1'b1;
         pulse(bist_start);
         cycles(2);
diff -ruN a/tests/unit/control/run.sh b/tests/unit/control/run.sh
--- a/tests/unit/control/run.sh
+++ b/tests/unit/control/run.sh
@@ -42,7 +42,8 @@
     done
 }
 
-run_bench spi_registers "$root/rtl/sync_2ff.v" "$root/rtl/spi_slave.v" "$root/rtl/register_file.v"
+run_bench spi_registers "$root/rtl/sync_2ff.v" "$root/rtl/async_flag.v" "$root/tests/models/sg13g2_sdfbbp_1.v" \
+    "$root/rtl/spi_slave.v" "$root/rtl/register_file.v"
 run_bench mode_control "$root/rtl/mode_control.v"
 run_bench control_loss "$root/rtl/sync_2ff.v" "$root/rtl/register_file.v" "$root/rtl/mode_control.v"
 
diff -ruN a/tests/unit/fft_engine/make_cases.py b/tests/unit/fft_engine/make_cases.py
--- a/tests/unit/fft_engine/make_cases.py
+++ b/tests/unit/fft_engine/make_cases.py
@@ -45,14 +45,22 @@
         self.moves = []
         self.loads = []
         self.stops = []
+        self.clock_stops = []
         self.held = -1
         self.late = -1
 
-    def load(self, sample, start):
-        self.flags[sample] |= 1 << 44
+    def load(self, sample, start, in_flight=False):
+        """timing_load before sample, in_flight once the handoff gives its count and before it leaves the rotator."""
+        self.flags[sample] |= 1 << 44 | int(in_flight) << 62
         self.starts[sample] = start
         self.loads.append((sample, start))
 
+    def stop_clock(self, sample, received):
+        """run falls and the clock stops before sample, while the handoff receives `received` more samples."""
+        self.flags[sample] |= 1 << 61
+        self.counts[sample:] = (self.counts[sample:] + received) % 65536
+        self.clock_stops.append(sample)
+
     def restart(self, sample):
         self.flags[sample] |= 1 << 45
         self.stops.append(sample)
@@ -125,7 +133,24 @@
 
 
 def case_windows(case):
-    return fft_engine.windows(case.counts, case.mode_8k, case.guard, case.loads, case.moves, case.stops)
+    """The model's windows, with the stream cut at every stop of the clock.
+
+    The model moves a load's target on against the count of the sample before the load. After a stop of the clock
+    the engine compares it with received_count instead, the count of the last sample that the handoff received
+    while the clock was stopped, so that count leads the stream after the cut.
+    """
+    edges = [0] + case.clock_stops + [len(case.counts)]
+    found = []
+    for first, end in zip(edges[:-1], edges[1:]):
+        lead = [(int(case.counts[first]) - 1) % 65536] if first else []
+        shift = first - len(lead)
+        counts = np.concatenate((np.array(lead, dtype=np.int64), case.counts[first:end]))
+        loads = [(sample - shift, start) for sample, start in case.loads if first <= sample < end]
+        moves = [(sample - shift, delta) for sample, delta in case.moves if first <= sample < end]
+        stops = [sample - shift for sample in case.stops if first <= sample < end]
+        part = fft_engine.windows(counts, case.mode_8k, case.guard, loads, moves, stops)
+        found += [(start + shift, move) for start, move in part]
+    return found
 
 
 def skip(windows, index):
@@ -233,6 +258,26 @@
     return case, case_windows(case)
 
 
+def received_2k(generator):
+    """2K windows after a stop of the clock in which the handoff received 40,000 samples, then a load at the count
+    of a sample in the rotator and a load at the count of the sample that has just passed."""
+    samples = symbol_stream(False, 0, [9.0, 8.5, 9.0, 8.0, 9.0, 8.5], generator)
+    case = Case("received_2k", False, 0, samples, 20000, generator)
+    case.load(3, int(case.counts[64]))
+    stopped = case_windows(case)[1][0] + 1500
+    case.stop_clock(stopped, 40000)
+
+    # the start is 613 samples ahead of received_count and 40,613 ahead of the last count that the engine saw
+    symbol = 2048 + 64
+    resumed = 64 + symbol * (stopped // symbol + 1)
+    case.load(stopped, int(case.counts[resumed]))
+    in_flight = resumed + symbol
+    case.load(in_flight, int(case.counts[in_flight]), in_flight=True)
+    passed = in_flight + symbol
+    case.load(passed + 1, int(case.counts[passed]))
+    return case, case_windows(case)
+
+
 def prune_2k(generator):
     """2K windows with prune changing during transforms, which finish as they started."""
     samples = symbol_stream(False, 0, [9.0, 8.5, 9.5, "tone", 9.0, 8.0], generator)
@@ -275,6 +320,7 @@
     "hold_2k": hold_2k,
     "late_2k": late_2k,
     "restart_2k": restart_2k,
+    "received_2k": received_2k,
     "single_2k": single_2k,
     "prune_2k": prune_2k,
     "prune_8k": prune_8k,
diff -ruN a/tests/unit/fft_engine/run.sh b/tests/unit/fft_engine/run.sh
--- a/tests/unit/fft_engine/run.sh
+++ b/tests/unit/fft_engine/run.sh
@@ -2,7 +2,8 @@
 set -eu
 
 root=$(cd "$(dirname "$0")/../../.." && pwd)
-build=$root/build/fft/unit
+# the builds go beside this copy of the sources, so that they stay out of the patch made from it
+build=$(cd "$root/.." && pwd)/unit/fft_engine
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 mkdir -p "$build"
 cd "$root"
@@ -40,8 +41,10 @@
 run_case 2 hold_2k
 run_case 2 late_2k
 run_case 2 restart_2k
+run_case 2 received_2k
 run_case 1 single_2k
 run_case 1 long_8k
+run_case 1 received_2k
 run_case 2 prune_2k
 run_case 1 prune_2k
 run_case 1 prune_8k
diff -ruN a/tests/unit/fft_engine/tb_fft_engine.sv b/tests/unit/fft_engine/tb_fft_engine.sv
--- a/tests/unit/fft_engine/tb_fft_engine.sv
+++ b/tests/unit/fft_engine/tb_fft_engine.sv
@@ -4,7 +4,8 @@
 
     parameter FFT_BUTTERFLIES = 2;
 
-    reg         clk = 1'b0;
+    reg         clk_free = 1'b0;
+    reg         clock_on = 1'b1;
     reg         rst_n = 1'b0;
     reg         run = 1'b0;
     reg         restart = 1'b0;
@@ -15,6 +16,7 @@
     reg  [11:0] rot_i = 12'd0;
     reg  [11:0] rot_q = 12'd0;
     reg  [15:0] rot_count = 16'd0;
+    reg  [15:0] received_count = 16'd0;
     reg         timing_load = 1'b0;
     reg  [15:0] timing_start = 16'd0;
     reg         timing_move = 1'b0;
@@ -40,7 +42,10 @@
     wire [15:0] dbg_im;
     wire [7:0]  bist_fail;
 
-    always #5 clk = !clk;
+    // the branch clock gate, switched while clk_free is low
+    wire        clk = clk_free & clock_on;
+
+    always #5 clk_free = !clk_free;
 
     fft_engine #(
         .FFT_BUTTERFLIES (FFT_BUTTERFLIES)
@@ -56,6 +61,7 @@
         .rot_i           (rot_i),
         .rot_q           (rot_q),
         .rot_count       (rot_count),
+        .received_count  (received_count),
         .timing_load     (timing_load),
         .timing_start    (timing_start),
         .timing_move     (timing_move),
@@ -110,6 +116,7 @@
     integer late_buffer;
     reg     announce_late = 1'b0;
     integer size;
+    integer limit;
     integer errors = 0;
     integer cycle = 0;
     integer checked = 0;
@@ -133,21 +140,48 @@
         end
     endtask
 
+    // run low for two edges, then the clock stopped while the handoff receives samples up to count
+    task automatic stop_clock(input [15:0] count);
+        begin
+            run = 1'b0;
+            repeat (2) @(posedge clk);
+            @(negedge clk_free);
+            clock_on = 1'b0;
+            repeat (20) @(negedge clk_free);
+            received_count = count;
+            clock_on = 1'b1;
+            @(posedge clk);
+            #1;
+            run = 1'b1;
+            @(posedge clk);
+            #1;
+        end
+    endtask
+
     // samples and window events
     task automatic drive_samples;
         integer index;
         integer gap;
         integer step;
+        integer handoff;
         reg [79:0] word;
         begin
             for (index = 0; index < sample_total; index = index + 1) begin
                 word = samples[index];
                 gap = word[43:40];
+                // the handoff gives a sample's count 8 cycles before its rot_valid
+                handoff = gap - 9;
                 @(posedge clk);
                 #1;
                 rot_valid = 1'b0;
                 timing_move = 1'b0;
-                timing_load = word[44];
+                if (word[61]) begin
+                    stop_clock(word[39:24] - 16'd1);
+                end
+                if (handoff < 1) begin
+                    received_count = word[39:24];
+                end
+                timing_load = word[44] && !word[62];
                 restart = word[45];
                 if (word[44]) begin
                     timing_start = word[79:64];
@@ -179,9 +213,12 @@
                 for (step = 1; step < gap; step = step + 1) begin
                     @(posedge clk);
                     #1;
-                    timing_load = 1'b0;
+                    timing_load = word[44] && word[62] && (step == gap - 4);
                     restart = 1'b0;
                     timing_move = 1'b0;
+                    if (step == handoff) begin
+                        received_count = word[39:24];
+                    end
                 end
                 rot_valid = 1'b1;
                 rot_i = word[11:0];
@@ -424,9 +461,17 @@
             drive_samples();
             read_buffers();
         join_any
-        while (!reader_done) begin
+
+        // every window is transformed and read soon after the last sample
+        limit = cycle + 2 * (expected_cycles + size) + 1000;
+        while (!reader_done && cycle < limit) begin
             @(posedge clk);
         end
+        if (!reader_done) begin
+            $display("cycle %0d: %0d of %0d buffers done after the last sample", cycle, announced, buffer_total);
+            $display("FAIL");
+            $fatal(1, "buffers missing");
+        end
         #1;
         check_run_low();
 
diff -ruN a/tests/unit/rotator/make_cases.py b/tests/unit/rotator/make_cases.py
--- a/tests/unit/rotator/make_cases.py
+++ b/tests/unit/rotator/make_cases.py
@@ -27,6 +27,32 @@
     return worst < 2.5
 
 
+def append_stops(i, q, sample_count, coarse, offset, fine, mode, gap):
+    """Stops of the branch after a strobe, with run first low in each of the 8 cycles that follow it.
+
+    Every phase is stopped twice, once restarted 9 cycles before the next strobe, which would let a sample left in
+    the CORDIC leave, and once in the cycle of that strobe, which would find it busy. A stopped sample is lost,
+    though it has advanced the phase. The count of the next one has moved on by the samples that the handoff
+    received meanwhile.
+    """
+    rng = np.random.default_rng(8)
+    stops = [(phase, delay) for phase in range(1, 9) for delay in (9, 0)]
+    count = 2 * len(stops) + 4
+    stop_phase = np.zeros(len(i) + count, dtype=np.int64)
+    restart_delay = np.zeros(len(i) + count, dtype=np.int64)
+    for index, (phase, delay) in enumerate(stops):
+        stop_phase[len(i) + 2 * index] = phase
+        restart_delay[len(i) + 2 * index] = delay
+    jump = np.zeros(count, dtype=np.int64)
+    jump[1:2 * len(stops):2] = rng.integers(1, 3000, len(stops))
+    counts = (sample_count[-1] + 1 + np.arange(count) + np.cumsum(jump)) & 0xFFFF
+    added = (rng.integers(-512, 512, count), rng.integers(-512, 512, count), counts, rng.integers(-32768, 32768, count),
+             rng.integers(-128, 128, count), rng.integers(-32768, 32768, count), rng.integers(0, 2, count),
+             rng.integers(8, 15, count))
+    joined = [np.concatenate((old, new)) for old, new in zip((i, q, sample_count, coarse, offset, fine, mode, gap), added)]
+    return (*joined, stop_phase, restart_delay)
+
+
 def main():
     rng = np.random.default_rng(7)
     count = 6000
@@ -47,6 +73,9 @@
     gap = rng.integers(8, 15, count)
     gap[::7] = 8
     gap[::5] = 10
+    i, q, sample_count, coarse, offset, fine, mode, gap, stop_phase, restart_delay = append_stops(
+        i, q, sample_count, coarse, offset, fine, mode, gap)
+    count = len(i)
 
     rot_i, rot_q, rot_count = rotate(i, q, sample_count, coarse, offset, fine, mode)
 
@@ -63,6 +92,7 @@
             word = (int(mode[k]) << 95) | ((int(i[k]) & 0x3FF) << 85) | ((int(q[k]) & 0x3FF) << 75)
             word |= (int(sample_count[k]) << 59) | ((int(coarse[k]) & 0xFFFF) << 43)
             word |= ((int(offset[k]) & 0xFF) << 35) | ((int(fine[k]) & 0xFFFF) << 19) | int(gap[k])
+            word |= (int(restart_delay[k]) << 12) | (int(stop_phase[k]) << 8)
             f.write(f"{word:024x}\n")
     with open(f"{OUT}/expected.hex", "w") as f:
         for k in range(count):
diff -ruN a/tests/unit/rotator/rotator_tb.sv b/tests/unit/rotator/rotator_tb.sv
--- a/tests/unit/rotator/rotator_tb.sv
+++ b/tests/unit/rotator/rotator_tb.sv
@@ -2,8 +2,10 @@
 
     localparam LATENCY = 8;
 
-    reg clk = 1'b0;
+    reg clk_free = 1'b0;
+    reg clock_on = 1'b1;
     reg rst_n = 1'b0;
+    reg run = 1'b1;
     reg smp_valid = 1'b0;
     reg [9:0] smp_i = 10'd0;
     reg [9:0] smp_q = 10'd0;
@@ -18,9 +20,13 @@
     wire [11:0] rot_q;
     wire [15:0] rot_count;
 
+    // the branch clock gate, switched while clk_free is low
+    wire clk = clk_free & clock_on;
+
     rotator dut (
         .clk         (clk),
         .rst_n       (rst_n),
+        .run         (run),
         .smp_valid   (smp_valid),
         .smp_i       (smp_i),
         .smp_q       (smp_q),
@@ -35,7 +41,7 @@
         .rot_count   (rot_count)
     );
 
-    always #5 clk = ~clk;
+    always #5 clk_free = ~clk_free;
 
     reg [95:0] stimulus [0:65535];
     reg [39:0] expected [0:65535];
@@ -44,6 +50,9 @@
     integer errors = 0;
     integer cycle = 0;
     integer strobe_cycle [0:65535];
+    reg     lost [0:65535];
+    reg     stopped = 1'b0;
+    integer stops = 0;
 
     always @(posedge clk) begin
         cycle <= cycle + 1;
@@ -51,7 +60,13 @@
 
     // checker
     always @(posedge clk) begin
-        if (rst_n && rot_valid) begin
+        while (received < samples && lost[received]) begin
+            received = received + 1;
+        end
+        if (rst_n && rot_valid && stopped) begin
+            $display("cycle %0d: rot_valid after the stop at sample %0d", cycle, received - 1);
+            errors = errors + 1;
+        end else if (rst_n && rot_valid) begin
             if (received >= samples) begin
                 $display("extra output at cycle %0d", cycle);
                 errors = errors + 1;
@@ -67,7 +82,32 @@
         end
     end
 
+    // run low for two edges, then the clock stopped, then a restart
+    task automatic stop_branch(input integer phase, input integer delay);
+        begin
+            repeat (phase - 1) @(negedge clk);
+            run = 1'b0;
+            stopped = 1'b1;
+            stops = stops + 1;
+            @(negedge clk);
+
+            // a sample that the handoff gives while the branch stops is not taken
+            smp_valid = 1'b1;
+            smp_i = ~smp_i;
+            smp_count = smp_count + 16'd1;
+            @(negedge clk);
+            smp_valid = 1'b0;
+            clock_on = 1'b0;
+
+            repeat (6) @(negedge clk_free);
+            clock_on = 1'b1;
+            run = 1'b1;
+            repeat (delay) @(negedge clk);
+        end
+    endtask
+
     integer gap;
+    integer phase;
     integer k;
 
     initial begin
@@ -77,6 +117,9 @@
         end
         $readmemh("build/front/rotator/stimulus.hex", stimulus);
         $readmemh("build/front/rotator/expected.hex", expected);
+        for (k = 0; k < samples; k = k + 1) begin
+            lost[k] = (stimulus[k][11:8] != 4'd0);
+        end
         repeat (3) @(negedge clk);
         rst_n = 1'b1;
         repeat (3) @(negedge clk);
@@ -84,18 +127,24 @@
             {smp_i, smp_q, smp_count, coarse_freq, int_offset, fine_freq} = stimulus[k][94:19];
             sym_mode_8k = stimulus[k][95];
             gap = 32'(stimulus[k][7:0]);
+            phase = 32'(stimulus[k][11:8]);
             smp_valid = 1'b1;
+            stopped = 1'b0;
             strobe_cycle[k] = cycle;
             @(negedge clk);
             smp_valid = 1'b0;
             // frequency inputs change between strobes to show they are read in the strobe cycle only
             coarse_freq = ~coarse_freq;
             fine_freq = ~fine_freq;
-            repeat (gap - 1) @(negedge clk);
+            if (phase != 0) begin
+                stop_branch(phase, 32'(stimulus[k][15:12]));
+            end else begin
+                repeat (gap - 1) @(negedge clk);
+            end
         end
         repeat (20) @(negedge clk);
         if (errors == 0 && received == samples) begin
-            $display("PASS: %0d samples", samples);
+            $display("PASS: %0d samples, %0d stops", samples, stops);
         end else begin
             $display("FAIL: %0d errors, %0d of %0d samples", errors, received, samples);
         end
