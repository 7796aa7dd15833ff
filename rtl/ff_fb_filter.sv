// Sparse feedforward and feedback filter of 16 taps on a single complex multiplier.
// A start runs the tap update w += k conj(e) over the 16 taps and then the filter output
// y = sum conj(w) u, one tap a cycle: operand select, partial and joined products,
// aligned complex sum, then either the updated tap (written a cycle later, after
// saturation) or the running sum. The initialising start clears the taps in place of
// the update.
module ff_fb_filter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic         initialise,
    input  logic [511:0] k_data,
    input  logic [31:0]  error,
    input  logic [383:0] u_data,
    output logic         y_valid,
    output logic [31:0]  y,
    input  logic [3:0]   tap_rd_index,
    output logic [35:0]  tap_rd_data
);

    logic [35:0] taps [16];

    // Issue counter
    logic       running;
    logic [4:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= '0;
        end else if (start) begin
            running <= 1'b1;
            step <= initialise ? 5'd16 : 5'd0;
        end else if (running) begin
            running <= (step != 5'd31);
            step <= step + 5'd1;
        end
    end

    // Operand select
    // The error sits on the A side in the update, so that the imaginary part is
    // aI bQ - aQ bI in both uses and B needs only the 15 bits of a k significand. The
    // negated bI is registered here, so that both imaginary products are added later.
    logic        select_update;
    logic [3:0]  select_index;
    logic [35:0] select_tap;
    logic [31:0] select_k;
    logic [23:0] select_u;
    logic [35:0] select_a;
    logic [29:0] select_b;

    always_comb begin
        select_update = !step[4];
        select_index = step[3:0];
        select_tap = taps[select_index];
        select_k = k_data[32*select_index +: 32];
        select_u = u_data[24*select_index +: 24];
        if (select_update) begin
            select_a = {{2{error[31]}}, error[31:16], {2{error[15]}}, error[15:0]};
            select_b = {select_k[30:16], select_k[14:0]};
        end else begin
            select_a = select_tap;
            select_b = {{3{select_u[23]}}, select_u[23:12], {3{select_u[11]}}, select_u[11:0]};
        end
    end

    logic               stage1_valid;
    logic               stage1_update;
    logic               stage1_first;
    logic               stage1_last;
    logic [3:0]         stage1_index;
    logic               stage1_shift_i;
    logic               stage1_shift_q;
    logic signed [17:0] stage1_a_i;
    logic signed [17:0] stage1_a_q;
    logic signed [14:0] stage1_b_i;
    logic signed [14:0] stage1_b_q;
    logic signed [15:0] stage1_b_i_negated;
    logic [35:0]        stage1_tap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= running;
        end
    end

    always_ff @(posedge clk) begin
        stage1_update <= select_update;
        stage1_first <= (step == 5'd16);
        stage1_last <= (step == 5'd31);
        stage1_index <= select_index;
        stage1_shift_i <= select_update && select_k[31];
        stage1_shift_q <= select_update && select_k[15];
        stage1_a_i <= select_a[35:18];
        stage1_a_q <= select_a[17:0];
        stage1_b_i <= select_b[29:15];
        stage1_b_q <= select_b[14:0];
        stage1_b_i_negated <= -16'(signed'(select_b[29:15]));
        stage1_tap <= select_tap;
    end

    // Multiplier, partial products
    // Each real product is split on the upper and lower 8 bits of b, and the halves
    // are joined in the next stage, so that no stage holds a whole 18 x 15 multiply.
    function automatic logic signed [25:0] upper_product(input logic signed [17:0] a, input logic signed [7:0] b_upper);
        logic signed [25:0] product;
        product = a * b_upper;
        return product;
    endfunction

    function automatic logic signed [25:0] lower_product(input logic signed [17:0] a, input logic [7:0] b_lower);
        logic signed [25:0] product;
        product = a * $signed({1'b0, b_lower});
        return product;
    endfunction

    logic               stage2_valid;
    logic               stage2_update;
    logic               stage2_first;
    logic               stage2_last;
    logic [3:0]         stage2_index;
    logic               stage2_shift_i;
    logic               stage2_shift_q;
    logic signed [25:0] stage2_upper [4];
    logic signed [25:0] stage2_lower [4];
    logic [35:0]        stage2_tap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    // Products 0 to 3 are aI bI, aQ bQ, aI bQ and -aQ bI
    always_ff @(posedge clk) begin
        stage2_update <= stage1_update;
        stage2_first <= stage1_first;
        stage2_last <= stage1_last;
        stage2_index <= stage1_index;
        stage2_shift_i <= stage1_shift_i;
        stage2_shift_q <= stage1_shift_q;
        stage2_upper[0] <= upper_product(stage1_a_i, signed'({stage1_b_i[14], stage1_b_i[14:8]}));
        stage2_lower[0] <= lower_product(stage1_a_i, stage1_b_i[7:0]);
        stage2_upper[1] <= upper_product(stage1_a_q, signed'({stage1_b_q[14], stage1_b_q[14:8]}));
        stage2_lower[1] <= lower_product(stage1_a_q, stage1_b_q[7:0]);
        stage2_upper[2] <= upper_product(stage1_a_i, signed'({stage1_b_q[14], stage1_b_q[14:8]}));
        stage2_lower[2] <= lower_product(stage1_a_i, stage1_b_q[7:0]);
        stage2_upper[3] <= upper_product(stage1_a_q, stage1_b_i_negated[15:8]);
        stage2_lower[3] <= lower_product(stage1_a_q, stage1_b_i_negated[7:0]);
        stage2_tap <= stage1_tap;
    end

    // Multiplier, joined products
    // The update's rounding constant is added here, to a product that the next stage
    // does not move down, so that the tap write needs no rounding adder.
    logic        stage2_coarse;
    logic [32:0] rounding;
    logic [32:0] rounding_term [4];

    always_comb begin
        stage2_coarse = stage2_shift_i || stage2_shift_q;
        if (!stage2_update) begin
            rounding = '0;
        end else if (stage2_coarse) begin
            rounding = 33'd128;
        end else begin
            rounding = 33'd32768;
        end
        rounding_term[0] = (!stage2_coarse || stage2_shift_i) ? rounding : '0;
        rounding_term[1] = (stage2_coarse && !stage2_shift_i) ? rounding : '0;
        rounding_term[2] = (!stage2_coarse || stage2_shift_q) ? rounding : '0;
        rounding_term[3] = (stage2_coarse && !stage2_shift_q) ? rounding : '0;
    end

    logic               stage3_valid;
    logic               stage3_update;
    logic               stage3_first;
    logic               stage3_last;
    logic [3:0]         stage3_index;
    logic               stage3_shift_i;
    logic               stage3_shift_q;
    logic signed [32:0] stage3_product [4];
    logic [35:0]        stage3_tap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage3_update <= stage2_update;
        stage3_first <= stage2_first;
        stage3_last <= stage2_last;
        stage3_index <= stage2_index;
        stage3_shift_i <= stage2_shift_i;
        stage3_shift_q <= stage2_shift_q;
        for (int j = 0; j < 4; j++) begin
            stage3_product[j] <= (33'(stage2_upper[j]) <<< 8) + 33'(stage2_lower[j]) + rounding_term[j];
        end
        stage3_tap <= stage2_tap;
    end

    // Alignment and complex sum
    // A k part with the coarse exponent has 8 fractional bits in place of 16. When either
    // part is coarse, the fine product is moved down by 8 (floor) and the update rounds
    // at bit 8 in place of 16. Because each sum has only two terms, and the second
    // imaginary product is already negated, this equals aligning both products to 29
    // fractional bits, with adders 6 bits shorter.
    function automatic logic signed [33:0] aligned(input logic signed [32:0] product, input logic shift);
        return shift ? 34'(product >>> 8) : 34'(product);
    endfunction

    logic stage3_coarse;

    assign stage3_coarse = stage3_shift_i || stage3_shift_q;

    logic               stage4_valid;
    logic               stage4_update;
    logic               stage4_first;
    logic               stage4_last;
    logic               stage4_coarse;
    logic [3:0]         stage4_index;
    logic signed [33:0] stage4_real;
    logic signed [33:0] stage4_imag;
    logic [35:0]        stage4_tap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage4_update <= stage3_update;
        stage4_first <= stage3_first;
        stage4_last <= stage3_last;
        stage4_coarse <= stage3_coarse;
        stage4_index <= stage3_index;
        stage4_real <= aligned(stage3_product[0], stage3_coarse && !stage3_shift_i)
                     + aligned(stage3_product[1], stage3_coarse && !stage3_shift_q);
        stage4_imag <= aligned(stage3_product[2], stage3_coarse && !stage3_shift_q)
                     + aligned(stage3_product[3], stage3_coarse && !stage3_shift_i);
        stage4_tap <= stage3_tap;
    end

    // Tap update
    function automatic logic [25:0] updated_part(input logic signed [17:0] weight, input logic signed [33:0] sum,
                                                 input logic coarse);
        logic signed [25:0] rounded;
        rounded = coarse ? 26'(sum >>> 8) : 26'(sum >>> 16);
        return 26'(weight) + rounded;
    endfunction

    function automatic logic [17:0] saturate18(input logic signed [25:0] value);
        if (value > 26'sd131071) begin
            return 18'h1ffff;
        end
        if (value < -26'sd131072) begin
            return 18'h20000;
        end
        return value[17:0];
    endfunction

    logic               update_valid;
    logic [3:0]         update_index;
    logic signed [25:0] update_i;
    logic signed [25:0] update_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= stage4_valid && stage4_update;
        end
    end

    always_ff @(posedge clk) begin
        update_index <= stage4_index;
        update_i <= updated_part(stage4_tap[35:18], stage4_real, stage4_coarse);
        update_q <= updated_part(stage4_tap[17:0], stage4_imag, stage4_coarse);
    end

    logic        tap_clear;
    logic [35:0] tap_new;

    assign tap_clear = start && initialise;

    always_comb begin
        if (tap_clear) begin
            tap_new = '0;
        end else begin
            tap_new = {saturate18(update_i), saturate18(update_q)};
        end
    end

    // Tap store
    // Every tap has its own clock gate, so a tap is clocked only when it is written and
    // needs no hold multiplexer.
    for (genvar i = 0; i < 16; i++) begin : g_tap
        logic        tap_clk;
        logic [35:0] tap;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (tap_clear || (update_valid && update_index == 4'(i))),
            .test_enable (scan_en),
            .gated_clk   (tap_clk)
        );

        always_ff @(posedge tap_clk or negedge rst_n) begin
            if (!rst_n) begin
                tap <= '0;
            end else begin
                tap <= tap_new;
            end
        end

        assign taps[i] = tap;
    end

    // Filter sum
    logic signed [34:0] sum_i;
    logic signed [34:0] sum_q;
    logic               sum_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_done <= 1'b0;
        end else begin
            sum_done <= stage4_valid && !stage4_update && stage4_last;
        end
    end

    always_ff @(posedge clk) begin
        if (stage4_valid && !stage4_update) begin
            if (stage4_first) begin
                sum_i <= 35'(stage4_real);
                sum_q <= 35'(stage4_imag);
            end else begin
                sum_i <= sum_i + 35'(stage4_real);
                sum_q <= sum_q + 35'(stage4_imag);
            end
        end
    end

    // Output rounding
    function automatic logic [15:0] output_part(input logic signed [34:0] sum);
        logic signed [35:0] total;
        logic signed [24:0] rounded;
        total = 36'(sum) + 36'sd1024;
        rounded = total[35:11];
        if (rounded > 25'sd32767) begin
            return 16'h7fff;
        end
        if (rounded < -25'sd32768) begin
            return 16'h8000;
        end
        return rounded[15:0];
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
            y <= '0;
        end else begin
            y_valid <= sum_done;
            if (sum_done) begin
                y <= {output_part(sum_i), output_part(sum_q)};
            end
        end
    end

    // Tap read port
    logic [3:0] read_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= '0;
            tap_rd_data <= '0;
        end else begin
            read_index <= tap_rd_index;
            tap_rd_data <= taps[read_index];
        end
    end

endmodule
