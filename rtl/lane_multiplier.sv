// One real product of an RLS lane, aligned to its sum's format in the product stage.
// The operands and the alignment code are registered together, and the product comes
// out three cycles later. In the v phase the code is the matrix part's exponent and the
// product goes to 20 fractional bits; in the update phase it counts the coarse
// exponents of k and pi and the product goes to 24.
module lane_multiplier (
    input  logic               clk,
    input  logic signed [14:0] a,
    input  logic signed [14:0] b,
    input  logic [2:0]         align,
    output logic signed [39:0] product
);

    localparam logic [2:0] UPDATE_FINE = 3'b100;
    localparam logic [2:0] UPDATE_MIXED = 3'b101;

    logic signed [14:0] a_held;
    logic signed [14:0] b_held;
    logic [2:0]         align_held;

    always_ff @(posedge clk) begin
        a_held <= a;
        b_held <= b;
        align_held <= align;
    end

    // Partial products of three 5-bit slices of b, the top slice signed
    logic signed [20:0] low_product;
    logic signed [20:0] middle_product;
    logic signed [19:0] top_product;
    logic [2:0]         align_late;

    always_ff @(posedge clk) begin
        low_product <= a_held * $signed({1'b0, b_held[4:0]});
        middle_product <= a_held * $signed({1'b0, b_held[9:5]});
        top_product <= a_held * $signed(b_held[14:10]);
        align_late <= align_held;
    end

    logic signed [39:0] sum;

    assign sum = 40'(low_product) + (40'(middle_product) <<< 5) + (40'(top_product) <<< 10);

    always_ff @(posedge clk) begin
        case (align_late)
            3'b000: product <= sum >>> 7;
            3'b001: product <= sum >>> 4;
            3'b010: product <= sum >>> 2;
            3'b011: product <= sum;
            UPDATE_FINE: product <= sum >>> 8;
            UPDATE_MIXED: product <= sum;
            default: product <= sum <<< 8;
        endcase
    end

endmodule
