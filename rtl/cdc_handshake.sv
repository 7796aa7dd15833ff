// Carries one request with held data from clk_reg to clk_core and one response back,
// as a four-phase handshake whose request and acknowledge each pass a sync_2ff. Each
// side also sees the other domain's reset through a sync_2ff and leaves the handshake
// alone while that copy is low, so no transfer completes against a domain in reset.
// The held data registers have no reset, and reply_data is valid only with reply_valid.
module cdc_handshake #(
    parameter int REQUEST_WIDTH  = 116,
    parameter int RESPONSE_WIDTH = 32
) (
    input  logic                      clk_reg,
    input  logic                      rst_reg_n,
    input  logic                      send,
    input  logic [REQUEST_WIDTH-1:0]  send_data,
    output logic                      send_ready,
    output logic                      reply_valid,
    output logic [RESPONSE_WIDTH-1:0] reply_data,
    output logic                      core_running,

    input  logic                      clk_core,
    input  logic                      rst_core_n,
    output logic                      request_valid,
    output logic [REQUEST_WIDTH-1:0]  request_data,
    input  logic                      respond,
    input  logic [RESPONSE_WIDTH-1:0] response_data,

    input  logic                      scan_en
);

    logic                      request;
    logic [REQUEST_WIDTH-1:0]  request_held;
    logic                      acknowledge_seen;

    logic                      request_seen;
    logic                      register_running;
    logic                      acknowledge;
    logic                      busy;
    logic                      dropped;
    logic [RESPONSE_WIDTH-1:0] response_held;

    logic                      request_capture;
    logic                      response_capture;
    logic                      core_idle;
    logic                      send_clk;
    logic                      request_clk;
    logic                      response_clk;

    // Synchronizers into clk_reg
    sync_2ff #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
        .clk      (clk_reg),
        .rst_n    (rst_reg_n),
        .async_in (acknowledge),
        .sync_out (acknowledge_seen)
    );

    // Reads as "core in reset" until the copy has passed both stages after our own reset
    sync_2ff #(.RESET_VALUE(1'b0)) u_core_reset_sync (
        .clk      (clk_reg),
        .rst_n    (rst_reg_n),
        .async_in (rst_core_n),
        .sync_out (core_running)
    );

    // Register side
    assign send_ready = !request && !acknowledge_seen && core_running;
    assign reply_valid = request && acknowledge_seen && core_running;
    assign reply_data = response_held;

    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            request <= 1'b0;
        end else if (send) begin
            request <= 1'b1;
        end else if (reply_valid) begin
            request <= 1'b0;
        end
    end

    clock_gate u_send_gate (
        .clk         (clk_reg),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (send_clk)
    );

    always_ff @(posedge send_clk) begin
        request_held <= send_data;
    end

    // Synchronizers into clk_core
    sync_2ff #(.RESET_VALUE(1'b0)) u_request_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .async_in (request),
        .sync_out (request_seen)
    );

    sync_2ff #(.RESET_VALUE(1'b0)) u_register_reset_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .async_in (rst_reg_n),
        .sync_out (register_running)
    );

    // Core side
    assign core_idle = !busy && !acknowledge;
    assign request_capture = core_idle && request_seen && register_running;
    assign response_capture = busy && respond;

    // A request whose register side went into reset while the core served it is
    // finished without an acknowledge. The core side then waits in idle until the
    // register side is out of reset, by which time its request has been seen low.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            request_valid <= 1'b0;
            busy <= 1'b0;
            dropped <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            request_valid <= request_capture;

            if (request_capture) begin
                busy <= 1'b1;
                dropped <= 1'b0;
            end else if (response_capture) begin
                busy <= 1'b0;
            end else if (busy && !register_running) begin
                dropped <= 1'b1;
            end

            if (response_capture && !dropped && register_running) begin
                acknowledge <= 1'b1;
            end else if (!request_seen || !register_running) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Held data registers on gated clocks
    clock_gate u_request_gate (
        .clk         (clk_core),
        .enable      (request_capture),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_data <= request_held;
    end

    clock_gate u_response_gate (
        .clk         (clk_core),
        .enable      (response_capture),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_held <= response_data;
    end

endmodule
