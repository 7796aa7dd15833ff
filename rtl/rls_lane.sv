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
    logic [31:0] a_operand;
    logic [31:0] b_operand;

    assign a_index = stage[2].row;
    assign b_index = (stage[2].update || !stage[2].second) ? stage[2].col : stage[2].row;
    assign u_word = u_scaled[28*b_index +: 28];
    assign a_operand = stage[2].update ? k_data[32*a_index +: 32] : mat_read_data;

    always_comb begin
        if (stage[2].update) begin
            b_operand = pi_data[32*b_index +: 32];
        end else begin
            b_operand = {1'b0, u_word[27], u_word[27:14], 1'b0, u_word[13], u_word[13:0]};
        end
    end

    // Complex multiplier

    logic signed [29:0] product_ii;
    logic signed [29:0] product_qq;
    logic signed [29:0] product_iq;
    logic signed [29:0] product_qi;

    pipelined_multiplier #(.A_WIDTH(15), .B_WIDTH(15)) u_mult_ii (
        .clk     (lane_clk),
        .a       (a_operand[30:16]),
        .b       (b_operand[30:16]),
        .product (product_ii)
    );

    pipelined_multiplier #(.A_WIDTH(15), .B_WIDTH(15)) u_mult_qq (
        .clk     (lane_clk),
        .a       (a_operand[14:0]),
        .b       (b_operand[14:0]),
        .product (product_qq)
    );

    pipelined_multiplier #(.A_WIDTH(15), .B_WIDTH(15)) u_mult_iq (
        .clk     (lane_clk),
        .a       (a_operand[30:16]),
        .b       (b_operand[14:0]),
        .product (product_iq)
    );

    pipelined_multiplier #(.A_WIDTH(15), .B_WIDTH(15)) u_mult_qi (
        .clk     (lane_clk),
        .a       (a_operand[14:0]),
        .b       (b_operand[30:16]),
        .product (product_qi)
    );

    // exponents and the entry as read, in step with the products
    logic [3:0]  exponents3;
    logic [3:0]  exponents4;
    logic [1:0]  a_coarse5;
    logic [31:0] entry3;
    logic [31:0] entry4;

    always_ff @(posedge lane_clk) begin
        exponents3 <= {a_operand[31], a_operand[15], b_operand[31], b_operand[15]};
        exponents4 <= exponents3;
        a_coarse5 <= exponents4[3:2];
        entry3 <= mat_read_data;
        entry4 <= entry3;
    end

    // V contributions

    logic               a_coarse_i;
    logic               a_coarse_q;
    logic signed [33:0] term_ii;
    logic signed [33:0] term_qq;
    logic signed [33:0] term_iq;
    logic signed [33:0] term_qi;
    logic signed [33:0] contribution_re;
    logic signed [33:0] contribution_im;

    assign a_coarse_i = a_coarse5[1];
    assign a_coarse_q = a_coarse5[0];

    function automatic logic signed [33:0] vector_align(input logic signed [29:0] product,
                                                        input logic coarse);
        logic signed [33:0] wide;
        wide = 34'(product);
        return coarse ? (wide >>> 1) : (wide >>> 7);
    endfunction

    assign term_ii = vector_align(product_ii, a_coarse_i);
    assign term_qq = vector_align(product_qq, a_coarse_q);
    assign term_iq = vector_align(product_iq, a_coarse_i);
    assign term_qi = vector_align(product_qi, a_coarse_q);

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

    // The alignment of each product and of the entry is decoded a stage early,
    // so that only the sum and the rounding sit in the update cycle.
    typedef struct packed {
        logic right;
        logic left;
    } shift_t;

    function automatic shift_t update_shift(input logic coarse_a, input logic coarse_b);
        shift_t shift;
        shift.right = !coarse_a && !coarse_b;
        shift.left = coarse_a && coarse_b;
        return shift;
    endfunction

    function automatic logic signed [39:0] update_align(input logic signed [29:0] product,
                                                        input shift_t shift);
        logic signed [39:0] wide;
        wide = 40'(product);
        if (shift.right) begin
            return wide >>> 8;
        end
        if (shift.left) begin
            return wide <<< 8;
        end
        return wide;
    endfunction

    function automatic logic signed [39:0] entry_align(input logic [15:0] part);
        logic signed [39:0] wide;
        wide = 40'($signed(part[14:0]));
        return part[15] ? (wide <<< 14) : (wide <<< 8);
    endfunction

    shift_t             shift_ii;
    shift_t             shift_qq;
    shift_t             shift_iq;
    shift_t             shift_qi;
    logic signed [39:0] diagonal_load;
    logic signed [39:0] entry_re;
    logic signed [39:0] entry_im;

    // The diagonal load (2^13) of a tap that is not held is added to the entry here, a stage
    // ahead, so that it adds no logic to the update cycle.
    assign diagonal_load = (stage[4].diag && (stage[4].held_count == 2'd0)) ? 40'sd8192 : 40'sd0;

    always_ff @(posedge lane_clk) begin
        shift_ii <= update_shift(exponents4[3], exponents4[1]);
        shift_qq <= update_shift(exponents4[2], exponents4[0]);
        shift_iq <= update_shift(exponents4[3], exponents4[0]);
        shift_qi <= update_shift(exponents4[2], exponents4[1]);
        entry_re <= entry_align(entry4[31:16]) + diagonal_load;
        entry_im <= entry_align(entry4[15:0]);
    end

    logic signed [39:0] update_ii;
    logic signed [39:0] update_qq;
    logic signed [39:0] update_iq;
    logic signed [39:0] update_qi;
    logic signed [39:0] fine_re;
    logic signed [39:0] fine_im;
    logic signed [39:0] coarse_re;
    logic signed [39:0] coarse_im;
    logic [15:0]        rounded_re;
    logic [15:0]        rounded_im;

    assign update_ii = update_align(product_ii, shift_ii);
    assign update_qq = update_align(product_qq, shift_qq);
    assign update_iq = update_align(product_iq, shift_iq);
    assign update_qi = update_align(product_qi, shift_qi);

    // P - k_i conj(pi_j) in carry-save form, so that each DFX range needs one carry
    // propagate adder. The subtrahends enter inverted and their +1 corrections join
    // the rounding constants (128 fine, 8192 coarse).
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

    // DFX word from the fine and coarse sums, each already holding its rounding constant
    function automatic logic [15:0] range_pick(input logic [39:0] fine, input logic [39:0] coarse);
        logic fine_fits;
        logic coarse_fits;
        fine_fits = (fine[39:22] == '0) || (fine[39:22] == '1);
        coarse_fits = (coarse[39:28] == '0) || (coarse[39:28] == '1);
        if (fine_fits) begin
            return {1'b0, fine[22:8]};
        end
        if (coarse_fits) begin
            return {1'b1, coarse[28:14]};
        end
        return coarse[39] ? 16'hC000 : 16'hBFFF;
    endfunction

    carry_save_t update_re;
    carry_save_t update_im;
    carry_save_t fine_re_cs;
    carry_save_t fine_im_cs;
    carry_save_t coarse_re_cs;
    carry_save_t coarse_im_cs;

    assign update_re = carry_save(entry_re, ~update_ii, ~update_qq);
    assign update_im = carry_save(entry_im, ~update_qi, update_iq);
    assign fine_re_cs = carry_save(update_re.sum, update_re.carry, 40'd130);
    assign fine_im_cs = carry_save(update_im.sum, update_im.carry, 40'd129);
    assign coarse_re_cs = carry_save(update_re.sum, update_re.carry, 40'd8194);
    assign coarse_im_cs = carry_save(update_im.sum, update_im.carry, 40'd8193);

    assign fine_re = fine_re_cs.sum + fine_re_cs.carry;
    assign fine_im = fine_im_cs.sum + fine_im_cs.carry;
    assign coarse_re = coarse_re_cs.sum + coarse_re_cs.carry;
    assign coarse_im = coarse_im_cs.sum + coarse_im_cs.carry;

    assign rounded_re = range_pick(fine_re, coarse_re);
    assign rounded_im = range_pick(fine_im, coarse_im);

    // Forgetting scale

    logic [16:0]        factor;
    logic signed [32:0] scaled_re;
    logic signed [32:0] scaled_im;
    logic [1:0]         rounded_coarse6;
    logic [1:0]         rounded_coarse7;
    logic [1:0]         rounded_coarse8;

    always_comb begin
        case (stage[5].held_count)
            2'd0: factor = cfg_lambda_inv;
            2'd1: factor = cfg_lambda_isqrt;
            default: factor = 17'h10000;
        endcase
    end

    pipelined_multiplier #(.A_WIDTH(15), .B_WIDTH(18)) u_scale_re (
        .clk     (lane_clk),
        .a       (rounded_re[14:0]),
        .b       ({1'b0, factor}),
        .product (scaled_re)
    );

    pipelined_multiplier #(.A_WIDTH(15), .B_WIDTH(18)) u_scale_im (
        .clk     (lane_clk),
        .a       (rounded_im[14:0]),
        .b       ({1'b0, factor}),
        .product (scaled_im)
    );

    always_ff @(posedge lane_clk) begin
        rounded_coarse6 <= {rounded_re[15], rounded_im[15]};
        rounded_coarse7 <= rounded_coarse6;
        rounded_coarse8 <= rounded_coarse7;
    end

    // dfx(X f, p + 16), taken to 32 fractional bits first
    function automatic logic [15:0] scale_round(input logic signed [32:0] product,
                                                input logic coarse);
        logic signed [WIDE-1:0] wide;
        wide = WIDE'(product);
        if (coarse) begin
            wide = wide <<< 6;
        end
        return to_matrix_dfx(wide, 32);
    endfunction

    // Write-back

    logic [15:0] final_re;
    logic [15:0] final_im;
    logic [31:0] write_word;
    logic [7:0]  write_count;
    logic        write_slot;
    logic [3:0]  write_row;

    assign final_re = scale_round(scaled_re, rounded_coarse8[1]);
    assign final_im = scale_round(scaled_im, rounded_coarse8[0]);
    assign write_slot = stage[8].valid && stage[8].update;
    assign write_row = stage[8].row;

    always_comb begin
        if (stage[8].zero) begin
            write_word = 32'd0;
        end else if (reinit) begin
            write_word = stage[8].diag ? {2'b10, cfg_init_scale, 2'b00, 16'd0} : 32'd0;
        end else if (stage[8].diag) begin
            write_word = {final_re, 16'd0};
        end else begin
            write_word = {final_re, final_im};
        end
    end

    always_ff @(posedge lane_clk) begin
        mat_write_data <= write_word;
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
        end else if (pass_go) begin
            v_done <= pass_reinit;
            pass_done <= 1'b0;
            held_flags <= 16'd0;
        end else begin
            if (accumulate && stage[6].last) begin
                v_done <= 1'b1;
            end
            if (write_slot && stage[8].last) begin
                pass_done <= 1'b1;
            end
            // diagonal written as 4.0 or more
            if (write_slot && stage[8].diag && !reinit && write_word[31]
                && !write_word[30] && (write_word[29:28] != 2'b00)) begin
                held_flags[write_row] <= 1'b1;
            end
        end
    end

endmodule
