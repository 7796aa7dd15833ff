// One RLS lane: its share of the upper triangle of P, one complex multiplier and the write-back.
// In the v phase each entry is read once and its products are added into the partial v sums.
// In the update phase it is read again, k_i conj(pi_j) is subtracted, and the result is rounded,
// scaled and written back through port B. A reinitialising pass only writes the initial matrix.
module rls_lane
    import haarlem_dfe_pkg::*;
#(
    parameter int RLS_LANES = 3,
    parameter int LANE = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // gain unit
    input  logic         lane_enable,
    input  logic         pass_go,
    input  logic         pass_reinit,
    input  logic         k_ready,
    input  logic [15:0]  scale_held,
    input  logic [447:0] u_scaled,
    input  logic [511:0] k_data,
    input  logic [511:0] pi_data,
    input  logic [3:0]   v_index,
    output logic [67:0]  v_partial,
    output logic         v_done,
    output logic         pass_done,
    output logic [15:0]  held_flags,

    // configuration
    input  logic [15:0]  used,
    input  logic [16:0]  cfg_lambda_inv,
    input  logic [16:0]  cfg_lambda_isqrt,
    input  logic [11:0]  cfg_init_scale,
    input  logic [16:0]  hold_limit,

    // matrix RAM
    output logic         mat_read_enable,
    output logic [7:0]   mat_read_address,
    input  logic [31:0]  mat_read_data,
    output logic         mat_write_enable,
    output logic [7:0]   mat_write_address,
    output logic [31:0]  mat_write_data
);

    localparam int ENTRY_COUNT = lane_entry_count(RLS_LANES, LANE);
    localparam int FIRST_ENTRY = lane_first_entry(RLS_LANES, LANE);
    localparam logic [3:0] FIRST_ROW = 4'(FIRST_ENTRY / TAPS);
    localparam logic [3:0] FIRST_COL = 4'(FIRST_ENTRY % TAPS);
    localparam logic [7:0] LAST_ADDRESS = 8'(ENTRY_COUNT - 1);
    localparam int STAGES = 8;

    typedef enum logic [1:0] {
        IDLE,
        VECTOR,
        WAIT_GAIN,
        UPDATE
    } phase_t;

    // slot control carried down the pipeline
    typedef struct packed {
        logic       valid;
        logic       update;
        logic       second;
        logic       last;
        logic       diag;
        logic       zero;
        logic [1:0] held_count;
        logic [3:0] row;
        logic [3:0] col;
    } slot_t;

    logic lane_clk;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Entry walker

    phase_t     phase;
    logic [7:0] address;
    logic [3:0] row;
    logic [3:0] col;
    logic       second;
    logic       reinit;
    logic       diag;
    logic       last_entry;
    logic       entry_end;
    slot_t      issue;

    assign diag = (row == col);
    assign last_entry = (address == LAST_ADDRESS);
    assign entry_end = (phase == UPDATE) || diag || second;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            address <= 8'd0;
            row <= FIRST_ROW;
            col <= FIRST_COL;
            second <= 1'b0;
            reinit <= 1'b0;
        end else if (pass_go) begin
            if (pass_reinit) begin
                phase <= UPDATE;
            end else begin
                phase <= VECTOR;
            end
            address <= 8'd0;
            row <= FIRST_ROW;
            col <= FIRST_COL;
            second <= 1'b0;
            reinit <= pass_reinit;
        end else begin
            case (phase)
                VECTOR, UPDATE: begin
                    if (!entry_end) begin
                        second <= 1'b1;
                    end else if (last_entry) begin
                        second <= 1'b0;
                        address <= 8'd0;
                        row <= FIRST_ROW;
                        col <= FIRST_COL;
                        if (phase == UPDATE) begin
                            phase <= IDLE;
                        end else if (k_ready) begin
                            phase <= UPDATE;
                        end else begin
                            phase <= WAIT_GAIN;
                        end
                    end else begin
                        second <= 1'b0;
                        address <= address + 8'd1;
                        if (col == 4'd15) begin
                            row <= row + 4'd1;
                            col <= row + 4'd1;
                        end else begin
                            col <= col + 4'd1;
                        end
                    end
                end
                WAIT_GAIN: begin
                    if (k_ready) begin
                        phase <= UPDATE;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // port A: one read per entry and phase
    assign mat_read_enable = ((phase == VECTOR) && !second) || ((phase == UPDATE) && !reinit);
    assign mat_read_address = address;

    always_comb begin
        issue.valid = (phase == VECTOR) || (phase == UPDATE);
        issue.update = (phase == UPDATE);
        issue.second = second;
        issue.last = last_entry && entry_end;
        issue.diag = diag;
        issue.zero = !(used[row] && used[col]);
        issue.held_count = 2'(scale_held[row]) + 2'(scale_held[col]);
        issue.row = row;
        issue.col = col;
    end

    // Control pipeline

    slot_t [STAGES:1] stage;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= STAGES; s++) begin
                stage[s] <= '0;
            end
        end else begin
            stage[1] <= issue;
            for (int s = 2; s <= STAGES; s++) begin
                stage[s] <= stage[s-1];
            end
        end
    end

    // Operand selection, registered at the multiplier inputs

    logic [3:0]  a_index;
    logic [3:0]  b_index;
    logic [27:0] u_word;
    logic [31:0] matrix_operand;
    logic [31:0] a_operand;
    logic [31:0] b_operand;

    assign a_index = stage[2].row;
    assign b_index = (stage[2].update || !stage[2].second) ? stage[2].col : stage[2].row;
    assign u_word = u_scaled[28*b_index +: 28];

    // matrix significands widened to the multiplier's 15 bits
    assign matrix_operand = {1'b0, mat_read_data[29], mat_read_data[29:16],
                             1'b0, mat_read_data[13], mat_read_data[13:0]};
    assign a_operand = stage[2].update ? k_data[32*a_index +: 32] : matrix_operand;

    always_comb begin
        if (stage[2].update) begin
            b_operand = pi_data[32*b_index +: 32];
        end else begin
            b_operand = {1'b0, u_word[27], u_word[27:14], 1'b0, u_word[13], u_word[13:0]};
        end
    end

    // Alignment codes, see lane_multiplier: the matrix part's exponent in the v phase, and
    // the count of coarse exponents of k and pi in the update phase
    logic [2:0] align_ii;
    logic [2:0] align_qq;
    logic [2:0] align_iq;
    logic [2:0] align_qi;

    function automatic logic [2:0] update_code(input logic coarse_a, input logic coarse_b);
        return {1'b1, coarse_a && coarse_b, coarse_a != coarse_b};
    endfunction

    always_comb begin
        if (stage[2].update) begin
            align_ii = update_code(a_operand[31], b_operand[31]);
            align_qq = update_code(a_operand[15], b_operand[15]);
            align_iq = update_code(a_operand[31], b_operand[15]);
            align_qi = update_code(a_operand[15], b_operand[31]);
        end else begin
            align_ii = {1'b0, mat_read_data[31:30]};
            align_qq = {1'b0, mat_read_data[15:14]};
            align_iq = {1'b0, mat_read_data[31:30]};
            align_qi = {1'b0, mat_read_data[15:14]};
        end
    end

    // Complex multiplier

    logic signed [39:0] product_ii;
    logic signed [39:0] product_qq;
    logic signed [39:0] product_iq;
    logic signed [39:0] product_qi;

    lane_multiplier u_mult_ii (
        .clk     (lane_clk),
        .a       (a_operand[30:16]),
        .b       (b_operand[30:16]),
        .align   (align_ii),
        .product (product_ii)
    );

    lane_multiplier u_mult_qq (
        .clk     (lane_clk),
        .a       (a_operand[14:0]),
        .b       (b_operand[14:0]),
        .align   (align_qq),
        .product (product_qq)
    );

    lane_multiplier u_mult_iq (
        .clk     (lane_clk),
        .a       (a_operand[30:16]),
        .b       (b_operand[14:0]),
        .align   (align_iq),
        .product (product_iq)
    );

    lane_multiplier u_mult_qi (
        .clk     (lane_clk),
        .a       (a_operand[14:0]),
        .b       (b_operand[30:16]),
        .align   (align_qi),
        .product (product_qi)
    );

    // the entry as read, in step with the products
    logic [31:0] entry3;
    logic [31:0] entry4;

    always_ff @(posedge lane_clk) begin
        entry3 <= mat_read_data;
        entry4 <= entry3;
    end

    // V contributions, the products already at 20 fractional bits

    logic signed [33:0] term_ii;
    logic signed [33:0] term_qq;
    logic signed [33:0] term_iq;
    logic signed [33:0] term_qi;
    logic signed [33:0] contribution_re;
    logic signed [33:0] contribution_im;

    assign term_ii = product_ii[33:0];
    assign term_qq = product_qq[33:0];
    assign term_iq = product_iq[33:0];
    assign term_qi = product_qi[33:0];

    // P u'' on the first slot of an entry, conj(P) u'' on the second
    always_ff @(posedge lane_clk) begin
        if (stage[5].second) begin
            contribution_re <= term_ii + term_qq;
            contribution_im <= term_iq - term_qi;
        end else begin
            contribution_re <= term_ii - term_qq;
            contribution_im <= term_iq + term_qi;
        end
    end

    // V accumulation

    // The accumulator is read one stage ahead of the add, so the 16-way read mux
    // stays out of the one-cycle loop. A read of the tap that the add stage is writing
    // (a diagonal followed by the next entry of its row) loads the new sum instead.
    // Only a read slot forwards, so v_partial between slots is the stored word.
    logic               read_slot;
    logic [3:0]         read_target;
    logic [3:0]         v_select;
    logic [67:0]        v_word [16];
    logic signed [33:0] read_re;
    logic signed [33:0] read_im;
    logic               accumulate;
    logic [3:0]         target;
    logic               forward;
    logic signed [33:0] sum_re;
    logic signed [33:0] sum_im;
    logic [67:0]        v_bus;
    logic               clear_v;

    assign read_slot = stage[5].valid && !stage[5].update;
    assign read_target = stage[5].second ? stage[5].col : stage[5].row;
    assign accumulate = stage[6].valid && !stage[6].update;
    assign target = stage[6].second ? stage[6].col : stage[6].row;
    assign v_select = read_slot ? read_target : v_index;
    assign forward = read_slot && accumulate && (read_target == target);

    always_ff @(posedge lane_clk) begin
        if (forward) begin
            {read_re, read_im} <= {sum_re, sum_im};
        end else begin
            {read_re, read_im} <= v_word[v_select];
        end
    end

    assign v_partial = {read_re, read_im};
    assign sum_re = read_re + contribution_re;
    assign sum_im = read_im + contribution_im;

    assign clear_v = pass_go;
    assign v_bus = clear_v ? 68'd0 : {sum_re, sum_im};

    // Each accumulator pair has its own clock gate, so the shared bus needs no hold mux.
    // A lane never adds into a tap below its first row, and those read as 0.
    for (genvar i = 0; i < TAPS; i++) begin : g_v
        if (i >= FIRST_ROW) begin : g_bank
            logic bank_clk;

            clock_gate u_bank_gate (
                .clk         (lane_clk),
                .enable      (clear_v || (accumulate && (target == 4'(i)))),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            logic [67:0] value;

            always_ff @(posedge bank_clk) begin
                value <= v_bus;
            end

            assign v_word[i] = value;
        end else begin : g_unused
            assign v_word[i] = 68'd0;
        end
    end

    // Update, rounded to DFX in the same cycle

    // The products arrive aligned and the entry is aligned a stage early, so that only
    // the sum and the rounding sit in the update cycle.
    function automatic logic signed [39:0] entry_align(input logic [15:0] part);
        logic signed [39:0] wide;
        wide = 40'($signed(part[13:0]));
        case (part[15:14])
            2'd0: return wide <<< 8;
            2'd1: return wide <<< 11;
            2'd2: return wide <<< 13;
            default: return wide <<< 15;
        endcase
    endfunction

    logic signed [39:0] diagonal_load;
    logic signed [39:0] entry_re;
    logic signed [39:0] entry_im;

    // The diagonal load of a tap that is not held, one rounding step of the entry as read,
    // is added to the entry here, a stage ahead, so that it adds no logic to the update
    // cycle.
    always_comb begin
        if (!stage[4].diag || (stage[4].held_count != 2'd0)) begin
            diagonal_load = 40'sd0;
        end else begin
            case (entry4[31:30])
                2'd0: diagonal_load = 40'sd256;
                2'd1: diagonal_load = 40'sd2048;
                2'd2: diagonal_load = 40'sd8192;
                default: diagonal_load = 40'sd32768;
            endcase
        end
    end

    always_ff @(posedge lane_clk) begin
        entry_re <= entry_align(entry4[31:16]) + diagonal_load;
        entry_im <= entry_align(entry4[15:0]);
    end

    logic [15:0]        rounded_re;
    logic [15:0]        rounded_im;

    // P - k_i conj(pi_j) in carry-save form, so that each matrix range needs one carry
    // propagate adder. The subtrahends enter inverted and their +1 corrections join
    // the rounding constants (128, 1024, 4096 and 16384 for the four ranges).
    typedef struct packed {
        logic [39:0] sum;
        logic [39:0] carry;
    } carry_save_t;

    function automatic carry_save_t carry_save(input logic [39:0] a, input logic [39:0] b,
                                               input logic [39:0] c);
        carry_save_t result;
        logic [39:0] majority;
        majority = (a & b) | (a & c) | (b & c);
        result.sum = a ^ b ^ c;
        result.carry = {majority[38:0], 1'b0};
        return result;
    endfunction

    function automatic logic [39:0] rounded_sum(input carry_save_t value, input logic [39:0] constant);
        carry_save_t rounded;
        rounded = carry_save(value.sum, value.carry, constant);
        return rounded.sum + rounded.carry;
    endfunction

    // Matrix word from the four sums at 24 fractional bits, each already holding its
    // rounding constant, so the significands are bits 21:8, 24:11, 26:13 and 28:15
    function automatic logic [15:0] range_pick(input logic [39:0] range0, input logic [39:0] range1,
                                               input logic [39:0] range2, input logic [39:0] range3);
        if ((range0[39:21] == '0) || (range0[39:21] == '1)) begin
            return {2'd0, range0[21:8]};
        end
        if ((range1[39:24] == '0) || (range1[39:24] == '1)) begin
            return {2'd1, range1[24:11]};
        end
        if ((range2[39:26] == '0) || (range2[39:26] == '1)) begin
            return {2'd2, range2[26:13]};
        end
        if ((range3[39:28] == '0) || (range3[39:28] == '1)) begin
            return {2'd3, range3[28:15]};
        end
        return range3[39] ? 16'hE000 : 16'hDFFF;
    endfunction

    carry_save_t update_re;
    carry_save_t update_im;

    assign update_re = carry_save(entry_re, ~product_ii, ~product_qq);
    assign update_im = carry_save(entry_im, ~product_qi, product_iq);

    assign rounded_re = range_pick(rounded_sum(update_re, 40'd130), rounded_sum(update_re, 40'd1026),
                                   rounded_sum(update_re, 40'd4098), rounded_sum(update_re, 40'd16386));
    assign rounded_im = range_pick(rounded_sum(update_im, 40'd129), rounded_sum(update_im, 40'd1025),
                                   rounded_sum(update_im, 40'd4097), rounded_sum(update_im, 40'd16385));

    // Forgetting scale

    logic [16:0]        factor;
    logic signed [32:0] scaled_re;
    logic signed [32:0] scaled_im;
    logic [3:0]         rounded_exponents6;
    logic [3:0]         rounded_exponents7;
    logic [3:0]         rounded_exponents8;

    always_comb begin
        case (stage[5].held_count)
            2'd0: factor = cfg_lambda_inv;
            2'd1: factor = cfg_lambda_isqrt;
            default: factor = 17'h10000;
        endcase
    end

    pipelined_multiplier #(.A_WIDTH(15), .B_WIDTH(18)) u_scale_re (
        .clk     (lane_clk),
        .a       ({rounded_re[13], rounded_re[13:0]}),
        .b       ({1'b0, factor}),
        .product (scaled_re)
    );

    pipelined_multiplier #(.A_WIDTH(15), .B_WIDTH(18)) u_scale_im (
        .clk     (lane_clk),
        .a       ({rounded_im[13], rounded_im[13:0]}),
        .b       ({1'b0, factor}),
        .product (scaled_im)
    );

    always_ff @(posedge lane_clk) begin
        rounded_exponents6 <= {rounded_re[15:14], rounded_im[15:14]};
        rounded_exponents7 <= rounded_exponents6;
        rounded_exponents8 <= rounded_exponents7;
    end

    // dfx(X f, p + 16), taken to 32 fractional bits first
    function automatic logic [15:0] scale_round(input logic signed [32:0] product,
                                                input logic [1:0] exponent);
        logic signed [WIDE-1:0] wide;
        wide = WIDE'(product);
        case (exponent)
            2'd0: wide = wide;
            2'd1: wide = wide <<< 3;
            2'd2: wide = wide <<< 5;
            default: wide = wide <<< 7;
        endcase
        return to_matrix_dfx(wide, 32);
    endfunction

    // Write-back

    logic [15:0] final_re;
    logic [15:0] final_im;
    logic [31:0] write_word;
    logic [7:0]  write_count;
    logic        write_slot;
    logic [3:0]  write_row;
    logic [16:0] diagonal_value;
    logic        diagonal_written;
    logic [3:0]  diagonal_row;
    logic        last_written;

    assign final_re = scale_round(scaled_re, rounded_exponents8[3:2]);
    assign final_im = scale_round(scaled_im, rounded_exponents8[1:0]);
    assign write_slot = stage[8].valid && stage[8].update;

    // The written diagonal in units of 2^-13, compared with the hold limit from the write
    // register a cycle later. The pass ends a cycle later too, so its flags are complete.
    always_comb begin
        case (mat_write_data[31:30])
            2'd0: diagonal_value = 17'(mat_write_data[28:19]);
            2'd1: diagonal_value = 17'(mat_write_data[28:16]);
            2'd2: diagonal_value = {2'b00, mat_write_data[28:16], 2'b00};
            default: diagonal_value = {mat_write_data[28:16], 4'b0000};
        endcase
    end
    assign write_row = stage[8].row;

    always_comb begin
        if (stage[8].zero) begin
            write_word = 32'd0;
        end else if (reinit) begin
            write_word = stage[8].diag ? {2'b11, 1'b0, cfg_init_scale, 1'b0, 16'd0} : 32'd0;
        end else if (stage[8].diag) begin
            write_word = {final_re, 16'd0};
        end else begin
            write_word = {final_re, final_im};
        end
    end

    always_ff @(posedge lane_clk) begin
        mat_write_data <= write_word;
        diagonal_row <= write_row;
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            mat_write_enable <= 1'b0;
            mat_write_address <= 8'd0;
            write_count <= 8'd0;
        end else begin
            mat_write_enable <= write_slot;
            mat_write_address <= write_count;
            if (pass_go) begin
                write_count <= 8'd0;
            end else if (write_slot) begin
                write_count <= write_count + 8'd1;
            end
        end
    end

    // Pass status

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            v_done <= 1'b0;
            pass_done <= 1'b0;
            held_flags <= 16'd0;
            diagonal_written <= 1'b0;
            last_written <= 1'b0;
        end else if (pass_go) begin
            v_done <= pass_reinit;
            pass_done <= 1'b0;
            held_flags <= 16'd0;
            diagonal_written <= 1'b0;
            last_written <= 1'b0;
        end else begin
            if (accumulate && stage[6].last) begin
                v_done <= 1'b1;
            end
            diagonal_written <= write_slot && stage[8].diag && !stage[8].zero && !reinit;
            last_written <= write_slot && stage[8].last;
            if (last_written) begin
                pass_done <= 1'b1;
            end
            // diagonal written at the hold limit or above
            if (diagonal_written && !mat_write_data[29] && (diagonal_value >= hold_limit)) begin
                held_flags[diagonal_row] <= 1'b1;
            end
        end
    end

endmodule
