// Four-state check of the haarlem_dfe control outputs after reset
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_HALF_PERIOD = 3.636;
  localparam real REG_HALF_PERIOD = 20.0;
  localparam real REG_PHASE = 1.3;
  localparam real RESET_LENGTH = 160.0;

  localparam logic [7:0]  ADDR_CTRL = 8'h01;
  localparam logic [7:0]  ADDR_STATUS = 8'h08;
  localparam logic [31:0] CTRL_START = 32'h0000_0100;

  localparam int IDLE_REG_CYCLES = 300;
  localparam int TAIL_CYCLES = 300;
  localparam int STALL_DECISION = 10;
  localparam int STALL_CYCLES = 1000;
  localparam int DECISION_TARGET = 40;
  localparam int CYCLE_LIMIT = 60000;
  localparam int ACK_LIMIT = 200;
  localparam int PRINT_LIMIT = 20;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [95:0] smp_data = 'x;
  logic        dec_valid;
  logic        dec_ready = 1'b1;
  logic [3:0]  dec_bits;
  logic [31:0] dec_soft;
  logic        dec_mode;
  logic        dec_first;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'bx;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [16:0] scan_in = 'x;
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
  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE);
    forever #(REG_HALF_PERIOD) clk_reg = ~clk_reg;
  end

  // Failures
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    else if (failures == PRINT_LIMIT + 1)
      $display("FAIL further failures are counted but not printed");
  endfunction

  // Case files
  logic [95:0] samples[$];
  string       sample_file = "tests/cases/rot0.smp";
  string       decision_file = "tests/cases/rot0.dec";
  logic [95:0] words[$];
  logic [39:0] expected[$];

  task automatic read_words(input string name);
    int          file;
    int          line_number;
    string       line;
    logic [95:0] word;

    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", name));
      finish_run();
    end
    words.delete();
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if ($sscanf(line, "%h", word) != 1 || $isunknown(word)) begin
        fail($sformatf("%s line %0d is not a hexadecimal word", name, line_number));
        finish_run();
      end
      words.push_back(word);
    end
    $fclose(file);
    if (words.size() == 0) begin
      fail($sformatf("%s holds no words", name));
      finish_run();
    end
  endtask

  task automatic read_cases();
    logic [95:0] word;

    void'($value$plusargs("samples=%s", sample_file));
    void'($value$plusargs("decisions=%s", decision_file));
    read_words(sample_file);
    samples = words;
    read_words(decision_file);
    foreach (words[i]) begin
      word = words[i];
      expected.push_back(word[39:0]);
    end
  endtask

  // Four-state checks
  bit     core_armed = 1'b0;
  bit     reg_armed = 1'b0;
  longint core_edges = 0;
  longint reg_edges = 0;
  longint core_cycles = 0;
  int     decisions = 0;
  int     first_decisions = 0;
  bit     left_idle = 1'b0;

  always @(posedge clk_core)
    core_cycles++;

  always @(posedge clk_core or negedge clk_core) begin
    if (core_armed) begin
      core_edges++;
      if ($isunknown(smp_ready))
        fail($sformatf("smp_ready is %b", smp_ready));
      // Icarus 13 returns 1 from $isunknown of a concatenation, so each field is tested alone.
      if ($isunknown(dec_valid))
        fail($sformatf("dec_valid is %b", dec_valid));
      else if (dec_valid && ($isunknown(dec_bits) || $isunknown(dec_soft) || $isunknown(dec_mode)
                             || $isunknown(dec_first)))
        fail($sformatf("dec_valid is 1 with dec_bits %b dec_soft %h dec_mode %b dec_first %b",
                       dec_bits, dec_soft, dec_mode, dec_first));
    end
  end

  always @(posedge clk_reg or negedge clk_reg) begin
    if (reg_armed) begin
      reg_edges++;
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack is %b", reg_ack));
      else if (reg_ack && $isunknown(reg_rdata))
        fail($sformatf("reg_ack is 1 with reg_rdata %h", reg_rdata));
    end
  end

  // Transfers
  // The decisions are also compared with the case file, which shows that the copies of
  // the RTL that run.sh rewrites for Icarus behave like the originals.
  logic [39:0] seen;

  always @(posedge clk_core) begin
    if (smp_ready === 1'b1)
      left_idle = 1'b1;
    if (dec_valid === 1'b1 && dec_ready) begin
      seen = {2'b00, dec_first, dec_mode, dec_bits, dec_soft};
      if (decisions < expected.size() && seen !== expected[decisions])
        fail($sformatf("decision %0d is %h, %s gives %h", decisions, seen, decision_file,
                       expected[decisions]));
      decisions++;
      if (dec_first === 1'b1)
        first_decisions++;
    end
  end

  always @(posedge clk_core)
    if (core_cycles > CYCLE_LIMIT) begin
      fail($sformatf("time-out after %0d clk_core cycles", CYCLE_LIMIT));
      finish_run();
    end

  // The sender holds valid and the word until smp_ready is seen at a rising edge.
  // Between words the data lines go back to X, because the block must not look at them.
  task automatic send_samples();
    foreach (samples[i]) begin
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_data = samples[i];
      do
        @(posedge clk_core);
      while (smp_ready !== 1'b1);
    end
    @(negedge clk_core);
    smp_valid = 1'b0;
    smp_data = 'x;
  endtask

  // Register port
  task automatic register_access(input logic we, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;

    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("access to 0x%02h not acknowledged within %0d clk_reg cycles",
                       address, ACK_LIMIT));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  // End of run
  function automatic void finish_run();
    $display("clk_core edges checked %0d, clk_reg edges checked %0d", core_edges, reg_edges);
    $display("samples offered %0d, decisions %0d (%0d first), compared with %s", samples.size(),
             decisions, first_decisions, decision_file);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end else begin
      $display("FOURSTATE FAIL (%0d failed checks)", failures);
      $fatal(1, "four-state check failed");
    end
  endfunction

  // Stimulus
  string unknown_reset = "";
  logic [31:0] status;
  logic [31:0] unused_data;

  initial begin
    void'($value$plusargs("unknown_reset=%s", unknown_reset));
    if (unknown_reset != "" && unknown_reset != "core" && unknown_reset != "reg") begin
      fail($sformatf("+unknown_reset=%s names no reset (core or reg)", unknown_reset));
      finish_run();
    end
    read_cases();

    // The selected reset is never driven, so it stays X for the whole run.
    if (unknown_reset != "core")
      rst_core_n = 1'b0;
    if (unknown_reset != "reg")
      rst_reg_n = 1'b0;

    #(RESET_LENGTH);
    if (unknown_reset != "core")
      rst_core_n = 1'b1;
    if (unknown_reset != "reg")
      rst_reg_n = 1'b1;

    fork
      begin
        repeat (2) @(posedge clk_core);
        core_armed = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_reg);
        reg_armed = 1'b1;
      end
    join

    // Idle after reset
    repeat (IDLE_REG_CYCLES) @(posedge clk_reg);

    // Start and run a training
    register_access(1'b1, ADDR_CTRL, CTRL_START, unused_data);
    register_access(1'b0, ADDR_STATUS, 32'd0, status);
    $display("STATUS after START: %0d", status);
    send_samples();

    // Decision stream held back
    wait (decisions >= STALL_DECISION);
    @(negedge clk_core);
    dec_ready = 1'b0;
    repeat (STALL_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    dec_ready = 1'b1;

    wait (decisions >= DECISION_TARGET);
    repeat (TAIL_CYCLES) @(posedge clk_core);

    register_access(1'b0, ADDR_STATUS, 32'd0, status);
    $display("STATUS at the end: %0d", status);

    if (!left_idle)
      fail("smp_ready never rose after START, so the block stayed idle");
    if (status === 32'd0)
      fail("STATUS reads idle after the samples");
    finish_run();
  end

endmodule
