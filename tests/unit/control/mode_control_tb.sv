`timescale 1ns / 1ps

module mode_control_tb;

    localparam real SYS_PERIOD = 9.7087;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(SYS_PERIOD / 2.0) clk = ~clk;

    logic [1:0]  cfg_run = 2'd0;
    logic        cfg_soft_reset = 1'b0;
    logic        cfg_auto_reacquire = 1'b1;
    logic        cfg_mode_8k = 1'b0;
    logic [1:0]  cfg_guard = 2'd0;
    logic [15:0] cfg_timing = 16'd0;
    logic [15:0] cfg_freq = 16'd0;
    logic [7:0]  cfg_int = 8'd0;
    logic        bist_start = 1'b0;
    logic        bist_done = 1'b0;
    logic [15:0] rot_count = 16'd0;
    logic        corr_valid = 1'b0;
    logic [15:0] corr_end = 16'd0;
    logic        corr_mode_8k = 1'b0;
    logic [1:0]  corr_guard = 2'd0;
    logic [15:0] corr_freq = 16'd0;
    logic        corr_lock = 1'b0;
    logic [7:0]  int_offset = 8'd0;
    logic        int_found = 1'b0;
    logic        pilot_ok = 1'b1;
    logic        sync_lost = 1'b0;
    logic        fft_start = 1'b0;

    wire        en_front;
    wire        en_corr;
    wire        en_fft;
    wire        en_pilot;
    wire        en_bist;
    wire        run_corr;
    wire        run_fft;
    wire        run_pilot;
    wire        bist_launch;
    wire        acquire;
    wire        restart;
    wire        timing_load;
    wire [15:0] timing_start;
    wire [15:0] coarse_freq;
    wire        sym_mode_8k;
    wire [1:0]  sym_guard;
    wire        int_load;
    wire [7:0]  int_set;
    wire [1:0]  state;
    wire        peak_lock;

    mode_control u_mode (
        .clk                (clk),
        .rst_n              (rst_n),
        .cfg_run            (cfg_run),
        .cfg_soft_reset     (cfg_soft_reset),
        .cfg_auto_reacquire (cfg_auto_reacquire),
        .cfg_mode_8k        (cfg_mode_8k),
        .cfg_guard          (cfg_guard),
        .cfg_timing         (cfg_timing),
        .cfg_freq           (cfg_freq),
        .cfg_int            (cfg_int),
        .bist_start         (bist_start),
        .bist_done          (bist_done),
        .rot_count          (rot_count),
        .corr_valid         (corr_valid),
        .corr_end           (corr_end),
        .corr_mode_8k       (corr_mode_8k),
        .corr_guard         (corr_guard),
        .corr_freq          (corr_freq),
        .corr_lock          (corr_lock),
        .int_offset         (int_offset),
        .int_found          (int_found),
        .pilot_ok           (pilot_ok),
        .sync_lost          (sync_lost),
        .fft_start          (fft_start),
        .en_front           (en_front),
        .en_corr            (en_corr),
        .en_fft             (en_fft),
        .en_pilot           (en_pilot),
        .en_bist            (en_bist),
        .run_corr           (run_corr),
        .run_fft            (run_fft),
        .run_pilot          (run_pilot),
        .bist_launch        (bist_launch),
        .acquire            (acquire),
        .restart            (restart),
        .timing_load        (timing_load),
        .timing_start       (timing_start),
        .coarse_freq        (coarse_freq),
        .sym_mode_8k        (sym_mode_8k),
        .sym_guard          (sym_guard),
        .int_load           (int_load),
        .int_set            (int_set),
        .state              (state),
        .peak_lock          (peak_lock)
    );

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL %0t %s", $time, message);
        end
    endtask

    // strobe counts
    int restarts = 0;
    int timing_loads = 0;
    int int_loads = 0;
    int launches = 0;

    always @(negedge clk) begin
        if (restart) restarts++;
        if (timing_load) timing_loads++;
        if (int_load) int_loads++;
        if (bist_launch) launches++;
    end

    // a branch keeps its clock for two edges after its run level falls, and never runs before its clock
    logic [2:0] run_bits_prev = 3'd0;
    int hold_left [3] = '{0, 0, 0};

    always @(posedge clk) begin
        logic [2:0] run_bits;
        logic [2:0] en_bits;
        run_bits = {run_pilot, run_fft, run_corr};
        en_bits = {en_pilot, en_fft, en_corr};
        for (int index = 0; index < 3; index++) begin
            if (run_bits[index] && !en_bits[index]) check(0, $sformatf("run %0d without its clock", index));
            if (run_bits_prev[index] && !run_bits[index]) hold_left[index] = 2;
            if (hold_left[index] > 0) begin
                check(en_bits[index], $sformatf("branch %0d stopped too early", index));
                hold_left[index]--;
            end
        end
        if (state == 2'd3) check(!en_front && !run_corr && !run_fft && !run_pilot, "datapath running in BIST");
        if (restart) check(run_corr && run_fft && run_pilot && acquire, "restart outside acquisition");
        run_bits_prev <= run_bits;
    end

    // checks run just after a falling edge, once the strobe counters have moved
    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
        #0.5;
    endtask

    task automatic pulse(ref logic signal);
        @(negedge clk);
        signal = 1'b1;
        @(negedge clk);
        signal = 1'b0;
    endtask

    task automatic wait_state(input logic [1:0] wanted, input int limit, input string what);
        int count = 0;
        while (state != wanted && count < limit) begin
            @(negedge clk);
            count++;
        end
        #0.5;
        check(state == wanted, $sformatf("%s: state %0d, expected %0d", what, state, wanted));
    endtask

    task automatic wait_running(input string what);
        int count = 0;
        while (!run_fft && count < 20) begin
            @(negedge clk);
            count++;
        end
        #0.5;
        check(run_fft, $sformatf("%s: units never started", what));
    endtask

    function automatic logic [15:0] window(input logic [15:0] last, input logic mode_8k, input logic [1:0] guard);
        int size = mode_8k ? 8192 : 2048;
        return last + 16'd1 + 16'(size >> (5 - guard));
    endfunction

    task automatic peak(input logic [15:0] last, input logic mode_8k, input logic [1:0] guard, input logic [15:0] freq,
                        input logic lock = 1'b0);
        @(negedge clk);
        corr_lock = corr_lock | lock;
        corr_end = last;
        corr_mode_8k = mode_8k;
        corr_guard = guard;
        corr_freq = freq;
        corr_valid = 1'b1;
        @(negedge clk);
        corr_valid = 1'b0;
    endtask

    // estimate span S for guards 1/32 to 1/4, 2K then 8K
    int spans [8] = '{2116, 2180, 2308, 2564, 8452, 8708, 9220, 10244};

    function automatic logic [15:0] span(input int hypothesis);
        return 16'(spans[hypothesis]);
    endfunction

    // A peak always loads timing and mode. The bench holds rot_count at count
    // through the peak, so a peak that adds leaves its mark at count.
    task automatic frequency_peak(input logic [15:0] last, input int hypothesis, input logic [15:0] count,
                                  input bit adds, input string what);
        logic [15:0] freq = 16'($urandom_range(1, 65535));
        logic [15:0] coarse = coarse_freq;
        logic [15:0] expected = adds ? coarse + freq : coarse;
        int loads = timing_loads;
        rot_count = count;
        peak(last, hypothesis[2], hypothesis[1:0], freq);
        @(negedge clk);
        check(timing_loads == loads + 1, $sformatf("%s: one timing_load per peak", what));
        check(timing_start == window(last, hypothesis[2], hypothesis[1:0]),
              $sformatf("%s: timing_start for hypothesis %0d", what, hypothesis));
        check(sym_mode_8k == hypothesis[2] && sym_guard == hypothesis[1:0],
              $sformatf("%s: mode from hypothesis %0d", what, hypothesis));
        check(coarse_freq == expected,
              $sformatf("%s: coarse_freq %04x after corr_freq %04x, expected %04x (hypothesis %0d, corr_end %0d)",
                        what, coarse_freq, freq, expected, hypothesis, last));
    endtask

    // int_offset moves in the cycle that carries count, and rot_count runs on after it
    task automatic step_int(input logic [7:0] value, input logic [15:0] count);
        @(negedge clk);
        int_offset = value;
        rot_count = count;
        @(negedge clk);
        rot_count = count + 16'd7;
        cycles(2);
    endtask

    task automatic enter_acquisition(input string what);
        cfg_run = 2'd0;
        cycles(4);
        check(state == 2'd0, $sformatf("%s: not idle", what));
        cfg_run = 2'd1;
        wait_running(what);
        check(state == 2'd1, $sformatf("%s: not in acquisition", what));
    endtask

    task automatic test_reset;
        check({en_front, en_corr, en_fft, en_pilot, en_bist} == 5'd0, "enables after reset");
        check({run_corr, run_fft, run_pilot, acquire, restart, timing_load, int_load, bist_launch} == 8'd0, "strobes after reset");
        check(state == 2'd0 && peak_lock == 1'b0 && timing_start == 16'd0 && coarse_freq == 16'd0, "state after reset");
    endtask

    task automatic test_acquisition;
        int previous = restarts;
        corr_lock = 1'b1;
        int_found = 1'b1;
        cfg_run = 2'd1;
        cycles(2);
        check(en_front && en_corr && en_fft && en_pilot && !en_bist, "acquisition enables");
        check(!run_corr && !run_fft && state == 2'd1, "units held during the start");
        wait_running("acquisition");
        check(run_corr && run_pilot && acquire && restarts == previous + 1, "acquisition entry");
        cycles(20);
        check(state == 2'd1, "lock taken before any peak");
        corr_lock = 1'b0;

        // each peak at S or more after the last one adds
        int_found = 1'b0;
        begin
            logic [15:0] mark;
            for (int hypothesis = 0; hypothesis < 8; hypothesis++) begin
                logic [15:0] last = $urandom;
                logic [15:0] count;
                if (hypothesis > 0) last = mark + span(hypothesis) + 16'($urandom_range(0, 4000));
                count = last + 16'($urandom_range(1, 1500));
                frequency_peak(last, hypothesis, count, 1'b1, "coarse and mode from the peak");
                mark = count;
            end
        end
        check(state == 2'd1, "no lock without corr_lock");

        // int_found is high at lock, so the locking peak adds nothing
        int_found = 1'b1;
        begin
            logic [15:0] coarse = coarse_freq;
            peak(16'd100, 1'b0, 2'd0, 16'h0123, 1'b1);
            wait_state(2'd2, 4, "lock");
            check(coarse_freq == coarse, "coarse frequency held at lock");
        end
        cycles(1);
        check(!run_corr && run_fft && run_pilot && !acquire && peak_lock, "tracking levels");
        cycles(3);
        check(!en_corr && en_front && en_fft && en_pilot, "correlator stopped in tracking");
        begin
            int loads = timing_loads;
            logic [15:0] coarse = coarse_freq;
            peak(16'd999, 1'b1, 2'd3, 16'h7777);
            cycles(2);
            check(timing_loads == loads && coarse_freq == coarse, "peaks ignored in tracking");
        end
    endtask

    task automatic relock;
        corr_lock = 1'b1;
        int_found = 1'b1;
        wait_running("reacquisition");
        peak(16'd200, 1'b0, 2'd1, 16'h0042);
        wait_state(2'd2, 4, "relock");
    endtask

    task automatic test_reacquire;
        int previous = restarts;
        cfg_auto_reacquire = 1'b0;
        pulse(sync_lost);
        cycles(3);
        check(state == 2'd2, "sync_lost acted without AUTO_REACQUIRE");
        cfg_auto_reacquire = 1'b1;
        pulse(sync_lost);
        cycles(1);
        check(state == 2'd1 && !run_fft, "sync_lost did not restart acquisition");
        wait_running("restart");
        check(restarts == previous + 1 && run_corr, "restart strobe after sync_lost");
        relock();
        pilot_ok = 1'b0;
        repeat (7) pulse(fft_start);
        pilot_ok = 1'b1;
        pulse(fft_start);
        pilot_ok = 1'b0;
        repeat (7) pulse(fft_start);
        cycles(2);
        check(state == 2'd2, "restart before eight symbols without pilots");
        pulse(fft_start);
        cycles(1);
        check(state == 2'd1, "no restart after eight symbols without pilots");
        pilot_ok = 1'b1;
        wait_running("pilot restart");
        check(restarts == previous + 2, "restart strobe after pilot loss");
    endtask

    task automatic test_warm_start;
        int loads = timing_loads;
        int ints = int_loads;
        cfg_mode_8k = 1'b1;
        cfg_guard = 2'd2;
        cfg_timing = 16'hBEEF;
        cfg_freq = 16'hF00D;
        cfg_int = 8'hF3;
        corr_lock = 1'b0;
        cfg_run = 2'd2;
        cycles(2);
        check(state == 2'd2 && !run_corr && !run_fft, "warm start begins at once in acquisition");
        check(sym_mode_8k && sym_guard == 2'd2 && coarse_freq == 16'hF00D && timing_start == 16'hBEEF, "warm start values");
        wait_running("warm start");
        cycles(1);
        check(timing_loads == loads + 1 && int_loads == ints + 1 && int_set == 8'hF3, "warm start loads");
        check(!peak_lock && !acquire && !en_corr, "warm start levels");
        cfg_run = 2'd1;
        cycles(2);
        check(state == 2'd1, "RUN 2 to 1 did not restart acquisition");
        wait_running("acquisition after warm start");
        check(run_corr, "correlator not running");
    endtask

    task automatic test_idle_and_bist;
        int previous = launches;
        cfg_run = 2'd0;
        cycles(1);
        check(state == 2'd0 && !run_corr && !run_fft && !run_pilot && !en_front, "idle at once");
        cycles(3);
        check({en_corr, en_fft, en_pilot, en_bist} == 4'd0, "idle enables");
        bist_done = 1'b1;
        pulse(bist_start);
        cycles(2);
        check(state == 2'd3 && en_bist && en_corr && en_fft && en_pilot && !en_front, "BIST enables");
        while (!bist_launch) @(negedge clk);
        check(state == 2'd3, "stale done ended BIST");
        @(negedge clk);
        bist_done = 1'b0;
        cycles(30);
        check(state == 2'd3 && launches == previous + 1, "BIST held until done");
        bist_done = 1'b1;
        cycles(1);
        check(state == 2'd0, "BIST did not end on done");
        cycles(3);
        check({en_corr, en_fft, en_pilot, en_bist} == 4'd0, "enables after BIST");
        cfg_soft_reset = 1'b1;
        pulse(bist_start);
        cycles(2);
        check(state == 2'd0, "BIST accepted in soft reset");
        cfg_soft_reset = 1'b0;
        cfg_run = 2'd1;
        wait_running("acquisition");
        pulse(bist_start);
        cycles(2);
        check(state == 2'd1, "BIST accepted in acquisition");
    endtask

    task automatic test_soft_reset;
        int previous = restarts;
        cfg_soft_reset = 1'b1;
        cycles(1);
        check(state == 2'd0 && !run_fft, "soft reset did not stop the units");
        cycles(10);
        check(state == 2'd0, "left idle in soft reset");
        cfg_soft_reset = 1'b0;
        begin
            int count = 0;
            while (!run_fft) begin
                @(negedge clk);
                count++;
            end
            #0.5;
            check(count >= 4, $sformatf("units started %0d cycles after the soft reset", count));
        end
        check(restarts == previous + 1, "restart after the soft reset");
    endtask

    task automatic test_fresh;
        logic [15:0] mark;
        logic [15:0] count;
        corr_lock = 1'b0;
        int_found = 1'b0;
        enter_acquisition("fresh estimates");

        // no mark yet
        mark = $urandom;
        frequency_peak(mark - 16'd1500, 0, mark, 1'b1, "first peak after acquisition entry");

        // S - 1 and S after the mark, corr_end wrapping at the 8K guard 1/32
        for (int hypothesis = 0; hypothesis < 8; hypothesis++) begin
            logic [15:0] next = (hypothesis == 3) ? 16'hFC00 : 16'($urandom);

            // other mode, not fresh
            if (hypothesis == 4) begin
                frequency_peak(mark + span(hypothesis) - 16'd1, hypothesis, mark + 16'd3000, 1'b0,
                               $sformatf("other mode, corr_end S - 1 after the mark, hypothesis %0d", hypothesis));
                frequency_peak(mark + span(hypothesis), hypothesis, mark + 16'd4000, 1'b0,
                               $sformatf("corr_end S after the mark that a mode change moved, hypothesis %0d", hypothesis));
                mark = mark + 16'd3000;
            end

            frequency_peak(mark + span(hypothesis) - 16'd1, hypothesis, mark + 16'd3000, 1'b0,
                           $sformatf("corr_end S - 1 after the mark, hypothesis %0d", hypothesis));
            frequency_peak(mark + span(hypothesis), hypothesis, next, 1'b1,
                           $sformatf("corr_end S after the mark, hypothesis %0d", hypothesis));
            mark = next;
        end

        // shorter guards of the same symbol end ahead of the mark
        frequency_peak(mark - 16'd1, 4, mark + 16'd40, 1'b0, "corr_end one sample ahead of the mark");
        frequency_peak(mark - 16'd704, 5, mark + 16'd80, 1'b0, "corr_end ahead of the mark");
        frequency_peak(mark + 16'd32768, 7, mark + 16'd33000, 1'b0, "corr_end 32768 after the mark");
        count = mark + 16'd33500;
        frequency_peak(mark + 16'd32767, 7, count, 1'b1, "corr_end 32767 after the mark");
        mark = count;

        // an int_offset step sets the mark
        count = mark + 16'd12000;
        step_int(8'hFD, count);
        frequency_peak(count + span(6) - 16'd1, 6, count + 16'd9300, 1'b0, "corr_end S - 1 after an int_offset step, 8K");
        mark = count + 16'd9400;
        frequency_peak(count + span(6), 6, mark, 1'b1, "corr_end S after an int_offset step, 8K");

        // other mode with int_found high
        int_found = 1'b1;
        count = mark + span(0) + 16'd200;
        frequency_peak(mark + span(0) + 16'd100, 0, count, 1'b0, "other mode, fresh peak with int_found");
        int_found = 1'b0;
        mark = count;
        frequency_peak(mark + span(0) - 16'd1, 0, mark + 16'd2500, 1'b0, "corr_end S - 1 after a mode change with int_found");
        count = mark + 16'd2600;
        frequency_peak(mark + span(0), 0, count, 1'b1, "corr_end S after a mode change with int_found");
        mark = count;

        // same mode with int_found high adds nothing and leaves the mark alone
        int_found = 1'b1;
        frequency_peak(mark + span(0) + 16'd100, 0, mark + span(0) + 16'd200, 1'b0, "fresh peak with int_found");
        int_found = 1'b0;
        count = mark + span(0) + 16'd1000;
        frequency_peak(mark + span(0) + 16'd300, 0, count, 1'b1, "first fresh peak after int_found fell");
        mark = count;

        // an upward int_offset step in 2K
        count = mark + 16'd20000;
        step_int(8'h02, count);
        frequency_peak(count + span(2) - 16'd1, 2, count + 16'd2400, 1'b0, "corr_end S - 1 after an int_offset step");
        mark = count + 16'd2500;
        frequency_peak(count + span(2), 2, mark, 1'b1, "corr_end S after an int_offset step");

        // a new entry forgets the mark, and a step made outside acquisition
        cfg_run = 2'd0;
        cycles(4);
        step_int(8'h00, mark + 16'd10);
        enter_acquisition("second entry");
        frequency_peak(mark + 16'd12, 5, mark + 16'd20, 1'b1, "first peak after a new acquisition entry");
    endtask

    task automatic test_random;
        for (int step = 0; step < 4000; step++) begin
            @(negedge clk);
            if ($urandom_range(0, 60) == 0) cfg_run = $urandom;
            if ($urandom_range(0, 200) == 0) cfg_soft_reset = ~cfg_soft_reset;
            cfg_auto_reacquire = $urandom_range(0, 3) != 0;
            bist_start = $urandom_range(0, 50) == 0;
            bist_done = $urandom_range(0, 20) == 0;
            corr_valid = $urandom_range(0, 30) == 0;
            corr_end = $urandom;
            rot_count = $urandom;
            if ($urandom_range(0, 40) == 0) int_offset = $urandom;
            corr_lock = $urandom;
            int_found = $urandom;
            pilot_ok = $urandom_range(0, 3) != 0;
            sync_lost = $urandom_range(0, 100) == 0;
            fft_start = $urandom_range(0, 10) == 0;
            if (state == 2'd3 && $urandom_range(0, 3) != 0) bist_done = 1'b0;
        end
        {bist_start, bist_done, corr_valid, sync_lost, fft_start, cfg_soft_reset} = '0;
        cfg_run = 2'd0;
        cycles(40);
        bist_done = 1'b1;
        cycles(5);
        check(state == 2'd0 && {en_front, en_corr, en_fft, en_pilot, en_bist} == 5'd0, "idle after the random run");
    endtask

    initial begin
        rst_n = 1'b1;
        #1;
        rst_n = 1'b0;
        #(30.0 + real'($urandom_range(0, 9700)) / 1000.0);
        rst_n = 1'b1;
        cycles(3);
        test_reset();
        test_acquisition();
        test_reacquire();
        test_warm_start();
        test_idle_and_bist();
        test_soft_reset();
        test_fresh();
        test_random();
        rst_n = 1'b0;
        #20;
        check(state == 2'd0 && {en_front, en_corr, en_fft, en_pilot, en_bist} == 5'd0, "chip reset in mid-traffic");
        rst_n = 1'b1;
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
