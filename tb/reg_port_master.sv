// Register port master for the haarlem_dfe testbench
`timescale 1ns / 1ps

module reg_port_master (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int unsigned failures = 0;
  int unsigned max_wait = 200;
  int unsigned latency = 0;
  bit          aborted = 0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
  end

  // The master belongs to the register domain, so its reset drops the request at once.
  always @(negedge rst_reg_n) begin
    reg_req = 1'b0;
    aborted = 1'b1;
  end

  // One access. Inputs change on the falling edge and reg_ack is looked at there too, so
  // the block's rising-edge sampling never races the bench. done stays 0 when the register
  // reset cut the access off. With keep set, the caller must present the next access at
  // once, which puts it in the cycle after the acknowledge.
  task automatic access(input logic we, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit done, input bit keep = 1'b0);
    int unsigned waited;

    waited = 0;
    done = 1'b0;
    rdata = 32'h0;
    @(negedge clk_reg);
    if (!rst_reg_n)
      return;
    aborted = 1'b0;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;

    forever begin
      @(negedge clk_reg);
      if (aborted)
        return;
      waited++;
      if (reg_ack)
        break;
      if (waited > max_wait) begin
        failures++;
        $display("FAIL at %0.3f ns: register %s of 0x%02h not acknowledged within %0d clk_reg cycles",
                 $realtime, we ? "write" : "read", address, max_wait);
        reg_req = 1'b0;
        return;
      end
    end

    rdata = reg_rdata;
    @(posedge clk_reg);
    if (aborted)
      return;
    done = 1'b1;
    latency = waited;
    if (!keep) begin
      @(negedge clk_reg);
      reg_req = 1'b0;
    end
  endtask

endmodule
