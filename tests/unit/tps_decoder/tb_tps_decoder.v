`timescale 1ns / 1ps

module tb_tps_decoder;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.854 clk = ~clk;

    reg        run = 1'b0;
    reg        tps_valid = 1'b0;
    reg [23:0] tps_re = 24'd0;
    reg        tps_last = 1'b0;
    reg        test_enable = 1'b0;
    reg        test_valid = 1'b0;
    reg        test_bit = 1'b0;
    reg [7:0]  wake_mask = 8'hFF;
    reg [3:0]  lock_limit = 4'd4;

    wire        tps_sync;
    wire        block_valid;
    wire [36:0] block_fields;
    wire [1:0]  block_frame;
    wire [1:0]  block_corrected;
    wire        block_failed;
    wire        wake_event;
    wire        wake_pending;
    wire        sync_lost;

    tps_decoder dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .run             (run),
        .sym_mode_8k     (1'b0),
        .tps_valid       (tps_valid),
        .tps_re          (tps_re),
        .tps_last        (tps_last),
        .test_enable     (test_enable),
        .test_valid      (test_valid),
        .test_bit        (test_bit),
        .wake_mask       (wake_mask),
        .lock_limit      (lock_limit),
        .tps_sync        (tps_sync),
        .block_valid     (block_valid),
        .block_fields    (block_fields),
        .block_frame     (block_frame),
        .block_corrected (block_corrected),
        .block_failed    (block_failed),
        .wake_event      (wake_event),
        .wake_pending    (wake_pending),
        .sync_lost       (sync_lost)
    );

    reg [31:0] stimulus [0:65535];
    reg [31:0] expected [0:65535];

    // strobe counts since the last check
    reg [3:0] valid_count = 4'd0;
    reg [3:0] failed_count = 4'd0;
    reg [3:0] wake_count = 4'd0;
    reg [3:0] lost_count = 4'd0;
    reg       clear_counts = 1'b0;

    always @(posedge clk) begin
        if (clear_counts || !rst_n) begin
            valid_count <= 4'd0;
            failed_count <= 4'd0;
            wake_count <= 4'd0;
            lost_count <= 4'd0;
        end else begin
            valid_count <= valid_count + {3'd0, block_valid};
            failed_count <= failed_count + {3'd0, block_failed};
            wake_count <= wake_count + {3'd0, wake_event};
            lost_count <= lost_count + {3'd0, sync_lost};
        end
    end

    integer op_index = 0;
    integer check_index = 0;
    integer errors = 0;
    reg [31:0] op;
    reg [31:0] status;
    reg [36:0] fields;
    reg        done = 1'b0;

    task check;
        begin
            repeat (200) @(posedge clk);
            status = {8'd0, valid_count, failed_count, wake_count, lost_count, 2'd0, tps_sync, wake_pending,
                      block_frame, block_corrected};
            fields = block_fields;
            if (status !== expected[3 * check_index] || fields !== {expected[3 * check_index + 1][4:0], expected[3 * check_index + 2]}) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("mismatch at check %0d (operation %0d): status %h fields %h, expected %h %h%h",
                             check_index, op_index, status, fields, expected[3 * check_index],
                             expected[3 * check_index + 1][4:0], expected[3 * check_index + 2]);
                end
            end
            check_index = check_index + 1;
            @(negedge clk);
            clear_counts = 1'b1;
            @(negedge clk);
            clear_counts = 1'b0;
        end
    endtask

    initial begin
        $readmemh("stimulus.hex", stimulus);
        $readmemh("expected.hex", expected);
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        while (!done) begin
            op = stimulus[op_index];
            case (op[31:28])
                4'd1: begin
                    test_bit = op[0];
                    test_valid = 1'b1;
                    @(negedge clk);
                    test_valid = 1'b0;
                end
                4'd2: begin
                    tps_re = op[23:0];
                    tps_last = op[24];
                    tps_valid = 1'b1;
                    @(negedge clk);
                    tps_valid = 1'b0;
                    tps_last = 1'b0;
                    repeat (3) @(negedge clk);
                end
                4'd3: begin
                    wake_mask = op[7:0];
                    lock_limit = op[11:8];
                end
                4'd4: begin
                    run = op[0];
                    @(negedge clk);
                end
                4'd5: begin
                    test_enable = op[0];
                    @(negedge clk);
                end
                4'd6: check;
                4'd7: begin
                    rst_n = 1'b0;
                    repeat (2) @(negedge clk);
                    rst_n = 1'b1;
                    if (tps_sync || wake_pending || block_fields !== 37'd0 || block_frame !== 2'd0)
                        begin
                            errors = errors + 1;
                            $display("outputs not cleared by reset");
                        end
                end
                default: done = 1'b1;
            endcase
            op_index = op_index + 1;
        end
        $display("FIGURE tps_checks %0d", check_index);
        if (errors == 0) $display("TEST PASS");
        else $display("TEST FAIL %0d mismatches", errors);
        $finish;
    end

endmodule
