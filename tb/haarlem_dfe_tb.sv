// Self-checking top-level testbench of haarlem_dfe
`timescale 1ns / 1ps

module haarlem_dfe_tb;

  // Register map
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h01;
  localparam logic [7:0] ADDR_LAMBDA       = 8'h02;
  localparam logic [7:0] ADDR_LAMBDA_INV   = 8'h03;
  localparam logic [7:0] ADDR_LAMBDA_ISQRT = 8'h04;
  localparam logic [7:0] ADDR_INIT_SCALE   = 8'h05;
  localparam logic [7:0] ADDR_THRESHOLD    = 8'h06;
  localparam logic [7:0] ADDR_PROF_ADDR    = 8'h07;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_HELD         = 8'h0B;
  localparam logic [7:0] ADDR_PROF_DATA    = 8'h0C;
  localparam logic [7:0] ADDR_DELAYS       = 8'h10;
  localparam logic [7:0] ADDR_TAP          = 8'h20;

  localparam logic [31:0] ID_VALUE   = 32'h4844_4645;
  localparam logic [31:0] START_BIT  = 32'h0000_0100;
  localparam logic [31:0] STOP_BIT   = 32'h0000_0200;
  localparam logic [31:0] STATE_IDLE     = 32'd0;
  localparam logic [31:0] STATE_TRAINING = 32'd1;
  localparam logic [31:0] STATE_TRACK    = 32'd2;

  localparam int STALL_CYCLES = 700;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [95:0] smp_data = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [3:0]  dec_bits;
  logic [31:0] dec_soft;
  logic        dec_mode;
  logic        dec_first;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  logic armed = 1'b0;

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

  reg_port_master master (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  port_checker protocol (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .armed      (armed),
    .smp_ready  (smp_ready),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_bits   (dec_bits),
    .dec_soft   (dec_soft),
    .dec_mode   (dec_mode),
    .dec_first  (dec_first),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Run settings
  string   test_name = "";
  string   case_folder = "tests/cases";
  real     core_period = 7.272;
  real     reg_period = 40.0;
  real     reset_length = 160.0;
  longint  cycle_limit = 3000000;
  longint  watchdog_cycles = 50000;
  int      failures = 0;
  int      printed_failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (printed_failures < 40)
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    else if (printed_failures == 40)
      $display("FAIL further failures are counted but not printed");
    printed_failures++;
  endfunction

  function automatic void pass(input string message);
    $display("ok   %s", message);
  endfunction

  function automatic void finish_run();
    int total;

    total = failures + protocol.failures + master.failures;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", total);
    $finish;
  endfunction

  // Random numbers
  // A private xorshift generator keeps every run repeatable from +seed alone.
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // Cycle counters and watchdog
  longint core_cycle = 0;
  longint reg_cycle = 0;
  longint last_progress = 0;
  string  waiting_for = "the end of reset";

  always @(posedge clk_reg)
    reg_cycle++;

  always @(posedge clk_core) begin
    core_cycle++;
    if (core_cycle - last_progress > watchdog_cycles) begin
      fail($sformatf("watchdog: no transfer on any port for %0d clk_core cycles while waiting for %s (%0d of %0d decisions of %s taken, %0d sample words)",
                     watchdog_cycles, waiting_for, expected_next, expected.size(), expected_name, sample_next));
      finish_run();
    end
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d clk_core cycles while waiting for %s", cycle_limit, waiting_for));
      finish_run();
    end
  end

  // Register acknowledges
  longint ack_edge = 0;
  real    ack_time = 0.0;

  always @(negedge clk_reg)
    if (reg_ack && reg_req) begin
      ack_edge = reg_cycle + 1;
      ack_time = $realtime + reg_period / 2;
      last_progress = core_cycle;
    end

  // Sample source
  logic [95:0] samples[$];
  int          sample_next = 0;
  bit          sample_enable = 1'b0;
  bit          samples_forbidden = 1'b0;
  int          gap_percent = 0;
  int          gap_left = 0;
  int          sample_stop = -1;
  int          word_spacing = 0;
  longint      last_word_cycle = 0;
  bit          scramble = 1'b0;

  always @(negedge clk_core) begin : sample_source
    bit          offer;
    logic [95:0] junk;

    offer = sample_enable && sample_next < samples.size() && (sample_stop < 0 || sample_next < sample_stop)
            && core_cycle - last_word_cycle >= word_spacing;
    if (offer && gap_percent > 0) begin
      if (gap_left > 0) begin
        gap_left--;
        offer = 1'b0;
      end else if (random_below(100) < gap_percent) begin
        gap_left = random_below(4) == 0 ? random_below(600) : random_below(20);
        offer = 1'b0;
      end
    end

    // While smp_ready is low the offered word may change, so a starved run offers junk then.
    junk = scramble ? {random_word(), random_word(), random_word()} : '0;
    if (offer && !(scramble && !smp_ready && random_below(4) == 0)) begin
      smp_valid = 1'b1;
      smp_data = samples[sample_next];
    end else if (scramble && !smp_ready) begin
      smp_valid = random_below(2) == 0;
      smp_data = junk;
    end else begin
      smp_valid = 1'b0;
    end

    if (smp_valid && smp_ready && rst_core_n) begin
      last_progress = core_cycle;
      last_word_cycle = core_cycle;
      if (samples_forbidden)
        fail($sformatf("sample word taken while the core is idle (offered index %0d)", sample_next));
      sample_next++;
    end
  end

  // Decision sink and comparison
  logic [39:0] expected[$];
  logic [39:0] next_expected[$];
  int          expected_next = 0;
  int          accept_until = 0;
  int          next_accept_until = 0;
  bit          switch_armed = 1'b0;
  bit          decisions_open = 1'b0;
  bit          decisions_forbidden = 1'b0;
  int          ready_percent = 100;
  int          ready_run = 0;
  bit          ready_state = 1'b1;
  int          leftovers = 0;
  int          accepted = 0;
  int          mismatches = 0;
  longint      decision_cycle[$];
  string       expected_name = "";

  function automatic string decision_text(input logic [39:0] word);
    return $sformatf("first=%0d mode=%0d bits=%b soft=%02h_%02h_%02h_%02h", word[37], word[36], word[35:32],
                     word[31:24], word[23:16], word[15:8], word[7:0]);
  endfunction

  function automatic void take_decision(input logic [39:0] word);
    decision_cycle.push_back(core_cycle);
    last_progress = core_cycle;
    accepted++;
    if (decisions_forbidden) begin
      fail($sformatf("decision delivered while the core is idle: %s", decision_text(word)));
      return;
    end
    if (switch_armed && word[37]) begin
      expected = next_expected;
      expected_next = 0;
      accept_until = next_accept_until;
      switch_armed = 1'b0;
    end
    if (expected_next < expected.size()) begin
      if (word !== expected[expected_next]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("decision %0d of %s at clk_core cycle %0d: expected %s, seen %s", expected_next,
                         expected_name, core_cycle, decision_text(expected[expected_next]), decision_text(word)));
      end
      expected_next++;
    end else if (switch_armed) begin
      leftovers++;
    end else if (!decisions_open) begin
      fail($sformatf("extra decision after the %0d expected of %s: %s", expected.size(), expected_name,
                     decision_text(word)));
    end
  endfunction

  always @(negedge clk_core) begin : decision_sink
    bit ready;

    ready = decisions_open || switch_armed || expected_next < accept_until;
    if (ready && ready_percent < 100) begin
      if (ready_run == 0) begin
        ready_state = random_below(100) < ready_percent;
        ready_run = random_below(8) == 0 ? 1 + random_below(900) : 1 + random_below(12);
      end
      ready_run--;
      ready = ready_state;
    end
    dec_ready = ready;
    if (dec_valid && dec_ready && rst_core_n)
      take_decision({2'b00, dec_first, dec_mode, dec_bits, dec_soft});
  end

  // Case files
  string       case_name = "";
  logic [31:0] config_address[$];
  logic [31:0] config_value[$];
  logic [31:0] register_address[$];
  logic [31:0] register_value[$];
  int          event_index[$];
  logic [31:0] event_address[$];
  logic [31:0] event_data[$];
  logic [95:0] case_samples[$];
  logic [39:0] case_decisions[$];
  logic [31:0] ctrl_value = 32'h0;

  function automatic bit is_hex(input string token);
    for (int i = 0; i < token.len(); i++)
      if (!(token[i] inside {["0":"9"], ["a":"f"], ["A":"F"]}))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit read_hex_file(input string name, input int digits, ref logic [95:0] words[$]);
    string       path;
    string       token;
    int          file;
    int          code;
    logic [95:0] word;

    path = {case_folder, "/", name};
    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    forever begin
      code = $fscanf(file, "%s", token);
      if (code != 1)
        break;
      if (token.len() != digits || !is_hex(token) || $sscanf(token, "%h", word) != 1) begin
        fail($sformatf("%s, word %0d: '%s' is not %0d hex digits", path, words.size(), token, digits));
        $fclose(file);
        return 1'b0;
      end
      words.push_back(word);
    end
    $fclose(file);
    return 1'b1;
  endfunction

  function automatic bit read_pairs(input string name, ref logic [31:0] addresses[$], ref logic [31:0] values[$]);
    logic [95:0] words[$];

    addresses.delete();
    values.delete();
    if (!read_hex_file(name, 8, words))
      return 1'b0;
    for (int i = 0; i + 1 < words.size(); i += 2) begin
      if (words[i][31:0] == 32'hFFFF_FFFF)
        return 1'b1;
      addresses.push_back(words[i][31:0]);
      values.push_back(words[i + 1][31:0]);
    end
    fail($sformatf("%s/%s has no end pair FFFFFFFF 00000000", case_folder, name));
    return 1'b0;
  endfunction

  function automatic bit read_events(input string name);
    logic [95:0] words[$];

    event_index.delete();
    event_address.delete();
    event_data.delete();
    if (!read_hex_file(name, 8, words))
      return 1'b0;
    for (int i = 0; i < words.size(); i += 3) begin
      if (words[i][31:0] == 32'hFFFF_FFFF)
        return 1'b1;
      if (i + 2 >= words.size())
        break;
      event_index.push_back(int'(words[i][31:0]));
      event_address.push_back(words[i + 1][31:0]);
      event_data.push_back(words[i + 2][31:0]);
    end
    fail($sformatf("%s/%s has no end word FFFFFFFF", case_folder, name));
    return 1'b0;
  endfunction

  function automatic bit read_samples(input string name);
    return read_hex_file(name, 24, case_samples);
  endfunction

  function automatic bit load_case(input string name, input bit with_events);
    logic [95:0] words[$];
    bit          ok;

    case_name = name;
    ok = read_pairs({name, ".cfg"}, config_address, config_value);
    ok &= read_pairs({name, ".reg"}, register_address, register_value);
    ok &= read_samples({name, ".smp"});
    ok &= read_hex_file({name, ".dec"}, 10, words);
    case_decisions.delete();
    foreach (words[i])
      case_decisions.push_back(words[i][39:0]);
    if (with_events)
      ok &= read_events({name, ".evt"});
    else
      event_index.delete();
    if (ok && (case_samples.size() == 0 || case_decisions.size() == 0)) begin
      fail($sformatf("case %s has no samples or no decisions", name));
      ok = 1'b0;
    end
    if (ok)
      $display("case %s: %0d sample words, %0d decisions, %0d register checks, %0d events", name,
               case_samples.size(), case_decisions.size(), register_address.size(), event_index.size());
    return ok;
  endfunction

  // Register access
  task automatic write_register(input logic [7:0] address, input logic [31:0] value, input bit keep = 1'b0);
    logic [31:0] unused;
    bit          done;

    master.access(1'b1, address, value, unused, done, keep);
    if (!done)
      fail($sformatf("write of 0x%08h to register 0x%02h did not complete", value, address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value, input bit keep = 1'b0);
    bit done;

    master.access(1'b0, address, 32'h0, value, done, keep);
    if (!done)
      fail($sformatf("read of register 0x%02h did not complete", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;

    read_register(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, seen, value));
  endtask

  task automatic expect_local_latency(input string what);
    if (master.latency > 2)
      fail($sformatf("%s: local access acknowledged %0d cycles after the request was sampled", what, master.latency));
  endtask

  task automatic write_config();
    foreach (config_address[i]) begin
      if (config_address[i] > 32'hFF) begin
        fail($sformatf("%s.cfg names address 0x%08h", case_name, config_address[i]));
        continue;
      end
      write_register(config_address[i][7:0], config_value[i]);
      if (config_address[i][7:0] == ADDR_CTRL)
        ctrl_value = config_value[i] & ~(START_BIT | STOP_BIT);
    end
  endtask

  task automatic check_reset_values(input string what);
    expect_register(ADDR_ID, ID_VALUE, what);
    expect_register(ADDR_CTRL, 32'h0, what);
    expect_register(ADDR_LAMBDA, 32'h0000_FD71, what);
    expect_register(ADDR_LAMBDA_INV, 32'h0001_0296, what);
    expect_register(ADDR_LAMBDA_ISQRT, 32'h0001_014A, what);
    expect_register(ADDR_INIT_SCALE, 32'h0000_0800, what);
    expect_register(ADDR_THRESHOLD, 32'h0028_0000, what);
    expect_register(ADDR_PROF_ADDR, 32'h0, what);
  endtask

  // Waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_accepted(input int count);
    waiting_for = $sformatf("decision %0d of %s", count - 1, expected_name);
    while (switch_armed || expected_next < count)
      @(negedge clk_core);
  endtask

  task automatic wait_samples(input int count);
    waiting_for = $sformatf("sample word %0d of %s to be taken", count - 1, case_name);
    while (sample_next < count)
      @(negedge clk_core);
  endtask

  task automatic wait_stall();
    waiting_for = $sformatf("the symbol loop of %s to stall", case_name);
    wait_core(STALL_CYCLES);
  endtask

  // Trainings
  task automatic send_start();
    sample_enable = 1'b0;
    @(negedge clk_core);
    write_register(ADDR_CTRL, ctrl_value | START_BIT);
  endtask

  task automatic feed_samples();
    samples = case_samples;
    sample_next = 0;
    sample_enable = 1'b1;
  endtask

  // Decisions of the new training follow whatever an earlier training still has queued.
  task automatic expect_training(input bit after_earlier, input int limit);
    leftovers = 0;
    if (after_earlier) begin
      next_expected = case_decisions;
      next_accept_until = limit;
      switch_armed = 1'b1;
    end else begin
      expected = case_decisions;
      expected_next = 0;
      accept_until = limit;
    end
    expected_name = case_name;
  endtask

  task automatic begin_case(input string name, input bit after_earlier, input bit with_events = 1'b0);
    if (!load_case(name, with_events)) begin
      fail($sformatf("case %s cannot be run", name));
      finish_run();
    end
    write_config();
    send_start();
    feed_samples();
    decision_cycle.delete();
    expect_training(after_earlier, with_events && event_index.size() > 0 ? event_index[0] - 2 : case_decisions.size());
  endtask

  task automatic run_events();
    int training;

    training = 1;
    foreach (event_index[i]) begin
      accept_until = event_index[i] - 2;
      wait_accepted(event_index[i] - 2);
      wait_stall();
      if (!dec_valid)
        fail($sformatf("event %0d of %s: no decision held while the loop waits for dec_ready", i, case_name));
      if (event_address[i][7:0] == ADDR_CTRL && (event_data[i] & START_BIT) != 0) begin
        training++;
        sample_enable = 1'b0;
        @(negedge clk_core);
        write_register(event_address[i][7:0], event_data[i]);
        if (!read_samples($sformatf("%s_%0d.smp", case_name, training)))
          finish_run();
        feed_samples();
      end else begin
        write_register(event_address[i][7:0], event_data[i]);
      end
      if (event_address[i][7:0] == ADDR_CTRL)
        ctrl_value = event_data[i] & ~(START_BIT | STOP_BIT);
      repeat (40) @(posedge clk_reg);
      accept_until = i + 1 < event_index.size() ? event_index[i + 1] - 2 : expected.size();
      $display("event %0d of %s: wrote 0x%08h to register 0x%02h before decision %0d", i, case_name,
               event_data[i], event_address[i][7:0], event_index[i]);
    end
  endtask

  task automatic check_register_file(input string name);
    logic [31:0] seen;
    int          reads;
    int          wrong;

    reads = 0;
    wrong = 0;
    foreach (register_address[i]) begin
      if (register_address[i][8]) begin
        write_register(register_address[i][7:0], register_value[i]);
      end else begin
        read_register(register_address[i][7:0], seen);
        reads++;
        if (seen !== register_value[i]) begin
          wrong++;
          fail($sformatf("%s.reg: register 0x%02h reads 0x%08h, expected 0x%08h", name, register_address[i][7:0],
                         seen, register_value[i]));
        end
      end
    end
    if (wrong == 0)
      pass($sformatf("%s: %0d register reads after the last decision match", name, reads));
  endtask

  task automatic end_case();
    wait_accepted(expected.size());
    wait_stall();
    if (mismatches == 0)
      pass($sformatf("%s: all %0d decisions match", case_name, expected.size()));
    check_register_file(case_name);
  endtask

  task automatic run_case(input string name, input bit with_events = 1'b0);
    begin_case(name, 1'b0, with_events);
    if (with_events)
      run_events();
    end_case();
  endtask

  // Throughput
  task automatic report_throughput();
    int  count;
    real average;

    count = decision_cycle.size();
    if (count < 201) begin
      fail($sformatf("throughput needs 201 decisions, the workload gave %0d", count));
      return;
    end
    average = real'(decision_cycle[count - 1] - decision_cycle[count - 201]) / 200.0;
    $display("FIGURE cycles_per_symbol %0.2f", average);
  endtask

  // Tests
  task automatic test_workload();
    run_case(case_name_or("workload"));
    report_throughput();
  endtask

  // Cases that stress the RLS arithmetic, one after another, each started from the
  // stalled loop of the one before
  task automatic test_arithmetic();
    string names[3] = '{"threearrivals", "widesums", "slowforget"};

    foreach (names[i]) begin
      if (i == 0) begin
        run_case(names[i]);
      end else begin
        begin_case(names[i], 1'b1);
        wait_accepted(1);
        if (leftovers != 2)
          fail($sformatf("%s: %0d decisions of the earlier training came out after START, expected the 2 held",
                         names[i], leftovers));
        end_case();
      end
    end
  endtask

  // Channels that need the hold limit and the fine matrix step, then a run through the guard,
  // each started from the stalled loop of the one before
  task automatic test_channels();
    string names[3] = '{"closearrivals", "slowarrivals", "guard"};
    bit    with_events[3] = '{1'b0, 1'b0, 1'b1};

    foreach (names[i]) begin
      if (i == 0) begin
        run_case(names[i], with_events[i]);
      end else begin
        begin_case(names[i], 1'b1, with_events[i]);
        wait_accepted(1);
        if (leftovers != 2)
          fail($sformatf("%s: %0d decisions of the earlier training came out after START, expected the 2 held",
                         names[i], leftovers));
        if (with_events[i])
          run_events();
        end_case();
      end
    end
  endtask

  task automatic test_rotations();
    for (int r = 0; r < 4; r++) begin
      if (r == 0) begin
        run_case("rot0");
      end else begin
        begin_case($sformatf("rot%0d", r), 1'b1);
        wait_accepted(1);
        if (leftovers != 2)
          fail($sformatf("rot%0d: %0d decisions of the earlier training came out after START, expected the 2 held",
                         r, leftovers));
        end_case();
      end
    end
  endtask

  task automatic wait_dry();
    waiting_for = $sformatf("the symbol loop of %s to run out of samples", case_name);
    do
      @(negedge clk_core);
    while (core_cycle - decision_cycle[$] < STALL_CYCLES);
  endtask

  // The source stops at word 160 until the loop has used up every sample it holds, and then
  // sends words further apart than the 212-cycle symbol budget. Each symbol then waits for
  // the sample of its latest arrival. The stop is at an even index, so that the last word
  // taken completes its pair in the history banks.
  task automatic test_starve();
    gap_percent = 30;
    scramble = 1'b1;
    ready_percent = 60;
    sample_stop = 160;
    begin_case(case_name_or("starve"), 1'b0);

    wait_accepted(1);
    ready_percent = 100;
    wait_dry();
    $display("starve: loop ran dry after %0d decisions with %0d sample words taken", expected_next, sample_next);

    ready_percent = 60;
    word_spacing = 240;
    sample_stop = -1;
    end_case();
  endtask

  function automatic string case_name_or(input string fallback);
    string name;

    if ($value$plusargs("case=%s", name))
      return name;
    return fallback;
  endfunction

  function automatic int total_failures();
    return failures + protocol.failures + master.failures;
  endfunction

  // Register test
  localparam int RW_COUNT = 7;
  localparam logic [7:0]  RW_ADDRESS[RW_COUNT] = '{ADDR_CTRL, ADDR_LAMBDA, ADDR_LAMBDA_INV, ADDR_LAMBDA_ISQRT,
                                                   ADDR_INIT_SCALE, ADDR_THRESHOLD, ADDR_PROF_ADDR};
  localparam logic [31:0] RW_MASK[RW_COUNT] = '{32'h0000_0001, 32'h0000_FFFF, 32'h0001_FFFF, 32'h0001_FFFF,
                                               32'h0000_7FFF, 32'hFFFF_FFFF, 32'h0000_00FF};
  localparam logic [31:0] RW_RESET[RW_COUNT] = '{32'h0, 32'h0000_FD71, 32'h0001_0296, 32'h0001_014A,
                                                32'h0000_0800, 32'h0028_0000, 32'h0};

  function automatic bit is_listed(input int address);
    return address <= 8'h0C || (address >= 8'h10 && address <= 8'h13) || (address >= 8'h20 && address <= 8'h2F);
  endfunction

  // Profile words that a case's register file lists, by profile address
  function automatic void listed_profile(ref logic [31:0] profile[int]);
    logic [31:0] pointer;

    pointer = 32'h0;
    foreach (register_address[i]) begin
      if (register_address[i] == {24'h1, ADDR_PROF_ADDR})
        pointer = register_value[i] & 32'hFF;
      else if (register_address[i] == {24'h0, ADDR_PROF_DATA})
        profile[int'(pointer)] = register_value[i];
    end
  endfunction

  task automatic read_profile(input int address, output logic [31:0] value);
    write_register(ADDR_PROF_ADDR, address, 1'b1);
    read_register(ADDR_PROF_DATA, value);
  endtask

  task automatic expect_listed_delays(input string what);
    foreach (register_address[i])
      if (register_address[i][31:8] == 0 && register_address[i][7:0] inside {[ADDR_DELAYS : ADDR_DELAYS + 8'd3]})
        expect_register(register_address[i][7:0], register_value[i], what);
  endtask

  task automatic expect_status(input logic [31:0] state, input string what, input int tries = 1);
    logic [31:0] seen;

    for (int i = 0; i < tries; i++) begin
      read_register(ADDR_STATUS, seen);
      if (seen == state)
        return;
    end
    fail($sformatf("%s: STATUS reads %0d after %0d reads, expected %0d", what, seen, tries, state));
  endtask

  // An idle core takes no sample. After a core reset its output queue is empty too.
  task automatic expect_idle_ports(input string what, input bit queue_empty = 1'b1);
    int failed_before;

    failed_before = total_failures();
    samples = case_samples;
    sample_next = 0;
    sample_enable = 1'b1;
    samples_forbidden = 1'b1;
    decisions_forbidden = queue_empty;
    decisions_open = queue_empty;
    wait_core(300);
    expect_status(STATE_IDLE, what);
    sample_enable = 1'b0;
    samples_forbidden = 1'b0;
    decisions_forbidden = 1'b0;
    decisions_open = 1'b0;
    if (total_failures() == failed_before)
      pass({what, queue_empty ? ": idle, no sample taken and no decision given" : ": idle, no sample taken"});
  endtask

  function automatic bit contains(ref int values[$], input int value);
    foreach (values[i])
      if (values[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_registers();
    string       first_case;
    string       second_case;
    logic [31:0] seen;
    logic [31:0] status;
    longint      track_cycle;
    logic [31:0] data;
    logic [31:0] written[RW_COUNT];
    logic [31:0] patterns[6];
    logic [31:0] first_profile[int];
    logic [31:0] second_profile[int];
    logic [31:0] first_listed[int];
    logic [31:0] listed[int];
    int          addresses[$];
    int          observed_address[$];
    logic [31:0] observed_value[$];
    int          older;
    int          newer;
    int          address;
    int          failed_before;

    first_case = case_name_or("fourarrivals");
    second_case = "fullscale";
    void'($value$plusargs("case2=%s", second_case));

    // Identity and reset values
    failed_before = total_failures();
    check_reset_values("after power-on reset");
    expect_status(STATE_IDLE, "after power-on reset");
    if (total_failures() == failed_before)
      pass("ID, reset values and STATUS idle after power-on reset");

    // Read-back of every RW register
    failed_before = total_failures();
    foreach (RW_RESET[r])
      written[r] = RW_RESET[r];
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A, random_word(), random_word()};
    foreach (RW_ADDRESS[r])
      foreach (patterns[p]) begin
        data = patterns[p];
        if (RW_ADDRESS[r] == ADDR_CTRL)
          data &= ~(START_BIT | STOP_BIT);
        write_register(RW_ADDRESS[r], data, 1'b1);
        expect_local_latency($sformatf("write of register 0x%02h", RW_ADDRESS[r]));
        read_register(RW_ADDRESS[r], seen);
        expect_local_latency($sformatf("read of register 0x%02h", RW_ADDRESS[r]));
        written[r] = data & RW_MASK[r];
        if (seen !== written[r])
          fail($sformatf("register 0x%02h: wrote 0x%08h, reads 0x%08h, expected 0x%08h", RW_ADDRESS[r], data, seen,
                         written[r]));
      end
    foreach (RW_ADDRESS[r])
      expect_register(RW_ADDRESS[r], written[r], "read-back after writing every RW register");
    expect_register(ADDR_ID, ID_VALUE, "ID after writes");
    if (total_failures() == failed_before)
      pass("read-back of every RW register with its field width");

    // Unlisted addresses
    failed_before = total_failures();
    for (int a = 0; a < 256; a++)
      if (!is_listed(a)) begin
        write_register(8'(a), random_word(), 1'b1);
        expect_local_latency($sformatf("write of unlisted address 0x%02h", a));
        read_register(8'(a), seen);
        expect_local_latency($sformatf("read of unlisted address 0x%02h", a));
        if (seen !== 32'h0)
          fail($sformatf("unlisted address 0x%02h reads 0x%08h", a, seen));
      end
    foreach (RW_ADDRESS[r])
      expect_register(RW_ADDRESS[r], written[r], "RW registers after writes to unlisted addresses");
    if (total_failures() == failed_before)
      pass("unlisted addresses read 0 and ignore writes");
    foreach (RW_ADDRESS[r])
      write_register(RW_ADDRESS[r], RW_RESET[r]);

    // Core reads on a quiet port: with no transfer under way a core access is
    // acknowledged in cycle 5 at the latest, one more in master.latency's count
    failed_before = total_failures();
    for (int gap = 20; gap < 28; gap++) begin
      repeat (gap) @(posedge clk_reg);
      read_register(ADDR_STATUS, seen);
      if (master.latency > 6)
        fail($sformatf("STATUS read after %0d quiet cycles acknowledged in cycle %0d, expected 5 at most",
                       gap, master.latency - 1));
    end
    if (total_failures() == failed_before)
      pass("core reads on a quiet port acknowledged within 5 cycles");

    // START and STOP
    failed_before = total_failures();
    if (!load_case(first_case, 1'b0))
      finish_run();
    ctrl_value = 32'h0;
    write_register(ADDR_CTRL, START_BIT | STOP_BIT | 32'h1);
    expect_register(ADDR_CTRL, 32'h1, "CTRL after START and STOP in one write");
    expect_idle_ports("START and STOP together from idle");
    send_start();
    expect_status(STATE_TRAINING, "START from idle");
    write_register(ADDR_CTRL, START_BIT | STOP_BIT);
    expect_idle_ports("START and STOP together in capture");
    send_start();
    expect_status(STATE_TRAINING, "START from idle");
    write_register(ADDR_CTRL, STOP_BIT);
    expect_idle_ports("STOP in capture");
    if (total_failures() == failed_before)
      pass("START and STOP in one write leave the core idle");

    // First training, read once tracking
    write_config();
    send_start();
    feed_samples();
    expect_training(1'b0, case_decisions.size());
    expect_status(STATE_TRAINING, $sformatf("%s in capture", case_name));
    wait_accepted(1);
    expect_status(STATE_TRACK, $sformatf("%s after its first decision", case_name));
    expect_listed_delays($sformatf("%s DELAYS once tracking", case_name));
    listed_profile(first_listed);
    foreach (first_listed[a])
      addresses.push_back(a);
    accept_until = expected_next;
    wait_stall();

    // Second training, with profile reads while it correlates
    if (!load_case(second_case, 1'b0))
      finish_run();
    listed.delete();
    listed_profile(listed);
    foreach (listed[a])
      if (!contains(addresses, a))
        addresses.push_back(a);
    foreach (addresses[i]) begin
      read_profile(addresses[i], seen);
      first_profile[addresses[i]] = seen;
      if (first_listed.exists(addresses[i]) && seen !== first_listed[addresses[i]])
        fail($sformatf("%s profile word 0x%02h reads 0x%08h, expected 0x%08h", first_case, addresses[i], seen,
                       first_listed[addresses[i]]));
    end
    write_config();
    send_start();
    feed_samples();
    expect_training(1'b1, case_decisions.size());
    expect_register(ADDR_HELD, 32'h0, "HELD after START, before the initialising pass");
    wait_samples(126);
    for (int i = 0; i < 400 && (switch_armed || expected_next == 0); i++) begin
      read_profile(addresses[i % addresses.size()], seen);
      observed_address.push_back(addresses[i % addresses.size()]);
      observed_value.push_back(seen);
        if (i % 8 == 7) begin
        expect_register(ADDR_ID, ID_VALUE, "ID while a training runs");
        read_register(ADDR_STATUS, status);
        // STATUS turns to track once the last training symbol is sliced, one pass before
        // the first decision, so a read in that gap may see it. The first decision must
        // then follow within one symbol budget.
        if (status == STATE_TRACK) begin
          track_cycle = core_cycle;
          while (switch_armed && core_cycle - track_cycle < 212)
            @(negedge clk_core);
          if (switch_armed)
            fail("STATUS while a training runs reads 2 more than 212 cycles before the first decision");
        end else if (status != STATE_TRAINING) begin
          fail($sformatf("STATUS while a training runs reads %0d, expected 1", status));
        end
      end
    end
    wait_accepted(1);
    failed_before = total_failures();
    foreach (addresses[i]) begin
      read_profile(addresses[i], seen);
      second_profile[addresses[i]] = seen;
      if (listed.exists(addresses[i]) && seen !== listed[addresses[i]])
        fail($sformatf("%s profile word 0x%02h reads 0x%08h, expected 0x%08h", case_name, addresses[i], seen,
                       listed[addresses[i]]));
    end
    expect_listed_delays($sformatf("%s DELAYS once tracking", case_name));
    older = 0;
    newer = 0;
    foreach (observed_address[i]) begin
      address = observed_address[i];
      if (observed_value[i] !== first_profile[address] && observed_value[i] !== second_profile[address])
        fail($sformatf("profile word 0x%02h read during the second training gave 0x%08h, neither 0x%08h before nor 0x%08h after",
                       address, observed_value[i], first_profile[address], second_profile[address]));
      else if (first_profile[address] !== second_profile[address] && observed_value[i] === first_profile[address])
        older++;
      else if (first_profile[address] !== second_profile[address])
        newer++;
    end
    if (older == 0 || newer == 0)
      fail($sformatf("profile reads did not span the correlation: %0d gave the earlier word and %0d the new one", older,
                     newer));
    if (total_failures() == failed_before)
      pass($sformatf("%0d profile reads during a training gave the word before (%0d) or after (%0d) the correlation",
                     observed_address.size(), older, newer));

    // STOP while tracking
    failed_before = total_failures();
    write_register(ADDR_CTRL, ctrl_value | STOP_BIT);
    expect_status(STATE_IDLE, "STOP in tracking", 8);
    expect_register(ADDR_CTRL, ctrl_value, "CTRL after STOP");
    accept_until = expected_next;
    expect_idle_ports("STOP in tracking", 1'b0);
    if (total_failures() == failed_before)
      pass("STOP in tracking returns the core to idle");
  endtask

  // Reset pulses
  // Resets change 1 ns after a clk_core edge, never between the falling edge at which the bench
  // offers a transfer and the rising edge that takes it.
  real    core_rise_time = 0.0;
  longint core_fall_edge = 0;

  task automatic core_reset_after(input int cycles);
    repeat (cycles + 1) @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b0;
    core_fall_edge = reg_cycle;
    core_rise_time = $realtime + reset_length;
    #(reset_length);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_after(input int cycles, input real delay = 1.0);
    repeat (cycles + 1) @(posedge clk_core);
    #(delay);
    rst_reg_n = 1'b0;
    #(reset_length);
    rst_reg_n = 1'b1;
  endtask

  // The next access is then sampled at the third clk_reg edge after the pin rose, the first one
  // after the synchronized release.
  task automatic wait_reg_first_cycle();
    wait (rst_reg_n);
    repeat (2) @(posedge clk_reg);
  endtask

  task automatic wait_core_first_cycle();
    wait (rst_core_n);
    repeat (2) @(posedge clk_core);
  endtask

  // A core read that meets a core reset either was answered before the reset reached the register
  // domain (three clk_reg edges through its synchronizer and the acknowledge register), or stays
  // pending and returns the state after the reset.
  task automatic judge_core_read(input bit done, input logic [31:0] seen, input logic [31:0] state_before,
                                 input logic [31:0] state_after, input string what);
    if (!done)
      fail($sformatf("%s: the read was lost", what));
    else if (ack_edge <= core_fall_edge + 3) begin
      if (seen !== state_before)
        fail($sformatf("%s: acknowledged %0d clk_reg edges after rst_core_n fell with 0x%08h, expected 0x%08h from before the reset",
                       what, ack_edge - core_fall_edge, seen, state_before));
    end else if (ack_time < core_rise_time)
      fail($sformatf("%s: acknowledged at %0.3f ns while rst_core_n was low", what, ack_time));
    else if (seen !== state_after)
      fail($sformatf("%s: completed after the reset with 0x%08h, expected 0x%08h", what, seen, state_after));
  endtask

  // A START that meets a core reset was either taken before the reset reached the register
  // domain, so the reset leaves the core idle, or stays pending and starts a training after it.
  task automatic judge_core_start(input bit done, input string what, inout int taken_before, inout int taken_after);
    if (!done) begin
      fail($sformatf("%s: the START was lost", what));
    end else if (ack_edge <= core_fall_edge + 3) begin
      taken_before++;
      expect_status(STATE_IDLE, $sformatf("%s, acknowledged before the reset", what));
    end else if (ack_time < core_rise_time) begin
      fail($sformatf("%s: acknowledged at %0.3f ns while rst_core_n was low", what, ack_time));
    end else begin
      taken_after++;
      expect_status(STATE_TRAINING, $sformatf("%s, completed after the reset", what));
    end
  endtask

  task automatic restart_case();
    write_config();
    send_start();
    feed_samples();
    expect_training(1'b0, case_decisions.size());
  endtask

  // Core registers of the case's register file, with their values while the loop stalls
  logic [7:0]  core_address[$];
  logic [31:0] core_value[$];

  task automatic collect_core_registers();
    core_address.delete();
    core_value.delete();
    foreach (register_address[i])
      if (register_address[i][31:8] == 0 && register_address[i][7:0] inside
          {[ADDR_STATUS : ADDR_HELD], [ADDR_DELAYS : ADDR_DELAYS + 8'd3], [ADDR_TAP : ADDR_TAP + 8'd15]}) begin
        core_address.push_back(register_address[i][7:0]);
        core_value.push_back(register_value[i]);
      end
    if (core_address.size() == 0) begin
      core_address.push_back(ADDR_STATUS);
      core_value.push_back(STATE_TRACK);
    end
  endtask

  task automatic mid_traffic_reg_reset(input string what, input logic [31:0] state);
    logic [31:0] seen;
    int          failed_before;

    failed_before = total_failures();
    reg_reset_after(0);
    wait_reg_first_cycle();
    read_register(ADDR_ID, seen);
    if (seen !== ID_VALUE)
      fail($sformatf("first access after a register reset in %s read ID 0x%08h", what, seen));
    expect_local_latency($sformatf("first access after a register reset in %s", what));
    check_reset_values($sformatf("after a register reset in %s", what));
    write_config();
    expect_status(state, $sformatf("core after a register reset in %s", what));
    if (total_failures() == failed_before)
      pass($sformatf("register reset in %s: reset values, first access served, core unaffected", what));
  endtask

  task automatic test_resets();
    string       name;
    logic [31:0] seen;
    logic [31:0] value;
    bit          done;
    bit          written;
    int          failed_before;
    int          span;
    int          k;
    int          taken_before;
    int          taken_after;
    longint      start;

    name = case_name_or("sparse");

    // Register resets while a training runs
    begin_case(name, 1'b0);
    fork
      wait_accepted(expected.size());
      begin
        wait_samples(40);
        mid_traffic_reg_reset("capture", STATE_TRAINING);
        wait_samples(126);
        wait_core(20);
        mid_traffic_reg_reset("correlation", STATE_TRAINING);
        wait_accepted(expected.size() < 40 ? expected.size() / 2 : 20);
        mid_traffic_reg_reset("tracking", STATE_TRACK);
      end
    join
    end_case();

    // Register reset in each cycle of a core read
    failed_before = total_failures();
    collect_core_registers();
    fork
      read_register(core_address[0], seen);
      begin
        @(posedge reg_req);
        start = core_cycle;
      end
    join
    span = int'(core_cycle - start) + 4;
    if (seen !== core_value[0])
      fail($sformatf("register 0x%02h reads 0x%08h while the loop stalls, expected 0x%08h", core_address[0], seen,
                     core_value[0]));
    for (int j = 0; j <= span; j++) begin
      k = j % core_address.size();
      waiting_for = $sformatf("core read %0d of the register reset sweep", j);
      fork
        master.access(1'b0, core_address[k], 32'h0, seen, done);
        begin
          @(posedge reg_req);
          reg_reset_after(j);
        end
      join
      if (done && seen !== core_value[k])
        fail($sformatf("register reset %0d cycles into a read of 0x%02h: read completed with 0x%08h, expected 0x%08h",
                       j, core_address[k], seen, core_value[k]));
      wait_reg_first_cycle();
      k = (k + 1) % core_address.size();
      if (j % 2 == 0)
        expect_register(ADDR_ID, ID_VALUE, $sformatf("first access after register reset %0d", j));
      else
        expect_register(core_address[k], core_value[k], $sformatf("first access after register reset %0d", j));
      expect_register(ADDR_LAMBDA, 32'h0000_FD71, $sformatf("LAMBDA after register reset %0d", j));
      k = (k + 1) % core_address.size();
      expect_register(core_address[k], core_value[k], $sformatf("core read after register reset %0d", j));
      if (!dec_valid)
        fail($sformatf("held decisions lost after register reset %0d", j));
    end
    if (total_failures() == failed_before)
      pass($sformatf("register reset in each of %0d clk_core cycles of a core read", span + 1));

    // Core reset while tracking, in capture and in correlation
    failed_before = total_failures();
    fork
      master.access(1'b0, ADDR_STATUS, 32'h0, seen, done);
      begin
        @(posedge reg_req);
        core_reset_after(2);
      end
    join
    judge_core_read(done, seen, STATE_TRACK, STATE_IDLE, "read of STATUS issued as rst_core_n fell in tracking");
    expect_idle_ports("core reset in tracking");

    restart_case();
    wait_samples(40);
    fork
      core_reset_after(0);
      begin
        @(negedge rst_core_n);
        read_register(ADDR_ID, seen);
        if (seen !== ID_VALUE)
          fail($sformatf("ID read during a core reset gave 0x%08h", seen));
        expect_local_latency("ID read during a core reset");
        master.access(1'b0, ADDR_STATUS, 32'h0, seen, done);
        judge_core_read(done, seen, STATE_TRAINING, STATE_IDLE, "read of STATUS issued during a core reset in capture");
      end
    join
    expect_idle_ports("core reset in capture");

    restart_case();
    wait_samples(126);
    wait_core(20);
    fork
      core_reset_after(0);
      begin
        @(negedge rst_core_n);
        master.access(1'b0, ADDR_STATUS, 32'h0, seen, done);
        judge_core_read(done, seen, STATE_TRAINING, STATE_IDLE, "read of STATUS issued during a core reset in correlation");
      end
    join
    expect_idle_ports("core reset in correlation");
    if (total_failures() == failed_before)
      pass("core resets in tracking, capture and correlation");

    // Core reset in each cycle of a core read
    failed_before = total_failures();
    send_start();
    fork
      read_register(ADDR_STATUS, seen);
      begin
        @(posedge reg_req);
        start = core_cycle;
      end
    join
    span = int'(core_cycle - start) + 4;
    if (seen !== STATE_TRAINING)
      fail($sformatf("STATUS reads %0d after START with no samples", seen));
    for (int j = 0; j <= span; j++) begin
      waiting_for = $sformatf("core read %0d of the core reset sweep", j);
      if (j > 0)
        send_start();
      fork
        master.access(1'b0, ADDR_STATUS, 32'h0, seen, done);
        begin
          @(posedge reg_req);
          core_reset_after(j);
        end
      join
      judge_core_read(done, seen, STATE_TRAINING, STATE_IDLE, $sformatf("core reset %0d cycles into a read of STATUS", j));
      expect_status(STATE_IDLE, $sformatf("after core reset %0d", j));
    end
    if (total_failures() == failed_before)
      pass($sformatf("core reset in each of %0d clk_core cycles of a core read", span + 1));

    // Core reset in each cycle of a START command
    failed_before = total_failures();
    sample_enable = 1'b0;
    fork
      write_register(ADDR_CTRL, ctrl_value | START_BIT);
      begin
        @(posedge reg_req);
        start = core_cycle;
      end
    join
    span = int'(core_cycle - start) + 4;
    taken_before = 0;
    taken_after = 0;
    for (int j = 0; j <= span; j++) begin
      waiting_for = $sformatf("START %0d of the core reset sweep", j);
      fork
        master.access(1'b1, ADDR_CTRL, ctrl_value | START_BIT, seen, done);
        begin
          @(posedge reg_req);
          core_reset_after(j);
        end
      join
      judge_core_start(done, $sformatf("core reset %0d cycles into a START", j), taken_before, taken_after);
    end
    if (taken_before == 0 || taken_after == 0)
      fail($sformatf("core resets did not span the START: %0d taken before the reset and %0d after", taken_before,
                     taken_after));
    if (total_failures() == failed_before)
      pass($sformatf("core reset in each of %0d clk_core cycles of a START (%0d taken before the reset, %0d after)",
                     span + 1, taken_before, taken_after));

    // Core reset in each cycle of a configuration transfer
    failed_before = total_failures();
    send_start();
    fork
      begin
        write_register(ADDR_LAMBDA, 32'h0000_FAE1, 1'b1);
        read_register(ADDR_STATUS, seen);
      end
      begin
        @(posedge reg_req);
        start = core_cycle;
      end
    join
    span = int'(core_cycle - start) + 4;
    for (int j = 0; j <= span; j++) begin
      waiting_for = $sformatf("configuration transfer %0d of the core reset sweep", j);
      value = j % 2 == 1 ? 32'h0000_FD71 : 32'h0000_FAE1;
      send_start();
      fork
        begin
          write_register(ADDR_LAMBDA, value, 1'b1);
          master.access(1'b0, ADDR_STATUS, 32'h0, seen, done);
        end
        begin
          @(posedge reg_req);
          core_reset_after(j);
        end
      join
      judge_core_read(done, seen, STATE_TRAINING, STATE_IDLE,
                      $sformatf("core reset %0d cycles into a LAMBDA write and STATUS read", j));
      expect_register(ADDR_LAMBDA, value, $sformatf("LAMBDA after core reset %0d", j));
      expect_status(STATE_IDLE, $sformatf("after core reset %0d", j));
    end
    if (total_failures() == failed_before)
      pass($sformatf("core reset in each of %0d clk_core cycles of a configuration transfer", span + 1));

    // Register reset in each cycle of a configuration transfer
    failed_before = total_failures();
    send_start();
    for (int j = 0; j <= span; j++) begin
      waiting_for = $sformatf("configuration transfer %0d of the register reset sweep", j);
      value = j % 2 == 1 ? 32'h0000_FD71 : 32'h0000_FAE1;
      fork
        begin
          master.access(1'b1, ADDR_LAMBDA, value, seen, written, 1'b1);
          done = 1'b0;
          if (written)
            master.access(1'b0, ADDR_STATUS, 32'h0, seen, done);
        end
        begin
          @(posedge reg_req);
          reg_reset_after(j);
        end
      join
      if (done && seen !== STATE_TRAINING)
        fail($sformatf("register reset %0d cycles into a configuration transfer: STATUS read gave %0d", j, seen));
      wait_reg_first_cycle();
      expect_register(ADDR_ID, ID_VALUE, $sformatf("first access after register reset %0d", j));
      expect_register(ADDR_LAMBDA, 32'h0000_FD71, $sformatf("LAMBDA after register reset %0d", j));
      expect_status(STATE_TRAINING, $sformatf("core after register reset %0d", j));
    end
    if (total_failures() == failed_before)
      pass($sformatf("register reset in each of %0d clk_core cycles of a configuration transfer", span + 1));

    // Both resets from a random state
    failed_before = total_failures();
    ready_percent = 70;
    restart_case();
    wait_core(random_below(16000));
    $display("both resets at clk_core cycle %0d: %0d samples taken, %0d decisions", core_cycle, sample_next, expected_next);
    fork
      core_reset_after(0);
      reg_reset_after(0, 1.0 + random_below(40));
    join
    ready_percent = 100;
    wait_reg_first_cycle();
    expect_register(ADDR_ID, ID_VALUE, "first access after both resets");
    check_reset_values("after both resets");
    expect_idle_ports("both resets");
    if (total_failures() == failed_before)
      pass("both resets together from a random state");

    // Accesses in the first cycle after a core reset
    failed_before = total_failures();
    write_config();
    core_reset_after(0);
    wait_core_first_cycle();
    expect_register(ADDR_STATUS, STATE_IDLE, "core read in the first cycle after a core reset");
    core_reset_after(0);
    wait_core_first_cycle();
    write_register(ADDR_CTRL, ctrl_value | START_BIT);
    feed_samples();
    expect_training(1'b0, case_decisions.size());
    end_case();
    if (total_failures() == failed_before)
      pass("training started in the first cycle after a core reset uses the configuration in the register file");
  endtask

  // Main sequence
  initial begin : main
    int          seed;
    real         reg_phase;
    logic [31:0] unused;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.272;
    void'($value$plusargs("cases=%s", case_folder));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    reset_length = 4.0 * (core_period > reg_period ? core_period : reg_period);

    // clk_reg starts at a random phase that is 3 ps off the 4 ps grid of clk_core edges, so no two edges meet.
    reg_phase = (8.0 * random_below(5000) + 3.0) / 1000.0;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns from %0.3f ns", test_name, seed, core_period,
             reg_period, reg_phase);
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) clk_reg = ~clk_reg;
      end
    join_none

    // Power-on reset
    #(reset_length + 40.0 + random_below(40));
    rst_reg_n = 1'b1;
    #(random_below(40));
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_reg);
    repeat (3) @(posedge clk_core);
    armed = 1'b1;
    last_progress = core_cycle;

    case (test_name)
      "workload":     test_workload();
      "rotations":    test_rotations();
      "fade":         run_case(case_name_or("fade"));
      "fullscale":    run_case(case_name_or("fullscale"));
      "fourarrivals": run_case(case_name_or("fourarrivals"));
      "arithmetic":   test_arithmetic();
      "channels":     test_channels();
      "modchange":    run_case(case_name_or("modchange"), 1'b1);
      "retrain":      run_case(case_name_or("retrain"), 1'b1);
      "starve":       test_starve();
      "registers":    test_registers();
      "resets":       test_resets();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

    finish_run();
  end

endmodule
