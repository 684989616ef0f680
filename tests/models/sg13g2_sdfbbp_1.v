// behavioural stand-in of the kit's scan flip-flop with asynchronous set and clear, for unit simulations outside
// sign-off; with both controls low the kit's cell gives Q high, as here
module sg13g2_sdfbbp_1 (
    output reg  Q,
    output wire Q_N,
    input  wire CLK,
    input  wire D,
    input  wire SCD,
    input  wire SCE,
    input  wire SET_B,
    input  wire RESET_B
);

    always @(posedge CLK or negedge SET_B or negedge RESET_B) begin
        if (!SET_B) begin
            Q <= 1'b1;
        end else if (!RESET_B) begin
            Q <= 1'b0;
        end else begin
            Q <= SCE ? SCD : D;
        end
    end

    assign Q_N = ~Q;

endmodule
