`timescale 1ns / 1ps

module tb_pilot_engine #(
    parameter RD_LATENCY = 4
);

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.854 clk = ~clk;

    reg        run = 1'b0;
    reg        acquire = 1'b0;
    reg        sym_mode_8k = 1'b0;
    reg [1:0]  sym_guard = 2'd0;
    reg        int_load = 1'b0;
    reg [7:0]  int_set = 8'd0;
    reg        fft_done = 1'b0;
    reg        fft_buf_mode_8k = 1'b0;
    reg [3:0]  fft_buf_move = 4'd0;
    reg        rd_valid = 1'b0;
    reg [15:0] rd_re = 16'd0;
    reg [15:0] rd_im = 16'd0;
    reg        bist_run = 1'b0;
    reg        bist_clear = 1'b0;
    reg        bist_op_valid = 1'b0;
    reg        bist_op_write = 1'b0;
    reg        bist_op_read = 1'b0;
    reg        bist_op_data = 1'b0;
    reg [9:0]  bist_op_addr = 10'd0;

    wire        rd_en;
    wire [12:0] rd_bin;
    wire        rd_release;
    wire [7:0]  int_offset;
    wire        int_found;
    wire [15:0] fine_freq;
    wire        timing_move;
    wire [3:0]  timing_delta;
    wire        tps_valid;
    wire [23:0] tps_re;
    wire        tps_last;
    wire        pilot_ok;
    wire [0:0]  bist_fail;

    pilot_engine #(
        .RD_LATENCY (RD_LATENCY)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .run             (run),
        .acquire         (acquire),
        .sym_mode_8k     (sym_mode_8k),
        .sym_guard       (sym_guard),
        .int_load        (int_load),
        .int_set         (int_set),
        .fft_done        (fft_done),
        .fft_buf_mode_8k (fft_buf_mode_8k),
        .fft_buf_move    (fft_buf_move),
        .rd_en           (rd_en),
        .rd_bin          (rd_bin),
        .rd_valid        (rd_valid),
        .rd_re           (rd_re),
        .rd_im           (rd_im),
        .rd_release      (rd_release),
        .int_offset      (int_offset),
        .int_found       (int_found),
        .fine_freq       (fine_freq),
        .timing_move     (timing_move),
        .timing_delta    (timing_delta),
        .tps_valid       (tps_valid),
        .tps_re          (tps_re),
        .tps_last        (tps_last),
        .pilot_ok        (pilot_ok),
        .bist_run        (bist_run),
        .bist_clear      (bist_clear),
        .bist_op_valid   (bist_op_valid),
        .bist_op_write   (bist_op_write),
        .bist_op_read    (bist_op_read),
        .bist_op_data    (bist_op_data),
        .bist_op_addr    (bist_op_addr),
        .bist_fail       (bist_fail)
    );

    reg [31:0] stimulus [0:262143];
    reg [31:0] expected [0:65535];
    reg [31:0] spectrum [0:8191];

    // read port with a fixed latency
    reg [RD_LATENCY-1:0] pipe_valid = 0;
    reg [31:0]           pipe_data [0:RD_LATENCY-1];
    integer stage;

    // the read port shares the datapath reset
    always @(posedge clk) begin
        pipe_valid <= rst_n ? {pipe_valid[RD_LATENCY-2:0], rd_en} : {RD_LATENCY{1'b0}};
        pipe_data[0] <= spectrum[rd_bin];
        for (stage = 1; stage < RD_LATENCY; stage = stage + 1) pipe_data[stage] <= pipe_data[stage - 1];
    end

    always @(*) begin
        rd_valid = pipe_valid[RD_LATENCY-1];
        rd_re = pipe_data[RD_LATENCY-1][31:16];
        rd_im = pipe_data[RD_LATENCY-1][15:0];
    end

    // outputs against the model
    integer errors = 0;
    integer read_index = 0;
    integer read_end = 0;
    integer tps_index = 0;
    integer tps_end = 0;
    integer moves = 0;
    integer buffer_number = 0;
    reg     checking = 1'b1;

    task report;
        input [255:0] what;
        input integer got;
        input integer want;
        begin
            errors = errors + 1;
            if (errors <= 12) $display("mismatch in buffer %0d: %0s %h, expected %h", buffer_number, what, got, want);
        end
    endtask

    always @(posedge clk) begin
        if (rd_en && !checking) begin
            read_index <= read_index + 1;
        end else if (rd_en) begin
            if (read_index >= read_end) report("extra read", rd_bin, 0);
            else if ({19'd0, rd_bin} !== expected[read_index]) report("read bin", rd_bin, expected[read_index]);
            read_index <= read_index + 1;
        end
        if (tps_valid && !checking) begin
            report("tps in an aborted buffer", tps_re, 0);
        end else if (tps_valid) begin
            if (tps_index >= tps_end) report("extra tps", tps_re, 0);
            else if ({7'd0, tps_last, tps_re} !== expected[tps_index]) report("tps", {tps_last, tps_re}, expected[tps_index]);
            tps_index <= tps_index + 1;
        end
        if (timing_move) moves <= moves + 1;
        if (bist_run && dut.ram_men) report("functional RAM access in BIST", 1, 0);
    end

    task bist_pass;
        input data;
        input write;
        integer address;
        begin
            for (address = 0; address < 256; address = address + 1) begin
                bist_op_valid = 1'b1;
                bist_op_write = write;
                bist_op_read = ~write;
                bist_op_data = data;
                bist_op_addr = address;
                @(negedge clk);
            end
            bist_op_valid = 1'b0;
            repeat (4) @(negedge clk);
        end
    endtask

    integer op_index = 0;
    integer expect_index = 0;
    integer count;
    integer reads;
    integer size;
    integer start_cycle;
    integer cycle = 0;
    integer longest_2k = 0;
    integer longest_8k = 0;
    reg [31:0] header;
    reg [31:0] state_word;
    reg        done = 1'b0;
    reg        released;

    always @(posedge clk) cycle <= cycle + 1;

    initial begin
        $readmemh("stimulus.hex", stimulus);
        $readmemh("expected.hex", expected);
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        while (!done) begin
            header = stimulus[op_index];
            op_index = op_index + 1;
            case (header[31:28])
                4'd1: begin
                    run = header[12];
                    acquire = header[11];
                    sym_guard = header[10:9];
                    sym_mode_8k = header[8];
                    repeat (3) @(negedge clk);
                    size = header[0] ? 8192 : 2048;
                    for (count = 0; count < size; count = count + 1) spectrum[count] = stimulus[op_index + count];
                    op_index = op_index + size;

                    read_index = expect_index + 1;
                    reads = expected[expect_index] >> 8;
                    read_end = read_index + reads;
                    tps_index = read_end;
                    tps_end = tps_index + (expected[expect_index] & 32'hFF);
                    expect_index = tps_end + 1;
                    moves = 0;

                    fft_buf_mode_8k = header[0];
                    fft_buf_move = header[7:4];
                    fft_done = 1'b1;
                    start_cycle = cycle;
                    @(negedge clk);
                    fft_done = 1'b0;
                    while (!rd_release && cycle - start_cycle < 100000) @(negedge clk);
                    if (!rd_release) begin
                        $display("buffer %0d: no release", buffer_number);
                        errors = errors + 1;
                        done = 1'b1;
                    end
                    $display("buffer %0d: mode_8k %0d move %0d reads %0d cycles %0d", buffer_number, header[0],
                             $signed(header[7:4]), reads, cycle - start_cycle);
                    if (header[0] && cycle - start_cycle > longest_8k) longest_8k = cycle - start_cycle;
                    if (!header[0] && cycle - start_cycle > longest_2k) longest_2k = cycle - start_cycle;

                    state_word = {int_offset, int_found, pilot_ok, 2'd0, timing_delta, fine_freq};
                    state_word[21:20] = moves[1:0];
                    if (state_word !== expected[expect_index - 1]) report("state", state_word, expected[expect_index - 1]);
                    if (read_index != read_end) report("read count", read_index, read_end);
                    if (tps_index != tps_end) report("tps count", tps_index, tps_end);
                    buffer_number = buffer_number + 1;
                    repeat (5) @(negedge clk);
                end
                4'd3, 4'd5: begin
                    run = 1'b1;
                    acquire = 1'b0;
                    sym_guard = header[10:9];
                    sym_mode_8k = header[8];
                    repeat (3) @(negedge clk);
                    size = header[0] ? 8192 : 2048;
                    for (count = 0; count < size; count = count + 1) spectrum[count] = stimulus[op_index + count];
                    op_index = op_index + size;
                    checking = 1'b0;
                    read_index = 0;
                    fft_buf_mode_8k = header[0];
                    fft_buf_move = 4'd0;
                    fft_done = 1'b1;
                    @(negedge clk);
                    fft_done = 1'b0;
                    repeat (header[27:16]) @(negedge clk);
                    if (header[31:28] == 4'd5) begin
                        rst_n = 1'b0;
                        run = 1'b0;
                        acquire = 1'b0;
                        repeat (2) @(negedge clk);
                        rst_n = 1'b1;
                        state_word = {int_offset, int_found, pilot_ok, 2'd0, timing_delta, fine_freq};
                        if (state_word !== 32'd0 || rd_en || rd_release || tps_valid || timing_move)
                            report("outputs after reset", state_word, 0);
                    end else begin
                        run = 1'b0;
                        released = 1'b0;
                        repeat (2) begin
                            @(negedge clk);
                            if (rd_release) released = 1'b1;
                        end
                        if (!released) report("release after run low", 0, 1);
                    end
                    count = read_index;
                    repeat (20) @(negedge clk);
                    if (read_index != count) report("reads after run low", read_index, count);
                    checking = 1'b1;
                end
                4'd4: begin
                    run = 1'b0;
                    bist_run = 1'b1;
                    bist_clear = 1'b1;
                    @(negedge clk);
                    bist_clear = 1'b0;
                    bist_pass(1'b0, 1'b1);
                    bist_pass(1'b0, 1'b0);
                    if (bist_fail[0] !== 1'b0) report("bist_fail after a good pass", bist_fail, 0);
                    bist_pass(1'b1, 1'b0);
                    if (bist_fail[0] !== 1'b1) report("bist_fail after a bad pass", bist_fail, 1);
                    bist_run = 1'b0;
                end
                4'd2: begin
                    run = 1'b1;
                    @(negedge clk);
                    int_set = header[7:0];
                    int_load = 1'b1;
                    @(negedge clk);
                    int_load = 1'b0;
                    repeat (3) @(negedge clk);
                end
                default: done = 1'b1;
            endcase
        end
        $display("FIGURE pilot_buffers %0d", buffer_number);
        $display("FIGURE pilot_cycles_2k %0d", longest_2k);
        $display("FIGURE pilot_cycles_8k %0d", longest_8k);
        if (errors == 0) $display("TEST PASS");
        else $display("TEST FAIL %0d mismatches", errors);
        $finish;
    end

endmodule
