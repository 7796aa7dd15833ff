// Sizes, DFX conversion and matrix partition shared by the core units
package haarlem_dfe_pkg;

    localparam int TAPS = 16;
    localparam int PASS_SLOTS = 392;

    // Wide working values
    localparam int WIDE = 48;

    // rnd(x, s)
    function automatic logic signed [WIDE-1:0] round_shift(input logic signed [WIDE-1:0] value,
                                                            input int shift);
        if (shift == 0) begin
            return value;
        end
        return (value + (WIDE'(1) <<< (shift - 1))) >>> shift;
    endfunction

    // sat_N
    function automatic logic signed [WIDE-1:0] saturate(input logic signed [WIDE-1:0] value,
                                                         input int bits);
        logic signed [WIDE-1:0] high;
        logic signed [WIDE-1:0] low;
        high = (WIDE'(1) <<< (bits - 1)) - 1;
        low = -(WIDE'(1) <<< (bits - 1));
        if (value > high) begin
            return high;
        end
        if (value < low) begin
            return low;
        end
        return value;
    endfunction

    // DFX word from both roundings of one value, fine = rnd(W, F-16) and coarse = rnd(W, F-8)
    // (F-4 for c). Callers on a critical path fold the rounding constant into their own sum
    // and use this.
    function automatic logic [15:0] dfx_pick(input logic signed [WIDE-1:0] fine,
                                             input logic signed [WIDE-1:0] coarse);
        logic signed [WIDE-1:0] clamped;
        if (fine >= -16384 && fine <= 16383) begin
            return {1'b0, fine[14:0]};
        end
        clamped = saturate(coarse, 15);
        return {1'b1, clamped[14:0]};
    endfunction

    // dfx(W, F) for F >= 16
    function automatic logic [15:0] to_dfx(input logic signed [WIDE-1:0] wide, input int frac);
        return dfx_pick(round_shift(wide, frac - 16), round_shift(wide, frac - 8));
    endfunction

    // Matrix part: 2-bit exponent e and 14-bit significand, X / 2^16, 2^13, 2^11 or 2^9
    function automatic logic matrix_fits(input logic signed [WIDE-1:0] value);
        return (value >= -8192) && (value <= 8191);
    endfunction

    // Matrix word from the four roundings of one value, rnd(W, F-16) to rnd(W, F-9)
    function automatic logic [15:0] matrix_pick(input logic signed [WIDE-1:0] range0,
                                                input logic signed [WIDE-1:0] range1,
                                                input logic signed [WIDE-1:0] range2,
                                                input logic signed [WIDE-1:0] range3);
        logic signed [WIDE-1:0] clamped;
        if (matrix_fits(range0)) begin
            return {2'd0, range0[13:0]};
        end
        if (matrix_fits(range1)) begin
            return {2'd1, range1[13:0]};
        end
        if (matrix_fits(range2)) begin
            return {2'd2, range2[13:0]};
        end
        clamped = saturate(range3, 14);
        return {2'd3, clamped[13:0]};
    endfunction

    // dfx(W, F) of a matrix part
    function automatic logic [15:0] to_matrix_dfx(input logic signed [WIDE-1:0] wide,
                                                  input int frac);
        return matrix_pick(round_shift(wide, frac - 16), round_shift(wide, frac - 13),
                           round_shift(wide, frac - 11), round_shift(wide, frac - 9));
    endfunction

    // dfx(W, F) of c = pi^H u''
    function automatic logic [15:0] to_correlation_dfx(input logic signed [WIDE-1:0] wide,
                                                       input int frac);
        return dfx_pick(round_shift(wide, frac - 16), round_shift(wide, frac - 4));
    endfunction

    // Diagonal value in units of 2^-13 from which a tap is held, 16 lambda^4 less 256, from
    // lambda^2 cut to eight bits
    function automatic logic [7:0] lambda_square_of(input logic [15:0] lambda);
        logic [15:0] square;
        square = lambda[15:8] * lambda[15:8];
        return square[15:8];
    endfunction

    function automatic logic [16:0] hold_limit_of(input logic [7:0] lambda_square);
        logic [15:0] fourth;
        fourth = lambda_square * lambda_square;
        return ({fourth, 1'b0} >= 17'd256) ? {fourth, 1'b0} - 17'd256 : 17'd0;
    endfunction

    // Matrix partition over the lanes, entries in row-major order of the upper triangle
    function automatic int entry_slots(input int row, input int col);
        return (row == col) ? 2 : 3;
    endfunction

    function automatic int lane_of_start(input int start, input int lanes);
        return (start * lanes) / PASS_SLOTS;
    endfunction

    function automatic int lane_entry_count(input int lanes, input int lane);
        int start;
        int count;
        start = 0;
        count = 0;
        for (int row = 0; row < TAPS; row++) begin
            for (int col = row; col < TAPS; col++) begin
                if (lane_of_start(start, lanes) == lane) begin
                    count++;
                end
                start += entry_slots(row, col);
            end
        end
        return count;
    endfunction

    // Row * 16 + column of the first entry of a lane
    function automatic int lane_first_entry(input int lanes, input int lane);
        int start;
        start = 0;
        for (int row = 0; row < TAPS; row++) begin
            for (int col = row; col < TAPS; col++) begin
                if (lane_of_start(start, lanes) == lane) begin
                    return row * TAPS + col;
                end
                start += entry_slots(row, col);
            end
        end
        return 0;
    endfunction

endpackage
