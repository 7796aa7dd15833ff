// Port arbitration of one history bank: a reader has the RAM before the ingress write
module history_bank (
    input  logic        clk,
    input  logic        rst_n,

    // sequencer reads, one sample
    input  logic        hist_rd_req,
    input  logic [8:0]  hist_rd_index,
    output logic        hist_rd_valid,
    output logic [23:0] hist_rd_data,

    // correlator reads, one word
    input  logic        corr_rd_req,
    input  logic [7:0]  corr_rd_addr,
    output logic [47:0] corr_rd_data,

    // ingress writes
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [47:0] write_data,
    output logic        bank_busy,

    // RAM wrapper
    output logic        ram_enable,
    output logic        ram_write,
    output logic [7:0]  ram_address,
    output logic [47:0] ram_write_data,
    input  logic [47:0] ram_read_data
);

    logic       sequencer_read;
    logic [1:0] read_pending;
    logic [1:0] read_half;

    // arbitration
    assign sequencer_read = hist_rd_req & ~corr_rd_req;
    assign bank_busy = hist_rd_req | corr_rd_req;

    assign ram_enable = bank_busy | write_enable;
    assign ram_write = write_enable & ~bank_busy;
    assign ram_write_data = write_data;

    always_comb begin
        if (corr_rd_req) begin
            ram_address = corr_rd_addr;
        end else if (hist_rd_req) begin
            ram_address = hist_rd_index[8:1];
        end else begin
            ram_address = write_address;
        end
    end

    // sequencer read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 2'b00;
            read_half <= 2'b00;
            hist_rd_valid <= 1'b0;
        end else begin
            read_pending <= {read_pending[0], sequencer_read};
            read_half <= {read_half[0], hist_rd_index[0]};
            hist_rd_valid <= read_pending[1];
        end
    end

    // only valid in the cycle of hist_rd_valid
    always_ff @(posedge clk) begin
        hist_rd_data <= read_half[1] ? ram_read_data[47:24] : ram_read_data[23:0];
    end

    assign corr_rd_data = ram_read_data;

endmodule
