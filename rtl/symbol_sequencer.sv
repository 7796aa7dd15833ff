// Core state machine of the symbol loop. A start captures the training burst, has the
// front end correlate and pick, and then runs one RLS pass per symbol: the initialising
// pass, the 63 training symbols replayed from the history banks, and decision-directed
// tracking. Inside each pass it starts the filter once k arrives, takes the decision,
// assembles the next regressor from three history reads per branch and loads it.
module symbol_sequencer
    import haarlem_dfe_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // Configuration and commands
    input  logic         cfg_update,
    input  logic         cfg_mod,
    input  logic [15:0]  cfg_lambda,
    input  logic [16:0]  cfg_lambda_inv,
    input  logic [16:0]  cfg_lambda_isqrt,
    input  logic [14:0]  cfg_init_scale,
    input  logic [31:0]  cfg_threshold,
    input  logic         cmd_start,
    input  logic         cmd_stop,

    // Active configuration
    output logic         modulation,
    output logic [15:0]  lambda,
    output logic [16:0]  lambda_inv,
    output logic [16:0]  lambda_isqrt,
    output logic [11:0]  init_scale,
    output logic [16:0]  hold_limit,
    output logic [31:0]  threshold,

    // Status
    output logic [1:0]   status_state,
    output logic [31:0]  status_symbols,
    output logic [31:0]  status_reinits,

    // Front end
    output logic         capture_enable,
    output logic         capture_restart,
    output logic [15:0]  oldest_symbol,
    output logic         corr_start,
    input  logic [15:0]  samples_written,
    input  logic         corr_done,
    input  logic [71:0]  pick_delays,
    input  logic [11:0]  pick_used,
    output logic [3:0]   hist_rd_req,
    output logic [35:0]  hist_rd_index,
    input  logic [3:0]   hist_rd_valid,
    input  logic [95:0]  hist_rd_data,

    // RLS engine
    output logic [15:0]  used,
    output logic         u_load,
    output logic [383:0] u_data,
    output logic         engine_init,
    output logic         pass_start,
    input  logic         engine_ready,
    input  logic         k_valid,
    input  logic         guard,

    // Filter and slicer
    output logic         filter_start,
    output logic         filter_initialise,
    output logic         training,
    output logic         training_bit,
    input  logic         slice_valid,
    input  logic [23:0]  decision,
    input  logic [3:0]   slice_bits,
    input  logic [31:0]  slice_soft,

    // Decision stream
    output logic         dec_valid,
    input  logic         dec_ready,
    output logic [3:0]   dec_bits,
    output logic [31:0]  dec_soft,
    output logic         dec_mode,
    output logic         dec_first
);

    typedef enum logic [2:0] {
        IDLE,
        CAPTURE,
        CORRELATE,
        PICK,
        LOOP
    } state_t;

    typedef enum logic [2:0] {
        PRIME,
        READ,
        RETURN,
        LOAD,
        WAIT,
        GAIN,
        FILTER
    } step_t;

    localparam logic [15:0] CORRELATION_SAMPLES = 16'd126;
    localparam logic [5:0]  TRAINING_SYMBOLS = 6'd63;

    state_t      state;
    step_t       step;
    logic [1:0]  settle;
    logic [1:0]  read_count;
    logic [1:0]  return_count;
    logic [15:0] symbol;
    logic [15:0] last_sample;
    logic [5:0]  slice_count;
    logic [5:0]  lfsr;
    logic        first_pass;
    logic        first_pending;
    logic        start_pending;
    logic        stop_pending;
    logic        cfg_pending;
    logic [23:0] regressor [16];
    logic        spare_valid;
    logic [37:0] spare_entry;

    // Commands
    // A later command replaces an earlier one that still waits, and STOP wins when both
    // come in one write.
    logic want_start;
    logic want_stop;
    logic boundary;

    assign want_stop = cmd_stop || (stop_pending && !cmd_start);
    assign want_start = (cmd_start || start_pending) && !want_stop;
    assign boundary = (state != LOOP) || (step == PRIME) || (step == WAIT && engine_ready && !u_load);

    // Sample and queue checks
    logic [15:0] sample_margin;
    logic        sample_ready;
    logic        tracking;
    logic        queue_room;
    logic        pass_go;
    logic        pass_begin;

    assign sample_margin = samples_written - last_sample;
    assign sample_ready = (sample_margin != 16'd0) && !sample_margin[15];
    assign tracking = (slice_count == TRAINING_SYMBOLS);
    assign queue_room = !(dec_valid && spare_valid);
    assign pass_go = engine_ready && !u_load && sample_ready && (queue_room || !tracking);
    assign pass_begin = (state == LOOP) && (step == WAIT) && pass_go && !want_start && !want_stop;

    // Latest used delay
    function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
        return (a > b) ? a : b;
    endfunction

    logic [5:0] masked_delay [12];
    logic [5:0] pair_max [6];
    logic [5:0] picked_max;

    always_comb begin
        for (int i = 0; i < 12; i++) begin
            masked_delay[i] = pick_used[i] ? pick_delays[6*i +: 6] : 6'd0;
        end
        for (int i = 0; i < 6; i++) begin
            pair_max[i] = larger(masked_delay[2*i], masked_delay[2*i+1]);
        end
        picked_max = larger(larger(larger(pair_max[0], pair_max[1]), larger(pair_max[2], pair_max[3])),
                            larger(pair_max[4], pair_max[5]));
    end

    // History read addresses
    logic [35:0] read_index;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            read_index[9*b +: 9] = symbol[8:0] + {3'b000, pick_delays[6*(3*b + read_count) +: 6]};
        end
    end

    // Decision entry
    logic [37:0] new_entry;
    logic        push;
    logic        pop;

    assign new_entry = {modulation, first_pending, slice_bits, slice_soft};
    assign push = (state == LOOP) && (step == FILTER) && slice_valid && tracking;
    assign pop = dec_valid && dec_ready;

    // Control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= PRIME;
            settle <= '0;
            read_count <= '0;
            return_count <= '0;
            symbol <= '0;
            last_sample <= '0;
            slice_count <= '0;
            lfsr <= '1;
            first_pass <= 1'b0;
            first_pending <= 1'b0;
            start_pending <= 1'b0;
            stop_pending <= 1'b0;
            capture_restart <= 1'b0;
            engine_init <= 1'b0;
            corr_start <= 1'b0;
            pass_start <= 1'b0;
            u_load <= 1'b0;
            filter_start <= 1'b0;
            filter_initialise <= 1'b0;
            hist_rd_req <= '0;
            hist_rd_index <= '0;
            oldest_symbol <= '0;
            used <= 16'hf000;
            status_symbols <= '0;
            status_reinits <= '0;
        end else begin
            capture_restart <= 1'b0;
            engine_init <= 1'b0;
            corr_start <= 1'b0;
            pass_start <= 1'b0;
            u_load <= 1'b0;
            filter_start <= 1'b0;
            hist_rd_req <= '0;

            if (push) begin
                status_symbols <= status_symbols + 32'd1;
            end

            if (boundary && want_stop) begin
                state <= IDLE;
                start_pending <= 1'b0;
                stop_pending <= 1'b0;
            end else if (boundary && want_start) begin
                state <= CAPTURE;
                settle <= 2'd3;
                capture_restart <= 1'b1;
                engine_init <= 1'b1;
                oldest_symbol <= '0;
                first_pending <= 1'b1;
                status_symbols <= '0;
                status_reinits <= '0;
                start_pending <= 1'b0;
                stop_pending <= 1'b0;
            end else begin
                if (cmd_stop) begin
                    stop_pending <= 1'b1;
                    start_pending <= 1'b0;
                end else if (cmd_start) begin
                    start_pending <= 1'b1;
                    stop_pending <= 1'b0;
                end

                case (state)
                    CAPTURE: begin
                        // Give the ingress time to clear its count after the restart
                        // before the count is trusted.
                        if (settle != 2'd0) begin
                            settle <= settle - 2'd1;
                        end else if (samples_written >= CORRELATION_SAMPLES) begin
                            corr_start <= 1'b1;
                            state <= CORRELATE;
                        end
                    end

                    CORRELATE: begin
                        if (corr_done) begin
                            state <= PICK;
                        end
                    end

                    PICK: begin
                        used <= {4'hf, pick_used};
                        last_sample <= {10'd0, picked_max};
                        symbol <= '0;
                        slice_count <= '0;
                        lfsr <= '1;
                        first_pass <= 1'b1;
                        step <= PRIME;
                        state <= LOOP;
                    end

                    LOOP: begin
                        case (step)
                            PRIME: begin
                                if (sample_ready) begin
                                    read_count <= '0;
                                    step <= READ;
                                end
                            end

                            READ: begin
                                hist_rd_req <= 4'hf;
                                hist_rd_index <= read_index;
                                read_count <= read_count + 2'd1;
                                if (read_count == 2'd2) begin
                                    return_count <= '0;
                                    step <= RETURN;
                                end
                            end

                            RETURN: begin
                                if (|hist_rd_valid) begin
                                    return_count <= return_count + 2'd1;
                                    if (return_count == 2'd2) begin
                                        step <= LOAD;
                                    end
                                end
                            end

                            LOAD: begin
                                u_load <= 1'b1;
                                symbol <= symbol + 16'd1;
                                last_sample <= last_sample + 16'd1;
                                oldest_symbol <= symbol + 16'd1;
                                step <= WAIT;
                            end

                            WAIT: begin
                                if (pass_begin) begin
                                    pass_start <= 1'b1;
                                    first_pass <= 1'b0;
                                    if (first_pass) begin
                                        filter_start <= 1'b1;
                                        filter_initialise <= 1'b1;
                                        step <= FILTER;
                                    end else begin
                                        step <= GAIN;
                                    end
                                end
                            end

                            GAIN: begin
                                if (k_valid) begin
                                    filter_start <= 1'b1;
                                    filter_initialise <= 1'b0;
                                    if (guard) begin
                                        status_reinits <= status_reinits + 32'd1;
                                    end
                                    step <= FILTER;
                                end
                            end

                            FILTER: begin
                                if (slice_valid) begin
                                    if (!tracking) begin
                                        slice_count <= slice_count + 6'd1;
                                        lfsr <= {lfsr[4:0], lfsr[4] ^ lfsr[5]};
                                    end
                                    if (push) begin
                                        first_pending <= 1'b0;
                                    end
                                    read_count <= '0;
                                    step <= READ;
                                end
                            end

                            default: begin
                                step <= PRIME;
                            end
                        endcase
                    end

                    default: begin
                    end
                endcase
            end
        end
    end

    assign capture_enable = (state != IDLE);
    assign training = !tracking;
    assign training_bit = lfsr[5];

    always_comb begin
        case (state)
            IDLE: status_state = 2'd0;
            LOOP: status_state = tracking ? 2'd2 : 2'd1;
            default: status_state = 2'd1;
        endcase
    end

    // Regressor
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                regressor[i] <= '0;
            end
        end else if (state == PICK) begin
            for (int i = 12; i < 16; i++) begin
                regressor[i] <= '0;
            end
        end else if (state == LOOP) begin
            if (step == RETURN) begin
                for (int b = 0; b < 4; b++) begin
                    if (hist_rd_valid[b]) begin
                        regressor[3*b + return_count] <= used[3*b + return_count] ? hist_rd_data[24*b +: 24] : 24'd0;
                    end
                end
            end
            if (step == FILTER && slice_valid) begin
                regressor[12] <= decision;
                regressor[13] <= regressor[12];
                regressor[14] <= regressor[13];
                regressor[15] <= regressor[14];
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            u_data[24*i +: 24] = regressor[i];
        end
    end

    // Active configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_pending <= 1'b0;
            modulation <= 1'b0;
            lambda <= 16'hfd71;
            lambda_inv <= 17'h10296;
            lambda_isqrt <= 17'h1014a;
            init_scale <= 12'h800;
            threshold <= 32'h0028_0000;
        end else if ((cfg_update || cfg_pending) && (state != LOOP || pass_begin)) begin
            cfg_pending <= 1'b0;
            modulation <= cfg_mod;
            lambda <= cfg_lambda;
            lambda_inv <= cfg_lambda_inv;
            lambda_isqrt <= cfg_lambda_isqrt;
            // Clamp the initial scale to 0x0FFF (15.996), the largest that the coarse
            // matrix range holds.
            init_scale <= (cfg_init_scale > 15'h0FFF) ? 12'hFFF : cfg_init_scale[11:0];
            threshold <= cfg_threshold;
        end else if (cfg_update) begin
            cfg_pending <= 1'b1;
        end
    end

    // Hold limit, two registered steps from the active LAMBDA. A pass first uses it at its
    // first write-back or at its end, many cycles after a new LAMBDA is taken.
    logic [7:0] lambda_square;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lambda_square <= 8'hFA;
            hold_limit <= 17'h1E748;
        end else begin
            lambda_square <= lambda_square_of(lambda);
            hold_limit <= hold_limit_of(lambda_square);
        end
    end

    // Decision queue
    // The head entry drives the dec_ ports. The pass rule keeps the queue at two
    // entries at most, so a push never meets a full queue.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_mode <= 1'b0;
            dec_first <= 1'b0;
            dec_bits <= '0;
            dec_soft <= '0;
            spare_valid <= 1'b0;
            spare_entry <= '0;
        end else begin
            if (pop) begin
                if (spare_valid) begin
                    {dec_mode, dec_first, dec_bits, dec_soft} <= spare_entry;
                end else if (push) begin
                    {dec_mode, dec_first, dec_bits, dec_soft} <= new_entry;
                end else begin
                    dec_valid <= 1'b0;
                end
                if (spare_valid) begin
                    spare_valid <= push;
                    spare_entry <= new_entry;
                end
            end else if (push) begin
                if (!dec_valid) begin
                    dec_valid <= 1'b1;
                    {dec_mode, dec_first, dec_bits, dec_soft} <= new_entry;
                end else begin
                    spare_valid <= 1'b1;
                    spare_entry <= new_entry;
                end
            end
        end
    end

endmodule
