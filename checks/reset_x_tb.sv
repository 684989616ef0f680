`timescale 1ns/1ps

module reset_x_tb;

    localparam real SYS_PERIOD_NS = 9.7087;
    localparam real ADC_PERIOD_NS = 109.375;
    localparam real SPI_HALF_NS = 50.0;
    localparam real RESET_NS = 20.0;
    localparam real WATCH_NS = 2000.0;

    reg        clk_sys = 1'b0;
    reg        adc_clk = 1'b0;
    reg        rst_n = 1'b1;
    reg        spi_sclk = 1'b0;
    reg        spi_cs_n = 1'bx;
    reg        spi_mosi = 1'b0;
    reg        scan_en = 1'b0;
    reg        test_mode = 1'b0;
    reg  [9:0] adc_i = 10'd0;
    reg  [9:0] adc_q = 10'd0;
    wire       demod_clk;
    wire [9:0] demod_i;
    wire [9:0] demod_q;
    wire       spi_miso;
    wire       wake_n;

    reg     armed = 1'b0;
    reg     miso_due = 1'b0;
    integer unknown = 0;
    integer gate_checks = 0;
    integer output_checks = 0;
    integer bit_index;

    tpsmon_chip dut (
        .adc_clk   (adc_clk),
        .adc_i     (adc_i),
        .adc_q     (adc_q),
        .demod_clk (demod_clk),
        .demod_i   (demod_i),
        .demod_q   (demod_q),
        .clk_sys   (clk_sys),
        .rst_n     (rst_n),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .wake_n    (wake_n),
        .scan_en   (scan_en),
        .test_mode (test_mode)
    );

    always #(SYS_PERIOD_NS / 2.0) clk_sys = ~clk_sys;
    always #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;

    always @(negedge adc_clk) begin
        adc_i <= $random;
        adc_q <= $random;
    end

    task check_outputs(input [8 * 24 - 1:0] where);
        begin
            output_checks = output_checks + 1;
            if ($isunknown(wake_n)) begin
                unknown = unknown + 1;
                $display("unknown wake_n %0s, %0t", where, $time);
            end
            if ($isunknown(demod_i) || $isunknown(demod_q)) begin
                unknown = unknown + 1;
                $display("unknown demod_i %b demod_q %b %0s, %0t", demod_i, demod_q, where, $time);
            end
            if (miso_due ? $isunknown(spi_miso) : spi_miso !== 1'bz) begin
                unknown = unknown + 1;
                $display("spi_miso %b %0s, %0t", spi_miso, where, $time);
            end
        end
    endtask

    // every register starts unknown and the reset is the shortest that the specification allows, with both clocks
    // running; spi_cs_n starts unknown too, since its rise is what clears the frame logic in simulation
    initial begin
        #1.0;
        spi_cs_n = 1'b1;
        #(10 * ADC_PERIOD_NS);
        rst_n = 1'b0;
        #(RESET_NS);
        armed = 1'b1;
        $display("reset_x armed %0t", $time);
        check_outputs("at the end of reset");
        rst_n = 1'b1;

        repeat (WATCH_NS / SYS_PERIOD_NS) begin
            @(negedge clk_sys);
            check_outputs("after reset");
        end

        // read of CHIP_ID: spi_miso is driven from the first rising edge until spi_cs_n rises
        spi_cs_n = 1'b0;
        #(SPI_HALF_NS);
        for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
            spi_mosi = (bit_index == 31);
            #(SPI_HALF_NS);
            spi_sclk = 1'b1;
            miso_due = 1'b1;
            #(SPI_HALF_NS / 2.0);
            check_outputs("in a read frame");
            #(SPI_HALF_NS / 2.0);
            spi_sclk = 1'b0;
        end
        #(SPI_HALF_NS);
        spi_cs_n = 1'b1;
        #(SPI_HALF_NS);
        miso_due = 1'b0;
        check_outputs("after the frame");

        $display("reset_x output checks %0d gate checks %0d unknown %0d", output_checks, gate_checks, unknown);
        if (unknown != 0) begin
            $error("%0d unknown control values after reset", unknown);
        end
        $finish;
    end

endmodule
