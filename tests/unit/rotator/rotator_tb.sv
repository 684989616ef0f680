module rotator_tb;

    localparam LATENCY = 8;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg smp_valid = 1'b0;
    reg [9:0] smp_i = 10'd0;
    reg [9:0] smp_q = 10'd0;
    reg [15:0] smp_count = 16'd0;
    reg [15:0] coarse_freq = 16'd0;
    reg [7:0] int_offset = 8'd0;
    reg [15:0] fine_freq = 16'd0;
    reg sym_mode_8k = 1'b0;

    wire rot_valid;
    wire [11:0] rot_i;
    wire [11:0] rot_q;
    wire [15:0] rot_count;

    rotator dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .smp_valid   (smp_valid),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .smp_count   (smp_count),
        .coarse_freq (coarse_freq),
        .int_offset  (int_offset),
        .fine_freq   (fine_freq),
        .sym_mode_8k (sym_mode_8k),
        .rot_valid   (rot_valid),
        .rot_i       (rot_i),
        .rot_q       (rot_q),
        .rot_count   (rot_count)
    );

    always #5 clk = ~clk;

    reg [95:0] stimulus [0:65535];
    reg [39:0] expected [0:65535];
    integer samples;
    integer received = 0;
    integer errors = 0;
    integer cycle = 0;
    integer strobe_cycle [0:65535];

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // checker
    always @(posedge clk) begin
        if (rst_n && rot_valid) begin
            if (received >= samples) begin
                $display("extra output at cycle %0d", cycle);
                errors = errors + 1;
            end else begin
                if ({rot_i, rot_q, rot_count} !== expected[received] || cycle - strobe_cycle[received] != LATENCY) begin
                    if (errors < 10) begin
                        $display("sample %0d: got %h %h %h after %0d cycles, expected %h", received, rot_i, rot_q, rot_count, cycle - strobe_cycle[received], expected[received]);
                    end
                    errors = errors + 1;
                end
                received = received + 1;
            end
        end
    end

    integer gap;
    integer k;

    initial begin
        if (!$value$plusargs("samples=%d", samples) || samples < 1) begin
            $display("FAIL: +samples missing");
            $finish;
        end
        $readmemh("build/front/rotator/stimulus.hex", stimulus);
        $readmemh("build/front/rotator/expected.hex", expected);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        for (k = 0; k < samples; k = k + 1) begin
            {smp_i, smp_q, smp_count, coarse_freq, int_offset, fine_freq} = stimulus[k][94:19];
            sym_mode_8k = stimulus[k][95];
            gap = 32'(stimulus[k][7:0]);
            smp_valid = 1'b1;
            strobe_cycle[k] = cycle;
            @(negedge clk);
            smp_valid = 1'b0;
            // frequency inputs change between strobes to show they are read in the strobe cycle only
            coarse_freq = ~coarse_freq;
            fine_freq = ~fine_freq;
            repeat (gap - 1) @(negedge clk);
        end
        repeat (20) @(negedge clk);
        if (errors == 0 && received == samples) begin
            $display("PASS: %0d samples", samples);
        end else begin
            $display("FAIL: %0d errors, %0d of %0d samples", errors, received, samples);
        end
        $finish;
    end

endmodule
