// Register port and register file on clk_reg. Local registers are answered in the
// cycle after the request is sampled. Commands and reads of core state are sent
// through the crossing with a snapshot of the whole configuration and answered when
// the core replies. A configuration write, or a core reset seen through the crossing,
// marks the configuration for a transfer of its own.
module reg_file (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    output logic         send,
    output logic [115:0] send_data,
    input  logic         send_ready,
    input  logic         reply_valid,
    input  logic [31:0]  reply_data,
    input  logic         core_running
);

    localparam logic [7:0] ADDR_ID           = 8'h00;
    localparam logic [7:0] ADDR_CTRL         = 8'h01;
    localparam logic [7:0] ADDR_LAMBDA       = 8'h02;
    localparam logic [7:0] ADDR_LAMBDA_INV   = 8'h03;
    localparam logic [7:0] ADDR_LAMBDA_ISQRT = 8'h04;
    localparam logic [7:0] ADDR_INIT_SCALE   = 8'h05;
    localparam logic [7:0] ADDR_THRESHOLD    = 8'h06;
    localparam logic [7:0] ADDR_PROF_ADDR    = 8'h07;

    localparam logic [1:0] COMMAND_NONE  = 2'd0;
    localparam logic [1:0] COMMAND_START = 2'd1;
    localparam logic [1:0] COMMAND_STOP  = 2'd2;
    localparam logic [1:0] COMMAND_READ  = 2'd3;

    logic        ctrl_mod;
    logic [15:0] lambda;
    logic [16:0] lambda_inv;
    logic [16:0] lambda_isqrt;
    logic [14:0] init_scale;
    logic [31:0] threshold;
    logic [7:0]  prof_addr;

    logic        core_pending;
    logic        core_sent;
    logic [1:0]  core_command;
    logic [7:0]  core_address;
    logic        config_dirty;
    logic        core_running_last;

    logic        sample;
    logic        write;
    logic        command_write;
    logic        core_read;
    logic        core_access;
    logic        config_write;
    logic        core_reset_seen;
    logic        send_access;
    logic        send_config;
    logic [1:0]  send_command;
    logic [31:0] local_rdata;

    // Request decode
    assign sample = reg_req && !reg_ack && !core_pending;
    assign write = sample && reg_we;
    assign command_write = reg_addr == ADDR_CTRL && (reg_wdata[8] || reg_wdata[9]);

    always_comb begin
        core_read = 1'b0;
        if (reg_addr >= 8'h08 && reg_addr <= 8'h0C) begin
            core_read = 1'b1;
        end
        if (reg_addr[7:2] == 6'b000100) begin
            core_read = 1'b1;
        end
        if (reg_addr[7:4] == 4'b0010) begin
            core_read = 1'b1;
        end
    end

    assign core_access = reg_we ? command_write : core_read;

    assign config_write = write && reg_addr >= ADDR_CTRL && reg_addr <= ADDR_THRESHOLD;

    // Local registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_mod <= 1'b0;
            lambda <= 16'hFD71;
            lambda_inv <= 17'h10296;
            lambda_isqrt <= 17'h1014A;
            init_scale <= 15'h0800;
            threshold <= 32'h0028_0000;
            prof_addr <= 8'h00;
        end else if (write) begin
            case (reg_addr)
                ADDR_CTRL:         ctrl_mod <= reg_wdata[0];
                ADDR_LAMBDA:       lambda <= reg_wdata[15:0];
                ADDR_LAMBDA_INV:   lambda_inv <= reg_wdata[16:0];
                ADDR_LAMBDA_ISQRT: lambda_isqrt <= reg_wdata[16:0];
                ADDR_INIT_SCALE:   init_scale <= reg_wdata[14:0];
                ADDR_THRESHOLD:    threshold <= reg_wdata;
                ADDR_PROF_ADDR:    prof_addr <= reg_wdata[7:0];
                default:           ;
            endcase
        end
    end

    always_comb begin
        case (reg_addr)
            ADDR_ID:           local_rdata = 32'h4844_4645;
            ADDR_CTRL:         local_rdata = {31'd0, ctrl_mod};
            ADDR_LAMBDA:       local_rdata = {16'd0, lambda};
            ADDR_LAMBDA_INV:   local_rdata = {15'd0, lambda_inv};
            ADDR_LAMBDA_ISQRT: local_rdata = {15'd0, lambda_isqrt};
            ADDR_INIT_SCALE:   local_rdata = {17'd0, init_scale};
            ADDR_THRESHOLD:    local_rdata = threshold;
            ADDR_PROF_ADDR:    local_rdata = {24'd0, prof_addr};
            default:           local_rdata = 32'd0;
        endcase
    end

    // Transfers to the core
    // A pending access takes priority over a configuration transfer because it carries
    // the same snapshot.
    assign core_reset_seen = core_running_last && !core_running;
    assign send_access = core_pending && !core_sent;
    assign send_config = config_dirty && !core_pending;
    assign send = send_ready && (send_access || send_config);
    assign send_command = send_access ? core_command : COMMAND_NONE;

    assign send_data = {
        send_command,
        core_address,
        prof_addr,
        threshold,
        init_scale,
        lambda_isqrt,
        lambda_inv,
        lambda,
        ctrl_mod
    };

    // Only a fall of core_running while we are out of reset counts as a core reset.
    // After our own reset the copy rises from its reset value, and the core keeps the
    // configuration it has.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_dirty <= 1'b0;
            core_running_last <= 1'b0;
        end else begin
            core_running_last <= core_running;
            if (config_write || core_reset_seen) begin
                config_dirty <= 1'b1;
            end else if (send) begin
                config_dirty <= 1'b0;
            end
        end
    end

    // Port sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            core_pending <= 1'b0;
            core_sent <= 1'b0;
            core_command <= COMMAND_NONE;
            core_address <= 8'h00;
        end else begin
            reg_ack <= 1'b0;

            if (sample && core_access) begin
                core_pending <= 1'b1;
                core_address <= reg_addr;
                if (!reg_we) begin
                    core_command <= COMMAND_READ;
                end else if (reg_wdata[9]) begin
                    core_command <= COMMAND_STOP;
                end else begin
                    core_command <= COMMAND_START;
                end
            end else if (sample) begin
                reg_ack <= 1'b1;
                reg_rdata <= reg_we ? 32'd0 : local_rdata;
            end

            if (send && send_access) begin
                core_sent <= 1'b1;
            end

            if (reply_valid && core_sent) begin
                reg_ack <= 1'b1;
                reg_rdata <= reply_data;
                core_pending <= 1'b0;
                core_sent <= 1'b0;
            end
        end
    end

endmodule
