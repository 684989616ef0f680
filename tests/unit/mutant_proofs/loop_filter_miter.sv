module loop_filter_miter (
    input wire        clk,
    input wire        rst_n,
    input wire        run,
    input wire        frequency_valid,
    input wire        timing_valid,
    input wire [31:0] product
);

    wire [15:0] fine_freq_gold;
    wire [15:0] fine_freq_mutant;
    wire        timing_move_gold;
    wire        timing_move_mutant;
    wire [3:0]  timing_delta_gold;
    wire [3:0]  timing_delta_mutant;

    loop_filter_gold gold (
        .clk(clk),
        .rst_n(rst_n),
        .run(run),
        .frequency_valid(frequency_valid),
        .timing_valid(timing_valid),
        .product(product),
        .fine_freq(fine_freq_gold),
        .timing_move(timing_move_gold),
        .timing_delta(timing_delta_gold)
    );

    loop_filter_mutant mutant (
        .clk(clk),
        .rst_n(rst_n),
        .run(run),
        .frequency_valid(frequency_valid),
        .timing_valid(timing_valid),
        .product(product),
        .fine_freq(fine_freq_mutant),
        .timing_move(timing_move_mutant),
        .timing_delta(timing_delta_mutant)
    );

    // reset in the first cycle
    reg first = 1'b1;
    always @(posedge clk) first <= 1'b0;

    always @* begin
        if (first) assume (!rst_n);
        if (!first) begin
            assert (fine_freq_gold == fine_freq_mutant);
            assert (timing_move_gold == timing_move_mutant);
            assert (timing_delta_gold == timing_delta_mutant);
        end
    end

endmodule
