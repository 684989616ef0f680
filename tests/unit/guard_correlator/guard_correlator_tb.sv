module guard_correlator_tb;

    localparam LATENCY = 32;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg run = 1'b0;
    reg restart = 1'b0;
    reg rot_valid = 1'b0;
    reg [11:0] rot_i = 12'd0;
    reg [11:0] rot_q = 12'd0;
    reg [15:0] rot_count = 16'd0;

    wire corr_valid;
    wire [15:0] corr_end;
    wire corr_mode_8k;
    wire [1:0] corr_guard;
    wire [15:0] corr_freq;
    wire corr_lock;
    wire [2:0] bist_fail;

    guard_correlator dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .run           (run),
        .restart       (restart),
        .rot_valid     (rot_valid),
        .rot_i         (rot_i),
        .rot_q         (rot_q),
        .rot_count     (rot_count),
        .corr_valid    (corr_valid),
        .corr_end      (corr_end),
        .corr_mode_8k  (corr_mode_8k),
        .corr_guard    (corr_guard),
        .corr_freq     (corr_freq),
        .corr_lock     (corr_lock),
        .bist_run      (1'b0),
        .bist_clear    (1'b0),
        .bist_op_valid (1'b0),
        .bist_op_write (1'b0),
        .bist_op_read  (1'b0),
        .bist_op_data  (1'b0),
        .bist_op_addr  (10'd0),
        .bist_fail     (bist_fail)
    );

    always #5 clk = ~clk;

    reg [63:0] stimulus [0:131071];
    reg [71:0] expected [0:1023];
    integer strobe_cycle [0:131071];
    integer samples;
    integer reports;
    integer received = 0;
    integer errors = 0;
    integer cycle = 0;
    integer ram_accesses_while_stopped = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // reports against the model
    reg [71:0] want;

    always @(posedge clk) begin
        if (rst_n && corr_valid) begin
            if (received >= reports) begin
                $display("extra report at cycle %0d: end %0d", cycle, corr_end);
                errors = errors + 1;
            end else begin
                want = expected[received];
                if ({want[39:24], want[23], want[22:21], want[20:5], want[0]} !== {corr_end, corr_mode_8k, corr_guard, corr_freq, corr_lock}
                        || cycle - strobe_cycle[want[71:40]] != LATENCY) begin
                    if (errors < 10) begin
                        $display("report %0d: got end %0d mode %0d guard %0d freq %0d lock %0d at %0d cycles, expected %h",
                                 received, corr_end, corr_mode_8k, corr_guard, $signed(corr_freq), corr_lock,
                                 cycle - strobe_cycle[want[71:40]], want);
                    end
                    errors = errors + 1;
                end
                received = received + 1;
            end
        end
    end

    // no RAM access while run is low
    always @(posedge clk) begin
        if (rst_n && !run && (dut.delay_men0 || dut.delay_men1 || dut.window_men)) begin
            ram_accesses_while_stopped = ram_accesses_while_stopped + 1;
        end
    end

    integer gap;
    integer k;
    integer j;

    initial begin
        if (!$value$plusargs("samples=%d", samples) || !$value$plusargs("reports=%d", reports) || reports < 1) begin
            $display("FAIL: +samples or +reports missing");
            $finish;
        end
        $readmemh("build/front/guard_correlator/stimulus.hex", stimulus);
        $readmemh("build/front/guard_correlator/expected.hex", expected);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        run = 1'b1;
        @(negedge clk);
        for (k = 0; k < samples; k = k + 1) begin
            if (stimulus[k][0]) begin
                repeat (40) @(negedge clk);
                restart = 1'b1;
                @(negedge clk);
                restart = 1'b0;
            end
            if (stimulus[k][1]) begin
                repeat (40) @(negedge clk);
                run = 1'b0;
                // strobes while stopped must be ignored
                for (j = 0; j < 4; j = j + 1) begin
                    rot_valid = 1'b1;
                    rot_i = 12'd1000;
                    rot_q = 12'd3000;
                    @(negedge clk);
                    rot_valid = 1'b0;
                    repeat (9) @(negedge clk);
                end
                run = 1'b1;
                @(negedge clk);
            end
            rot_i = stimulus[k][51:40];
            rot_q = stimulus[k][39:28];
            rot_count = stimulus[k][27:12];
            gap = 32'(stimulus[k][11:4]);
            rot_valid = 1'b1;
            strobe_cycle[k] = cycle;
            @(negedge clk);
            rot_valid = 1'b0;
            repeat (gap - 1) @(negedge clk);
        end
        repeat (60) @(negedge clk);
        if (errors == 0 && received == reports && ram_accesses_while_stopped == 0 && bist_fail == 3'd0) begin
            $display("PASS: %0d samples, %0d reports", samples, reports);
        end else begin
            $display("FAIL: %0d errors, %0d of %0d reports, %0d RAM accesses while stopped, bist_fail %b",
                     errors, received, reports, ram_accesses_while_stopped, bist_fail);
        end
        $finish;
    end

endmodule
