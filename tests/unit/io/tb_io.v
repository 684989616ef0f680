`timescale 1ns/1ps

module tb_io;

    reg clk_sys = 1'b0;
    reg adc_clk = 1'b0;
    reg rst_n = 1'b1;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg soft_reset = 1'b0;
    reg en_front = 1'b0;
    reg en_corr = 1'b0;
    reg en_fft = 1'b0;
    reg en_pilot = 1'b0;
    reg en_bist = 1'b0;
    reg [9:0] adc_i = 10'd0;
    reg [9:0] adc_q = 10'd0;

    // clocks: the adc_clk phase and frequency offset come from the run
    real sys_half = 4.854369;
    real adc_half = 54.6875;
    real adc_phase = 0.0;
    real adc_ppm = 0.0;

    initial begin
        if ($value$plusargs("adc_phase=%f", adc_phase))
            ;
        if ($value$plusargs("adc_ppm=%f", adc_ppm))
            ;
        adc_half = adc_half * (1.0 + adc_ppm * 1.0e-6);
        #(adc_phase);
        forever #(adc_half) adc_clk = ~adc_clk;
    end

    always #(sys_half) clk_sys = ~clk_sys;

    wire clk_front;
    wire clk_corr;
    wire clk_fft;
    wire clk_pilot;
    wire clk_bist;
    wire rst_sys_n;
    wire rst_dp_n;
    wire rst_adc_n;

    clock_reset u_clock_reset (
        .clk_sys    (clk_sys),
        .adc_clk    (adc_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .soft_reset (soft_reset),
        .en_front   (en_front),
        .en_corr    (en_corr),
        .en_fft     (en_fft),
        .en_pilot   (en_pilot),
        .en_bist    (en_bist),
        .clk_front  (clk_front),
        .clk_corr   (clk_corr),
        .clk_fft    (clk_fft),
        .clk_pilot  (clk_pilot),
        .clk_bist   (clk_bist),
        .rst_sys_n  (rst_sys_n),
        .rst_dp_n   (rst_dp_n),
        .rst_adc_n  (rst_adc_n)
    );

    wire [9:0] cap_i;
    wire [9:0] cap_q;
    wire       sample_flag;
    wire [9:0] demod_i;
    wire [9:0] demod_q;

    adc_capture u_adc_capture (
        .clk         (adc_clk),
        .rst_n       (rst_adc_n),
        .adc_i       (adc_i),
        .adc_q       (adc_q),
        .cap_i       (cap_i),
        .cap_q       (cap_q),
        .sample_flag (sample_flag)
    );

    demod_launch u_demod_launch (
        .clk     (adc_clk),
        .rst_n   (rst_adc_n),
        .cap_i   (cap_i),
        .cap_q   (cap_q),
        .demod_i (demod_i),
        .demod_q (demod_q)
    );

    wire        smp_valid;
    wire [9:0]  smp_i;
    wire [9:0]  smp_q;
    wire [15:0] smp_count;

    // crossing delays: a fixed delay per net within one clk_sys period, and up to 1 ns of jitter on the flag
    // so that some toggles land on the other side of a clk_sys edge
    reg        skew = 1'b0;
    reg        flag_late = 1'b0;
    reg [19:0] cap_late = 20'd0;
    integer    seed = 1;
    real       flag_delay = 0.0;
    real       cap_delay [0:19];
    integer    bit_index;

    initial begin
        if ($test$plusargs("skew"))
            skew = 1'b1;
        if ($value$plusargs("seed=%d", seed))
            ;
        flag_delay = (($random(seed) & 32'h7fffffff) % 8700) / 1000.0;
        for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1)
            cap_delay[bit_index] = (($random(seed) & 32'h7fffffff) % 9700) / 1000.0;
    end

    always @(sample_flag) begin
        if (skew)
            flag_late <= #(flag_delay + (($random(seed) & 32'h7fffffff) % 1000) / 1000.0) sample_flag;
        else
            flag_late <= sample_flag;
    end

    genvar b;
    generate
        for (b = 0; b < 20; b = b + 1) begin : gen_late
            always @({cap_i, cap_q}) begin
                if (skew)
                    cap_late[b] <= #(cap_delay[b]) (({cap_i, cap_q} >> b) & 1'b1);
                else
                    cap_late[b] <= ({cap_i, cap_q} >> b) & 1'b1;
            end
        end
    endgenerate

    sample_sync u_sample_sync (
        .clk         (clk_sys),
        .rst_n       (rst_sys_n),
        .cap_i       (cap_late[19:10]),
        .cap_q       (cap_late[9:0]),
        .sample_flag (flag_late),
        .smp_valid   (smp_valid),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .smp_count   (smp_count)
    );

    integer errors = 0;

    // new ADC data shortly after each rising edge
    always @(posedge adc_clk) begin
        #2;
        adc_i = $random;
        adc_q = $random;
    end

    // reference: every sample taken while the adc_clk domain runs
    reg [19:0] captured [0:8191];
    integer    captures = 0;
    integer    epoch_start = 0;
    integer    delivered = 0;

    always @(posedge adc_clk) begin
        if (rst_adc_n) begin
            if (captures - epoch_start >= 2) begin
                if ({demod_i, demod_q} !== captured[captures - 2]) begin
                    $display("ERROR %0t: demod %h, expected sample %0d %h", $time, {demod_i, demod_q}, captures - 2, captured[captures - 2]);
                    errors = errors + 1;
                end
            end else if ({demod_i, demod_q} !== 20'd0) begin
                $display("ERROR %0t: demod %h before the pipeline filled", $time, {demod_i, demod_q});
                errors = errors + 1;
            end
            if (captures > epoch_start && delivered != captures) begin
                $display("ERROR %0t: sample %0d not handed over before the next one", $time, delivered);
                errors = errors + 1;
            end
            captured[captures] = {adc_i, adc_q};
            captures = captures + 1;
        end
    end

    always @(negedge rst_n) begin
        epoch_start = captures;
        delivered = captures;
    end

    // handoff: every sample once, in order, strobes at least 10 cycles apart
    integer gap = 0;
    integer strobes = 0;
    integer gap_min = 1000;
    integer gap_max = 0;

    always @(posedge clk_sys) begin
        gap = gap + 1;
        if (!rst_sys_n) begin
            gap = 1000;
        end else if (smp_valid) begin
            if (delivered >= captures) begin
                $display("ERROR %0t: strobe with no new sample", $time);
                errors = errors + 1;
            end else begin
                if ({smp_i, smp_q} !== captured[delivered]) begin
                    $display("ERROR %0t: smp %h, expected sample %0d %h", $time, {smp_i, smp_q}, delivered, captured[delivered]);
                    errors = errors + 1;
                end
                if (smp_count !== delivered - epoch_start + 1) begin
                    $display("ERROR %0t: smp_count %0d, expected %0d", $time, smp_count, delivered - epoch_start + 1);
                    errors = errors + 1;
                end
                delivered = delivered + 1;
            end
            if (gap < 10) begin
                $display("ERROR %0t: strobes %0d cycles apart", $time, gap);
                errors = errors + 1;
            end
            if (gap < 1000 && gap < gap_min)
                gap_min = gap;
            if (gap < 1000 && gap > gap_max)
                gap_max = gap;
            strobes = strobes + 1;
            gap = 0;
        end
    end

    // held values during reset
    always @(negedge clk_sys) begin
        if ($realtime > 1.0 && !rst_n && ({demod_i, demod_q, smp_i, smp_q} !== 40'd0 || smp_count !== 16'd0 || smp_valid !== 1'b0 || sample_flag !== 1'b0)) begin
            $display("ERROR %0t: outputs not cleared in reset", $time);
            errors = errors + 1;
        end
    end

    // release counts
    integer sys_edges = 0;
    integer adc_edges = 0;

    always @(posedge clk_sys) begin
        if (rst_n && !rst_sys_n)
            sys_edges = sys_edges + 1;
    end

    always @(posedge adc_clk) begin
        if (rst_n && !rst_adc_n)
            adc_edges = adc_edges + 1;
    end

    always @(posedge rst_n) begin
        sys_edges = 0;
        adc_edges = 0;
    end

    always @(posedge rst_sys_n) begin
        if (!test_mode && sys_edges != 2) begin
            $display("ERROR %0t: rst_sys_n released after %0d clk_sys edges", $time, sys_edges);
            errors = errors + 1;
        end
    end

    always @(posedge rst_adc_n) begin
        if (!test_mode && adc_edges != 2) begin
            $display("ERROR %0t: rst_adc_n released after %0d adc_clk edges", $time, adc_edges);
            errors = errors + 1;
        end
    end

    // gated clock edges
    integer front_edges = 0;
    integer corr_edges = 0;
    integer fft_edges = 0;
    integer pilot_edges = 0;
    integer bist_edges = 0;

    always @(posedge clk_front) front_edges = front_edges + 1;
    always @(posedge clk_corr) corr_edges = corr_edges + 1;
    always @(posedge clk_fft) fft_edges = fft_edges + 1;
    always @(posedge clk_pilot) pilot_edges = pilot_edges + 1;
    always @(posedge clk_bist) bist_edges = bist_edges + 1;

    task check_gates;
        input [4:0] expected;
        reg   [4:0] seen;
        begin
            @(negedge clk_sys);
            front_edges = 0;
            corr_edges = 0;
            fft_edges = 0;
            pilot_edges = 0;
            bist_edges = 0;
            repeat (20) @(negedge clk_sys);
            seen = {bist_edges == 20, pilot_edges == 20, fft_edges == 20, corr_edges == 20, front_edges == 20};
            if (seen !== expected || front_edges + corr_edges + fft_edges + pilot_edges + bist_edges != 20 * (expected[0] + expected[1] + expected[2] + expected[3] + expected[4])) begin
                $display("ERROR %0t: gated edges %0d %0d %0d %0d %0d, expected mask %b", $time, front_edges, corr_edges, fft_edges, pilot_edges, bist_edges, expected);
                errors = errors + 1;
            end
        end
    endtask

    task set_enables;
        input [4:0] enables;
        begin
            @(posedge clk_sys);
            #1;
            {en_bist, en_pilot, en_fft, en_corr, en_front} = enables;
            @(posedge clk_sys);
        end
    endtask

    integer samples_before;

    initial begin
        #1;
        rst_n = 1'b0;
        #136.3;
        rst_n = 1'b1;

        // traffic from the first edge after release
        #20000;

        // clock branches
        set_enables(5'b00000);
        check_gates(5'b00000);
        set_enables(5'b00001);
        check_gates(5'b00001);
        set_enables(5'b01110);
        check_gates(5'b01110);
        set_enables(5'b10000);
        check_gates(5'b10000);
        @(negedge clk_sys);
        scan_en = 1'b1;
        check_gates(5'b11111);
        @(negedge clk_sys);
        scan_en = 1'b0;
        set_enables(5'b00000);

        // soft reset: only the datapath reset, asserted and released on clk_sys
        @(negedge clk_sys);
        soft_reset = 1'b1;
        @(posedge clk_sys);
        #1;
        if (rst_dp_n !== 1'b0 || rst_sys_n !== 1'b1 || rst_adc_n !== 1'b1) begin
            $display("ERROR %0t: soft reset gave %b %b %b", $time, rst_sys_n, rst_dp_n, rst_adc_n);
            errors = errors + 1;
        end
        #3000;
        @(negedge clk_sys);
        soft_reset = 1'b0;
        #1;
        if (rst_dp_n !== 1'b0) begin
            $display("ERROR %0t: datapath reset released early", $time);
            errors = errors + 1;
        end
        @(posedge clk_sys);
        #1;
        if (rst_dp_n !== 1'b1) begin
            $display("ERROR %0t: datapath reset not released", $time);
            errors = errors + 1;
        end
        #5000;

        // chip reset of the minimum length in mid-traffic
        #13.1;
        rst_n = 1'b0;
        #1;
        if (rst_sys_n !== 1'b0 || rst_dp_n !== 1'b0 || rst_adc_n !== 1'b0) begin
            $display("ERROR %0t: resets not asserted at once", $time);
            errors = errors + 1;
        end
        #19;
        rst_n = 1'b1;
        #20000;

        // test mode: the pad reset drives every reset
        @(negedge clk_sys);
        test_mode = 1'b1;
        soft_reset = 1'b1;
        #1;
        if (rst_sys_n !== 1'b1 || rst_dp_n !== 1'b1 || rst_adc_n !== 1'b1) begin
            $display("ERROR %0t: test mode resets %b %b %b with rst_n high", $time, rst_sys_n, rst_dp_n, rst_adc_n);
            errors = errors + 1;
        end
        rst_n = 1'b0;
        #1;
        if (rst_sys_n !== 1'b0 || rst_dp_n !== 1'b0 || rst_adc_n !== 1'b0) begin
            $display("ERROR %0t: test mode resets %b %b %b with rst_n low", $time, rst_sys_n, rst_dp_n, rst_adc_n);
            errors = errors + 1;
        end
        #30;
        rst_n = 1'b1;
        #1;
        if (rst_sys_n !== 1'b1 || rst_dp_n !== 1'b1 || rst_adc_n !== 1'b1) begin
            $display("ERROR %0t: test mode resets not released with rst_n", $time);
            errors = errors + 1;
        end
        #5000;

        // leave test mode under reset
        rst_n = 1'b0;
        #10;
        soft_reset = 1'b0;
        test_mode = 1'b0;
        #10;
        rst_n = 1'b1;
        #5000;

        // a last reset, and a long stretch of samples after it
        rst_n = 1'b0;
        #20;
        rst_n = 1'b1;
        #60000;

        samples_before = delivered - epoch_start;
        $display("samples %0d, strobes %0d, gap %0d to %0d cycles", captures, strobes, gap_min, gap_max);
        if (samples_before < 500) begin
            $display("ERROR too few samples handed over: %0d", samples_before);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
