// Port protocol and reset checks for the haarlem_dfe testbench
`timescale 1ns / 1ps

module port_checker (
  input logic        clk_core,
  input logic        clk_reg,
  input logic        rst_core_n,
  input logic        rst_reg_n,
  input logic        armed,
  input logic        smp_ready,
  input logic        dec_valid,
  input logic        dec_ready,
  input logic [3:0]  dec_bits,
  input logic [31:0] dec_soft,
  input logic        dec_mode,
  input logic        dec_first,
  input logic        reg_req,
  input logic        reg_we,
  input logic        reg_ack,
  input logic [31:0] reg_rdata
);

  int unsigned failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Edges since each reset pin rose
  int core_edges = 0;
  int reg_edges = 0;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_edges <= 0;
    else if (core_edges < 3)
      core_edges <= core_edges + 1;

  always @(posedge clk_reg or negedge rst_reg_n)
    if (!rst_reg_n)
      reg_edges <= 0;
    else if (reg_edges < 3)
      reg_edges <= reg_edges + 1;

  // Ports of a domain in reset
  // A domain leaves reset two edges after its pin rises, so its outputs may first move at the third.
  always @(negedge clk_core)
    if (armed && core_edges < 3 && (smp_ready || dec_valid))
      fail($sformatf("smp_ready=%0d dec_valid=%0d while the core is in reset", smp_ready, dec_valid));

  always @(negedge clk_reg)
    if (armed && reg_edges < 3 && reg_ack)
      fail("reg_ack high while the register domain is in reset");

  // Decision stream
  dec_valid_held: assert property (@(posedge clk_core) disable iff (!rst_core_n || !armed)
    dec_valid && !dec_ready |=> dec_valid)
    else fail("dec_valid dropped before dec_ready took the decision");

  dec_word_stable: assert property (@(posedge clk_core) disable iff (!rst_core_n || !armed)
    dec_valid && !dec_ready |=> $stable({dec_first, dec_mode, dec_bits, dec_soft}))
    else fail("decision word changed while dec_valid was high and dec_ready low");

  // Register port
  ack_one_cycle: assert property (@(posedge clk_reg) disable iff (!rst_reg_n || !armed)
    reg_ack |=> !reg_ack)
    else fail("reg_ack high for more than one cycle");

  ack_after_request: assert property (@(posedge clk_reg) disable iff (!rst_reg_n || !armed)
    reg_ack |-> reg_req && $past(reg_req))
    else fail("reg_ack without a pending request");

  write_reads_zero: assert property (@(posedge clk_reg) disable iff (!rst_reg_n || !armed)
    reg_ack && reg_we |-> reg_rdata == 32'h0)
    else fail($sformatf("reg_rdata 0x%08h with the acknowledge of a write", reg_rdata));

endmodule
