// Lane 0 of haarlem_dfe at two lanes and its matrix RAM, connected as in the top, once
// with rls_lane and once with the mutant's copy of it

`define LANE_UNIT_PORTS \
    input  logic         clk, \
    input  logic         rst_n, \
    input  logic         scan_en, \
    input  logic         lane_enable, \
    input  logic         pass_go, \
    input  logic         pass_reinit, \
    input  logic         k_ready, \
    input  logic [15:0]  scale_held, \
    input  logic [447:0] u_scaled, \
    input  logic [511:0] k_data, \
    input  logic [511:0] pi_data, \
    input  logic [3:0]   v_index, \
    output logic [67:0]  v_partial, \
    output logic         v_done, \
    output logic         pass_done, \
    output logic [15:0]  held_flags, \
    input  logic [15:0]  used, \
    input  logic [16:0]  cfg_lambda_inv, \
    input  logic [16:0]  cfg_lambda_isqrt, \
    input  logic [11:0]  cfg_init_scale

`define LANE_UNIT_RAM \
    logic        mat_read_enable; \
    logic [7:0]  mat_read_address; \
    logic [31:0] mat_read_data; \
    logic        mat_write_enable; \
    logic [7:0]  mat_write_address; \
    logic [31:0] mat_write_data; \
    sram_2p_256x32 u_mat ( \
        .clk           (clk), \
        .read_enable   (mat_read_enable), \
        .read_address  (mat_read_address), \
        .read_data     (mat_read_data), \
        .write_enable  (mat_write_enable), \
        .write_address (mat_write_address), \
        .write_data    (mat_write_data) \
    );

module lane_unit (`LANE_UNIT_PORTS);
    `LANE_UNIT_RAM
    rls_lane #(.RLS_LANES(2), .LANE(0)) u_lane (.*);
endmodule

module lane_unit_mutant (`LANE_UNIT_PORTS);
    `LANE_UNIT_RAM
    rls_lane_mutant #(.RLS_LANES(2), .LANE(0)) u_lane (.*);
endmodule
