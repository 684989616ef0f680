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
    logic        corr_valid = 1'b0;
    logic [15:0] corr_end = 16'd0;
    logic        corr_mode_8k = 1'b0;
    logic [1:0]  corr_guard = 2'd0;
    logic [15:0] corr_freq = 16'd0;
    logic        corr_lock = 1'b0;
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
        .corr_valid         (corr_valid),
        .corr_end           (corr_end),
        .corr_mode_8k       (corr_mode_8k),
        .corr_guard         (corr_guard),
        .corr_freq          (corr_freq),
        .corr_lock          (corr_lock),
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
        for (int hypothesis = 0; hypothesis < 8; hypothesis++) begin
            logic [15:0] last = $urandom;
            logic [15:0] freq = $urandom;
            int loads = timing_loads;
            logic [15:0] coarse = coarse_freq;
            peak(last, hypothesis[2], hypothesis[1:0], freq);
            @(negedge clk);
            check(timing_loads == loads + 1, "one timing_load per peak");
            check(timing_start == window(last, hypothesis[2], hypothesis[1:0]), $sformatf("timing_start for hypothesis %0d", hypothesis));
            check(coarse_freq == coarse + freq && sym_mode_8k == hypothesis[2] && sym_guard == hypothesis[1:0], "coarse and mode from the peak");
        end
        check(state == 2'd1, "no lock without corr_lock");
        begin
            logic [15:0] coarse = coarse_freq;
            peak(16'd100, 1'b0, 2'd0, 16'h0123, 1'b1);
            wait_state(2'd2, 4, "lock");
            check(coarse_freq == coarse + 16'h0123, "coarse frequency at lock");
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
