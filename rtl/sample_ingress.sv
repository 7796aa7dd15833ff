// Sample stream input: pairs samples into history words and applies the flow-control rule.
// Even samples wait in one port register and odd samples land in the other, after which
// the pair is written to all four banks at once when no bank is being read. smp_ready
// comes from a flop and is low while a pair waits for the banks or while sample s would
// break s < N + 510.
module sample_ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // sample stream
    input  logic         smp_valid,
    output logic         smp_ready,
    input  logic [95:0]  smp_data,

    // sequencer
    input  logic         capture_enable,
    input  logic         capture_restart,
    input  logic [15:0]  oldest_symbol,
    output logic [15:0]  samples_written,

    // history banks
    input  logic [3:0]   bank_busy,
    output logic         write_enable,
    output logic [7:0]   write_address,
    output logic [191:0] write_data
);

    localparam logic signed [15:0] WINDOW = 16'sd510;

    logic [15:0] sample_index;
    logic        counted;
    logic        odd_next;
    logic        pair_waiting;
    logic        pair_written;
    logic [95:0] even_samples;
    logic [95:0] odd_samples;
    logic        even_clk;
    logic        odd_clk;
    logic        transfer;
    logic        take_even;
    logic        take_odd;
    logic [15:0] lead;
    logic        room_now;
    logic        room_next;
    logic        ready_next;

    assign transfer = smp_valid & smp_ready;
    assign take_even = transfer & ~odd_next;
    assign take_odd = transfer & odd_next;
    assign write_enable = pair_waiting & ~|bank_busy;

    // Flow control. A word taken in the last cycle is counted into sample_index one cycle
    // late, so that smp_valid only reaches a few gates before the flops.
    assign lead = sample_index - oldest_symbol;
    assign room_now = $signed(lead) < (counted ? WINDOW : WINDOW - 16'sd1);
    assign room_next = $signed(lead) < (counted ? WINDOW - 16'sd1 : WINDOW - 16'sd2);

    always_comb begin
        if (capture_restart) begin
            ready_next = capture_enable;
        end else if (transfer) begin
            ready_next = capture_enable & take_even & room_next;
        end else begin
            ready_next = capture_enable & ~(pair_waiting & ~write_enable) & room_now;
        end
    end

    // A word taken in the cycle of a restart is sample 0 of the new training
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_ready <= 1'b0;
            sample_index <= 16'd0;
            counted <= 1'b1;
            odd_next <= 1'b0;
            pair_waiting <= 1'b0;
            pair_written <= 1'b0;
            write_address <= 8'd0;
            samples_written <= 16'd0;
        end else begin
            smp_ready <= ready_next;
            counted <= ~transfer;
            // The count follows the write by a cycle, which keeps the bank requests off the
            // counter's carry chain.
            pair_written <= write_enable & ~capture_restart;
            if (capture_restart) begin
                sample_index <= 16'd0;
                odd_next <= transfer;
                pair_waiting <= 1'b0;
                samples_written <= 16'd0;
            end else begin
                if (!counted) begin
                    sample_index <= sample_index + 16'd1;
                end
                odd_next <= odd_next ^ transfer;
                // An odd sample shares its word with sample_index, counted or not
                if (take_odd) begin
                    pair_waiting <= 1'b1;
                    write_address <= sample_index[8:1];
                end else if (write_enable) begin
                    pair_waiting <= 1'b0;
                end
                if (pair_written) begin
                    samples_written <= samples_written + 16'd2;
                end
            end
        end
    end

    // Port registers. Each has its own clock gate in place of 96 enable multiplexers, so
    // smp_data goes straight into the flops.
    clock_gate u_even_gate (
        .clk         (clk),
        .enable      (capture_restart ? transfer : take_even),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (take_odd & ~capture_restart),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
    );

    always_ff @(posedge even_clk) begin
        even_samples <= smp_data;
    end

    always_ff @(posedge odd_clk) begin
        odd_samples <= smp_data;
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        assign write_data[48*b +: 48] = {odd_samples[24*b +: 24], even_samples[24*b +: 24]};
    end

endmodule
