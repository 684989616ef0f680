// the PDK's Liberty leaves the latch function of its clock gates out, so they are written here
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

`ifdef RESET_X_WATCH
    always @(posedge CLK) begin
        if (reset_x_tb.armed) begin
            reset_x_tb.gate_checks = reset_x_tb.gate_checks + 1;
            if ($isunknown(GATE)) begin
                reset_x_tb.unknown = reset_x_tb.unknown + 1;
                $display("unknown enable at %m, %0t", $time);
            end
        end
    end
`endif

endmodule

module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable;

    always @(CLK or GATE) begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
