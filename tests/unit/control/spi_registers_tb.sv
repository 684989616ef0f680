`timescale 1ns / 1ps

module spi_registers_tb;

    `include "registers.svh"

    localparam real SYS_PERIOD = 9.7087;
    localparam real SCLK_HALF = 50.0;

    // clocks and resets
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic sys_rst_n;

    always #(SYS_PERIOD / 2.0) clk = ~clk;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (sys_rst_n)
    );

    // spi pins
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b0;
    logic spi_mosi = 1'b0;
    wire  spi_miso;
    wire  spi_miso_oe;

    // crossing
    wire        wr_toggle;
    wire        rd_toggle;
    wire [6:0]  req_addr;
    wire [15:0] req_wdata;
    wire        ack_toggle;
    wire [15:0] rd_data;

    // unit inputs driven by the bench
    logic [1:0]  state = 2'd0;
    logic        peak_lock = 1'b0;
    logic        restart = 1'b0;
    logic        sym_mode_8k = 1'b0;
    logic [1:0]  sym_guard = 2'd0;
    logic [15:0] timing_start = 16'd0;
    logic [15:0] coarse_freq = 16'd0;
    logic [15:0] smp_count = 16'd0;
    logic [7:0]  int_offset = 8'd0;
    logic        int_found = 1'b0;
    logic [15:0] fine_freq = 16'd0;
    logic        fft_start = 1'b0;
    logic [15:0] fft_cycles = 16'd0;
    logic        fft_held = 1'b0;
    logic        tps_sync = 1'b0;
    logic        block_valid = 1'b0;
    logic [36:0] block_fields = 37'd0;
    logic [1:0]  block_frame = 2'd0;
    logic [1:0]  block_corrected = 2'd0;
    logic        block_failed = 1'b0;
    logic        wake_event = 1'b0;
    logic        wake_pending = 1'b0;
    logic        sync_lost = 1'b0;
    logic        bist_done = 1'b0;
    logic        bist_pass = 1'b0;
    logic [11:0] bist_fail_mask = 12'd0;
    logic        dbg_valid = 1'b0;
    logic [15:0] dbg_re = 16'd0;
    logic [15:0] dbg_im = 16'd0;

    wire [1:0]  cfg_run;
    wire        cfg_soft_reset;
    wire        cfg_tps_test;
    wire        cfg_auto_reacquire;
    wire        cfg_fft_hold;
    wire        cfg_mode_8k;
    wire [1:0]  cfg_guard;
    wire [15:0] cfg_timing;
    wire [15:0] cfg_freq;
    wire [7:0]  cfg_int;
    wire [7:0]  cfg_wake_mask;
    wire [3:0]  cfg_lock_limit;
    wire        bist_start;
    wire        test_valid;
    wire        test_bit;
    wire        dbg_rd;
    wire [12:0] dbg_bin;
    wire        wake_n;

    spi_slave u_spi (
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .rst_n       (rst_n),
        .spi_miso    (spi_miso),
        .spi_miso_oe (spi_miso_oe),
        .wr_toggle   (wr_toggle),
        .rd_toggle   (rd_toggle),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .ack_toggle  (ack_toggle),
        .rd_data     (rd_data)
    );

    register_file u_regs (
        .clk                (clk),
        .rst_n              (sys_rst_n),
        .wr_toggle          (wr_toggle),
        .rd_toggle          (rd_toggle),
        .req_addr           (req_addr),
        .req_wdata          (req_wdata),
        .ack_toggle         (ack_toggle),
        .rd_data            (rd_data),
        .cfg_run            (cfg_run),
        .cfg_soft_reset     (cfg_soft_reset),
        .cfg_tps_test       (cfg_tps_test),
        .cfg_auto_reacquire (cfg_auto_reacquire),
        .cfg_fft_hold       (cfg_fft_hold),
        .cfg_mode_8k        (cfg_mode_8k),
        .cfg_guard          (cfg_guard),
        .cfg_timing         (cfg_timing),
        .cfg_freq           (cfg_freq),
        .cfg_int            (cfg_int),
        .cfg_wake_mask      (cfg_wake_mask),
        .cfg_lock_limit     (cfg_lock_limit),
        .bist_start         (bist_start),
        .test_valid         (test_valid),
        .test_bit           (test_bit),
        .dbg_rd             (dbg_rd),
        .dbg_bin            (dbg_bin),
        .dbg_valid          (dbg_valid),
        .dbg_re             (dbg_re),
        .dbg_im             (dbg_im),
        .state              (state),
        .peak_lock          (peak_lock),
        .restart            (restart),
        .sym_mode_8k        (sym_mode_8k),
        .sym_guard          (sym_guard),
        .timing_start       (timing_start),
        .coarse_freq        (coarse_freq),
        .smp_count          (smp_count),
        .int_offset         (int_offset),
        .int_found          (int_found),
        .fine_freq          (fine_freq),
        .fft_start          (fft_start),
        .fft_cycles         (fft_cycles),
        .fft_held           (fft_held),
        .tps_sync           (tps_sync),
        .block_valid        (block_valid),
        .block_fields       (block_fields),
        .block_frame        (block_frame),
        .block_corrected    (block_corrected),
        .block_failed       (block_failed),
        .wake_event         (wake_event),
        .wake_pending       (wake_pending),
        .sync_lost          (sync_lost),
        .bist_done          (bist_done),
        .bist_pass          (bist_pass),
        .bist_fail_mask     (bist_fail_mask),
        .wake_n             (wake_n)
    );

    int errors = 0;
    int checks = 0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0t %s", $time, message);
    endtask

    // miso is driven only inside a frame
    always @(spi_cs_n or spi_miso_oe) begin
        if (spi_cs_n === 1'b1 && spi_miso_oe !== 1'b0) begin
            #0.1;
            if (spi_cs_n === 1'b1 && spi_miso_oe !== 1'b0) fail("spi_miso_oe high outside a frame");
        end
    end

    // fft read port stand-in
    int bin_delay = 3;
    int bin_pending = -1;
    int bin_launches = 0;

    always @(posedge clk) begin
        dbg_valid <= 1'b0;
        if (dbg_rd) begin
            bin_launches++;
            bin_pending <= bin_delay;
        end else if (bin_pending == 0) begin
            dbg_valid <= 1'b1;
            dbg_re <= {3'd0, dbg_bin} ^ 16'h1234;
            dbg_im <= ~({3'd0, dbg_bin} ^ 16'h1234);
            bin_pending <= -1;
        end else if (bin_pending > 0) begin
            bin_pending <= bin_pending - 1;
        end
    end

    // strobe counters
    int bist_starts = 0;
    int test_pushes = 0;
    logic last_test_bit;

    always @(posedge clk) begin
        if (bist_start) bist_starts++;
        if (test_valid) begin
            test_pushes++;
            last_test_bit = test_bit;
        end
    end

    // spi master, mode 0 at 10 MHz
    realtime last_rise;

    task automatic frame(input logic [31:0] bits, input int count, input real cs_delay, input bit final_fall,
                         output logic [31:0] miso);
        miso = 32'd0;
        spi_cs_n = 1'b0;
        spi_mosi = bits[31];
        #(SCLK_HALF);
        for (int index = 0; index < count; index++) begin
            spi_mosi = bits[31 - index];
            #(SCLK_HALF);
            miso[31 - index] = spi_miso;
            spi_sclk = 1'b1;
            last_rise = $realtime;
            if (index == count - 1 && !final_fall) begin
                #(cs_delay);
                spi_cs_n = 1'b1;
                #(SCLK_HALF - cs_delay);
                spi_sclk = 1'b0;
                #(SCLK_HALF);
                return;
            end
            #(SCLK_HALF);
            spi_sclk = 1'b0;
            if (spi_miso_oe !== 1'b1) fail("spi_miso_oe low inside a frame");
        end
        #(cs_delay);
        spi_cs_n = 1'b1;
        #(SCLK_HALF);
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input real cs_delay = 10.0,
                             input bit final_fall = 1'b1);
        logic [31:0] miso;
        frame({1'b0, address, data, 8'd0}, 24, cs_delay, final_fall, miso);
        if (miso[31:8] !== 24'd0) fail($sformatf("miso not low in a write frame: %h", miso));
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [15:0] data, input real cs_delay = 10.0,
                            input bit final_fall = 1'b1);
        logic [31:0] miso;
        frame({1'b1, address, 24'd0}, 32, cs_delay, final_fall, miso);
        if (miso[31:16] !== 16'd0) fail($sformatf("miso not low before the data: %h", miso));
        data = miso[15:0];
    endtask

    task automatic expect_read(input logic [6:0] address, input logic [15:0] expected, input string what);
        logic [15:0] value;
        spi_read(address, value);
        checks++;
        if (value !== expected) fail($sformatf("%s: read %02h gave %04h, expected %04h", what, address, value, expected));
    endtask

    task automatic chip_reset(input real length);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
    endtask

    function automatic int table_index(input logic [6:0] address);
        for (int index = 0; index < REGISTER_COUNT; index++) begin
            if (REGISTER_ADDRESS[index] == address) return index;
        end
        return -1;
    endfunction

    task automatic check_reset_values(input string what);
        for (int address = 0; address < 32; address++) begin
            int index = table_index(address[6:0]);
            logic [15:0] expected = 16'd0;
            if (index >= 0 && REGISTER_ACCESS[index] != "W") expected = REGISTER_RESET[index];
            expect_read(address[6:0], expected, what);
        end
        expect_read(7'h7F, 16'd0, what);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // tests
    task automatic test_reset_values;
        check_reset_values("reset value");
        if (wake_n !== 1'b1) fail("wake_n not high after reset");
    endtask

    task automatic test_read_write;
        logic [15:0] data [REGISTER_COUNT];
        for (int index = 0; index < REGISTER_COUNT; index++) begin
            data[index] = $urandom;
            spi_write(REGISTER_ADDRESS[index], data[index]);
        end
        for (int index = 0; index < REGISTER_COUNT; index++) begin
            logic [15:0] expected;
            if (REGISTER_ACCESS[index] == "RW") expected = data[index] & REGISTER_MASK[index];
            else if (REGISTER_ACCESS[index] == "W") expected = 16'd0;
            else expected = REGISTER_RESET[index];
            if (REGISTER_NAME[index] == "WAKE_CTRL" || REGISTER_NAME[index] == "BIST_CTRL") continue;
            expect_read(REGISTER_ADDRESS[index], expected, $sformatf("readback %s", REGISTER_NAME[index]));
        end
        for (int address = 8'h1F; address < 8'h80; address += 7) spi_write(address[6:0], 16'hFFFF);
        expect_read(7'h1F, 16'd0, "unlisted address");
    endtask

    task automatic restore_defaults;
        for (int index = 0; index < REGISTER_COUNT; index++) begin
            if (REGISTER_ACCESS[index] == "RW") spi_write(REGISTER_ADDRESS[index], REGISTER_RESET[index]);
        end
    endtask

    // frame end anywhere from the final falling edge to 40 ns later, or just after the last rising edge
    task automatic test_frame_end;
        for (int delay = 0; delay <= 40; delay += 5) begin
            for (int fall = 0; fall < 2; fall++) begin
                logic [15:0] value = $urandom;
                real cs_delay = fall ? real'(delay) : 1.0 + real'(delay) / 10.0;
                spi_write(7'h1E, value, cs_delay, fall[0]);
                expect_read(7'h1E, value, $sformatf("frame end %0d ns", delay));
                expect_read(7'h01, 16'h0010, "no bogus write");
                expect_read(7'h00, 16'h5450, "no bogus write");
                @(negedge clk);
                restart = 1'b1;
                @(negedge clk);
                restart = 1'b0;
                begin
                    logic [15:0] first;
                    spi_read(7'h11, first, cs_delay, fall[0]);
                    if (first !== 16'h0008) fail($sformatf("events read %04h at frame end %0d", first, delay));
                end
                expect_read(7'h11, 16'h0000, "events cleared once");
            end
        end
    endtask

    task automatic test_write_latency;
        int cycles;
        fork
            spi_write(7'h1E, 16'h1357);
            begin
                @(u_regs.scratch);
                cycles = int'(($realtime - last_rise) / SYS_PERIOD + 0.999);
                if (cycles > 10) fail($sformatf("write took %0d cycles", cycles));
            end
        join
    endtask

    task automatic test_short_and_long_frames;
        logic [31:0] miso;
        spi_write(7'h1E, 16'hAAAA);
        frame({1'b0, 7'h1E, 16'h5555, 8'd0}, 23, 10.0, 1'b1, miso);
        expect_read(7'h1E, 16'hAAAA, "frame of 23 bits");
        frame({1'b0, 7'h1E, 16'h5555, 8'hFF}, 32, 10.0, 1'b1, miso);
        expect_read(7'h1E, 16'h5555, "frame of 32 bits");
        frame({1'b1, 7'h1E, 24'hFFFFFF}, 12, 10.0, 1'b1, miso);
        expect_read(7'h1E, 16'h5555, "aborted read");
    endtask

    // a new event in the read cycle of EVENTS stays set
    task automatic test_event_race;
        logic [15:0] first;
        state = 2'd1;
        fork
            spi_read(7'h11, first);
            begin
                @(negedge clk iff u_regs.read_events);
                fft_start = 1'b1;
                @(negedge clk);
                fft_start = 1'b0;
            end
        join
        if (first !== 16'h0000) fail($sformatf("race read gave %04h", first));
        expect_read(7'h11, 16'h0020, "event of the read cycle kept");
        expect_read(7'h11, 16'h0000, "events cleared");
        expect_read(7'h17, 16'h0001, "fft count");
        state = 2'd0;
        @(negedge clk);
        fft_start = 1'b1;
        @(negedge clk);
        fft_start = 1'b0;
        expect_read(7'h17, 16'h0001, "fft_start ignored while idle");
    endtask

    task automatic test_wake;
        state = 2'd2;
        @(negedge clk);
        wake_event = 1'b1;
        @(negedge clk);
        wake_event = 1'b0;
        if (wake_n !== 1'b0) fail("wake_n not low after wake_event");
        wake_pending = 1'b1;
        expect_read(7'h10, 16'h0042, "status wake pending");
        wake_pending = 1'b0;
        spi_write(7'h1D, 16'h0000);
        if (wake_n !== 1'b0) fail("wake_n released by a write of 0");
        fork
            spi_write(7'h1D, 16'h0001);
            begin
                @(negedge clk iff u_regs.write_wake_ctrl);
                wake_event = 1'b1;
                @(negedge clk);
                wake_event = 1'b0;
            end
        join
        if (wake_n !== 1'b0) fail("release won over a wake_event in the same cycle");
        spi_write(7'h1D, 16'h0001);
        if (wake_n !== 1'b1) fail("wake_n not released");
        expect_read(7'h11, 16'h0010, "wake event");
        state = 2'd0;
    endtask

    task automatic test_fft_bin;
        spi_write(7'h0C, 16'h1ABC);
        state = 2'd2;
        for (int delay = 0; delay <= 24; delay += 6) begin
            bin_delay = delay;
            expect_read(7'h0D, 16'h1ABC ^ 16'h1234, $sformatf("FFT_BIN_RE after %0d", delay));
            expect_read(7'h0E, ~(16'h1ABC ^ 16'h1234), $sformatf("FFT_BIN_IM after %0d", delay));
        end
        bin_delay = 40;
        expect_read(7'h0D, 16'h0000, "FFT_BIN_RE timeout");
        wait_cycles(20);
        bin_delay = 2;
        expect_read(7'h0E, ~(16'h1ABC ^ 16'h1234), "FFT_BIN_IM after a timeout");
        state = 2'd0;
        begin
            int launches = bin_launches;
            expect_read(7'h0D, 16'h0000, "FFT_BIN_RE in idle");
            if (bin_launches != launches) fail("dbg_rd launched in idle");
        end
        spi_write(7'h0C, 16'h0000);
    endtask

    task automatic test_strobes;
        int starts = bist_starts;
        int pushes = test_pushes;
        spi_write(7'h08, 16'h0001);
        spi_write(7'h08, 16'h0000);
        if (bist_starts != starts + 1) fail("BIST_CTRL start strobes");
        state = 2'd2;
        spi_write(7'h0B, 16'h0001);
        if (test_pushes != pushes) fail("TEST_TPS pushed with TPS_TEST low");
        spi_write(7'h01, 16'h0018);
        spi_write(7'h0B, 16'h0001);
        spi_write(7'h0B, 16'h0000);
        if (test_pushes != pushes + 2 || last_test_bit !== 1'b0) fail("TEST_TPS pushes");
        state = 2'd0;
        spi_write(7'h0B, 16'h0001);
        if (test_pushes != pushes + 2) fail("TEST_TPS pushed in idle");
        spi_write(7'h01, 16'h0010);
        bist_done = 1'b1;
        bist_pass = 1'b1;
        bist_fail_mask = 12'h804;
        expect_read(7'h09, 16'h0006, "BIST_STATUS done");
        expect_read(7'h0A, 16'h0804, "BIST_FAIL");
        state = 2'd3;
        expect_read(7'h09, 16'h0001, "BIST_STATUS busy");
        state = 2'd0;
        bist_done = 1'b0;
        bist_pass = 1'b0;
        bist_fail_mask = 12'd0;
    endtask

    task automatic test_tps_block;
        state = 2'd2;
        @(negedge clk);
        block_fields = 37'h1F_2345_6789;
        block_frame = 2'd3;
        block_corrected = 2'd2;
        block_failed = 1'b0;
        block_valid = 1'b1;
        @(negedge clk);
        block_valid = 1'b0;
        expect_read(7'h18, 37'h1F_2345_6789 >> 21, "TPS_FIELDS0");
        expect_read(7'h19, (37'h1F_2345_6789 >> 5) & 16'hFFFF, "TPS_FIELDS1");
        expect_read(7'h1A, {5'h09, 9'd0, 2'd3}, "TPS_FIELDS2");
        expect_read(7'h1B, 16'h0002, "TPS_ERRORS");
        expect_read(7'h10, 16'h0022, "STATUS block valid");
        @(negedge clk);
        block_fields = 37'd0;
        block_failed = 1'b1;
        @(negedge clk);
        block_failed = 1'b0;
        expect_read(7'h18, 37'h1F_2345_6789 >> 21, "TPS_FIELDS0 kept over a failed block");
        expect_read(7'h1B, 16'h0100, "TPS_ERRORS after a failed block");
        expect_read(7'h10, 16'h0002, "STATUS after a failed block");
        expect_read(7'h11, 16'h0003, "block events");
        state = 2'd0;
    endtask

    task automatic test_soft_reset_bit;
        state = 2'd3;
        spi_write(7'h01, 16'h0014);
        if (cfg_soft_reset !== 1'b0) fail("soft reset not deferred during BIST");
        expect_read(7'h01, 16'h0014, "CONTROL during BIST");
        state = 2'd0;
        @(negedge clk);
        if (cfg_soft_reset !== 1'b1) fail("cfg_soft_reset not set");
        expect_read(7'h1E, 16'h5555, "register file runs in soft reset");
        spi_write(7'h01, 16'h0010);
        if (cfg_soft_reset !== 1'b0) fail("cfg_soft_reset not cleared");
    endtask

    // chip reset of 20 ns at every point of a read handshake and inside write frames
    task automatic test_reset_in_transfer;
        logic [15:0] ignored;
        for (int offset = 0; offset < 64; offset += 3) begin
            spi_write(7'h1E, 16'h3C3C);
            fork
                spi_read(7'h1E, ignored);
                begin
                    @(posedge u_spi.rd_toggle_q or negedge u_spi.rd_toggle_q);
                    repeat (offset) @(posedge clk);
                    #(real'(offset % 7));
                    chip_reset(20.0);
                end
            join
            #1000;
            if (u_spi.wr_toggle_q !== u_regs.wr_seen || u_spi.rd_toggle_q !== u_regs.rd_seen || ack_toggle !== rd_toggle)
                fail($sformatf("toggles disagree after a reset at offset %0d", offset));
            expect_read(7'h1E, 16'h0000, $sformatf("scratch cleared by a reset at offset %0d", offset));
            spi_write(7'h1E, offset[15:0]);
            expect_read(7'h1E, offset[15:0], "first access after a reset");
            expect_read(7'h01, 16'h0010, "control after a reset");
        end
        for (int edge_index = 1; edge_index <= 24; edge_index += 4) begin
            fork
                spi_write(7'h1E, 16'hFFFF);
                begin
                    repeat (edge_index) @(posedge spi_sclk);
                    #30;
                    chip_reset(20.0);
                end
            join
            #1000;
            expect_read(7'h1E, 16'h0000, $sformatf("frame spanning a reset after edge %0d", edge_index));
        end
    endtask

    initial begin
        spi_cs_n = 1'b0;
        rst_n = 1'b1;
        #1;
        spi_cs_n = 1'b1;
        rst_n = 1'b0;
        #(100.0 + real'($urandom_range(0, 9700)) / 1000.0);
        rst_n = 1'b1;
        #1000;
        test_reset_values();
        test_read_write();
        restore_defaults();
        test_frame_end();
        test_write_latency();
        test_short_and_long_frames();
        test_event_race();
        test_wake();
        test_fft_bin();
        test_strobes();
        test_tps_block();
        test_soft_reset_bit();
        test_reset_in_transfer();
        chip_reset(20.0);
        #1000;
        check_reset_values("reset value at the end");
        $display("reads checked %0d", checks);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
