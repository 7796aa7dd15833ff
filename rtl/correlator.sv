// Training correlator, computing the profile of every branch over delays 0 to 63.
// The branches are taken one after the other. For each delay the 32 history words that
// hold samples tau to tau+62 are read, one word a cycle, and the I and Q parts are
// summed with the training signs into A and B. Since re^2 + im^2 = 2(A^2 + B^2), a
// pipelined squarer then forms (A^2 + B^2) >> 3 while the next delay is read, and the
// result is written to the profile RAM at 64b + tau.
module correlator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // control
    input  logic         corr_start,
    input  logic         capture_restart,

    // history banks
    output logic [3:0]   corr_rd_req,
    output logic [7:0]   corr_rd_addr,
    input  logic [191:0] corr_rd_data,

    // profile RAM writes
    output logic         prof_write_valid,
    output logic [7:0]   prof_write_address,
    output logic [31:0]  prof_write_data
);

    localparam logic [5:0] WORDS = 6'd32;
    localparam logic [5:0] LFSR_SEED = 6'b111111;

    logic        gated_clk;
    logic        stop;
    logic        running;
    logic        reading;
    logic [1:0]  branch;
    logic [5:0]  delay;
    logic [5:0]  step;
    logic [5:0]  lfsr;
    logic [5:0]  lfsr_next;
    logic        previous_sign;
    logic        issue;

    logic [3:0]  read_valid;
    logic [2:0][1:0] read_branch;
    logic [3:0]  read_first;
    logic [3:0]  read_last;
    logic [2:0]  even_sign;
    logic [2:0]  even_used;
    logic [2:0]  odd_sign;
    logic [2:0]  odd_used;

    logic [47:0] word;
    logic signed [12:0] even_i;
    logic signed [12:0] even_q;
    logic signed [12:0] odd_i;
    logic signed [12:0] odd_q;
    logic        even_on;
    logic        odd_on;
    logic [1:0]  negations;
    logic signed [13:0] term_i;
    logic signed [13:0] term_q;
    logic signed [17:0] base_i;
    logic signed [17:0] base_q;
    logic signed [17:0] sum_i;
    logic signed [17:0] sum_q;

    logic [5:0]  schedule;
    logic [7:0]  feed_address;
    logic signed [17:0] feed_value;
    logic [16:0] magnitude;
    logic [7:0]  high;
    logic [8:0]  low;
    logic [15:0] high_rows;
    logic [16:0] cross_rows;
    logic [17:0] low_rows;
    logic [15:0] high_square;
    logic [16:0] cross_product;
    logic [17:0] low_square;
    logic [33:0] square;
    logic [34:0] pair_sum;
    logic        pair_carry;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (corr_start | running),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    assign stop = corr_start | capture_restart;

    // branch, delay and word counters
    assign issue = reading & (step < WORDS);
    assign lfsr_next = {lfsr[3:0], lfsr[4] ^ lfsr[5], lfsr[3] ^ lfsr[4]};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            reading <= 1'b0;
            branch <= 2'd0;
            delay <= 6'd0;
            step <= 6'd0;
            lfsr <= LFSR_SEED;
            previous_sign <= 1'b0;
        end else if (corr_start) begin
            running <= 1'b1;
            reading <= 1'b1;
            branch <= 2'd0;
            delay <= 6'd0;
            step <= 6'd0;
            lfsr <= LFSR_SEED;
        end else if (capture_restart) begin
            running <= 1'b0;
            reading <= 1'b0;
        end else begin
            if (reading) begin
                if (step == WORDS) begin
                    step <= 6'd0;
                    lfsr <= LFSR_SEED;
                    delay <= delay + 6'd1;
                    if (delay == 6'd63) begin
                        branch <= branch + 2'd1;
                        if (branch == 2'd3) begin
                            reading <= 1'b0;
                        end
                    end
                end else begin
                    step <= step + 6'd1;
                end
                if (issue) begin
                    lfsr <= lfsr_next;
                    previous_sign <= lfsr[4];
                end
            end
            // the clock stops after the cycle of the last profile write
            if (prof_write_valid & (prof_write_address == 8'hff)) begin
                running <= 1'b0;
            end
        end
    end

    // read requests
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_rd_req <= 4'd0;
            corr_rd_addr <= 8'd0;
            read_valid <= 4'd0;
            read_first <= 4'd0;
            read_last <= 4'd0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                corr_rd_req[b] <= issue & ~stop & (branch == 2'(b));
            end
            corr_rd_addr <= {3'd0, delay[5:1]} + {3'd0, step[4:0]};
            read_valid <= stop ? 4'd0 : {read_valid[2:0], issue};
            read_first <= {read_first[2:0], step == 6'd0};
            read_last <= {read_last[2:0], step == WORDS - 6'd1};
        end
    end

    // The branch count moves on while the last word of a branch is still in flight
    always_ff @(posedge gated_clk) begin
        read_branch[0] <= branch;
        read_branch[1] <= read_branch[0];
        read_branch[2] <= read_branch[1];
    end

    // Signs of samples k and k+1. For an odd delay the first word's even sample is
    // k = -1, and for an even delay the last word's odd sample is k = 63. Both are skipped.
    always_ff @(posedge gated_clk) begin
        even_sign <= {even_sign[1:0], delay[0] ? previous_sign : lfsr[5]};
        odd_sign <= {odd_sign[1:0], delay[0] ? lfsr[5] : lfsr[4]};
        even_used <= {even_used[1:0], ~delay[0] | (step != 6'd0)};
        odd_used <= {odd_used[1:0], delay[0] | (step != WORDS - 6'd1)};
    end

    // A and B accumulation
    assign word = corr_rd_data[48*read_branch[2] +: 48];

    // A sample is negated as its complement plus one, and the ones are added in the
    // accumulator to keep the increment off the path from the far bank.
    assign even_on = read_valid[2] & even_used[2];
    assign odd_on = read_valid[2] & odd_used[2];

    always_comb begin
        even_i = 13'(signed'(word[23:12])) ^ {13{even_sign[2]}};
        even_q = 13'(signed'(word[11:0])) ^ {13{even_sign[2]}};
        odd_i = 13'(signed'(word[47:36])) ^ {13{odd_sign[2]}};
        odd_q = 13'(signed'(word[35:24])) ^ {13{odd_sign[2]}};
        if (!even_on) begin
            even_i = 13'sd0;
            even_q = 13'sd0;
        end
        if (!odd_on) begin
            odd_i = 13'sd0;
            odd_q = 13'sd0;
        end
        base_i = (read_valid[3] & read_first[3]) ? 18'sd0 : sum_i;
        base_q = (read_valid[3] & read_first[3]) ? 18'sd0 : sum_q;
    end

    // The pair is added in one cycle and accumulated in the next. Between reads the terms
    // are zero and the sums hold.
    always_ff @(posedge gated_clk) begin
        term_i <= 14'(even_i) + 14'(odd_i);
        term_q <= 14'(even_q) + 14'(odd_q);
        negations <= {1'b0, even_on & even_sign[2]} + {1'b0, odd_on & odd_sign[2]};
        sum_i <= base_i + 18'(term_i) + 18'(negations);
        sum_q <= base_q + 18'(term_q) + 18'(negations);
    end

    // Squarer schedule, one flag for each cycle after the last word of a delay. A goes
    // in first and B next, before the first word of the next delay replaces the sums.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            schedule <= 6'd0;
            feed_address <= 8'd0;
            prof_write_valid <= 1'b0;
        end else begin
            schedule <= stop ? 6'd0 : {schedule[4:0], read_valid[3] & read_last[3]};
            if (issue & (step == WORDS - 6'd1)) begin
                feed_address <= {branch, delay};
            end
            prof_write_valid <= schedule[5] & ~stop;
        end
    end

    assign feed_value = schedule[1] ? sum_q : sum_i;

    // Squarer on the magnitude split as h 2^9 + l, so that a^2 = h^2 2^18 + h l 2^10 + l^2.
    // Row i of a square x^2 is x[i] (4 (x >> (i+1)) + 1) 2^2i, which counts every cross
    // product x[i] x[j] once.
    assign high = magnitude[16:9];
    assign low = magnitude[8:0];

    always_comb begin
        high_rows = 16'd0;
        cross_rows = 17'd0;
        low_rows = 18'd0;
        for (int i = 0; i < 8; i++) begin
            high_rows = high_rows + ({16{high[i]}} & (((16'(high >> (i + 1)) << 2) | 16'd1) << (2 * i)));
            cross_rows = cross_rows + ({17{high[i]}} & (17'(low) << i));
        end
        for (int i = 0; i < 9; i++) begin
            low_rows = low_rows + ({18{low[i]}} & (((18'(low >> (i + 1)) << 2) | 18'd1) << (2 * i)));
        end
    end

    // |B| is held for a second cycle so that B^2 stays in square while A^2 + B^2 is
    // added in two halves. A single 35-bit carry chain would be the longest path here.
    always_ff @(posedge gated_clk) begin
        if (!schedule[2]) begin
            magnitude <= 17'(feed_value[17] ? -feed_value : feed_value);
        end
        high_square <= high_rows;
        cross_product <= cross_rows;
        low_square <= low_rows;
        square <= {high_square, 18'd0} + {7'd0, cross_product, 10'd0} + {16'd0, low_square};
        if (schedule[3]) begin
            pair_sum <= {1'b0, square};
        end
        if (schedule[4]) begin
            {pair_carry, pair_sum[16:0]} <= {1'b0, pair_sum[16:0]} + {1'b0, square[16:0]};
        end
        if (schedule[5]) begin
            pair_sum[34:17] <= pair_sum[34:17] + {1'b0, square[33:17]} + {17'd0, pair_carry};
        end
        prof_write_address <= feed_address;
    end

    assign prof_write_data = pair_sum[34:3];

endmodule
