// Haarlem-DFE: sparse-tap decision-feedback equalizer with an RLS tap update for four
// diversity branches. The front end captures and correlates a training burst, the symbol
// sequencer runs the filter, slicer and RLS engine once a symbol, and the register file on
// clk_reg reaches the core through one request/acknowledge crossing.
module haarlem_dfe #(
    parameter int RLS_LANES = 2
) (
    input  logic        clk_core,
    input  logic        clk_reg,
    input  logic        rst_core_n,
    input  logic        rst_reg_n,

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [95:0] smp_data,

    output logic        dec_valid,
    input  logic        dec_ready,
    output logic [3:0]  dec_bits,
    output logic [31:0] dec_soft,
    output logic        dec_mode,
    output logic        dec_first,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [16:0] scan_in,
    output logic [16:0] scan_out
);

    // Chains are stitched in the layout, which drives these ports
    assign scan_out = 17'd0;

    // Resets
    logic core_rst_n;
    logic reg_rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_reg_reset (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .scan_mode (scan_mode),
        .rst_out_n (reg_rst_n)
    );

    // Register file and crossing
    logic         send;
    logic [115:0] send_data;
    logic         send_ready;
    logic         reply_valid;
    logic [31:0]  reply_data;
    logic         core_running;
    logic         request_valid;
    logic [115:0] request_data;
    logic         respond;
    logic [31:0]  response_data;

    reg_file u_reg_file (
        .clk          (clk_reg),
        .rst_n        (reg_rst_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .send         (send),
        .send_data    (send_data),
        .send_ready   (send_ready),
        .reply_valid  (reply_valid),
        .reply_data   (reply_data),
        .core_running (core_running)
    );

    cdc_handshake #(
        .REQUEST_WIDTH  (116),
        .RESPONSE_WIDTH (32)
    ) u_cdc (
        .clk_reg       (clk_reg),
        .rst_reg_n     (reg_rst_n),
        .send          (send),
        .send_data     (send_data),
        .send_ready    (send_ready),
        .reply_valid   (reply_valid),
        .reply_data    (reply_data),
        .core_running  (core_running),
        .clk_core      (clk_core),
        .rst_core_n    (core_rst_n),
        .request_valid (request_valid),
        .request_data  (request_data),
        .respond       (respond),
        .response_data (response_data),
        .scan_en       (scan_en)
    );

    // Core side of register accesses
    logic         cfg_update;
    logic         cfg_mod;
    logic [15:0]  cfg_lambda;
    logic [16:0]  cfg_lambda_inv;
    logic [16:0]  cfg_lambda_isqrt;
    logic [14:0]  cfg_init_scale;
    logic [31:0]  cfg_threshold;
    logic         cmd_start;
    logic         cmd_stop;
    logic [1:0]   status_state;
    logic [31:0]  status_symbols;
    logic [31:0]  status_reinits;
    logic [15:0]  held;
    logic [3:0]   tap_rd_index;
    logic [35:0]  tap_rd_data;
    logic         prof_rd_req;
    logic [7:0]   prof_rd_addr;
    logic         prof_rd_valid;
    logic [31:0]  prof_rd_data;
    logic [71:0]  pick_delays;
    logic [11:0]  pick_used;

    core_access u_core_access (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .request_valid    (request_valid),
        .request_data     (request_data),
        .respond          (respond),
        .response_data    (response_data),
        .cfg_update       (cfg_update),
        .cfg_mod          (cfg_mod),
        .cfg_lambda       (cfg_lambda),
        .cfg_lambda_inv   (cfg_lambda_inv),
        .cfg_lambda_isqrt (cfg_lambda_isqrt),
        .cfg_init_scale   (cfg_init_scale),
        .cfg_threshold    (cfg_threshold),
        .cmd_start        (cmd_start),
        .cmd_stop         (cmd_stop),
        .status_state     (status_state),
        .status_symbols   (status_symbols),
        .status_reinits   (status_reinits),
        .held             (held),
        .tap_rd_index     (tap_rd_index),
        .tap_rd_data      (tap_rd_data),
        .prof_rd_req      (prof_rd_req),
        .prof_rd_addr     (prof_rd_addr),
        .prof_rd_valid    (prof_rd_valid),
        .prof_rd_data     (prof_rd_data),
        .pick_delays      (pick_delays),
        .pick_used        (pick_used)
    );

    // Sample ingress
    logic         capture_enable;
    logic         capture_restart;
    logic [15:0]  oldest_symbol;
    logic [15:0]  samples_written;
    logic [3:0]   bank_busy;
    logic         write_enable;
    logic [7:0]   write_address;
    logic [191:0] write_data;

    sample_ingress u_ingress (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .smp_valid       (smp_valid),
        .smp_ready       (smp_ready),
        .smp_data        (smp_data),
        .capture_enable  (capture_enable),
        .capture_restart (capture_restart),
        .oldest_symbol   (oldest_symbol),
        .samples_written (samples_written),
        .bank_busy       (bank_busy),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_data      (write_data)
    );

    // History banks
    logic [3:0]   hist_rd_req;
    logic [35:0]  hist_rd_index;
    logic [3:0]   hist_rd_valid;
    logic [95:0]  hist_rd_data;
    logic [3:0]   corr_rd_req;
    logic [7:0]   corr_rd_addr;
    logic [191:0] corr_rd_data;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic        ram_enable;
        logic        ram_write;
        logic [7:0]  ram_address;
        logic [47:0] ram_write_data;
        logic [47:0] ram_read_data;

        history_bank u_bank (
            .clk            (clk_core),
            .rst_n          (core_rst_n),
            .hist_rd_req    (hist_rd_req[bank]),
            .hist_rd_index  (hist_rd_index[9*bank +: 9]),
            .hist_rd_valid  (hist_rd_valid[bank]),
            .hist_rd_data   (hist_rd_data[24*bank +: 24]),
            .corr_rd_req    (corr_rd_req[bank]),
            .corr_rd_addr   (corr_rd_addr),
            .corr_rd_data   (corr_rd_data[48*bank +: 48]),
            .write_enable   (write_enable),
            .write_address  (write_address),
            .write_data     (write_data[48*bank +: 48]),
            .bank_busy      (bank_busy[bank]),
            .ram_enable     (ram_enable),
            .ram_write      (ram_write),
            .ram_address    (ram_address),
            .ram_write_data (ram_write_data),
            .ram_read_data  (ram_read_data)
        );

        sram_1p_256x48 u_hist (
            .clk        (clk_core),
            .enable     (ram_enable),
            .write      (ram_write),
            .address    (ram_address),
            .write_data (ram_write_data),
            .read_data  (ram_read_data)
        );
    end

    // Correlator, peak picker and profile
    logic        corr_start;
    logic        corr_done;
    logic        prof_write_valid;
    logic [7:0]  prof_write_address;
    logic [31:0] prof_write_data;
    logic [31:0] threshold;
    logic        prof_ram_enable;
    logic        prof_ram_write;
    logic [7:0]  prof_ram_address;
    logic [31:0] prof_ram_write_data;
    logic [31:0] prof_ram_read_data;

    correlator u_correlator (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .corr_start         (corr_start),
        .capture_restart    (capture_restart),
        .corr_rd_req        (corr_rd_req),
        .corr_rd_addr       (corr_rd_addr),
        .corr_rd_data       (corr_rd_data),
        .prof_write_valid   (prof_write_valid),
        .prof_write_address (prof_write_address),
        .prof_write_data    (prof_write_data)
    );

    peak_picker u_picker (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .corr_start         (corr_start),
        .threshold          (threshold),
        .corr_done          (corr_done),
        .pick_delays        (pick_delays),
        .pick_used          (pick_used),
        .prof_write_valid   (prof_write_valid),
        .prof_write_address (prof_write_address),
        .prof_write_data    (prof_write_data),
        .prof_rd_req        (prof_rd_req),
        .prof_rd_addr       (prof_rd_addr),
        .prof_rd_valid      (prof_rd_valid),
        .prof_rd_data       (prof_rd_data),
        .ram_enable         (prof_ram_enable),
        .ram_write          (prof_ram_write),
        .ram_address        (prof_ram_address),
        .ram_write_data     (prof_ram_write_data),
        .ram_read_data      (prof_ram_read_data)
    );

    sram_1p_256x32 u_prof (
        .clk        (clk_core),
        .enable     (prof_ram_enable),
        .write      (prof_ram_write),
        .address    (prof_ram_address),
        .write_data (prof_ram_write_data),
        .read_data  (prof_ram_read_data)
    );

    // Symbol sequencer
    logic         modulation;
    logic [15:0]  lambda;
    logic [16:0]  lambda_inv;
    logic [16:0]  lambda_isqrt;
    logic [11:0]  init_scale;
    logic [16:0]  hold_limit;
    logic [15:0]  used;
    logic         u_load;
    logic [383:0] u_data;
    logic         engine_init;
    logic         pass_start;
    logic         engine_ready;
    logic         k_valid;
    logic [511:0] k_data;
    logic         guard;
    logic         filter_start;
    logic         filter_initialise;
    logic         training;
    logic         training_bit;
    logic         slice_valid;
    logic [23:0]  decision;
    logic [31:0]  slice_error;
    logic [3:0]   slice_bits;
    logic [31:0]  slice_soft;
    logic         y_valid;
    logic [31:0]  y;

    symbol_sequencer u_sequencer (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .cfg_update        (cfg_update),
        .cfg_mod           (cfg_mod),
        .cfg_lambda        (cfg_lambda),
        .cfg_lambda_inv    (cfg_lambda_inv),
        .cfg_lambda_isqrt  (cfg_lambda_isqrt),
        .cfg_init_scale    (cfg_init_scale),
        .cfg_threshold     (cfg_threshold),
        .cmd_start         (cmd_start),
        .cmd_stop          (cmd_stop),
        .modulation        (modulation),
        .lambda            (lambda),
        .lambda_inv        (lambda_inv),
        .lambda_isqrt      (lambda_isqrt),
        .init_scale        (init_scale),
        .hold_limit        (hold_limit),
        .threshold         (threshold),
        .status_state      (status_state),
        .status_symbols    (status_symbols),
        .status_reinits    (status_reinits),
        .capture_enable    (capture_enable),
        .capture_restart   (capture_restart),
        .oldest_symbol     (oldest_symbol),
        .corr_start        (corr_start),
        .samples_written   (samples_written),
        .corr_done         (corr_done),
        .pick_delays       (pick_delays),
        .pick_used         (pick_used),
        .hist_rd_req       (hist_rd_req),
        .hist_rd_index     (hist_rd_index),
        .hist_rd_valid     (hist_rd_valid),
        .hist_rd_data      (hist_rd_data),
        .used              (used),
        .u_load            (u_load),
        .u_data            (u_data),
        .engine_init       (engine_init),
        .pass_start        (pass_start),
        .engine_ready      (engine_ready),
        .k_valid           (k_valid),
        .guard             (guard),
        .filter_start      (filter_start),
        .filter_initialise (filter_initialise),
        .training          (training),
        .training_bit      (training_bit),
        .slice_valid       (slice_valid),
        .decision          (decision),
        .slice_bits        (slice_bits),
        .slice_soft        (slice_soft),
        .dec_valid         (dec_valid),
        .dec_ready         (dec_ready),
        .dec_bits          (dec_bits),
        .dec_soft          (dec_soft),
        .dec_mode          (dec_mode),
        .dec_first         (dec_first)
    );

    // Feedforward and feedback filter, slicer
    ff_fb_filter u_filter (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (filter_start),
        .initialise   (filter_initialise),
        .k_data       (k_data),
        .error        (slice_error),
        .u_data       (u_data),
        .y_valid      (y_valid),
        .y            (y),
        .tap_rd_index (tap_rd_index),
        .tap_rd_data  (tap_rd_data)
    );

    slicer u_slicer (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .y_valid      (y_valid),
        .y            (y),
        .modulation   (modulation),
        .training     (training),
        .training_bit (training_bit),
        .slice_valid  (slice_valid),
        .decision     (decision),
        .error        (slice_error),
        .slice_bits   (slice_bits),
        .slice_soft   (slice_soft)
    );

    // RLS engine
    logic                       lane_enable;
    logic                       pass_go;
    logic                       pass_reinit;
    logic                       k_ready;
    logic [15:0]                scale_held;
    logic [447:0]               u_scaled;
    logic [511:0]               pi_data;
    logic [3:0]                 v_index;
    logic [68*RLS_LANES-1:0]    lane_v_partial;
    logic [RLS_LANES-1:0]       lane_v_done;
    logic [RLS_LANES-1:0]       lane_pass_done;
    logic [16*RLS_LANES-1:0]    lane_held_flags;

    rls_gain #(
        .RLS_LANES (RLS_LANES)
    ) u_gain (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .cfg_lambda       (lambda),
        .cfg_lambda_isqrt (lambda_isqrt),
        .cfg_init_scale   (init_scale),
        .hold_limit       (hold_limit),
        .used             (used),
        .u_load           (u_load),
        .u_data           (u_data),
        .engine_init      (engine_init),
        .pass_start       (pass_start),
        .engine_ready     (engine_ready),
        .k_valid          (k_valid),
        .k_data           (k_data),
        .guard            (guard),
        .held             (held),
        .lane_enable      (lane_enable),
        .pass_go          (pass_go),
        .pass_reinit      (pass_reinit),
        .k_ready          (k_ready),
        .scale_held       (scale_held),
        .u_scaled         (u_scaled),
        .pi_data          (pi_data),
        .v_index          (v_index),
        .lane_v_partial   (lane_v_partial),
        .lane_v_done      (lane_v_done),
        .lane_pass_done   (lane_pass_done),
        .lane_held_flags  (lane_held_flags)
    );

    for (genvar lane = 0; lane < RLS_LANES; lane++) begin : g_lane
        logic        mat_read_enable;
        logic [7:0]  mat_read_address;
        logic [31:0] mat_read_data;
        logic        mat_write_enable;
        logic [7:0]  mat_write_address;
        logic [31:0] mat_write_data;

        rls_lane #(
            .RLS_LANES (RLS_LANES),
            .LANE      (lane)
        ) u_lane (
            .clk               (clk_core),
            .rst_n             (core_rst_n),
            .scan_en           (scan_en),
            .lane_enable       (lane_enable),
            .pass_go           (pass_go),
            .pass_reinit       (pass_reinit),
            .k_ready           (k_ready),
            .scale_held        (scale_held),
            .u_scaled          (u_scaled),
            .k_data            (k_data),
            .pi_data           (pi_data),
            .v_index           (v_index),
            .v_partial         (lane_v_partial[68*lane +: 68]),
            .v_done            (lane_v_done[lane]),
            .pass_done         (lane_pass_done[lane]),
            .held_flags        (lane_held_flags[16*lane +: 16]),
            .used              (used),
            .cfg_lambda_inv    (lambda_inv),
            .cfg_lambda_isqrt  (lambda_isqrt),
            .cfg_init_scale    (init_scale),
            .hold_limit        (hold_limit),
            .mat_read_enable   (mat_read_enable),
            .mat_read_address  (mat_read_address),
            .mat_read_data     (mat_read_data),
            .mat_write_enable  (mat_write_enable),
            .mat_write_address (mat_write_address),
            .mat_write_data    (mat_write_data)
        );

        sram_2p_256x32 u_mat (
            .clk           (clk_core),
            .read_enable   (mat_read_enable),
            .read_address  (mat_read_address),
            .read_data     (mat_read_data),
            .write_enable  (mat_write_enable),
            .write_address (mat_write_address),
            .write_data    (mat_write_data)
        );
    end

endmodule
