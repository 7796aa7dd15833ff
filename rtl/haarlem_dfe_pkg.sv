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
    // (F-10 for a matrix entry, F-4 for c). Callers on a critical path fold the rounding
    // constant into their own sum and use this.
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

    // dfx(W, F) of a matrix entry
    function automatic logic [15:0] to_matrix_dfx(input logic signed [WIDE-1:0] wide,
                                                  input int frac);
        return dfx_pick(round_shift(wide, frac - 16), round_shift(wide, frac - 10));
    endfunction

    // dfx(W, F) of c = pi^H u''
    function automatic logic [15:0] to_correlation_dfx(input logic signed [WIDE-1:0] wide,
                                                       input int frac);
        return dfx_pick(round_shift(wide, frac - 16), round_shift(wide, frac - 4));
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
