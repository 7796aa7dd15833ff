// RLS gain unit: it keeps the regressors, pi, k and the held flags, and runs the lanes through a pass.
// Alpha comes from the a_sum formed at the end of the previous pass, so the reciprocal, k and c are
// ready while the lanes are still in their v phases. The v sums are then reduced into pi(n+1) and
// the next a_sum, and u''(n+2) is formed on its own small multiplier once the lanes are done with u''.
module rls_gain
    import haarlem_dfe_pkg::*;
#(
    parameter int RLS_LANES = 3
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    // sequencer
    input  logic [15:0]               cfg_lambda,
    input  logic [16:0]               cfg_lambda_isqrt,
    input  logic [11:0]               cfg_init_scale,
    input  logic [16:0]               hold_limit,
    input  logic [15:0]               used,
    input  logic                      u_load,
    input  logic [383:0]              u_data,
    input  logic                      engine_init,
    input  logic                      pass_start,
    output logic                      engine_ready,
    output logic                      k_valid,
    output logic [511:0]              k_data,
    output logic                      guard,
    output logic [15:0]               held,

    // lanes
    output logic                      lane_enable,
    output logic                      pass_go,
    output logic                      pass_reinit,
    output logic                      k_ready,
    output logic [15:0]               scale_held,
    output logic [447:0]              u_scaled,
    output logic [511:0]              pi_data,
    output logic [3:0]                v_index,
    input  logic [68*RLS_LANES-1:0]   lane_v_partial,
    input  logic [RLS_LANES-1:0]      lane_v_done,
    input  logic [RLS_LANES-1:0]      lane_pass_done,
    input  logic [16*RLS_LANES-1:0]   lane_held_flags
);

    function automatic logic [1023:0] reciprocal_table();
        logic [1023:0] table_bits;
        int divisor;
        for (int i = 0; i < 64; i++) begin
            divisor = 129 + 2 * i;
            table_bits[16*i +: 16] = 16'(((1 << 24) + divisor) / (2 * divisor));
        end
        return table_bits;
    endfunction

    localparam logic [1023:0] RECIPROCAL_TABLE = reciprocal_table();

    typedef enum logic [2:0] {
        G_IDLE,
        G_RECIPROCAL,
        G_GAIN,
        G_CORRELATION,
        G_WAIT_V,
        G_REDUCE,
        G_SCALE,
        G_FINISH
    } state_t;

    typedef enum logic [2:0] {
        OP_NONE,
        OP_MANTISSA,
        OP_NEWTON,
        OP_GAIN,
        OP_CORRELATION,
        OP_REDUCE,
        OP_SCALE
    } op_t;

    typedef struct packed {
        op_t        op;
        logic [3:0] tap;
        logic       coarse_i;
        logic       coarse_q;
    } tag_t;

    // Pass state

    state_t      state;
    logic [4:0]  count;
    logic        pass_running;
    logic        init_pending;
    logic        reinit_running;
    logic        go_pass;
    logic        reinit_pass;
    logic        all_v_done;
    logic        all_pass_done;
    logic        c_done;
    logic        pass_finished;
    logic [15:0] held_before;
    logic [15:0] lane_held;
    logic [15:0] initial_held;
    logic signed [33:0] a_sum;
    logic signed [33:0] a_sum_next;

    assign all_v_done = pass_running && (&lane_v_done);
    assign all_pass_done = pass_running && (&lane_pass_done);
    assign pass_finished = (state == G_FINISH) && all_pass_done;

    // flags of the initial matrix, every used tap when S0 reaches the hold limit
    assign initial_held = ({cfg_init_scale, 5'd0} >= hold_limit) ? used : 16'd0;

    always_comb begin
        lane_held = 16'd0;
        for (int l = 0; l < RLS_LANES; l++) begin
            lane_held = lane_held | lane_held_flags[16*l +: 16];
        end
    end

    // The lanes start in the cycle of pass_start to keep the pass boundary short.
    assign lane_enable = pass_running || go_pass;
    assign pass_go = go_pass;
    assign pass_reinit = go_pass ? reinit_pass : reinit_running;
    assign scale_held = held_before;
    // a lane returns the partial sum of v_index two cycles later
    assign v_index = count[3:0] - 4'd2;

    // Regressors

    logic         u_new_valid;
    logic         u_next_valid;
    logic         first_pending;
    logic         u_scaled_done;
    logic         u_busy;
    logic         transfer;
    logic [383:0] u_new;
    logic [383:0] u_next;

    assign transfer = u_new_valid && !u_busy && (u_scaled_done || first_pending)
                      && ((!pass_running && !u_next_valid) || pass_finished);
    assign engine_ready = !pass_running && u_next_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_new_valid <= 1'b0;
            u_next_valid <= 1'b0;
            first_pending <= 1'b1;
        end else if (engine_init) begin
            u_new_valid <= 1'b0;
            u_next_valid <= 1'b0;
            first_pending <= 1'b1;
        end else begin
            if (u_load) begin
                u_new_valid <= 1'b1;
            end else if (transfer) begin
                u_new_valid <= 1'b0;
            end
            if (transfer) begin
                u_next_valid <= 1'b1;
                first_pending <= 1'b0;
            end else if (pass_finished) begin
                u_next_valid <= 1'b0;
            end
        end
    end

    logic u_new_clk;
    logic u_next_clk;

    clock_gate u_new_gate (
        .clk         (clk),
        .enable      (u_load),
        .test_enable (scan_en),
        .gated_clk   (u_new_clk)
    );

    clock_gate u_next_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (u_next_clk)
    );

    always_ff @(posedge u_new_clk) begin
        u_new <= u_data;
    end

    always_ff @(posedge u_next_clk) begin
        u_next <= u_new;
    end

    // Pass control

    assign go_pass = pass_start && engine_ready;
    assign reinit_pass = init_pending || a_sum[33];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= G_IDLE;
            count <= 5'd0;
            pass_running <= 1'b0;
            reinit_running <= 1'b0;
            init_pending <= 1'b1;
            k_ready <= 1'b0;
            k_valid <= 1'b0;
            guard <= 1'b0;
            c_done <= 1'b0;
            held <= 16'd0;
            held_before <= 16'd0;
        end else begin
            k_valid <= 1'b0;
            count <= count + 5'd1;
            if (engine_init) begin
                init_pending <= 1'b1;
                held <= 16'd0;
                held_before <= 16'd0;
            end
            case (state)
                G_IDLE: begin
                    if (go_pass) begin
                        pass_running <= 1'b1;
                        reinit_running <= reinit_pass;
                        k_ready <= 1'b0;
                        c_done <= reinit_pass;
                        count <= 5'd0;
                        if (init_pending) begin
                            state <= G_SCALE;
                        end else begin
                            state <= G_RECIPROCAL;
                        end
                    end
                end
                G_RECIPROCAL: begin
                    if (count == 5'd10) begin
                        count <= 5'd0;
                        state <= G_GAIN;
                    end
                end
                G_GAIN: begin
                    if (count == 5'd20) begin
                        k_ready <= 1'b1;
                        k_valid <= 1'b1;
                        guard <= reinit_running;
                        count <= 5'd0;
                        if (reinit_running) begin
                            state <= G_SCALE;
                        end else begin
                            state <= G_CORRELATION;
                        end
                    end
                end
                G_CORRELATION: begin
                    if (count == 5'd20) begin
                        c_done <= 1'b1;
                        state <= G_WAIT_V;
                    end
                end
                G_WAIT_V: begin
                    count <= 5'd0;
                    if (all_v_done) begin
                        state <= G_REDUCE;
                    end
                end
                G_REDUCE: begin
                    if (count == 5'd21) begin
                        count <= 5'd0;
                        state <= G_SCALE;
                    end
                end
                G_SCALE: begin
                    if (count == 5'd24) begin
                        state <= G_FINISH;
                    end
                end
                G_FINISH: begin
                    if (pass_finished) begin
                        pass_running <= 1'b0;
                        init_pending <= 1'b0;
                        held_before <= reinit_running ? initial_held : held;
                        held <= reinit_running ? initial_held : lane_held;
                        state <= G_IDLE;
                    end
                end
                default: begin
                    state <= G_IDLE;
                end
            endcase
        end
    end

    // Main multiplier, four real products

    logic signed [17:0] op_a [4];
    logic signed [17:0] op_b [4];
    logic signed [35:0] product [4];

    // Operand widths follow the widest value each multiplier sees: the reciprocal
    // steps only use multiplier 0, and the 17-bit scale factors only 0 and 1.
    logic signed [34:0] product_0;
    logic signed [32:0] product_1;
    logic signed [29:0] product_2;
    logic signed [29:0] product_3;

    pipelined_multiplier #(.A_WIDTH(17), .B_WIDTH(18)) u_mult_0 (
        .clk     (clk),
        .a       (op_a[0][16:0]),
        .b       (op_b[0]),
        .product (product_0)
    );

    pipelined_multiplier #(.A_WIDTH(15), .B_WIDTH(18)) u_mult_1 (
        .clk     (clk),
        .a       (op_a[1][14:0]),
        .b       (op_b[1]),
        .product (product_1)
    );

    pipelined_multiplier #(.A_WIDTH(15), .B_WIDTH(15)) u_mult_2 (
        .clk     (clk),
        .a       (op_a[2][14:0]),
        .b       (op_b[2][14:0]),
        .product (product_2)
    );

    pipelined_multiplier #(.A_WIDTH(15), .B_WIDTH(15)) u_mult_3 (
        .clk     (clk),
        .a       (op_a[3][14:0]),
        .b       (op_b[3][14:0]),
        .product (product_3)
    );

    assign product[0] = 36'(product_0);
    assign product[1] = 36'(product_1);
    assign product[2] = 36'(product_2);
    assign product[3] = 36'(product_3);

    // Issue

    logic [511:0] pi_chain;
    logic [511:0] k_chain;
    logic [31:0]  pi_word;
    logic [31:0]  k_word;
    logic [31:0]  head_word;
    logic [27:0]  scaled_word;
    logic [23:0]  u_word;
    logic [3:0]   tap;
    logic [16:0]  tap_scale;
    logic [15:0]  mantissa;
    logic [5:0]   lead;
    logic [15:0]  seed;
    logic [16:0]  correction;
    logic [15:0]  inverse;
    logic [31:0]  c_word;
    logic         issue_valid;
    tag_t         issue_tag;
    tag_t [4:1]   tag;

    assign tap = count[3:0];
    assign pi_word = pi_data[32*tap +: 32];
    assign k_word = k_chain[32*tap +: 32];
    assign head_word = pi_chain[31:0];
    assign scaled_word = u_scaled[28*tap +: 28];
    assign u_word = used[tap] ? u_next[24*tap +: 24] : 24'd0;
    assign tap_scale = held_before[tap] ? 17'h10000 : cfg_lambda_isqrt;
    assign issue_valid = (count < 5'd16);

    function automatic logic signed [17:0] significand(input logic [15:0] part);
        return 18'($signed(part[14:0]));
    endfunction

    always_comb begin
        issue_tag.op = OP_NONE;
        issue_tag.tap = tap;
        issue_tag.coarse_i = 1'b0;
        issue_tag.coarse_q = 1'b0;
        case (state)
            G_RECIPROCAL: begin
                if (count == 5'd3) begin
                    issue_tag.op = OP_MANTISSA;
                end else if (count == 5'd7) begin
                    issue_tag.op = OP_NEWTON;
                end
            end
            G_GAIN: begin
                if (issue_valid) begin
                    issue_tag.op = OP_GAIN;
                    issue_tag.coarse_i = pi_word[31];
                    issue_tag.coarse_q = pi_word[15];
                end
            end
            G_CORRELATION: begin
                if (issue_valid) begin
                    issue_tag.op = OP_CORRELATION;
                    issue_tag.coarse_i = pi_word[31];
                    issue_tag.coarse_q = pi_word[15];
                end
            end
            G_REDUCE: begin
                if (issue_valid) begin
                    issue_tag.op = OP_REDUCE;
                    issue_tag.coarse_i = k_word[31];
                    issue_tag.coarse_q = k_word[15];
                end
            end
            G_SCALE: begin
                if (issue_valid) begin
                    issue_tag.op = OP_SCALE;
                    issue_tag.coarse_i = head_word[31];
                    issue_tag.coarse_q = head_word[15];
                end
            end
            default: begin
            end
        endcase
    end

    // operands of the a_sum products, issued four cycles after their scale products
    logic        sum_issue;
    logic [31:0] pi_new;
    logic [23:0] sum_u_word;
    logic [3:0]  sum_tap;
    logic [3:0]  product_tap;
    logic [3:0]  sum_valid;
    logic [1:0]  sum_coarse [1:3];

    assign sum_tap = tag[4].tap;
    assign product_tap = tag[3].tap;
    assign sum_issue = (tag[4].op == OP_SCALE);
    assign sum_u_word = used[sum_tap] ? u_next[24*sum_tap +: 24] : 24'd0;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            op_a[m] = 18'd0;
            op_b[m] = 18'd0;
        end
        case (issue_tag.op)
            OP_MANTISSA: begin
                op_a[0] = 18'(mantissa);
                op_b[0] = 18'(seed);
            end
            OP_NEWTON: begin
                op_a[0] = 18'(seed);
                op_b[0] = 18'(correction);
            end
            OP_GAIN: begin
                op_a[0] = significand(pi_word[31:16]);
                op_b[0] = 18'(inverse);
                op_a[1] = significand(pi_word[15:0]);
                op_b[1] = 18'(inverse);
            end
            OP_CORRELATION: begin
                op_a[0] = significand(pi_word[31:16]);
                op_b[0] = 18'($signed(scaled_word[27:14]));
                op_a[1] = significand(pi_word[15:0]);
                op_b[1] = 18'($signed(scaled_word[13:0]));
                op_a[2] = significand(pi_word[31:16]);
                op_b[2] = 18'($signed(scaled_word[13:0]));
                op_a[3] = significand(pi_word[15:0]);
                op_b[3] = 18'($signed(scaled_word[27:14]));
            end
            OP_REDUCE: begin
                op_a[0] = significand(k_word[31:16]);
                op_b[0] = significand(c_word[31:16]);
                op_a[1] = significand(k_word[15:0]);
                op_b[1] = significand(c_word[15:0]);
                op_a[2] = significand(k_word[31:16]);
                op_b[2] = significand(c_word[15:0]);
                op_a[3] = significand(k_word[15:0]);
                op_b[3] = significand(c_word[31:16]);
            end
            OP_SCALE: begin
                if (reinit_running) begin
                    op_a[0] = 18'($signed(u_word[23:12]));
                    op_a[1] = 18'($signed(u_word[11:0]));
                    op_b[0] = 18'(cfg_init_scale);
                    op_b[1] = 18'(cfg_init_scale);
                end else begin
                    op_a[0] = significand(head_word[31:16]);
                    op_a[1] = significand(head_word[15:0]);
                    op_b[0] = 18'(tap_scale);
                    op_b[1] = 18'(tap_scale);
                end
            end
            default: begin
            end
        endcase
        if (sum_issue) begin
            op_a[2] = 18'($signed(sum_u_word[23:12]));
            op_b[2] = significand(pi_new[31:16]);
            op_a[3] = 18'($signed(sum_u_word[11:0]));
            op_b[3] = significand(pi_new[15:0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= 4; s++) begin
                tag[s] <= '0;
            end
            sum_valid <= 4'd0;
        end else begin
            tag[1] <= issue_tag;
            for (int s = 2; s <= 4; s++) begin
                tag[s] <= tag[s-1];
            end
            sum_valid <= {sum_valid[2:0], sum_issue};
        end
    end

    always_ff @(posedge clk) begin
        sum_coarse[1] <= {pi_new[31], pi_new[15]};
        sum_coarse[2] <= sum_coarse[1];
        sum_coarse[3] <= sum_coarse[2];
    end

    // Reciprocal

    logic signed [33:0] alpha;
    logic [33:0]        alpha_bits;
    logic [5:0]         lead_found;

    assign alpha_bits = alpha;

    always_comb begin
        lead_found = 6'd0;
        for (int b = 0; b < 34; b++) begin
            if (alpha_bits[b]) begin
                lead_found = 6'(b);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == G_RECIPROCAL) begin
            case (count)
                5'd0: alpha <= 34'({cfg_lambda, 4'd0}) + a_sum;
                5'd1: begin
                    lead <= lead_found;
                    mantissa <= 16'(alpha_bits >> (lead_found - 6'd15));
                end
                5'd2: seed <= RECIPROCAL_TABLE[16*mantissa[14:9] +: 16];
                default: begin
                end
            endcase
        end
        if (tag[3].op == OP_MANTISSA) begin
            correction <= 17'((33'h1_0000_0000 - 33'(product[0][31:0])) >> 15);
        end
        if (tag[3].op == OP_NEWTON) begin
            inverse <= 16'(product[0][35:16]);
        end
    end

    // Post-processing of the products

    function automatic logic signed [33:0] align_vector(input logic signed [35:0] value,
                                                        input logic coarse);
        logic signed [35:0] shifted;
        shifted = coarse ? (value <<< 1) : (value >>> 7);
        return 34'(shifted);
    endfunction

    // k c at 20 fractional bits, with k coarse at 8 and c coarse at 4
    function automatic logic signed [38:0] align_reduce(input logic signed [35:0] value,
                                                        input logic coarse_a,
                                                        input logic coarse_b);
        logic signed [38:0] wide;
        wide = 39'(value);
        case ({coarse_a, coarse_b})
            2'b00: return wide >>> 12;
            2'b01: return wide;
            2'b10: return wide >>> 4;
            default: return wide <<< 8;
        endcase
    endfunction

    logic signed [33:0] gain_shifted_i;
    logic signed [33:0] gain_shifted_q;
    logic               gain_zero;
    logic               gain_push;
    logic signed [33:0] c_sum_re;
    logic signed [33:0] c_sum_im;
    logic signed [33:0] v_sum_re;
    logic signed [33:0] v_sum_im;
    logic signed [33:0] v_late_re;
    logic signed [33:0] v_late_im;
    logic signed [33:0] c_term_re;
    logic signed [33:0] c_term_im;
    logic signed [38:0] kc_re;
    logic signed [38:0] kc_im;
    logic signed [38:0] t_re;
    logic signed [38:0] t_im;
    logic               pi_push;
    logic [5:0]         shift_i;
    logic [5:0]         shift_q;

    assign shift_i = tag[3].coarse_i ? (lead - 6'd16) : (lead - 6'd8);
    assign shift_q = tag[3].coarse_q ? (lead - 6'd16) : (lead - 6'd8);

    // reduced v, one tap a cycle from the lanes
    always_comb begin
        v_sum_re = 34'd0;
        v_sum_im = 34'd0;
        for (int l = 0; l < RLS_LANES; l++) begin
            v_sum_re = v_sum_re + lane_v_partial[68*l+34 +: 34];
            v_sum_im = v_sum_im + lane_v_partial[68*l +: 34];
        end
    end

    always_ff @(posedge clk) begin
        v_late_re <= v_sum_re;
        v_late_im <= v_sum_im;
    end

    always_ff @(posedge clk) begin
        // k parts before rounding
        gain_shifted_i <= 34'(product[0] >>> shift_i);
        gain_shifted_q <= 34'(product[1] >>> shift_q);
        gain_zero <= reinit_running || !used[product_tap];

        // c = pi^H u''
        c_term_re <= align_vector(product[0], tag[3].coarse_i)
                     + align_vector(product[1], tag[3].coarse_q);
        c_term_im <= align_vector(product[2], tag[3].coarse_i)
                     - align_vector(product[3], tag[3].coarse_q);
        if (state == G_GAIN) begin
            c_sum_re <= 34'd0;
            c_sum_im <= 34'd0;
        end else if (tag[4].op == OP_CORRELATION) begin
            c_sum_re <= c_sum_re + c_term_re;
            c_sum_im <= c_sum_im + c_term_im;
        end
        if ((state == G_CORRELATION) && (count == 5'd20)) begin
            c_word <= {to_correlation_dfx(WIDE'(c_sum_re), 20),
                       to_correlation_dfx(WIDE'(c_sum_im), 20)};
        end

        // t = v - k c
        kc_re <= align_reduce(product[1], tag[3].coarse_q, c_word[15])
                 - align_reduce(product[0], tag[3].coarse_i, c_word[31]);
        kc_im <= -align_reduce(product[2], tag[3].coarse_i, c_word[15])
                 - align_reduce(product[3], tag[3].coarse_q, c_word[31]);
        t_re <= v_late_re + kc_re;
        t_im <= v_late_im + kc_im;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_push <= 1'b0;
            pi_push <= 1'b0;
        end else begin
            gain_push <= (tag[3].op == OP_GAIN);
            pi_push <= (tag[4].op == OP_REDUCE);
        end
    end

    // scale (or the initial pi) in dfx, to 32 fractional bits first
    function automatic logic [15:0] scale_round(input logic signed [35:0] value,
                                                input logic coarse,
                                                input logic initial_value);
        logic signed [WIDE-1:0] wide;
        wide = WIDE'(value);
        if (initial_value) begin
            wide = wide <<< 13;
        end else if (coarse) begin
            wide = wide <<< 8;
        end
        return to_dfx(wide, 32);
    endfunction

    always_ff @(posedge clk) begin
        pi_new <= {scale_round(product[0], tag[3].coarse_i, reinit_running),
                   scale_round(product[1], tag[3].coarse_q, reinit_running)};
    end

    // next a_sum
    logic signed [33:0] sum_term;

    always_ff @(posedge clk) begin
        sum_term <= align_vector(product[2], sum_coarse[3][1])
                    + align_vector(product[3], sum_coarse[3][0]);
        if ((state == G_SCALE) && (count == 5'd0)) begin
            a_sum_next <= 34'd0;
        end else if (sum_valid[3]) begin
            a_sum_next <= a_sum_next + sum_term;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_sum <= 34'd0;
        end else if (pass_finished) begin
            a_sum <= a_sum_next;
        end
    end

    // Register banks, each behind its own clock gate

    logic k_clk;
    logic chain_clk;
    logic pi_clk;
    logic chain_shift;
    logic [31:0] chain_input;

    assign chain_shift = pi_push || (state == G_SCALE && count < 5'd20);
    assign chain_input = pi_push ? {to_dfx(WIDE'(t_re), 20), to_dfx(WIDE'(t_im), 20)} : pi_new;

    clock_gate u_k_gate (
        .clk         (clk),
        .enable      (gain_push),
        .test_enable (scan_en),
        .gated_clk   (k_clk)
    );

    clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (chain_shift),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    clock_gate u_pi_gate (
        .clk         (clk),
        .enable      (pass_finished),
        .test_enable (scan_en),
        .gated_clk   (pi_clk)
    );

    always_ff @(posedge k_clk) begin
        k_chain <= {gain_zero ? 32'd0 : {to_dfx(WIDE'(gain_shifted_i), 20),
                                        to_dfx(WIDE'(gain_shifted_q), 20)},
                    k_chain[511:32]};
    end

    always_ff @(posedge chain_clk) begin
        pi_chain <= {chain_input, pi_chain[511:32]};
    end

    always_ff @(posedge pi_clk) begin
        pi_data <= pi_chain;
    end

    assign k_data = k_chain;

    // Scaled regressor u'', one part a cycle

    logic               u_start;
    logic               u_allowed;
    logic [5:0]         u_count;
    logic [15:0]        u_flags;
    logic [2:0]         u_stage;
    logic [11:0]        u_part;
    logic [16:0]        u_factor;
    logic signed [29:0] u_product;
    logic [13:0]        u_first;
    logic               u_push;
    logic [23:0]        u_tap_word;
    logic [3:0]         u_tap;
    logic               u_scaled_clk;

    assign u_allowed = pass_running ? (all_v_done && c_done) : !u_next_valid;
    assign u_start = u_new_valid && !first_pending && !u_scaled_done && !u_busy && u_allowed
                     && !u_load;
    assign u_tap = u_count[4:1];
    assign u_tap_word = used[u_tap] ? u_new[24*u_tap +: 24] : 24'd0;
    assign u_part = u_count[0] ? u_tap_word[11:0] : u_tap_word[23:12];
    assign u_factor = u_flags[u_tap] ? 17'h10000 : cfg_lambda_isqrt;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_busy <= 1'b0;
            u_scaled_done <= 1'b0;
            u_count <= 6'd0;
            u_stage <= 3'd0;
            u_flags <= 16'd0;
        end else if (engine_init) begin
            u_busy <= 1'b0;
            u_scaled_done <= 1'b0;
            u_count <= 6'd0;
            u_stage <= 3'd0;
        end else begin
            u_stage <= {u_stage[1:0], u_busy && !u_count[5]};
            if (u_start) begin
                u_busy <= 1'b1;
                u_count <= 6'd0;
                // u'' formed in a pass serves the next pass, which scales with the
                // initial matrix's flags after a reinitialising pass.
                if (pass_running) begin
                    u_flags <= reinit_running ? initial_held : held;
                end else begin
                    u_flags <= held_before;
                end
            end else if (u_busy) begin
                if (!u_count[5]) begin
                    u_count <= u_count + 6'd1;
                end else if (u_stage == 3'd0) begin
                    u_busy <= 1'b0;
                    u_scaled_done <= 1'b1;
                end
            end
            if (transfer || u_load) begin
                u_scaled_done <= 1'b0;
            end
        end
    end

    pipelined_multiplier #(.A_WIDTH(12), .B_WIDTH(18)) u_scale_mult (
        .clk     (clk),
        .a       (u_part),
        .b       ({1'b0, u_factor}),
        .product (u_product)
    );

    logic signed [29:0] u_rounded;

    assign u_rounded = (u_product + 30'sd32768) >>> 16;

    logic u_part_q;
    logic [2:0] u_part_delay;

    always_ff @(posedge clk) begin
        u_part_delay <= {u_part_delay[1:0], u_count[0]};
    end

    assign u_part_q = u_part_delay[2];
    assign u_push = u_stage[2] && u_part_q;

    always_ff @(posedge clk) begin
        if (u_stage[2] && !u_part_q) begin
            u_first <= u_rounded[13:0];
        end
    end

    clock_gate u_scaled_gate (
        .clk         (clk),
        .enable      (u_push),
        .test_enable (scan_en),
        .gated_clk   (u_scaled_clk)
    );

    always_ff @(posedge u_scaled_clk) begin
        u_scaled <= {u_first, u_rounded[13:0], u_scaled[447:28]};
    end

endmodule
