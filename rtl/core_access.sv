// Core side of the register port. Every request from the crossing updates the
// configuration towards the sequencer, then either issues a command or reads core
// state, and the answer goes back through the crossing. Taps and profile words are
// read through their own ports and take a few cycles longer than the status inputs.
module core_access (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         request_valid,
    input  logic [115:0] request_data,
    output logic         respond,
    output logic [31:0]  response_data,

    output logic         cfg_update,
    output logic         cfg_mod,
    output logic [15:0]  cfg_lambda,
    output logic [16:0]  cfg_lambda_inv,
    output logic [16:0]  cfg_lambda_isqrt,
    output logic [14:0]  cfg_init_scale,
    output logic [31:0]  cfg_threshold,
    output logic         cmd_start,
    output logic         cmd_stop,

    input  logic [1:0]   status_state,
    input  logic [31:0]  status_symbols,
    input  logic [31:0]  status_reinits,
    input  logic [15:0]  held,

    output logic [3:0]   tap_rd_index,
    input  logic [35:0]  tap_rd_data,

    output logic         prof_rd_req,
    output logic [7:0]   prof_rd_addr,
    input  logic         prof_rd_valid,
    input  logic [31:0]  prof_rd_data,

    input  logic [71:0]  pick_delays,
    input  logic [11:0]  pick_used
);

    localparam logic [1:0] COMMAND_START = 2'd1;
    localparam logic [1:0] COMMAND_STOP  = 2'd2;
    localparam logic [1:0] COMMAND_READ  = 2'd3;

    logic [1:0]  command;
    logic [7:0]  address;
    logic [7:0]  profile_address;

    logic        read;
    logic        tap_read;
    logic        profile_read;
    logic [2:0]  tap_wait;
    logic [23:0] branch_delays;
    logic [31:0] status_rdata;

    // Request fields
    assign {
        command,
        address,
        profile_address,
        cfg_threshold,
        cfg_init_scale,
        cfg_lambda_isqrt,
        cfg_lambda_inv,
        cfg_lambda,
        cfg_mod
    } = request_data;

    // Only the listed core addresses are sent here, so bits 5 to 0 tell them apart
    assign read = request_valid && command == COMMAND_READ;
    assign tap_read = read && address[5];
    assign profile_read = read && address[5:0] == 6'h0C;

    // Status and picks
    always_comb begin
        branch_delays = 24'd0;
        for (int m = 0; m < 3; m++) begin
            branch_delays[8*m +: 6] = pick_delays[6*(3*int'(address[1:0]) + m) +: 6];
            branch_delays[8*m + 7] = pick_used[3*int'(address[1:0]) + m];
        end
    end

    always_comb begin
        case (address[5:0])
            6'h08:   status_rdata = {30'd0, status_state};
            6'h09:   status_rdata = status_symbols;
            6'h0A:   status_rdata = status_reinits;
            6'h0B:   status_rdata = {16'd0, held};
            default: status_rdata = {8'd0, branch_delays};
        endcase
    end

    // Commands and reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_update <= 1'b0;
            cmd_start <= 1'b0;
            cmd_stop <= 1'b0;
            tap_wait <= 3'd0;
            tap_rd_index <= 4'd0;
            prof_rd_req <= 1'b0;
            prof_rd_addr <= 8'h00;
        end else begin
            cfg_update <= request_valid;
            cmd_start <= request_valid && command == COMMAND_START;
            cmd_stop <= request_valid && command == COMMAND_STOP;
            tap_wait <= {tap_wait[1:0], tap_read};

            if (tap_read) begin
                tap_rd_index <= address[3:0];
            end

            if (profile_read) begin
                prof_rd_req <= 1'b1;
                prof_rd_addr <= profile_address;
            end else if (prof_rd_valid) begin
                prof_rd_req <= 1'b0;
            end
        end
    end

    // Answer, captured by the crossing's held register
    always_comb begin
        respond = 1'b0;
        response_data = 32'd0;
        if (request_valid && !read) begin
            respond = 1'b1;
        end
        if (read && !tap_read && !profile_read) begin
            respond = 1'b1;
            response_data = status_rdata;
        end
        if (tap_wait[2]) begin
            respond = 1'b1;
            response_data = {tap_rd_data[35:20], tap_rd_data[17:2]};
        end
        if (prof_rd_req && prof_rd_valid) begin
            respond = 1'b1;
            response_data = prof_rd_data;
        end
    end

endmodule
