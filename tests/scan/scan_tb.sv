// Scan shift through every chain of a haarlem_dfe netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 17;
  localparam int CORE_CHAINS = 16;
  localparam int CYCLE_LIMIT = 4096;
  localparam int EXTRA_CYCLES = 64;
  localparam int PRINT_LIMIT = 20;

  // Both clocks shift at 25 MHz. clk_reg is offset so that no edges of the two coincide.
  localparam real HALF_PERIOD = 20.0;
  localparam real REG_PHASE = 13.0;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [95:0] smp_data = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [3:0]  dec_bits;
  logic [31:0] dec_soft;
  logic        dec_mode;
  logic        dec_first;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  haarlem_dfe dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_bits   (dec_bits),
    .dec_soft   (dec_soft),
    .dec_mode   (dec_mode),
    .dec_first  (dec_first),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  always #(HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE);
    forever #(HALF_PERIOD) clk_reg = ~clk_reg;
  end

  // Chain lengths
  int lengths[CHAINS];
  int core_cycles;
  int reg_cycles;

  task automatic read_lengths();
    string name;
    int    file;
    int    longest;

    if (!$value$plusargs("lengths=%s", name)) begin
      $display("SCAN ERROR no +lengths=FILE given");
      $fatal(1, "no chain lengths");
    end
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("SCAN ERROR cannot open %s", name);
      $fatal(1, "no chain lengths");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", lengths[chain]) != 1 || lengths[chain] < 1) begin
        $display("SCAN ERROR %s holds fewer than %0d chain lengths", name, CHAINS);
        $fatal(1, "no chain lengths");
      end
    end
    $fclose(file);

    longest = 0;
    for (int chain = 0; chain < CORE_CHAINS; chain++)
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    core_cycles = 2 * longest + EXTRA_CYCLES;
    reg_cycles = 2 * lengths[CHAINS - 1] + EXTRA_CYCLES;
    if (core_cycles >= CYCLE_LIMIT || reg_cycles >= CYCLE_LIMIT) begin
      $display("SCAN ERROR chains too long for %0d cycles", CYCLE_LIMIT);
      $fatal(1, "chains too long");
    end
  endtask

  // Pattern and checks
  // Every chain gets its own xorshift bit stream. After k rising edges the
  // output of a chain of length L must show the bit sent before edge k - L + 1.
  logic [CYCLE_LIMIT-1:0] sent[CHAINS];
  logic [31:0] state[CHAINS];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int failures = 0;

  function automatic void shift_step(input int first, input int last, input int cycle);
    logic expected;
    logic bit_in;

    for (int chain = first; chain <= last; chain++) begin
      if (cycle >= lengths[chain]) begin
        expected = sent[chain][cycle - lengths[chain]];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          failures++;
          if (failures <= PRINT_LIMIT)
            $display("mismatch chain %0d after %0d shifts: scan_out %b, sent %b", chain, cycle,
                     scan_out[chain], expected);
        end
      end
      state[chain] ^= state[chain] << 13;
      state[chain] ^= state[chain] >> 17;
      state[chain] ^= state[chain] << 5;
      bit_in = state[chain][0];
      sent[chain][cycle] = bit_in;
      scan_in[chain] = bit_in;
    end
  endfunction

  // Shift
  // Inputs change and outputs are read at the falling edge, half a period away from the shift edge.
  initial begin
    read_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    fork
      for (int cycle = 0; cycle <= core_cycles; cycle++) begin
        @(negedge clk_core);
        shift_step(0, CORE_CHAINS - 1, cycle);
      end
      for (int cycle = 0; cycle <= reg_cycles; cycle++) begin
        @(negedge clk_reg);
        shift_step(CORE_CHAINS, CHAINS - 1, cycle);
      end
    join

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d bits compared %0d mismatches %0d", chain, lengths[chain],
               compared[chain], mismatches[chain]);
    $display("shifts: clk_core %0d, clk_reg %0d", core_cycles, reg_cycles);
    $finish;
  end

endmodule
