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

    // Operands are registered here so that their fanout into the partial products
    // starts at a flop, and the callers can put their operand selection in front.
    logic signed [A_WIDTH-1:0] a_held;
    logic signed [B_WIDTH-1:0] b_held;

    always_ff @(posedge clk) begin
        a_held <= a;
        b_held <= b;
    end

    // Partial products of three slices of b, the top slice signed
    localparam int SLICE = (B_WIDTH + 2) / 3;
    localparam int TOP_WIDTH = B_WIDTH - 2 * SLICE;
    localparam int WIDTH = A_WIDTH + B_WIDTH;

    logic signed [SLICE:0]            b_low;
    logic signed [SLICE:0]            b_middle;
    logic signed [TOP_WIDTH-1:0]      b_top;
    logic signed [A_WIDTH+SLICE:0]    low_product;
    logic signed [A_WIDTH+SLICE:0]    middle_product;
    logic signed [A_WIDTH+TOP_WIDTH-1:0] top_product;

    assign b_low = $signed({1'b0, b_held[SLICE-1:0]});
    assign b_middle = $signed({1'b0, b_held[2*SLICE-1:SLICE]});
    assign b_top = b_held[B_WIDTH-1:2*SLICE];

    always_ff @(posedge clk) begin
        low_product <= a_held * b_low;
        middle_product <= a_held * b_middle;
        top_product <= a_held * b_top;
    end

    // Sum of the slices
    logic signed [WIDTH-1:0] low_wide;
    logic signed [WIDTH-1:0] middle_wide;
    logic signed [WIDTH-1:0] top_wide;

    assign low_wide = WIDTH'(low_product);
    assign middle_wide = WIDTH'(middle_product) <<< SLICE;
    assign top_wide = WIDTH'(top_product) <<< (2 * SLICE);

    always_ff @(posedge clk) begin
        product <= low_wide + middle_wide + top_wide;
    end

endmodule
