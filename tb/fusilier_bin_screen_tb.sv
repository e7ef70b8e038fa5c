`ifndef BIN_SCREEN_CHIP
`define BIN_SCREEN_CHIP fusilier_chip
`endif

module bin_screen_tb #(
  parameter int NODE_ID_BITS = 5
);

  timeunit 1ns;
  timeprecision 1ps;

  import fusilier_tb_pkg::*;

  // FAST BIN CLOCKS
  localparam realtime CORE_PERIOD   = 6.666ns;
  localparam int      ADC_PERIOD_PS = 8888;
  localparam int      ADC_PHASE_PS  = 3100;
  localparam realtime DEC_PERIOD    = 2 * CORE_PERIOD;
  localparam realtime BOARD_SETUP   = 6.0ns;
  localparam realtime BOARD_HOLD    = 1.0ns;
  localparam realtime TOLERANCE     = 0.002ns;

  logic   core_clk;
  logic   rst_n;
  longint core_cycles;

  // CHIP PORTS
  logic [47:0] adc_data;
  logic        adc_clk;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  dec_data;
  logic        dec_valid;
  logic        dec_clk;
  logic        irq;

  `BIN_SCREEN_CHIP dut (
    .adc_data  (adc_data),
    .adc_clk   (adc_clk),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .dec_data  (dec_data),
    .dec_valid (dec_valid),
    .dec_clk   (dec_clk),
    .irq       (irq)
  );

  // TESTER MODELS
  fusilier_adc_source u_adc (
    .core_clk (core_clk),
    .adc_clk  (adc_clk),
    .adc_data (adc_data)
  );

  fusilier_spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  initial begin
    core_clk    = 1'b0;
    rst_n       = 1'b1;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    core_cycles = 0;
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    core_cycles++;

  // CHECK BOOKKEEPING
  int    checks;
  int    errors;
  string first_failure;
  string step_name;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (first_failure == "")
        first_failure = message;
      $display("CHECK FAIL [%s] %0t: %s", step_name, $realtime, message);
    end
  endtask

  task automatic note(input string message);
    $display("NOTE [%s] %0t: %s", step_name, $realtime, message);
  endtask

  task automatic finish_screen();
    if (errors == 0 && checks > 0)
      $display("BIN SCREEN PASS: %0d checks, %0d core cycles", checks, core_cycles);
    else begin
      $display("BIN SCREEN FAIL: %0d of %0d checks failed, first: %s", errors, checks, first_failure);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #6ms;
    check(1'b0, $sformatf("watchdog: the screen had not ended by %0t", $realtime));
    finish_screen();
  end

  // DECISION CAPTURE
  // The board captures on the rising edge of dec_clk. An output change must
  // fall after the board's hold and before its setup to the next edge, and
  // the clock must run at twice the core period. Periods are compared with a
  // tolerance, because 6.666 ns has no exact binary form.
  localparam int MAX_DECISIONS = 131072;

  logic    decisions [0:MAX_DECISIONS-1];
  int      decision_count;
  bit      capture_enable;
  realtime last_rise;
  int      unknown_errors;
  int      idle_data_errors;
  int      timing_errors;

  initial begin
    decision_count   = 0;
    capture_enable   = 1'b0;
    last_rise        = 0;
    unknown_errors   = 0;
    idle_data_errors = 0;
    timing_errors    = 0;
  end

  always @(rst_n)
    last_rise = 0;

  always @(dec_data or dec_valid) begin
    if (capture_enable && rst_n && last_rise > 0) begin
      realtime since_rise;
      since_rise = $realtime - last_rise;
      if (since_rise < BOARD_HOLD - TOLERANCE || since_rise > DEC_PERIOD - BOARD_SETUP + TOLERANCE) begin
        timing_errors++;
        if (timing_errors <= 4)
          $display("CHECK FAIL [capture] %0t: decision outputs change %0.3f ns after dec_clk rose",
                   $realtime, since_rise / 1ns);
      end
    end
  end

  always @(posedge dec_clk) begin
    realtime period;
    period    = (last_rise > 0) ? $realtime - last_rise : DEC_PERIOD;
    last_rise = $realtime;
    if (capture_enable) begin
      if (period < 2 * DEC_PERIOD && (period < DEC_PERIOD - TOLERANCE || period > DEC_PERIOD + TOLERANCE)) begin
        timing_errors++;
        if (timing_errors <= 4)
          $display("CHECK FAIL [capture] %0t: dec_clk period %0.3f ns", $realtime, period / 1ns);
      end
      if ($isunknown({dec_valid, dec_data})) begin
        unknown_errors++;
        if (unknown_errors <= 4)
          $display("CHECK FAIL [capture] %0t: decision outputs unknown, valid %b data %b",
                   $realtime, dec_valid, dec_data);
      end else if (dec_valid) begin
        if (decision_count + 2 <= MAX_DECISIONS) begin
          decisions[decision_count]     = dec_data[0];
          decisions[decision_count + 1] = dec_data[1];
        end
        decision_count += 2;
      end else if (dec_data != 2'b00) begin
        idle_data_errors++;
        if (idle_data_errors <= 4)
          $display("CHECK FAIL [capture] %0t: dec_data %b while dec_valid is 0", $realtime, dec_data);
      end
    end
  end

  // SPI ACCESS
  // Every response carries the previous frame's result.
  task automatic spi_frame(input logic [31:0] request, output logic [31:0] response);
    u_spi.frame(request, response);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [23:0] data);
    logic [31:0] response;
    spi_frame({1'b1, address, data}, response);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [23:0] data);
    logic [31:0] response;
    spi_frame({1'b0, address, 24'h0}, response);
    spi_frame({1'b0, ADDR_ID, 24'h0}, response);
    check(response[31:24] === {1'b1, address}, $sformatf("read of 0x%02h answered as %08h", address, response));
    data = response[23:0];
  endtask

  // All three data registers are written for every memory, so MEM_DATA2
  // holds a known value whatever the width.
  task automatic mem_write(input int memory, input int address, input logic [63:0] data);
    reg_write(ADDR_MEM_ADDR, 24'((memory << 8) | address));
    reg_write(ADDR_MEM_DATA0, data[23:0]);
    reg_write(ADDR_MEM_DATA1, data[47:24]);
    reg_write(ADDR_MEM_DATA2, 24'(data[63:48]));
    reg_write(ADDR_MEM_CMD, 24'h2);
  endtask

  task automatic mem_read(input int memory, input int address, output logic [63:0] data);
    logic [31:0] response;
    logic [23:0] part [3];
    reg_write(ADDR_MEM_ADDR, 24'((memory << 8) | address));
    reg_write(ADDR_MEM_CMD, 24'h1);
    for (int index = 0; index <= 3; index++) begin
      spi_frame({1'b0, (index < 3) ? 7'(ADDR_MEM_DATA0 + index) : ADDR_ID, 24'h0}, response);
      if (index > 0) begin
        check(response[31:24] === {1'b1, 7'(ADDR_MEM_DATA0 + index - 1)},
              $sformatf("read of MEM_DATA%0d answered as %08h", index - 1, response));
        part[index - 1] = response[23:0];
      end
    end
    data = {part[2][15:0], part[1], part[0]};
  endtask

  // REGISTER NAMES
  function automatic string register_name(input int address);
    if (address >= 'h20 && address < 'h50)
      return $sformatf("FFE_%0d_%0d", (address - 'h20) / 16, (address - 'h20) % 16);
    if (address >= 'h18 && address <= 'h1F)
      return $sformatf("B%0d", address - 'h18 + 1);
    if (address >= 'h10 && address <= 'h12)
      return $sformatf("W%0d", address - 'h10);
    if (address >= 'h68 && address <= 'h6D)
      return $sformatf("PVALID_%0d", address - 'h68 + 2);
    case (address)
      'h00: return "ID";
      'h01: return "CTRL";
      'h02: return "STATUS";
      'h03: return "IRQ_STATUS";
      'h04: return "IRQ_EN";
      'h05: return "MU";
      'h06: return "AMP";
      'h07: return "RLS";
      'h08: return "RLS_PINIT";
      'h09: return "PRE";
      'h0A: return "TRAIN";
      'h0B: return "PAYLOAD";
      'h0C: return "NODE";
      'h0D: return "PVALID_LO";
      'h0E: return "PVALID_HI";
      'h0F: return "EB";
      'h50: return "MEM_ADDR";
      'h51: return "MEM_CMD";
      'h52: return "MEM_DATA0";
      'h53: return "MEM_DATA1";
      'h54: return "MEM_DATA2";
      'h58: return "SNAP";
      'h59: return "SNAP_STATUS";
      'h60: return "BIST_CTRL";
      'h61: return "BIST_STATUS";
      default: return "unlisted";
    endcase
  endfunction

  // SCREEN FILES
  // Each line of the register file is {address, compare mask, value}, and
  // each line of the word file {memory, address, word}. Every file starts
  // with its entry count after the comment line.
  localparam int REGISTER_LINES = 129;
  localparam int WORD_LINES     = 17;

  logic [55:0] register_file [0:REGISTER_LINES-1];
  logic [79:0] word_file [0:WORD_LINES-1];
  int          register_count;
  int          word_count;

  function automatic bit count_ok(input logic [79:0] count, input int limit);
    return !$isunknown(count) && count > 0 && count < limit;
  endfunction

  task automatic load_screen_files(input string registers_path, input string words_path);
    for (int index = 0; index < REGISTER_LINES; index++)
      register_file[index] = '0;
    for (int index = 0; index < WORD_LINES; index++)
      word_file[index] = '0;
    $readmemh(registers_path, register_file);
    $readmemh(words_path, word_file);
    check(count_ok(register_file[0], REGISTER_LINES), $sformatf("%s holds %0d reads", registers_path, register_file[0]));
    check(count_ok(word_file[0], WORD_LINES), $sformatf("%s holds %0d words", words_path, word_file[0]));
    register_count = count_ok(register_file[0], REGISTER_LINES) ? int'(register_file[0]) : 0;
    word_count     = count_ok(word_file[0], WORD_LINES) ? int'(word_file[0]) : 0;
  endtask

  function automatic int memory_words(input int memory);
    if (memory >= MEM_FFE_BANK0 && memory <= MEM_DFE_BANK)
      return 2 ** (NODE_ID_BITS + 1);
    return 256;
  endfunction

  // CASE FILES
  localparam int STREAM_DEPTH   = 20481;
  localparam int DECISION_LINES = 1281;
  localparam int BANK_DEPTH     = 1025;
  localparam int MAX_EXPECTED   = MAX_DECISIONS;

  string       case_prefix;
  logic [35:0] stream [0:STREAM_DEPTH-1];
  int          stream_symbols;
  logic [15:0] decision_lines [0:DECISION_LINES-1];
  int          decision_line_count;
  logic [31:0] case_words [0:256];
  logic [31:0] expect_file [0:128];
  logic [79:0] bank_file [0:BANK_DEPTH-1];
  logic        expected_bits [0:MAX_EXPECTED-1];
  int          expected_count;

  function automatic string case_path(input string name, input string kind);
    return {"tests/cases/", case_prefix, name, "_", kind, ".hex"};
  endfunction

  task automatic read_words(input string name, input string kind, input int limit, output int count);
    for (int index = 0; index <= 256; index++)
      case_words[index] = '0;
    $readmemh(case_path(name, kind), case_words);
    check(count_ok(case_words[0], limit), $sformatf("%s holds %0d entries", case_path(name, kind), case_words[0]));
    count = count_ok(case_words[0], limit) ? int'(case_words[0]) : 0;
  endtask

  task automatic load_case(input string name);
    int count;
    for (int index = 0; index < STREAM_DEPTH; index++)
      stream[index] = '0;
    for (int index = 0; index < DECISION_LINES; index++)
      decision_lines[index] = '0;
    $readmemh(case_path(name, "stream"), stream);
    $readmemh(case_path(name, "decisions"), decision_lines);
    check(count_ok(stream[0], STREAM_DEPTH) && stream[0] % 4 == 0,
          $sformatf("%s holds %0d symbols", case_path(name, "stream"), stream[0]));
    check(count_ok(decision_lines[0], DECISION_LINES),
          $sformatf("%s holds %0d lines", case_path(name, "decisions"), decision_lines[0]));
    stream_symbols      = count_ok(stream[0], STREAM_DEPTH) ? int'(stream[0]) : 0;
    decision_line_count = count_ok(decision_lines[0], DECISION_LINES) ? int'(decision_lines[0]) : 0;

    read_words(name, "train", 257, count);
    for (int word = 0; word < count; word++)
      mem_write(MEM_TRAINING, word, {32'h0, case_words[1 + word]});
    read_words(name, "regs", 257, count);
    for (int index = 1; index <= count; index++)
      reg_write(case_words[index][30:24], case_words[index][23:0]);
  endtask

  // One play of the loaded stream, with its decisions appended to the
  // expected ones.
  task automatic push_play();
    for (int index = 1; index <= stream_symbols; index++)
      u_adc.push_symbol(stream[index]);
    for (int line = 0; line < decision_line_count; line++)
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (expected_count < MAX_EXPECTED)
          expected_bits[expected_count] = decision_lines[1 + line][bit_index];
        expected_count++;
      end
  endtask

  task automatic wait_stream_drained(input realtime tail);
    while (!u_adc.stream_empty())
      #100ns;
    #(tail);
  endtask

  // The release of the elastic buffers depends on the synchronizers, so the
  // compare starts at the first valid pair of the stream and not at a cycle.
  task automatic check_decisions(input int received_from, input int expected_from, input string what);
    int count;
    int mismatches;
    int first;
    count      = expected_count - expected_from;
    mismatches = 0;
    first      = -1;
    check(decision_count - received_from == count,
          $sformatf("%s: %0d decisions received, %0d expected", what, decision_count - received_from, count));
    for (int index = 0; index < count && received_from + index < decision_count
         && received_from + index < MAX_DECISIONS && expected_from + index < MAX_EXPECTED; index++)
      if (decisions[received_from + index] !== expected_bits[expected_from + index]) begin
        mismatches++;
        if (first < 0)
          first = index;
      end
    check(mismatches == 0, $sformatf("%s: %0d of %0d decisions wrong, first at %0d", what, mismatches, count, first));
    note($sformatf("%s: %0d decisions compared, %0d wrong", what, count, mismatches));
  endtask

  // Pipelined reads, one frame each, each answer arriving with the next frame.
  task automatic read_sequence(input logic [6:0] addresses [$], output logic [23:0] values [$]);
    logic [31:0] response;
    values = {};
    for (int index = 0; index <= addresses.size(); index++) begin
      spi_frame({1'b0, (index < addresses.size()) ? addresses[index] : ADDR_ID, 24'h0}, response);
      if (index > 0) begin
        check(response[31:24] === {1'b1, addresses[index - 1]},
              $sformatf("read of %s (0x%02h) answered as %08h", register_name(addresses[index - 1]),
                        addresses[index - 1], response));
        values.push_back(response[23:0]);
      end
    end
  endtask

  // Taps, weights, NODE, PVALID and IRQ_STATUS after a stream, in the order
  // of the expectation file. NODE counts the bursts of every play. The
  // derivative's file adds PVALID_2 to PVALID_7 and ID at its end.
  localparam int EXTRA_PVALID = 2 ** NODE_ID_BITS / 16 - 2;
  localparam int EXTRA_LINES  = (EXTRA_PVALID > 0) ? EXTRA_PVALID + 1 : 0;

  task automatic check_case_expect(input string name, input int plays);
    logic [6:0]  addresses [$];
    logic [23:0] values [$];
    logic [23:0] expected [$];
    logic [23:0] node;
    int          taps;
    int          lines;
    for (int index = 0; index <= 128; index++)
      expect_file[index] = '0;
    $readmemh(case_path(name, "expect"), expect_file);
    check(count_ok(expect_file[0], 129), $sformatf("%s holds %0d lines", case_path(name, "expect"), expect_file[0]));
    taps  = int'(expect_file[1]);
    lines = 18 + 3 * taps + EXTRA_LINES;
    check(taps >= 6 && taps <= 10 && expect_file[0] == lines,
          $sformatf("%s: expectation of %0d lines for %0d FFE taps", name, expect_file[0], taps));
    if (taps < 6 || taps > 10 || expect_file[0] != lines)
      return;

    node = expect_file[4][23:0];
    node[23:8] = 16'(plays * node[23:8]);
    addresses = {ADDR_NODE, ADDR_PVALID_LO, ADDR_PVALID_HI, 7'h10, 7'h11, 7'h12};
    expected  = {node, expect_file[5][23:0], expect_file[6][23:0], expect_file[7][23:0], expect_file[8][23:0],
                 expect_file[9][23:0]};
    for (int k = 0; k < 8; k++) begin
      addresses.push_back(7'(ADDR_B1 + k));
      expected.push_back(expect_file[10 + k][23:0]);
    end
    for (int ap = 0; ap < 3; ap++)
      for (int k = 0; k < taps; k++) begin
        addresses.push_back(7'(ADDR_FFE + 16 * ap + k));
        expected.push_back(expect_file[18 + ap * taps + k][23:0]);
      end
    addresses.push_back(ADDR_IRQ_STATUS);
    expected.push_back(expect_file[18 + 3 * taps][23:0]);
    for (int index = 0; index < EXTRA_PVALID; index++) begin
      addresses.push_back(7'('h68 + index));
      expected.push_back(expect_file[19 + 3 * taps + index][23:0]);
    end
    if (EXTRA_LINES > 0) begin
      addresses.push_back(ADDR_ID);
      expected.push_back(expect_file[lines][23:0]);
    end

    read_sequence(addresses, values);
    for (int index = 0; index < addresses.size() && index < values.size(); index++)
      check(values[index] === expected[index],
            $sformatf("%s: %s reads %06h, expected %06h", name, register_name(addresses[index]), values[index],
                      expected[index]));
  endtask

  task automatic check_case_banks(input string name);
    int          count;
    int          mismatches;
    logic [63:0] word;
    for (int index = 0; index < BANK_DEPTH; index++)
      bank_file[index] = '0;
    $readmemh(case_path(name, "banks"), bank_file);
    check(count_ok(bank_file[0], BANK_DEPTH) || bank_file[0] == 0,
          $sformatf("%s holds %0d words", case_path(name, "banks"), bank_file[0]));
    count      = count_ok(bank_file[0], BANK_DEPTH) ? int'(bank_file[0]) : 0;
    mismatches = 0;
    for (int index = 1; index <= count; index++) begin
      mem_read(int'(bank_file[index][75:72]), int'(bank_file[index][71:64]), word);
      if (word !== bank_file[index][63:0])
        mismatches++;
      check(word === bank_file[index][63:0], $sformatf("%s: memory %0d word %0d reads %016h, expected %016h",
                                                     name, bank_file[index][75:72], bank_file[index][71:64],
                                                     word, bank_file[index][63:0]));
    end
    note($sformatf("%s: %0d saved profile words read, %0d wrong", name, count, mismatches));
  endtask

  // RESET AND ALIGNMENT
  // The first reset falls 1 ns into the run, so that asynchronous resets see
  // an edge whatever state the simulator starts from.
  task automatic chip_reset();
    if ($realtime < 1ns)
      #1ns;
    rst_n = 1'b0;
    #200ns;
    rst_n = 1'b1;
    #50ns;
  endtask

  task automatic wait_release();
    logic [23:0] status;
    int          polls;
    u_adc.select_pattern(1'b1);
    status = '0;
    polls  = 0;
    while (status[3] !== 1'b1 && polls < 20) begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end
    check(status[3] === 1'b1 && status[2:0] === 3'b111, $sformatf("no release after %0d polls, STATUS %06h", polls, status));
    u_adc.select_pattern(1'b0);
  endtask

  task automatic bring_up();
    logic [31:0] response;
    u_adc.select_pattern(1'b1);
    chip_reset();
    check(!$isunknown({irq, spi_miso, dec_valid, dec_data, dec_clk}),
          $sformatf("outputs after reset: irq %b spi_miso %b dec_valid %b dec_data %b dec_clk %b",
                    irq, spi_miso, dec_valid, dec_data, dec_clk));
    spi_frame({1'b0, ADDR_ID, 24'h0}, response);
    check(response === 32'h0, $sformatf("first frame after reset answered %08h", response));
    wait_release();
    capture_enable = 1'b1;
  endtask

  // MEMORY BIST
  task automatic run_bist();
    logic [23:0] status;
    int          polls;
    step_name = "bist";
    reg_write(ADDR_BIST_CTRL, 24'h000001);
    status = '0;
    polls  = 0;
    while (status[8] !== 1'b1 && polls < 40) begin
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
    end
    check(status[8] === 1'b1 && status[9] === 1'b0,
          $sformatf("BIST not done after %0d polls, BIST_STATUS %06h", polls, status));
    check(status[7:0] === 8'h0, $sformatf("BIST reports FAIL %02h", status[7:0]));
    note($sformatf("BIST_STATUS %06h after %0d polls", status, polls));
    reg_write(ADDR_IRQ_STATUS, 24'h00007F);
  endtask

  // TRAFFIC WITH READS
  // The stream of fixed is played again while the register and SRAM reads
  // run, and every play is compared.
  bit reads_done;
  int plays;

  task automatic feed_plays();
    while (!reads_done) begin
      if (u_adc.stream_tail - u_adc.stream_head < stream_symbols) begin
        push_play();
        plays++;
      end
      #1us;
    end
  endtask

  task automatic screen_reads();
    logic [6:0]  addresses [$];
    logic [23:0] values [$];
    logic [63:0] word;
    logic [23:0] data;
    int          received_from;
    int          expected_from;

    step_name = "fixed";
    load_case("fixed");
    for (int index = 1; index <= word_count; index++)
      if (word_file[index][75:72] != MEM_TRAINING)
        mem_write(int'(word_file[index][75:72]), int'(word_file[index][71:64]), word_file[index][63:0]);

    // The pattern is not sent again, because with RX_EN set its symbols
    // would reach the correlator. The lock from the bring-up must hold.
    reg_read(ADDR_STATUS, data);
    check(data[3:0] === 4'hF, $sformatf("STATUS %06h before the stream, not released with all three locks", data));

    received_from = decision_count;
    expected_from = expected_count;
    reads_done    = 1'b0;
    plays         = 0;
    fork
      feed_plays();
    join_none
    wait (plays > 0);

    step_name = "registers";
    for (int index = 1; index <= register_count; index++)
      addresses.push_back(register_file[index][54:48]);
    read_sequence(addresses, values);
    for (int index = 1; index <= register_count && index <= values.size(); index++) begin
      logic [23:0] mask;
      logic [23:0] expected;
      mask     = register_file[index][47:24];
      expected = register_file[index][23:0];
      check((values[index - 1] & mask) === (expected & mask),
            $sformatf("%s (0x%02h) reads %06h, expected %06h in mask %06h", register_name(addresses[index - 1]),
                      addresses[index - 1], values[index - 1], expected, mask));
    end
    note($sformatf("%0d registers read", values.size()));

    step_name = "memories";
    for (int index = 1; index <= word_count; index++) begin
      int memory;
      int address;
      memory  = int'(word_file[index][75:72]);
      address = int'(word_file[index][71:64]);
      check(address < memory_words(memory), $sformatf("word %0d of memory %0d lies outside it", address, memory));
      mem_read(memory, address, word);
      check(word === word_file[index][63:0],
            $sformatf("memory %0d word %0d reads %016h, expected %016h", memory, address, word, word_file[index][63:0]));
    end
    reg_read(ADDR_IRQ_STATUS, data);
    check(data[IRQ_MEM_ERR] === 1'b0, $sformatf("IRQ_STATUS %06h after the SRAM reads, MEM_ERR set", data));
    note($sformatf("%0d SRAM words read", word_count));

    step_name = "fixed";
    reads_done = 1'b1;
    wait_stream_drained(2us);
    note($sformatf("%0d plays of fixed during the reads", plays));
    check_decisions(received_from, expected_from, $sformatf("fixed, %0d plays", plays));
    check_case_expect("fixed", plays);
  endtask

  // MODEL CASES
  task automatic run_case(input string name);
    int received_from;
    int expected_from;
    step_name = name;
    capture_enable = 1'b0;
    bring_up();
    load_case(name);
    received_from = decision_count;
    expected_from = expected_count;
    push_play();
    wait_stream_drained(2us);
    check_decisions(received_from, expected_from, name);
    check_case_expect(name, 1);
    check_case_banks(name);
  endtask

  // MAIN SEQUENCE
  initial begin
    string registers_path;
    string words_path;
    string variant;
    checks         = 0;
    errors         = 0;
    first_failure  = "";
    expected_count = 0;
    step_name      = "setup";
    variant = (NODE_ID_BITS == 7) ? "fusilier128" : "fusilier";
    if (!$value$plusargs("cases=%s", case_prefix))
      case_prefix = (NODE_ID_BITS == 7) ? "n128_" : "";
    if (!$value$plusargs("expect_regs=%s", registers_path))
      registers_path = {"tests/cases/bin_screen_", variant, "_regs.hex"};
    if (!$value$plusargs("expect_words=%s", words_path))
      words_path = {"tests/cases/bin_screen_", variant, "_words.hex"};
    note($sformatf("%s, %0d node ID bits, core_clk %0.3f ns, adc_clk %0.3f ns, cases '%s', %s",
                   variant, NODE_ID_BITS, CORE_PERIOD / 1ns, ADC_PERIOD_PS / 1000.0, case_prefix, registers_path));
    load_screen_files(registers_path, words_path);
    u_adc.idle_zero = 1'b1;
    u_adc.start_clock(ADC_PERIOD_PS, ADC_PHASE_PS);

    step_name = "reset";
    bring_up();
    run_bist();
    screen_reads();
    run_case("bursts");
    run_case("common_noise");
    run_case("workload");

    step_name = "end";
    check(u_adc.symbols_dropped == 0, $sformatf("%0d symbols dropped by the converter queue", u_adc.symbols_dropped));
    check(decision_count <= MAX_DECISIONS && expected_count <= MAX_EXPECTED,
          $sformatf("%0d decisions received and %0d expected, room for %0d", decision_count, expected_count,
                    MAX_DECISIONS));
    check(timing_errors == 0 && unknown_errors == 0 && idle_data_errors == 0,
          $sformatf("decision outputs: %0d timing, %0d unknown, %0d data without dec_valid errors",
                    timing_errors, unknown_errors, idle_data_errors));
    finish_screen();
  end

endmodule
