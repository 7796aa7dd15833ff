// QPSK and 16-QAM decisions, Gray bits, soft values and the decision error
module slicer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        y_valid,
    input  logic [31:0] y,
    input  logic        modulation,
    input  logic        training,
    input  logic        training_bit,
    output logic        slice_valid,
    output logic [23:0] decision,
    output logic [31:0] error,
    output logic [3:0]  slice_bits,
    output logic [31:0] slice_soft
);

    // Axis level in units of 2^-11
    function automatic logic signed [11:0] axis_level(input logic signed [15:0] value, input logic qam);
        if (!qam) begin
            return value[15] ? -12'sd1024 : 12'sd1024;
        end
        if (value >= 16'sd4096) begin
            return 12'sd1536;
        end
        if (!value[15]) begin
            return 12'sd512;
        end
        if (value >= -16'sd4096) begin
            return -12'sd512;
        end
        return -12'sd1536;
    endfunction

    function automatic logic signed [7:0] saturate8(input logic signed [11:0] value);
        if (value > 12'sd127) begin
            return 8'sd127;
        end
        if (value < -12'sd128) begin
            return -8'sd128;
        end
        return value[7:0];
    endfunction

    function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -18'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    // Soft value of the sign bit, rnd(y, 6)
    function automatic logic signed [7:0] sign_soft(input logic signed [15:0] value);
        logic signed [16:0] rounded;
        rounded = (17'(value) + 17'sd32) >>> 6;
        return saturate8(rounded[11:0]);
    endfunction

    // Soft value of the outer bit, rnd(4096 - |y|, 6)
    function automatic logic signed [7:0] outer_soft(input logic signed [15:0] value);
        logic signed [17:0] distance;
        logic signed [17:0] rounded;
        distance = value[15] ? 18'sd4096 + 18'(value) : 18'sd4096 - 18'(value);
        rounded = (distance + 18'sd32) >>> 6;
        return saturate8(rounded[11:0]);
    endfunction

    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
    logic signed [11:0] level_i;
    logic signed [11:0] level_q;
    logic signed [11:0] decision_i;
    logic signed [11:0] decision_q;
    logic               outer_i;
    logic               outer_q;
    logic signed [17:0] difference_i;
    logic signed [17:0] difference_q;

    assign y_i = y[31:16];
    assign y_q = y[15:0];

    // Levels and decision
    always_comb begin
        level_i = axis_level(y_i, modulation);
        level_q = axis_level(y_q, modulation);
        outer_i = (y_i >= 16'sd4096) || (y_i < -16'sd4096);
        outer_q = (y_q >= 16'sd4096) || (y_q < -16'sd4096);
        if (training) begin
            decision_i = training_bit ? -12'sd1024 : 12'sd1024;
            decision_q = training_bit ? -12'sd1024 : 12'sd1024;
        end else begin
            decision_i = level_i;
            decision_q = level_q;
        end
        difference_i = (18'(decision_i) <<< 2) - 18'(y_i);
        difference_q = (18'(decision_q) <<< 2) - 18'(y_q);
    end

    // Output registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_valid <= 1'b0;
            decision <= '0;
            error <= '0;
            slice_bits <= '0;
            slice_soft <= '0;
        end else begin
            slice_valid <= y_valid;
            if (y_valid) begin
                decision <= {decision_i, decision_q};
                error <= {saturate16(difference_i), saturate16(difference_q)};
                if (modulation) begin
                    slice_bits <= {y_i[15], outer_i, y_q[15], outer_q};
                    slice_soft <= {sign_soft(y_i), outer_soft(y_i), sign_soft(y_q), outer_soft(y_q)};
                end else begin
                    slice_bits <= {2'b00, y_i[15], y_q[15]};
                    slice_soft <= {16'h0000, sign_soft(y_i), sign_soft(y_q)};
                end
            end
        end
    end

endmodule
