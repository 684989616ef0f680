`timescale 1ns/1ps

module tb_fft_engine;

    parameter FFT_BUTTERFLIES = 2;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         run = 1'b0;
    reg         restart = 1'b0;
    reg         prune = 1'b0;
    reg         sym_mode_8k = 1'b0;
    reg  [1:0]  sym_guard = 2'd0;
    reg         rot_valid = 1'b0;
    reg  [11:0] rot_i = 12'd0;
    reg  [11:0] rot_q = 12'd0;
    reg  [15:0] rot_count = 16'd0;
    reg         timing_load = 1'b0;
    reg  [15:0] timing_start = 16'd0;
    reg         timing_move = 1'b0;
    reg  [3:0]  timing_delta = 4'd0;
    reg         rd_en = 1'b0;
    reg  [12:0] rd_bin = 13'd0;
    reg         rd_release = 1'b0;
    reg         hold = 1'b0;
    reg         dbg_rd = 1'b0;
    reg  [12:0] dbg_bin = 13'd0;

    wire        fft_start;
    wire        fft_done;
    wire        fft_buf_mode_8k;
    wire [3:0]  fft_buf_move;
    wire [15:0] fft_cycles;
    wire        rd_valid;
    wire [15:0] rd_re;
    wire [15:0] rd_im;
    wire        held;
    wire        dbg_valid;
    wire [15:0] dbg_re;
    wire [15:0] dbg_im;
    wire [7:0]  bist_fail;

    always #5 clk = !clk;

    fft_engine #(
        .FFT_BUTTERFLIES (FFT_BUTTERFLIES)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .run             (run),
        .restart         (restart),
        .prune           (prune),
        .sym_mode_8k     (sym_mode_8k),
        .sym_guard       (sym_guard),
        .rot_valid       (rot_valid),
        .rot_i           (rot_i),
        .rot_q           (rot_q),
        .rot_count       (rot_count),
        .timing_load     (timing_load),
        .timing_start    (timing_start),
        .timing_move     (timing_move),
        .timing_delta    (timing_delta),
        .fft_start       (fft_start),
        .fft_done        (fft_done),
        .fft_buf_mode_8k (fft_buf_mode_8k),
        .fft_buf_move    (fft_buf_move),
        .fft_cycles      (fft_cycles),
        .rd_en           (rd_en),
        .rd_bin          (rd_bin),
        .rd_valid        (rd_valid),
        .rd_re           (rd_re),
        .rd_im           (rd_im),
        .rd_release      (rd_release),
        .hold            (hold),
        .held            (held),
        .dbg_rd          (dbg_rd),
        .dbg_bin         (dbg_bin),
        .dbg_valid       (dbg_valid),
        .dbg_re          (dbg_re),
        .dbg_im          (dbg_im),
        .bist_run        (1'b0),
        .bist_clear      (1'b0),
        .bist_op_valid   (1'b0),
        .bist_op_write   (1'b0),
        .bist_op_read    (1'b0),
        .bist_op_data    (1'b0),
        .bist_op_addr    (10'd0),
        .bist_fail       (bist_fail)
    );

    // RAM pins
    wire [7:0] pin_enable;
    wire [7:0] pin_write;

    genvar ram;
    generate
        for (ram = 0; ram < 8; ram = ram + 1) begin : pins
            assign pin_enable[ram] = dut.bank[ram].u_bank.ram_men;
            assign pin_write[ram] = dut.bank[ram].u_bank.ram_men && dut.bank[ram].u_bank.ram_wen;
        end
    endgenerate

    reg [79:0] samples [0:32767];
    reg [7:0]  buffers [0:63];
    reg [31:0] expected_bins [0:16383];

    integer sample_total;
    integer buffer_total;
    integer held_buffer;
    integer late_buffer;
    reg     announce_late = 1'b0;
    integer size;
    integer errors = 0;
    integer cycle = 0;
    integer checked = 0;
    integer bin_base = 0;
    reg     driver_done = 1'b0;
    reg     reader_done = 1'b0;
    string  folder;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            $display("cycle %0d: %s", cycle, text);
            if (errors > 20) begin
                $display("FAIL");
                $fatal(1, "too many errors");
            end
        end
    endtask

    // samples and window events
    task automatic drive_samples;
        integer index;
        integer gap;
        integer step;
        reg [79:0] word;
        begin
            for (index = 0; index < sample_total; index = index + 1) begin
                word = samples[index];
                gap = word[43:40];
                @(posedge clk);
                #1;
                rot_valid = 1'b0;
                timing_move = 1'b0;
                timing_load = word[44];
                restart = word[45];
                if (word[44]) begin
                    timing_start = word[79:64];
                    sym_mode_8k = word[54];
                    sym_guard = word[56:55];
                end
                if (word[46]) begin
                    timing_move = 1'b1;
                    timing_delta = word[51:48];
                end
                if (word[52]) begin
                    hold = 1'b1;
                end
                if (word[53]) begin
                    hold = 1'b0;
                end
                if (word[57]) begin
                    run = 1'b0;
                end
                if (word[58]) begin
                    run = 1'b1;
                end
                if (word[59]) begin
                    prune = 1'b1;
                end
                if (word[60]) begin
                    prune = 1'b0;
                end
                for (step = 1; step < gap; step = step + 1) begin
                    @(posedge clk);
                    #1;
                    timing_load = 1'b0;
                    restart = 1'b0;
                    timing_move = 1'b0;
                end
                rot_valid = 1'b1;
                rot_i = word[11:0];
                rot_q = word[23:12];
                rot_count = word[39:24];
                if (word[47]) begin
                    timing_move = 1'b1;
                    timing_delta = word[51:48];
                end
            end
            @(posedge clk);
            #1;
            rot_valid = 1'b0;
            timing_move = 1'b0;
            driver_done = 1'b1;
        end
    endtask

    // read port: latency, data and zeros without a buffer
    reg  [4:0]  rd_line = 5'd0;
    reg  [4:0]  rd_zero_line = 5'd0;
    reg  [13:0] rd_index_line [0:4];
    reg  [4:0]  dbg_line = 5'd0;
    reg  [4:0]  dbg_zero_line = 5'd0;
    reg  [13:0] dbg_index_line [0:4];
    reg         expect_zero = 1'b0;
    integer     line;

    always @(negedge clk) begin
        rd_line = {rd_line[3:0], rd_en};
        rd_zero_line = {rd_zero_line[3:0], expect_zero};
        dbg_line = {dbg_line[3:0], dbg_rd};
        dbg_zero_line = {dbg_zero_line[3:0], expect_zero};
        for (line = 4; line > 0; line = line - 1) begin
            rd_index_line[line] = rd_index_line[line - 1];
            dbg_index_line[line] = dbg_index_line[line - 1];
        end
        rd_index_line[0] = bin_base + rd_bin;
        dbg_index_line[0] = bin_base + dbg_bin;
        if (rst_n) begin
            if (rd_valid !== rd_line[4]) begin
                fail($sformatf("rd_valid %b, expected %b", rd_valid, rd_line[4]));
            end
            if (rd_valid && rd_line[4]) begin
                if (rd_zero_line[4] && {rd_re, rd_im} !== 32'd0) begin
                    fail("read without a ready buffer is not zero");
                end
                if (!rd_zero_line[4] && {rd_re, rd_im} !== expected_bins[rd_index_line[4]]) begin
                    fail($sformatf("bin %0d: %h, expected %h", rd_index_line[4] - bin_base, {rd_re, rd_im}, expected_bins[rd_index_line[4]]));
                end
            end
            if (dbg_valid !== dbg_line[4]) begin
                fail($sformatf("dbg_valid %b, expected %b", dbg_valid, dbg_line[4]));
            end
            if (dbg_valid && dbg_line[4] && {dbg_re, dbg_im} !== expected_bins[dbg_index_line[4]]) begin
                fail($sformatf("debug bin %0d: %h, expected %h", dbg_index_line[4] - bin_base, {dbg_re, dbg_im}, expected_bins[dbg_index_line[4]]));
            end
        end
    end

    // state trace with +trace
    reg       trace = 1'b0;
    reg [7:0] traced = 8'd0;

    always @(negedge clk) begin
        if (trace && ({dut.state_a, dut.state_b, hold, held} !== traced)) begin
            $display("cycle %0d: buffer A %0d, buffer B %0d, hold %b, held %b", cycle, dut.state_a, dut.state_b, hold, held);
        end
        traced = {dut.state_a, dut.state_b, hold, held};
        if (trace && (timing_move || timing_load || dut.u_writer.start)) begin
            $display("cycle %0d: load %b, move %b by %0d, window start %b, sample %b, index %0d, offset %0d", cycle, timing_load,
                     timing_move, $signed(timing_delta), dut.u_writer.start, rot_valid, dut.u_writer.index, $signed(dut.u_writer.offset));
        end
    end

    // transform length at the RAM pins
    integer start_cycle = 0;
    integer last_write_cycle = 0;
    reg     transform_in_b = 1'b0;
    reg     transform_pruned = 1'b0;
    integer starts = 0;
    integer announced = 0;
    integer expected_cycles;

    always @(negedge clk) begin
        if (fft_start) begin
            start_cycle = cycle;
            transform_in_b = (dut.state_b == 3'd3);
            transform_pruned = prune;
            starts = starts + 1;
            if (held) begin
                fail("transform started while a buffer is held");
            end
        end
        if (transform_in_b ? |pin_write[7:4] : |pin_write[3:0]) begin
            last_write_cycle = cycle;
        end
        if (fft_done) begin
            announced = announced + 1;
            // a pruned transform may skip the slots of its last writes
            if (transform_pruned ? (last_write_cycle - start_cycle > fft_cycles) : (last_write_cycle - start_cycle !== fft_cycles)) begin
                fail($sformatf("last write %0d cycles after fft_start, fft_cycles %0d", last_write_cycle - start_cycle, fft_cycles));
            end
            if (fft_cycles !== expected_cycles) begin
                fail($sformatf("fft_cycles %0d, expected %0d", fft_cycles, expected_cycles));
            end
            if (cycle - start_cycle !== fft_cycles && !announce_late) begin
                fail("fft_done is not fft_cycles after fft_start");
            end
            announce_late = 1'b0;
        end
    end

    // pilot engine stand-in
    task automatic read_buffers;
        integer buffer;
        integer bin;
        reg [7:0] expected;
        begin
            for (buffer = 0; buffer < buffer_total; buffer = buffer + 1) begin
                @(negedge clk);
                while (announced <= buffer) begin
                    @(negedge clk);
                end
                expected = buffers[buffer];
                $display("cycle %0d: buffer %0d done, mode %0d, move %0d, %0d cycles", cycle, buffer, fft_buf_mode_8k, $signed(fft_buf_move), fft_cycles);
                if ({fft_buf_mode_8k, fft_buf_move} !== expected[4:0]) begin
                    fail($sformatf("buffer %0d: mode and move %h, expected %h", buffer, {fft_buf_mode_8k, fft_buf_move}, expected[4:0]));
                end
                // hold this buffer until the next one waits transformed behind it
                if (buffer == late_buffer) begin
                    while (dut.state_a !== 3'd4 && dut.state_b !== 3'd4) begin
                        @(negedge clk);
                    end
                    announce_late = 1'b1;
                end
                @(posedge clk);
                #1;
                for (bin = 0; bin < size; bin = bin + 1) begin
                    rd_en = 1'b1;
                    rd_bin = bin;
                    if (bin == size - 1) begin
                        rd_release = 1'b1;
                    end
                    @(posedge clk);
                    #1;
                end
                rd_en = 1'b0;
                rd_release = 1'b0;
                repeat (6) @(posedge clk);
                #1;
                if (buffer == held_buffer) begin
                    check_held();
                end
                bin_base = bin_base + size;
                checked = checked + 1;
            end
            reader_done = 1'b1;
        end
    endtask

    task automatic check_held;
        integer step;
        begin
            if (held !== 1'b1) begin
                fail("held is low after the marked buffer was released");
            end
            for (step = 0; step < 300; step = step + 1) begin
                dbg_rd = 1'b1;
                dbg_bin = (step * 997) % size;
                rd_en = (step == 150);
                expect_zero = (step == 150);
                @(posedge clk);
                #1;
            end
            dbg_rd = 1'b0;
            rd_en = 1'b0;
            expect_zero = 1'b0;
            repeat (6) @(posedge clk);
            #1;
            while (hold) begin
                @(posedge clk);
                #1;
            end
            repeat (2) @(posedge clk);
            #1;
            if (held !== 1'b0) begin
                fail("held stays high after hold fell");
            end
        end
    endtask

    // run low stops every RAM access from the next cycle on
    task automatic check_run_low;
        integer step;
        begin
            @(posedge clk);
            #1;
            run = 1'b0;
            @(posedge clk);
            #1;
            for (step = 0; step < 50; step = step + 1) begin
                if (pin_enable !== 8'd0) begin
                    fail("RAM enabled while run is low");
                end
                if (step == 10) begin
                    rd_en = 1'b1;
                    rd_bin = 13'd5;
                    expect_zero = 1'b1;
                end else begin
                    rd_en = 1'b0;
                    expect_zero = 1'b0;
                end
                @(posedge clk);
                #1;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case=FOLDER");
        end
        if (!$value$plusargs("samples=%d", sample_total) || !$value$plusargs("buffers=%d", buffer_total) ||
            !$value$plusargs("held=%d", held_buffer) || !$value$plusargs("late=%d", late_buffer) ||
            !$value$plusargs("size=%d", size)) begin
            $fatal(1, "case arguments missing");
        end
        trace = $test$plusargs("trace");
        $readmemh({folder, "/samples.hex"}, samples);
        $readmemh({folder, "/buffers.hex"}, buffers);
        $readmemh({folder, "/bins.hex"}, expected_bins);
        expected_cycles = (size == 8192 ? 13 : 11) * ((2 / FFT_BUTTERFLIES) * size / 4 + 7) + 2;

        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        run = 1'b1;
        fork
            drive_samples();
            read_buffers();
        join_any
        while (!reader_done) begin
            @(posedge clk);
        end
        #1;
        check_run_low();

        if (errors == 0 && checked == buffer_total && bist_fail == 8'd0) begin
            $display("%0d buffers bit-exact, %0d transforms, %0d cycles", checked, starts, cycle);
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL");
            $fatal(1, "%0d errors", errors);
        end
    end

    initial begin
        #20000000;
        $display("FAIL");
        $fatal(1, "watchdog");
    end

endmodule
