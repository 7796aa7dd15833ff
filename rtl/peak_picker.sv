// Profile RAM port and top-three search.
// The picker watches the correlator's profile writes, which come in address order, and
// keeps for the current branch a sorted list of the three largest entries above the
// threshold. One comparator checks a new entry against the threshold and the three
// places of the list in turn. An entry must be strictly greater to move up, so an equal
// value at a longer delay never displaces an earlier one. Register reads get the RAM
// when no write is due.
module peak_picker (
    input  logic        clk,
    input  logic        rst_n,

    // control
    input  logic        corr_start,
    input  logic [31:0] threshold,
    output logic        corr_done,
    output logic [71:0] pick_delays,
    output logic [11:0] pick_used,

    // correlator writes
    input  logic        prof_write_valid,
    input  logic [7:0]  prof_write_address,
    input  logic [31:0] prof_write_data,

    // register reads
    input  logic        prof_rd_req,
    input  logic [7:0]  prof_rd_addr,
    output logic        prof_rd_valid,
    output logic [31:0] prof_rd_data,

    // RAM wrapper
    output logic        ram_enable,
    output logic        ram_write,
    output logic [7:0]  ram_address,
    output logic [31:0] ram_write_data,
    input  logic [31:0] ram_read_data
);

    logic        register_grant;
    logic        register_busy;
    logic        register_pending;

    logic [4:0]  phase;
    logic [1:0]  place_index;
    logic        qualifies;
    logic        insert;
    logic [1:0]  branch;
    logic [5:0]  entry_delay;
    logic [2:0][31:0] best;
    logic [31:0] place;
    logic        greater;
    logic [2:0]  above;
    logic [2:0]  branch_used;

    // port arbitration
    assign register_grant = prof_rd_req & ~register_busy & ~prof_write_valid;

    assign ram_enable = prof_write_valid | register_grant;
    assign ram_write = prof_write_valid;
    assign ram_address = prof_write_valid ? prof_write_address : prof_rd_addr;
    assign ram_write_data = prof_write_data;

    // register reads
    // The request stays high through the cycle of prof_rd_valid, so busy covers that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            register_busy <= 1'b0;
            register_pending <= 1'b0;
            prof_rd_valid <= 1'b0;
        end else begin
            register_pending <= register_grant;
            prof_rd_valid <= register_pending;
            if (register_grant) begin
                register_busy <= 1'b1;
            end else if (prof_rd_valid) begin
                register_busy <= 1'b0;
            end
        end
    end

    assign prof_rd_data = ram_read_data;

    // Comparisons in the four cycles after the write, first with the threshold and then
    // with the three places of the list. The correlator holds the entry and its address
    // on the write port for more than 20 cycles after each write.
    assign branch = prof_write_address[7:6];
    assign entry_delay = prof_write_address[5:0];
    assign branch_used = pick_used[3*branch +: 3];
    assign insert = phase[4] & qualifies;
    assign place_index = {phase[2] | phase[3], phase[1] | phase[3]};

    always_comb begin
        case (place_index)
            2'd0: place = threshold;
            2'd1: place = best[0];
            2'd2: place = best[1];
            default: place = best[2];
        endcase
    end

    assign greater = prof_write_data > place;

    // An unused place is below every entry that passed the threshold
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 5'd0;
            qualifies <= 1'b0;
            above <= 3'd0;
            corr_done <= 1'b0;
        end else begin
            phase <= corr_start ? 5'd0 : {phase[3:0], prof_write_valid};
            if (phase[0]) begin
                qualifies <= greater;
            end
            for (int m = 0; m < 3; m++) begin
                if (phase[m + 1]) begin
                    above[m] <= greater | ~branch_used[m];
                end
            end
            corr_done <= phase[4] & (prof_write_address == 8'hff);
        end
    end

    // sorted list of the current branch
    always_ff @(posedge clk) begin
        if (insert) begin
            if (above[0]) begin
                best[0] <= prof_write_data;
            end
            if (above[0]) begin
                best[1] <= best[0];
            end else if (above[1]) begin
                best[1] <= prof_write_data;
            end
            if (above[1]) begin
                best[2] <= best[1];
            end else if (above[2]) begin
                best[2] <= prof_write_data;
            end
        end
    end

    // picks of every branch
    for (genvar b = 0; b < 4; b++) begin : g_pick
        logic update;

        assign update = insert & (branch == 2'(b));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pick_delays[18*b +: 18] <= 18'd0;
                pick_used[3*b +: 3] <= 3'd0;
            end else if (corr_start) begin
                pick_delays[18*b +: 18] <= 18'd0;
                pick_used[3*b +: 3] <= 3'd0;
            end else if (update) begin
                if (above[0]) begin
                    pick_delays[18*b +: 6] <= entry_delay;
                    pick_used[3*b] <= 1'b1;
                    pick_delays[18*b + 6 +: 6] <= pick_delays[18*b +: 6];
                    pick_used[3*b + 1] <= pick_used[3*b];
                end else if (above[1]) begin
                    pick_delays[18*b + 6 +: 6] <= entry_delay;
                    pick_used[3*b + 1] <= 1'b1;
                end
                if (above[1]) begin
                    pick_delays[18*b + 12 +: 6] <= pick_delays[18*b + 6 +: 6];
                    pick_used[3*b + 2] <= pick_used[3*b + 1];
                end else if (above[2]) begin
                    pick_delays[18*b + 12 +: 6] <= entry_delay;
                    pick_used[3*b + 2] <= 1'b1;
                end
            end
        end
    end

endmodule
