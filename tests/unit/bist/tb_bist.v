`timescale 1ns/1ps

module tb_bist;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg start = 1'b0;

    always #5 clk = ~clk;

    wire [11:0] bist_fail;
    wire        bist_run;
    wire        bist_clear;
    wire        bist_op_valid;
    wire        bist_op_write;
    wire        bist_op_read;
    wire        bist_op_data;
    wire [9:0]  bist_op_addr;
    wire        busy;
    wire        done;
    wire        pass;
    wire [11:0] fail_mask;

    mbist_sequencer dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .bist_fail     (bist_fail),
        .bist_run      (bist_run),
        .bist_clear    (bist_clear),
        .bist_op_valid (bist_op_valid),
        .bist_op_write (bist_op_write),
        .bist_op_read  (bist_op_read),
        .bist_op_data  (bist_op_data),
        .bist_op_addr  (bist_op_addr),
        .busy          (busy),
        .done          (done),
        .pass          (pass),
        .fail_mask     (fail_mask)
    );

    // functional port of every RAM, held off while bist_run is high as the units do
    reg        func_men = 1'b0;
    reg        func_wen = 1'b0;
    reg        func_ren = 1'b0;
    reg [9:0]  func_addr = 10'd0;
    reg [63:0] func_din = 64'd0;
    wire       func_men_gated = func_men & ~bist_run;

    wire [63:0] wide_dout [0:10];
    wire [31:0] pilot_dout;

    genvar k;
    generate
        for (k = 0; k < 11; k = k + 1) begin : gen_wide
            wire        en;
            wire        men;
            wire        wen;
            wire        ren;
            wire [9:0]  addr;
            wire [63:0] din;
            wire [63:0] bm;
            wire [63:0] dout;

            mbist_collar #(
                .ADDR_BITS (10),
                .DATA_BITS (64)
            ) u_collar (
                .clk           (clk),
                .rst_n         (rst_n),
                .bist_run      (bist_run),
                .bist_clear    (bist_clear),
                .bist_op_valid (bist_op_valid),
                .bist_op_write (bist_op_write),
                .bist_op_read  (bist_op_read),
                .bist_op_data  (bist_op_data),
                .bist_op_addr  (bist_op_addr),
                .ram_bist_en   (en),
                .ram_bist_men  (men),
                .ram_bist_wen  (wen),
                .ram_bist_ren  (ren),
                .ram_bist_addr (addr),
                .ram_bist_din  (din),
                .ram_bist_bm   (bm),
                .ram_dout      (dout),
                .fail          (bist_fail[k])
            );

            sram_1024x64 u_ram (
                .clk       (clk),
                .men       (func_men_gated),
                .wen       (func_wen),
                .ren       (func_ren),
                .addr      (func_addr),
                .din       (func_din),
                .bm        ({64{1'b1}}),
                .dout      (dout),
                .bist_en   (en),
                .bist_men  (men),
                .bist_wen  (wen),
                .bist_ren  (ren),
                .bist_addr (addr),
                .bist_din  (din),
                .bist_bm   (bm)
            );

            assign wide_dout[k] = dout;
        end
    endgenerate

    wire        pilot_en;
    wire        pilot_men;
    wire        pilot_wen;
    wire        pilot_ren;
    wire [7:0]  pilot_addr;
    wire [31:0] pilot_din;
    wire [31:0] pilot_bm;

    mbist_collar #(
        .ADDR_BITS (8),
        .DATA_BITS (32)
    ) u_collar_pilot (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_run      (bist_run),
        .bist_clear    (bist_clear),
        .bist_op_valid (bist_op_valid),
        .bist_op_write (bist_op_write),
        .bist_op_read  (bist_op_read),
        .bist_op_data  (bist_op_data),
        .bist_op_addr  (bist_op_addr),
        .ram_bist_en   (pilot_en),
        .ram_bist_men  (pilot_men),
        .ram_bist_wen  (pilot_wen),
        .ram_bist_ren  (pilot_ren),
        .ram_bist_addr (pilot_addr),
        .ram_bist_din  (pilot_din),
        .ram_bist_bm   (pilot_bm),
        .ram_dout      (pilot_dout),
        .fail          (bist_fail[11])
    );

    sram_256x32 u_ram_pilot (
        .clk       (clk),
        .men       (func_men_gated),
        .wen       (func_wen),
        .ren       (func_ren),
        .addr      (func_addr[7:0]),
        .din       (func_din[31:0]),
        .bm        ({32{1'b1}}),
        .dout      (pilot_dout),
        .bist_en   (pilot_en),
        .bist_men  (pilot_men),
        .bist_wen  (pilot_wen),
        .bist_ren  (pilot_ren),
        .bist_addr (pilot_addr),
        .bist_din  (pilot_din),
        .bist_bm   (pilot_bm)
    );

    // bus against the model's operation list
    reg [11:0] model_ops [0:10239];
    integer    op_index = 0;
    integer    errors = 0;
    integer    pilot_accesses = 0;
    integer    pilot_reads = 0;

    always @(posedge clk) begin
        if (bist_op_valid) begin
            if (op_index >= 10240) begin
                $display("ERROR operation %0d beyond the march", op_index);
                errors = errors + 1;
            end else if ({bist_op_write, bist_op_data, bist_op_addr} != model_ops[op_index] || bist_op_read == bist_op_write) begin
                $display("ERROR operation %0d: bus %b %b %b %h, model %h", op_index, bist_op_write, bist_op_read, bist_op_data, bist_op_addr, model_ops[op_index]);
                errors = errors + 1;
            end
            op_index = op_index + 1;
        end
        if (bist_op_valid && !bist_run) begin
            $display("ERROR operation outside bist_run");
            errors = errors + 1;
        end
        if (pilot_men) begin
            pilot_accesses = pilot_accesses + 1;
            if (pilot_ren)
                pilot_reads = pilot_reads + 1;
            if (!pilot_en) begin
                $display("ERROR pilot access without A_BIST_EN");
                errors = errors + 1;
            end
        end
        if (pilot_bm !== 32'hffffffff) begin
            $display("ERROR pilot bit mask %h", pilot_bm);
            errors = errors + 1;
        end
    end

    // one BIST run
    integer expect_cycles;
    integer expect_mask;
    integer cycles;
    integer run;
    integer addr;
    integer word;
    reg [63:0] expected;

    task run_bist;
        begin
            op_index = 0;
            pilot_accesses = 0;
            pilot_reads = 0;
            @(negedge clk);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            if (!busy || done || !bist_run || !bist_clear) begin
                $display("ERROR start not taken: busy %b done %b run %b clear %b", busy, done, bist_run, bist_clear);
                errors = errors + 1;
            end
            cycles = 1;
            while (!done && cycles < 20000) begin
                @(posedge clk);
                #1;
                if (cycles == 5000) begin
                    start = 1'b1;
                end else begin
                    start = 1'b0;
                end
                if (!done)
                    cycles = cycles + 1;
            end
            if (cycles != expect_cycles) begin
                $display("ERROR BIST took %0d cycles, model %0d", cycles, expect_cycles);
                errors = errors + 1;
            end
            if (busy || bist_run) begin
                $display("ERROR busy %b run %b after done", busy, bist_run);
                errors = errors + 1;
            end
            if (op_index != 10240) begin
                $display("ERROR %0d operations", op_index);
                errors = errors + 1;
            end
            if (pilot_accesses != 2560 || pilot_reads != 1280) begin
                $display("ERROR pilot RAM saw %0d accesses, %0d reads", pilot_accesses, pilot_reads);
                errors = errors + 1;
            end
            if (fail_mask !== expect_mask[11:0] || pass !== (expect_mask == 0)) begin
                $display("ERROR fail_mask %h pass %b, expected %h", fail_mask, pass, expect_mask[11:0]);
                errors = errors + 1;
            end
            $display("run %0d: %0d cycles, fail_mask %h, pass %b", run, cycles, fail_mask, pass);
        end
    endtask

    initial begin
        if (!$value$plusargs("expect_cycles=%d", expect_cycles)) begin
            $display("ERROR no +expect_cycles");
            $finish;
        end
        if (!$value$plusargs("expect_mask=%h", expect_mask))
            expect_mask = 0;
        $readmemh("ops.txt", model_ops);

        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        for (run = 0; run < 2; run = run + 1) begin
            run_bist;

            // functional reads see the background of the last write element
            for (addr = 0; addr < 1024; addr = addr + 341) begin
                @(negedge clk);
                func_men = 1'b1;
                func_ren = 1'b1;
                func_addr = addr;
                @(negedge clk);
                func_men = 1'b0;
                func_ren = 1'b0;
                expected = {64{addr[0]}};
                for (word = 0; word < 11; word = word + 1) begin
                    if (wide_dout[word] !== expected && !expect_mask[word]) begin
                        $display("ERROR functional read RAM %0d address %0d: %h", word, addr, wide_dout[word]);
                        errors = errors + 1;
                    end
                end
                if (addr < 256 && pilot_dout !== expected[31:0] && !expect_mask[11]) begin
                    $display("ERROR functional read pilot address %0d: %h", addr, pilot_dout);
                    errors = errors + 1;
                end
            end

            // scribble over the RAMs so the next run starts from other contents
            @(negedge clk);
            func_men = 1'b1;
            func_wen = 1'b1;
            func_din = 64'h0123456789abcdef;
            func_addr = 10'd5;
            @(negedge clk);
            func_men = 1'b0;
            func_wen = 1'b0;
        end

        if (errors == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
