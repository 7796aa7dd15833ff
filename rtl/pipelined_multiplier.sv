// Signed multiplier: operand register, then the product in two pipeline stages.
// The product is valid three cycles after the operands are presented.
module pipelined_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int LOW_WIDTH = B_WIDTH / 2;
    localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

    // Operands are registered here so that their fanout into the partial products
    // starts at a flop, and the callers can put their operand selection in front.
    logic signed [A_WIDTH-1:0] a_held;
    logic signed [B_WIDTH-1:0] b_held;

    always_ff @(posedge clk) begin
        a_held <= a;
        b_held <= b;
    end

    // Partial products of each half of b
    logic signed [LOW_WIDTH:0]            b_low;
    logic signed [HIGH_WIDTH-1:0]         b_high;
    logic signed [A_WIDTH+LOW_WIDTH:0]    low_product;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;

    assign b_low = $signed({1'b0, b_held[LOW_WIDTH-1:0]});
    assign b_high = b_held[B_WIDTH-1:LOW_WIDTH];

    always_ff @(posedge clk) begin
        low_product <= a_held * b_low;
        high_product <= a_held * b_high;
    end

    // Sum of the halves
    logic signed [A_WIDTH+B_WIDTH-1:0] high_wide;
    logic signed [A_WIDTH+B_WIDTH-1:0] low_wide;

    assign high_wide = {high_product, LOW_WIDTH'(0)};
    assign low_wide = (A_WIDTH+B_WIDTH)'(low_product);

    always_ff @(posedge clk) begin
        product <= high_wide + low_wide;
    end

endmodule
