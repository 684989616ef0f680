module bch_decoder_miter (
    input wire clk,
    input wire rst_n,
    input wire shift,
    input wire shift_bit,
    input wire start
);

    localparam [2:0] SEARCH = 3'd4;
    localparam [2:0] FINISH = 3'd5;

    wire [66:0] block_gold;
    wire [66:0] block_mutant;
    wire        done_gold;
    wire        done_mutant;
    wire [1:0]  corrected_gold;
    wire [1:0]  corrected_mutant;
    wire        failed_gold;
    wire        failed_mutant;

    // registers exposed as ports by the proof script
    wire [2:0]  state_gold;
    wire [2:0]  state_mutant;
    wire [6:0]  step_gold;
    wire [6:0]  step_mutant;
    wire [6:0]  s1_gold;
    wire [6:0]  s1_mutant;
    wire [6:0]  s3_gold;
    wire [6:0]  s3_mutant;
    wire [6:0]  linear_gold;
    wire [6:0]  linear_mutant;
    wire [6:0]  quadratic_gold;
    wire [6:0]  quadratic_mutant;
    wire [6:0]  cube_gold;
    wire [6:0]  cube_mutant;
    wire [1:0]  roots_gold;
    wire [1:0]  roots_mutant;
    wire        degree_two_gold;
    wire        degree_two_mutant;

    bch_decoder_gold gold (
        .clk(clk),
        .rst_n(rst_n),
        .shift(shift),
        .shift_bit(shift_bit),
        .start(start),
        .block(block_gold),
        .done(done_gold),
        .corrected(corrected_gold),
        .failed(failed_gold),
        .state(state_gold),
        .step(step_gold),
        .s1(s1_gold),
        .s3(s3_gold),
        .linear(linear_gold),
        .quadratic(quadratic_gold),
        .cube(cube_gold),
        .roots(roots_gold),
        .degree_two(degree_two_gold)
    );

    bch_decoder_mutant mutant (
        .clk(clk),
        .rst_n(rst_n),
        .shift(shift),
        .shift_bit(shift_bit),
        .start(start),
        .block(block_mutant),
        .done(done_mutant),
        .corrected(corrected_mutant),
        .failed(failed_mutant),
        .state(state_mutant),
        .step(step_mutant),
        .s1(s1_mutant),
        .s3(s3_mutant),
        .linear(linear_mutant),
        .quadratic(quadratic_mutant),
        .cube(cube_mutant),
        .roots(roots_mutant),
        .degree_two(degree_two_mutant)
    );

    // reset in the first cycle
    reg first = 1'b1;
    always @(posedge clk) first <= 1'b0;

`ifdef WITNESS
    // fixed stimulus: one block with errors at bits 0 and 2, which the decoder corrects
    reg [7:0] cycle = 8'd0;
    always @(posedge clk) if (cycle != 8'hff) cycle <= cycle + 8'd1;

    always @* begin
        if (!first) assume (rst_n);
        assume (shift == (cycle >= 8'd1 && cycle <= 8'd3));
        assume (shift_bit == (cycle != 8'd2));
        assume (start == (cycle == 8'd4));
    end
`endif

    always @* begin
        if (first) assume (!rst_n);
        if (!first) begin
            assert (block_gold == block_mutant);
            assert (done_gold == done_mutant);
            assert (corrected_gold == corrected_mutant);
            assert (failed_gold == failed_mutant);
`ifdef STRENGTHEN
            // every other register, asserted as well so that the induction closes
            assert (state_gold == state_mutant);
            assert (step_gold == step_mutant);
            assert (s1_gold == s1_mutant);
            assert (s3_gold == s3_mutant);
            assert (linear_gold == linear_mutant);
            assert (quadratic_gold == quadratic_mutant);
            assert (cube_gold == cube_mutant);
            assert (roots_gold == roots_mutant);

            // degree_two is read only in FINISH, and s3 and cube hold from LOCATOR on
            if (state_gold == SEARCH || state_gold == FINISH) begin
                assert (degree_two_gold == degree_two_mutant);
                assert (degree_two_mutant == (s3_mutant != cube_mutant));
            end
`endif
        end
    end

endmodule
