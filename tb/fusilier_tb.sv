module fusilier_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fusilier_tb_pkg::*;

  // CLOCKS AND RESET
  realtime     core_period = 7.5ns;
  real         period_ns;
  logic        core_clk;
  logic        rst_n;
  longint      core_cycles;

  // DUT PORTS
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

  fusilier_chip dut (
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

  // MODELS OF THE BOARD
  logic monitor_enable;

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

  fusilier_cdc_checks u_cdc (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n)
  );

  fusilier_dec_monitor u_monitor (
    .dec_clk   (dec_clk),
    .dec_data  (dec_data),
    .dec_valid (dec_valid),
    .rst_n     (rst_n),
    .enable    (monitor_enable)
  );

  initial begin
    core_clk       = 1'b0;
    rst_n          = 1'b1;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    monitor_enable = 1'b0;
    core_cycles    = 0;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns * 1ns;
    u_monitor.expected_period = 2 * core_period;
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    core_cycles++;

  // Set while a test stops or speeds up the converter clock on purpose.
  bit buffer_faults_expected = 1'b0;

  // CHECK BOOKKEEPING
  string test_name;
  int    errors;
  int    checks;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("CHECK FAIL [%s] %0t: %s", test_name, $realtime, message);
    end
  endtask

  task automatic note(input string message);
    $display("NOTE [%s] %0t: %s", test_name, $realtime, message);
  endtask

  // WATCHDOG
  realtime watchdog_limit = 5ms;

  // A test may move the limit, so it is polled.
  initial begin
    #1ns;
    while ($realtime < watchdog_limit)
      #1us;
    $display("CHECK FAIL [%s] watchdog expired at %0t", test_name, $realtime);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // SPI ACCESS
  // Every response carries the previous frame's result, so each task that
  // needs read data sends an ID read as the following frame.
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
    check(response[31] == 1'b1 && response[30:24] == address,
          $sformatf("read of 0x%02h answered as %08h", address, response));
    data = response[23:0];
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [23:0] expected,
                            input logic [23:0] mask, input string what);
    logic [23:0] data;
    reg_read(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s: register 0x%02h reads %06h, expected %06h (mask %06h)",
                    what, address, data, expected, mask));
  endtask

  task automatic mem_write(input int memory, input int address, input logic [63:0] data);
    reg_write(ADDR_MEM_ADDR, 24'((memory << 8) | address));
    reg_write(ADDR_MEM_DATA0, data[23:0]);
    if (memory_width(memory) > 24)
      reg_write(ADDR_MEM_DATA1, data[47:24]);
    if (memory_width(memory) > 48)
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
        check(response[31:24] == {1'b1, 7'(ADDR_MEM_DATA0 + index - 1)},
              $sformatf("read of MEM_DATA%0d answered as %08h", index - 1, response));
        part[index - 1] = response[23:0];
      end
    end
    data = {part[2][15:0], part[1], part[0]};
  endtask

  task automatic read_status(output logic [23:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // BRING-UP
  int ffe_taps;
  int center_tap;

  // The first reset falls 1 ns into the run, so that asynchronous resets see
  // an edge whatever state the simulator starts from.
  task automatic chip_reset(input realtime length);
    if ($realtime < 1ns)
      #1ns;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // The converter sends the alignment pattern until STATUS.RELEASED, then
  // switches to its stream at the next group boundary.
  task automatic wait_release(input string what);
    logic [23:0] status;
    int          polls;
    u_adc.select_pattern(1'b1);
    status = '0;
    polls  = 0;
    while (!status[3] && polls < 20) begin
      read_status(status);
      polls++;
    end
    check(status[3] == 1'b1 && status[2:0] == 3'b111,
          $sformatf("%s: no release after %0d polls, STATUS %06h", what, polls, status));
    u_adc.select_pattern(1'b0);
  endtask

  // BENCH TRAFFIC
  // Bench bursts use a noiseless channel, the same level on every aperture
  // and both samples. Sample m of a burst carries decision bit
  // (m + center_tap - 1) / 2, so the default FFE profile lines the decisions
  // up with the training and payload bits.
  localparam logic [31:0] PREAMBLE_WORD0 = 32'h3C5A96E1;
  localparam logic [31:0] PREAMBLE_WORD1 = 32'h0F1B72D4;
  localparam int          SYMBOL_LEVEL   = 16;
  localparam int          MAX_EXPECTED   = 65536;

  logic [31:0] training_words [0:15];
  logic        expected_bits [0:MAX_EXPECTED-1];
  int          expected_count;
  int          bench_train_words;
  int          bench_payload_blocks;
  logic [31:0] traffic_lfsr;

  function automatic logic random_bit();
    traffic_lfsr = {traffic_lfsr[30:0], traffic_lfsr[31] ^ traffic_lfsr[21] ^ traffic_lfsr[1] ^ traffic_lfsr[0]};
    return traffic_lfsr[0];
  endfunction

  function automatic logic [5:0] level(input logic value);
    return value ? 6'(SYMBOL_LEVEL) : 6'(-SYMBOL_LEVEL);
  endfunction

  task automatic init_training_words();
    training_words[0] = PREAMBLE_WORD0;
    training_words[1] = PREAMBLE_WORD1;
    for (int word = 2; word < 16; word++)
      training_words[word] = 32'h9E3779B9 * word ^ 32'h5BD1E995;
  endtask

  task automatic load_training(input int words);
    for (int word = 0; word < words + 2; word++)
      mem_write(MEM_TRAINING, word, {32'h0, training_words[word]});
  endtask

  task automatic setup_bench_traffic(input int train_words, input int payload_blocks,
                                     input logic [23:0] control);
    bench_train_words    = train_words;
    bench_payload_blocks = payload_blocks;
    load_training(train_words);
    reg_write(ADDR_TRAIN, 24'(train_words));
    reg_write(ADDR_PAYLOAD, 24'(payload_blocks));
    reg_write(ADDR_CTRL, control);
  endtask

  task automatic push_idle(input int count);
    for (int index = 0; index < count; index++)
      u_adc.push_symbol(u_adc.idle_symbol());
  endtask

  // INDEXED SYMBOLS
  // An indexed symbol carries its queue position modulo 64 in the aperture 0
  // sample that the default FFE tap does not use, so the snapshot shows which
  // symbols reached the core. With that code in an early sample, apertures 1
  // and 2 at the symbol level still set the sign of the correlator's sum.
  function automatic logic [35:0] indexed(input logic [35:0] symbol, input int index);
    logic [35:0] marked;
    marked = symbol;
    marked[6 * (center_tap % 2) +: 6] = 6'(index + 32);
    return marked;
  endfunction

  function automatic int index_of(input logic [11:0] pair);
    return int'(6'(pair[6 * (center_tap % 2) +: 6] + 6'd32));
  endfunction

  task automatic push_indexed_idle(input int count);
    for (int index = 0; index < count; index++) begin
      logic [35:0] symbol;
      logic        value;
      value = random_bit();
      for (int field = 0; field < 6; field++)
        symbol[6 * field +: 6] = level(value);
      u_adc.push_symbol(indexed(symbol, u_adc.stream_tail));
    end
  endtask

  // With record cleared, the payload is not expected (lost or dropped bursts).
  task automatic push_burst(input int node, input bit record, input bit mark = 1'b0);
    int   frame_symbols;
    int   training_start;
    int   payload_start;
    int   payload_length;
    int   total_symbols;
    int   decision_count;
    logic frame_bits [0:73];
    logic data_bits [0:16447];
    logic sample_bit;
    logic [35:0] symbol;

    frame_symbols  = 74;
    training_start = 90;
    payload_start  = training_start + 32 * bench_train_words;
    payload_length = 64 * bench_payload_blocks;
    decision_count = payload_start + payload_length;
    total_symbols  = decision_count + 2;

    for (int index = 0; index < 64; index++)
      frame_bits[index] = (index < 32) ? PREAMBLE_WORD0[index] : PREAMBLE_WORD1[index - 32];
    for (int index = 0; index < 10; index++)
      frame_bits[64 + index] = 1'(node >> (index / 2));

    // Two symbols past the end are filled too, because the late sample of the
    // last symbol reads ahead of it by up to the centre tap.
    for (int index = 0; index < total_symbols + 2; index++) begin
      if (index < training_start)
        data_bits[index] = random_bit();
      else if (index < payload_start)
        data_bits[index] = training_words[2 + (index - training_start) / 32][(index - training_start) % 32];
      else if (index < decision_count) begin
        data_bits[index] = random_bit();
        if (record) begin
          expected_bits[expected_count] = data_bits[index];
          expected_count++;
        end
      end else
        data_bits[index] = 1'b0;
    end

    for (int index = 0; index < total_symbols; index++) begin
      for (int half = 0; half < 2; half++) begin
        int sample_index;
        sample_index = 2 * index + half;
        if (index < frame_symbols)
          sample_bit = frame_bits[index];
        else
          sample_bit = data_bits[(sample_index + center_tap - 1) / 2];
        for (int ap = 0; ap < 3; ap++)
          symbol[12 * ap + 6 * half +: 6] = level(sample_bit);
      end
      u_adc.push_symbol(mark ? indexed(symbol, u_adc.stream_tail) : symbol);
    end
  endtask

  task automatic wait_stream_drained(input realtime tail);
    while (!u_adc.stream_empty())
      #100ns;
    #(tail);
  endtask

  // DECISION COMPARISON
  task automatic check_decisions(input int received_from, input int expected_from,
                                 input int count, input string what);
    int mismatches;
    int first;
    mismatches = 0;
    first      = -1;
    check(u_monitor.count >= received_from + count,
          $sformatf("%s: %0d decisions received, %0d expected", what,
                    u_monitor.count - received_from, count));
    for (int index = 0; index < count && received_from + index < u_monitor.count; index++) begin
      if (u_monitor.decisions[received_from + index] !== expected_bits[expected_from + index]) begin
        mismatches++;
        if (first < 0)
          first = index;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d of %0d decisions wrong, first at %0d",
                                     what, mismatches, count, first));
    note($sformatf("%s: %0d decisions compared, %0d wrong", what, count, mismatches));
  endtask

  // CASE FILES
  // Every case file starts with its entry count after the comment line.
  localparam int STREAM_DEPTH   = 20481;
  localparam int DECISION_LINES = 1281;
  localparam int BANK_DEPTH     = 257;

  logic [35:0] stream [0:STREAM_DEPTH-1];
  logic [15:0] decision_lines [0:DECISION_LINES-1];
  logic [31:0] word_file [0:256];
  logic [31:0] expect_file [0:128];
  logic [79:0] bank_file [0:BANK_DEPTH-1];
  logic [63:0] burst_list [0:16];

  function automatic bit count_ok(input logic [79:0] count, input int limit);
    return !$isunknown(count) && count > 0 && count < limit;
  endfunction

  task automatic load_case_training(input string name);
    int count;
    for (int index = 0; index <= 256; index++)
      word_file[index] = '0;
    $readmemh({"tests/cases/", name, "_train.hex"}, word_file);
    check(count_ok(word_file[0], 256), $sformatf("%s: training file holds %0d words", name, word_file[0]));
    count = count_ok(word_file[0], 256) ? int'(word_file[0]) : 0;
    for (int word = 0; word < count; word++)
      mem_write(MEM_TRAINING, word, {32'h0, word_file[1 + word]});
  endtask

  task automatic apply_case_registers(input string name);
    int count;
    for (int index = 0; index <= 256; index++)
      word_file[index] = '0;
    $readmemh({"tests/cases/", name, "_regs.hex"}, word_file);
    check(count_ok(word_file[0], 129), $sformatf("%s: register file holds %0d writes", name, word_file[0]));
    count = count_ok(word_file[0], 129) ? int'(word_file[0]) : 0;
    for (int index = 1; index <= count; index++)
      reg_write(word_file[index][30:24], word_file[index][23:0]);
  endtask

  task automatic load_case_stream(input string name, output int symbols);
    for (int index = 0; index < STREAM_DEPTH; index++)
      stream[index] = '0;
    $readmemh({"tests/cases/", name, "_stream.hex"}, stream);
    check(count_ok(stream[0], STREAM_DEPTH) && stream[0] % 4 == 0,
          $sformatf("%s: stream holds %0d symbols", name, stream[0]));
    symbols = count_ok(stream[0], STREAM_DEPTH) ? int'(stream[0]) : 0;
  endtask

  task automatic load_case_decisions(input string name);
    int lines;
    int bursts;
    for (int index = 0; index < DECISION_LINES; index++)
      decision_lines[index] = '0;
    for (int index = 0; index <= 16; index++)
      burst_list[index] = '0;
    $readmemh({"tests/cases/", name, "_decisions.hex"}, decision_lines);
    $readmemh({"tests/cases/", name, "_bursts.hex"}, burst_list);
    check(count_ok(decision_lines[0], DECISION_LINES) || decision_lines[0] == 0,
          $sformatf("%s: decision file holds %0d lines", name, decision_lines[0]));
    lines  = count_ok(decision_lines[0], DECISION_LINES) ? int'(decision_lines[0]) : 0;
    bursts = count_ok(burst_list[0], 17) ? int'(burst_list[0]) : 0;
    for (int line = 0; line < lines; line++)
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        expected_bits[expected_count] = decision_lines[1 + line][bit_index];
        expected_count++;
      end
    for (int burst = 1; burst <= bursts; burst++)
      note($sformatf("%s: burst %0d, node %0d (profile valid %0b), n0 at line %0d, payload from line %0d, %0d decisions",
                     name, burst, burst_list[burst][4:0], burst_list[burst][5], burst_list[burst][63:48],
                     burst_list[burst][47:32], burst_list[burst][31:16]));
  endtask

  // Final taps, weights and status after the stream, in the order of the
  // expectation file.
  task automatic check_case_registers(input string name, input bit check_irq);
    logic [23:0] values [0:127];
    int          taps;
    int          line;
    for (int index = 0; index <= 128; index++)
      expect_file[index] = '0;
    $readmemh({"tests/cases/", name, "_expect.hex"}, expect_file);
    check(count_ok(expect_file[0], 129), $sformatf("%s: expectation file holds %0d lines", name, expect_file[0]));
    taps = int'(expect_file[1]);
    check(taps >= 6 && taps <= 10, $sformatf("%s: expectation for %0d FFE taps", name, taps));
    if (taps < 6 || taps > 10)
      return;

    read_sequence(ADDR_NODE, 3, values);
    read_sequence(ADDR_W0, 3, values);
    read_sequence(ADDR_B1, 8, values);
    for (int ap = 0; ap < 3; ap++)
      read_sequence(ADDR_FFE + 16 * ap, taps, values);
    read_sequence(ADDR_IRQ_STATUS, 1, values);

    line = 4;
    check(values[ADDR_NODE] == expect_file[line][23:0],
          $sformatf("%s: NODE reads %06h, expected %06h", name, values[ADDR_NODE], expect_file[line][23:0]));
    line++;
    for (int index = 0; index < 2; index++, line++)
      check(values[ADDR_PVALID_LO + index] == expect_file[line][23:0],
            $sformatf("%s: PVALID_%s reads %06h, expected %06h", name, index ? "HI" : "LO",
                      values[ADDR_PVALID_LO + index], expect_file[line][23:0]));
    for (int index = 0; index < 3; index++, line++)
      check(values[ADDR_W0 + index] == expect_file[line][23:0],
            $sformatf("%s: W%0d reads %06h, expected %06h", name, index, values[ADDR_W0 + index],
                      expect_file[line][23:0]));
    for (int index = 0; index < 8; index++, line++)
      check(values[ADDR_B1 + index] == expect_file[line][23:0],
            $sformatf("%s: B%0d reads %06h, expected %06h", name, index + 1, values[ADDR_B1 + index],
                      expect_file[line][23:0]));
    for (int ap = 0; ap < 3; ap++)
      for (int k = 0; k < taps; k++, line++)
        check(values[ADDR_FFE + 16 * ap + k] == expect_file[line][23:0],
              $sformatf("%s: FFE_%0d_%0d reads %06h, expected %06h", name, ap, k,
                        values[ADDR_FFE + 16 * ap + k], expect_file[line][23:0]));
    if (check_irq)
      check(values[ADDR_IRQ_STATUS] == expect_file[line][23:0],
            $sformatf("%s: IRQ_STATUS reads %06h, expected %06h", name, values[ADDR_IRQ_STATUS],
                      expect_file[line][23:0]));
  endtask

  task automatic check_case_banks(input string name);
    int          count;
    int          mismatches;
    logic [63:0] word;
    for (int index = 0; index < BANK_DEPTH; index++)
      bank_file[index] = '0;
    $readmemh({"tests/cases/", name, "_banks.hex"}, bank_file);
    check(count_ok(bank_file[0], BANK_DEPTH) || bank_file[0] == 0,
          $sformatf("%s: bank file holds %0d words", name, bank_file[0]));
    count      = count_ok(bank_file[0], BANK_DEPTH) ? int'(bank_file[0]) : 0;
    mismatches = 0;
    for (int index = 1; index <= count; index++) begin
      mem_read(int'(bank_file[index][75:72]), int'(bank_file[index][71:64]), word);
      if (word != bank_file[index][63:0]) begin
        mismatches++;
        check(1'b0, $sformatf("%s: memory %0d word %0d reads %016h, expected %016h", name,
                              bank_file[index][75:72], bank_file[index][71:64], word, bank_file[index][63:0]));
      end
    end
    note($sformatf("%s: %0d saved profile words read, %0d wrong", name, count, mismatches));
  endtask

  // THROUGHPUT AND POWER WINDOWS
  // The throughput window opens and closes on received pairs, well inside the
  // payload. The power window opens with it but closes POWER_TAIL_CYCLES after
  // the last payload pair, so that it holds the profile save at the burst's end.
  localparam int POWER_TAIL_CYCLES = 32;

  task automatic measure_window(input int open_at, input int close_at, input int last_at,
                                input realtime limit, input string what);
    longint  start_cycle;
    longint  end_cycle;
    int      start_count;
    int      end_count;
    realtime start_time;
    realtime end_time;
    realtime deadline;
    deadline = $realtime + limit;
    check(close_at > open_at + 1000, $sformatf("%s: payload too short for a window", what));
    while (u_monitor.count < open_at && $realtime < deadline)
      @(posedge core_clk);
    start_cycle = core_cycles;
    start_count = u_monitor.count;
    start_time  = $realtime;
    while (u_monitor.count < close_at && $realtime < deadline)
      @(posedge core_clk);
    end_cycle = core_cycles;
    end_count = u_monitor.count;
    end_time  = $realtime;
    check(start_count >= open_at && end_count >= close_at,
          $sformatf("%s: window not reached, %0d decisions by %0t", what, end_count, end_time));
    $display("FIGURE cycles %0d", end_cycle - start_cycle);
    $display("FIGURE decisions %0d", end_count - start_count);
    check(real'(end_count - start_count) >= 0.999 * real'(end_cycle - start_cycle),
          $sformatf("%s: %0d decisions in %0d cycles", what, end_count - start_count,
                    end_cycle - start_cycle));

    while (u_monitor.count < last_at && $realtime < deadline)
      @(posedge core_clk);
    check(u_monitor.count >= last_at,
          $sformatf("%s: last payload pair not received, %0d decisions by %0t", what, u_monitor.count, $realtime));
    repeat (POWER_TAIL_CYCLES)
      @(posedge core_clk);
    $display("FIGURE workload_start_ns %0d", longint'(start_time / 1ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
  endtask

  int case_base;  // queue index of the first case symbol

  task automatic push_case(input string name, output int first_expected, output int first_received,
                           input int lead = 0);
    int symbols;
    first_expected = expected_count;
    first_received = u_monitor.count;
    load_case_decisions(name);
    load_case_stream(name, symbols);
    load_case_training(name);
    apply_case_registers(name);
    push_idle(lead);
    case_base = u_adc.stream_tail;
    for (int index = 1; index <= symbols; index++)
      u_adc.push_symbol(stream[index]);
  endtask

  task automatic finish_case(input string name, input int first_expected, input int first_received,
                             input bit check_irq);
    int payload;
    payload = expected_count - first_expected;
    wait_stream_drained(2us);
    check(u_monitor.count - first_received == payload,
          $sformatf("%s: %0d decisions received, %0d expected", name, u_monitor.count - first_received, payload));
    check_decisions(first_received, first_expected, payload, name);
    check_case_registers(name, check_irq);
    check_case_banks(name);
  endtask

  task automatic run_case(input string name, input bit measure, input bit check_irq);
    int first_expected;
    int first_received;
    push_case(name, first_expected, first_received);
    if (measure)
      measure_window(first_received + 512, first_received + expected_count - first_expected - 512,
                     first_received + expected_count - first_expected, 400us, name);
    finish_case(name, first_expected, first_received, check_irq);
  endtask

  // REGISTER TABLE
  localparam logic [23:0] RLS_PINIT_RESET = 24'h004000;

  function automatic bit is_ffe(input int address);
    return address >= 'h20 && address < 'h50;
  endfunction

  function automatic bit is_listed(input int address);
    if (address <= 'h12 || (address >= 'h18 && address <= 'h1F))
      return 1'b1;
    if (is_ffe(address))
      return ((address - 'h20) % 16) < ffe_taps;
    return address inside {'h50, 'h51, 'h52, 'h53, 'h54, 'h58, 'h59, 'h60, 'h61};
  endfunction

  function automatic logic [23:0] reset_value(input int address);
    if (is_ffe(address))
      return ((address - 'h20) % 16 == center_tap) ? 24'h004000 : 24'h0;
    case (address)
      'h00: return CHIP_ID;
      'h05: return 24'h000023;
      'h06: return 24'h000100;
      'h07: return 24'h000004;
      'h08: return RLS_PINIT_RESET;
      'h09: return 24'h00003C;
      'h0A: return 24'h000008;
      'h0B: return 24'h000010;
      'h10, 'h11, 'h12: return 24'h000AAB;
      default: return 24'h0;
    endcase
  endfunction

  function automatic logic [23:0] write_mask(input int address);
    if (is_ffe(address))
      return is_listed(address) ? 24'h00FFFF : 24'h0;
    case (address)
      'h01: return 24'h00037F;
      'h04: return 24'h00007F;
      'h05: return 24'h000077;
      'h06: return 24'h000FFF;
      'h07: return 24'h000007;
      'h08: return 24'hFFFFFF;
      'h09: return 24'h00007F;
      'h0A, 'h0B: return 24'h0000FF;
      'h0D, 'h0E: return 24'h00FFFF;
      'h10, 'h11, 'h12: return 24'h00FFFF;
      'h18, 'h19, 'h1A, 'h1B, 'h1C, 'h1D, 'h1E, 'h1F: return 24'h0003FF;
      'h50: return 24'h000FFF;
      'h52, 'h53: return 24'hFFFFFF;
      'h54: return 24'h00FFFF;
      'h58: return 24'h00FF07;
      'h60: return 24'h00001E;
      default: return 24'h0;
    endcase
  endfunction

  // Registers whose value follows the chip state, and pulse registers, are
  // left out of the write sweep and checked where their state is known.
  function automatic bit in_write_sweep(input int address);
    return !(address inside {'h02, 'h03, 'h0C, 'h0F, 'h51, 'h59, 'h61});
  endfunction

  // Writes of all ones would leave the legal range of these fields.
  function automatic logic [23:0] sweep_value(input int address);
    case (address)
      'h01: return 24'h00037E;
      'h07: return 24'h000007;
      'h0A: return 24'h0000FE;
      'h58: return 24'h00FF06;
      default: return 24'hFFFFFF;
    endcase
  endfunction

  // Reads of a list of registers, one frame each, each answer arriving with
  // the next frame.
  task automatic read_sequence(input int first, input int count, ref logic [23:0] values [0:127]);
    logic [31:0] response;
    for (int index = 0; index <= count; index++) begin
      logic [6:0] address;
      address = (index < count) ? 7'(first + index) : ADDR_ID;
      spi_frame({1'b0, address, 24'h0}, response);
      if (index > 0) begin
        check(response[31:24] == {1'b1, 7'(first + index - 1)},
              $sformatf("read of 0x%02h answered as %08h", first + index - 1, response));
        values[first + index - 1] = response[23:0];
      end
    end
  endtask

  task automatic find_center_tap();
    logic [23:0] values [0:127];
    read_sequence('h20, 16, values);
    center_tap = -1;
    for (int k = 0; k < 16; k++)
      if (values['h20 + k] == 24'h004000 && center_tap < 0)
        center_tap = k;
    check(center_tap >= 2 && center_tap <= 4, $sformatf("unit FFE tap found at %0d", center_tap));
    if (center_tap < 0)
      center_tap = 3;
    ffe_taps = 2 * (center_tap + 1);
  endtask

  task automatic bring_up(input string what);
    logic [31:0] response;
    chip_reset(100ns);
    #50ns;
    check(!$isunknown({irq, spi_miso, dec_valid, dec_data, dec_clk}),
          $sformatf("%s: outputs after reset: irq %b spi_miso %b dec_valid %b dec_data %b dec_clk %b",
                    what, irq, spi_miso, dec_valid, dec_data, dec_clk));
    spi_frame({1'b0, ADDR_ID, 24'h0}, response);
    check(response == 32'h0, $sformatf("%s: first frame after reset answered %08h", what, response));
    wait_release(what);
    monitor_enable = 1'b1;
  endtask

  task automatic wait_bist_done(input string what, output logic [23:0] status);
    int polls;
    polls  = 0;
    status = '0;
    while (!status[8] && polls < 40) begin
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
    end
    check(status[8] == 1'b1 && status[9] == 1'b0,
          $sformatf("%s: BIST not done after %0d polls, BIST_STATUS %06h", what, polls, status));
  endtask

  task automatic wait_decisions(input int count, input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (u_monitor.count < count && $realtime < deadline)
      @(posedge core_clk);
  endtask

  // SPI TEST
  task automatic check_restore(input int address, input logic [31:0] response);
    check(response == {1'b1, 7'(address), reset_value(address)},
          $sformatf("write %06h to 0x%02h answered %08h", reset_value(address), address, response));
  endtask

  task automatic test_spi();
    logic [23:0] values [0:127];
    logic [23:0] data;
    logic [31:0] response;
    logic [63:0] word;
    logic [63:0] written [0:15];
    int          sweep_count;
    int          restored;

    u_adc.start_clock(10000, 1300);
    bring_up("spi");
    find_center_tap();

    // reset values
    read_sequence(0, 128, values);
    for (int address = 0; address < 128; address++) begin
      case (address)
        'h02: check(values[address] == 24'h00000F,
                    $sformatf("STATUS after release reads %06h, expected 00000F", values[address]));
        'h0F: check(values[address][15:8] == 8'h0 && values[address][7:0] <= 8'd2,
                    $sformatf("EB after release reads %06h", values[address]));
        default: check(values[address] == reset_value(address),
                       $sformatf("register 0x%02h resets to %06h, expected %06h",
                                 address, values[address], reset_value(address)));
      endcase
    end

    // write sweep
    // The write that restores a register is answered in the first frame of
    // the next one, and the last by an ID read.
    sweep_count = 0;
    restored = -1;
    for (int address = 0; address < 128; address++) begin
      logic [23:0] expected_after;
      if (!in_write_sweep(address))
        continue;
      if (!is_listed(address) && !is_ffe(address) && !(address inside {'h13, 'h17, 'h55, 'h5A, 'h62, 'h7F}))
        continue;
      spi_frame({1'b1, 7'(address), sweep_value(address)}, response);
      if (restored >= 0)
        check_restore(restored, response);
      spi_frame({1'b1, 7'(address), reset_value(address)}, response);
      expected_after = (address == 'h00) ? CHIP_ID : (sweep_value(address) & write_mask(address));
      check(response == {1'b1, 7'(address), expected_after},
            $sformatf("write %06h to 0x%02h answered %08h, expected %06h",
                      sweep_value(address), address, response, expected_after));
      restored = address;
      sweep_count++;
    end
    spi_frame({1'b0, ADDR_ID, 24'h0}, response);
    check_restore(restored, response);
    note($sformatf("%0d registers swept", sweep_count));

    // All ones in BIST_CTRL start a memory test, which must end before the
    // interrupt flags are cleared below.
    wait_bist_done("BIST started by the write sweep", data);

    // pulse and W1C fields with nothing pending
    reg_write(ADDR_MEM_CMD, 24'h0);
    reg_expect(ADDR_MEM_CMD, 24'h0, 24'hFFFFFF, "MEM_CMD");
    reg_write(ADDR_IRQ_STATUS, 24'h00007F);
    reg_expect(ADDR_IRQ_STATUS, 24'h0, 24'hFFFFFF, "IRQ_STATUS after W1C of nothing");
    reg_write(ADDR_SNAP, 24'h000010);
    reg_expect(ADDR_SNAP, 24'h0, 24'hFFFFFF, "SNAP pulse reads 0");
    check(irq == 1'b0, "irq high with nothing pending");

    // The CTRL sweep set CVT_RST, so the chip aligns again. The converter
    // first sends 12 us of zeros, which slip on every group until the slip
    // count saturates.
    u_adc.idle_zero = 1'b1;
    u_adc.select_pattern(1'b0);
    #12us;
    wait_release("spi after the sweep");
    reg_expect(ADDR_EB, 24'h0000FF, 24'h0000FF, "EB slip count after 12 us without the pattern");

    // indirect access to every memory
    for (int memory = 0; memory < MEMORY_COUNT; memory++) begin
      for (int slot = 0; slot < 2; slot++) begin
        int address;
        address = (slot == 0) ? memory_depth(memory) - 1 : ('h5A & (memory_depth(memory) - 1));
        word = {$urandom, $urandom};
        if (memory_width(memory) < 64)
          word = word & ((64'h1 << memory_width(memory)) - 1);
        written[2 * memory + slot] = word;
        mem_write(memory, address, word);
      end
    end
    reg_expect(ADDR_STATUS, 24'h0, 24'h000200, "MEM_BUSY after writes");
    for (int memory = 0; memory < MEMORY_COUNT; memory++) begin
      for (int slot = 0; slot < 2; slot++) begin
        int address;
        address = (slot == 0) ? memory_depth(memory) - 1 : ('h5A & (memory_depth(memory) - 1));
        mem_read(memory, address, word);
        check(word == written[2 * memory + slot],
              $sformatf("memory %0d word %0d reads %016h, written %016h",
                        memory, address, word, written[2 * memory + slot]));
      end
    end
    reg_expect(ADDR_IRQ_STATUS, 24'h0, 24'h000040, "MEM_ERR after plain accesses");

    // access during BIST
    reg_write(ADDR_IRQ_EN, 24'h000044);
    reg_write(ADDR_MEM_DATA0, 24'h13579B);
    reg_write(ADDR_MEM_DATA1, 24'h2468AC);
    reg_write(ADDR_MEM_DATA2, 24'h00BEEF);
    reg_write(ADDR_MEM_ADDR, 24'h000701);
    reg_write(ADDR_BIST_CTRL, 24'h000001);
    reg_write(ADDR_MEM_CMD, 24'h000001);
    reg_expect(ADDR_STATUS, 24'h000080, 24'h000280, "STATUS during BIST");
    reg_expect(ADDR_IRQ_STATUS, 24'h000040, 24'h000044, "MEM_ERR for an access during BIST");
    check(irq == 1'b1, "irq low with MEM_ERR pending and enabled");
    reg_expect(ADDR_MEM_DATA0, 24'h13579B, 24'hFFFFFF, "MEM_DATA0 after a refused access");
    reg_expect(ADDR_MEM_DATA1, 24'h2468AC, 24'hFFFFFF, "MEM_DATA1 after a refused access");
    reg_expect(ADDR_MEM_DATA2, 24'h00BEEF, 24'hFFFFFF, "MEM_DATA2 after a refused access");
    reg_write(ADDR_IRQ_STATUS, 24'h000040);
    wait_bist_done("spi", data);
    check(data[7:0] == 8'h0, $sformatf("BIST without injection reports %02h", data[7:0]));
    reg_expect(ADDR_IRQ_STATUS, 24'h000004, 24'h00007F, "IRQ_STATUS after BIST");
    check(irq == 1'b1, "irq low with BIST_DONE pending and enabled");
    reg_write(ADDR_IRQ_STATUS, 24'h000004);
    reg_expect(ADDR_IRQ_STATUS, 24'h0, 24'h00007F, "IRQ_STATUS after W1C");
    check(irq == 1'b0, "irq high after W1C");

    // snapshot read and freeze
    u_adc.idle_zero = 1'b0;
    for (int index = 0; index < 8192; index++)
      u_adc.push_symbol({12'(index + 'h800), 12'(index + 'h400), 12'(index)});
    reg_write(ADDR_SNAP, 24'h000001);
    mem_read(MEM_SNAPSHOT0, 3, word);
    reg_expect(ADDR_STATUS, 24'h0, 24'h000200, "MEM_BUSY after a snapshot read while it captures");
    reg_expect(ADDR_IRQ_STATUS, 24'h0, 24'h000040, "MEM_ERR after a snapshot read while it captures");
    reg_write(ADDR_SNAP, 24'h000009);
    check(!u_adc.stream_empty(), "the ramp ended before the freeze");
    reg_read(ADDR_SNAP_STATUS, data);
    check(data[8] == 1'b1, $sformatf("SNAP_STATUS after FREEZE reads %06h", data));
    reg_expect(ADDR_STATUS, 24'h000100, 24'h000100, "STATUS.SNAP_FROZEN");
    reg_expect(ADDR_IRQ_STATUS, 24'h000020, 24'h000020, "IRQ SNAP_FROZEN");
    for (int memory = 0; memory < 3; memory++) begin
      logic [11:0] newer_pair;
      for (int back = 1; back <= 3; back++) begin
        int address;
        address = int'(8'(data[7:0] - back));
        mem_read(memory, address, word);
        for (int pair = 1; pair < 4; pair++)
          check(word[12 * pair +: 12] == 12'(word[11:0] + pair),
                $sformatf("snapshot%0d word %0d holds %012h, not four consecutive pairs",
                          memory, address, word[47:0]));
        if (back > 1)
          check(newer_pair == 12'(word[11:0] + 4),
                $sformatf("snapshot%0d word %0d starts at %03h, the next one at %03h",
                          memory, address, word[11:0], newer_pair));
        newer_pair = word[11:0];
        check(word[63:48] == 16'h0, $sformatf("snapshot read sets MEM_DATA2 to %04h", word[63:48]));
      end
    end
    reg_write(ADDR_SNAP, 24'h000010);
    reg_expect(ADDR_SNAP_STATUS, 24'h0, 24'h000100, "SNAP_STATUS after REARM");

    // Only valid pairs are packed. The datapath reset restarts the
    // snapshot, one frame later the converter-side reset stops the pairs,
    // and the freeze two frames after that finds the 1,850 ns of pairs in
    // between, about 62 words. Four delays of one core cycle each end the
    // pairs at every position within a word.
    for (int shift = 0; shift < 4; shift++) begin
      reg_write(ADDR_SNAP, 24'h000001);
      reg_write(ADDR_CTRL, 24'h1 << CTRL_DP_RST);
      reg_write(ADDR_CTRL, 24'h000000);
      #(shift * core_period);
      reg_write(ADDR_CTRL, 24'h1 << CTRL_CVT_RST);
      u_adc.select_pattern(1'b1);
      reg_write(ADDR_SNAP, 24'h000009);
      reg_write(ADDR_CTRL, 24'h000000);
      reg_read(ADDR_SNAP_STATUS, data);
      check(data[8] == 1'b1 && data[7:0] >= 8'd58 && data[7:0] <= 8'd66,
            $sformatf("SNAP_STATUS %06h after 1,850 ns of pairs and %0d cycles, expected about 62 words",
                      data, shift));
      wait_release("spi after the snapshot restart");
      reg_write(ADDR_SNAP, 24'h000010);
    end
    reg_write(ADDR_SNAP, 24'h000000);
  endtask

  // RESET TESTS
  localparam logic [23:0] TRAFFIC_CTRL = 24'h00003F;

  task automatic bench_traffic_check(input int bursts, input int first_node, input string what);
    int first_expected;
    int first_received;
    first_expected = expected_count;
    first_received = u_monitor.count;
    for (int burst = 0; burst < bursts; burst++) begin
      push_burst((first_node + 7 * burst) % 32, 1'b1);
      push_idle(48);
    end
    wait_stream_drained(3us);
    check(u_monitor.count - first_received == expected_count - first_expected,
          $sformatf("%s: %0d decisions received, %0d expected", what,
                    u_monitor.count - first_received, expected_count - first_expected));
    check_decisions(first_received, first_expected, expected_count - first_expected, what);
  endtask

  // A burst cut by a reset must have delivered a prefix of its payload.
  task automatic check_cut_burst(input int received_from, input int expected_from,
                                 input int payload_length, input string what);
    int received;
    received = u_monitor.count - received_from;
    check(received < payload_length,
          $sformatf("%s: %0d decisions of a cut payload of %0d", what, received, payload_length));
    if (received > payload_length)
      received = payload_length;
    check_decisions(received_from, expected_from, received, what);
    expected_count = expected_from;
  endtask

  task automatic check_quiet(input int received_before, input string what);
    check(u_monitor.count == received_before,
          $sformatf("%s: %0d decisions while in reset", what, u_monitor.count - received_before));
  endtask

  task automatic datapath_reset_test();
    logic [23:0] data;
    int          received_from;
    int          expected_from;
    int          received_at_reset;

    reg_write(ADDR_PAYLOAD, 24'd16);
    bench_payload_blocks = 16;
    received_from = u_monitor.count;
    expected_from = expected_count;
    push_burst(12, 1'b1);
    push_idle(48);
    wait_decisions(received_from + 128, 20us);
    reg_read(ADDR_STATUS, data);
    check(data[6:4] == 3'd4, $sformatf("BURST_STATE %0d in the payload", data[6:4]));
    reg_write(ADDR_CTRL, TRAFFIC_CTRL | (24'h1 << CTRL_DP_RST));
    #100ns;
    received_at_reset = u_monitor.count;
    check(dec_valid == 1'b0, "dec_valid high with DP_RST set");

    reg_expect(ADDR_W0, 24'h0, 24'hFFFFFF, "W0 with DP_RST set");
    reg_expect(7'(ADDR_FFE + center_tap), 24'h0, 24'hFFFFFF, "unit FFE tap with DP_RST set");
    reg_write(ADDR_B1 + 1, 24'h000155);
    reg_expect(ADDR_B1 + 1, 24'h0, 24'hFFFFFF, "B2 written with DP_RST set");
    reg_read(ADDR_STATUS, data);
    check(data[6:4] == 3'd0, $sformatf("BURST_STATE %0d with DP_RST set", data[6:4]));
    check_quiet(received_at_reset, "DP_RST");
    check_cut_burst(received_from, expected_from, 64 * 16, "burst cut by DP_RST");

    reg_write(ADDR_CTRL, TRAFFIC_CTRL);
    reg_write(ADDR_B1 + 7, 24'h000001);
    reg_expect(ADDR_B1 + 7, 24'h000001, 24'hFFFFFF, "B8 written in the first frame after DP_RST");
    reg_write(ADDR_B1 + 7, 24'h000000);
    reg_expect(ADDR_W0 + 2, 24'h000AAB, 24'hFFFFFF, "W2 after DP_RST");
    reg_write(ADDR_PAYLOAD, 24'd1);
    bench_payload_blocks = 1;
    bench_traffic_check(2, 3, "bursts after DP_RST");
  endtask

  task automatic converter_reset_test(input string what);
    logic [23:0] data;
    int          received_before;
    push_idle(256);
    #1us;
    reg_write(ADDR_CTRL, TRAFFIC_CTRL | (24'h1 << CTRL_CVT_RST));
    u_adc.select_pattern(1'b1);
    received_before = u_monitor.count;
    reg_read(ADDR_STATUS, data);
    check(data[3:0] == 4'h0, $sformatf("%s: STATUS %06h with CVT_RST set", what, data));
    reg_write(ADDR_CTRL, TRAFFIC_CTRL);
    wait_release(what);
    check_quiet(received_before, what);
    reg_expect(ADDR_IRQ_STATUS, 24'h0, 24'h000018, {what, ": elastic buffer flags"});
    bench_traffic_check(2, 17, {what, ": bursts after relock"});
  endtask

  task automatic chip_reset_test();
    logic [31:0] response;
    int          received_from;
    int          expected_from;

    reg_write(ADDR_PAYLOAD, 24'd16);
    bench_payload_blocks = 16;
    received_from = u_monitor.count;
    expected_from = expected_count;
    push_burst(21, 1'b1);
    wait_decisions(received_from + 128, 20us);
    chip_reset(100ns);
    u_adc.select_pattern(1'b1);
    u_adc.clear_stream();
    check(dec_valid == 1'b0 && dec_data == 2'b00, "decision outputs active after a chip reset");
    check_cut_burst(received_from, expected_from, 64 * 16, "burst cut by chip reset");

    spi_frame({1'b1, ADDR_AMP, 24'h000102}, response);
    check(response == 32'h0, $sformatf("first frame after a chip reset answered %08h", response));
    reg_expect(ADDR_AMP, 24'h000102, 24'hFFFFFF, "AMP written in the first frame after a chip reset");
    reg_write(ADDR_AMP, 24'h000100);
    reg_expect(ADDR_CTRL, 24'h0, 24'hFFFFFF, "CTRL after a chip reset");
    reg_expect(ADDR_PVALID_LO, 24'h0, 24'hFFFFFF, "PVALID_LO after a chip reset");
    reg_expect(ADDR_NODE, 24'h0, 24'hFFFFFF, "NODE after a chip reset");
    wait_release("chip reset in traffic");
    setup_bench_traffic(1, 1, TRAFFIC_CTRL);
    bench_traffic_check(2, 9, "bursts after a chip reset");
  endtask

  // Both register resets in one write, then a chip reset while both are set.
  task automatic combined_reset_test();
    logic [31:0] response;
    reg_write(ADDR_CTRL, TRAFFIC_CTRL | (24'h3 << CTRL_DP_RST));
    u_adc.select_pattern(1'b1);
    reg_write(ADDR_CTRL, TRAFFIC_CTRL);
    wait_release("DP_RST and CVT_RST together");
    bench_traffic_check(1, 4, "bursts after DP_RST and CVT_RST together");

    reg_write(ADDR_CTRL, TRAFFIC_CTRL | (24'h3 << CTRL_DP_RST));
    u_adc.select_pattern(1'b1);
    chip_reset(100ns);
    spi_frame({1'b0, ADDR_CTRL, 24'h0}, response);
    check(response == 32'h0, $sformatf("first frame after a chip reset answered %08h", response));
    spi_frame({1'b0, ADDR_ID, 24'h0}, response);
    check(response == {1'b1, ADDR_CTRL, 24'h0}, $sformatf("CTRL after a chip reset over DP_RST and CVT_RST answered %08h", response));
    wait_release("chip reset over DP_RST and CVT_RST");
    setup_bench_traffic(1, 1, TRAFFIC_CTRL);
    bench_traffic_check(1, 6, "bursts after a chip reset over DP_RST and CVT_RST");
  endtask

  // A frame cut after any number of edges is dropped. With cs_n raised
  // right after the 32nd edge the request still arrives.
  task automatic frame_abort_test();
    logic [31:0] response;
    for (int edges = 0; edges < 32; edges++) begin
      u_spi.frame({1'b1, ADDR_AMP, 24'(24'h000200 + edges)}, response, edges);
      spi_frame({1'b0, ADDR_AMP, 24'h0}, response);
      check(response[31] == 1'b0, $sformatf("frame cut after %0d edges answered %08h", edges, response));
      spi_frame({1'b0, ADDR_ID, 24'h0}, response);
      check(response == {1'b1, ADDR_AMP, 24'h000100},
            $sformatf("AMP after a frame cut after %0d edges answered %08h", edges, response));
    end
    u_spi.frame({1'b1, ADDR_AMP, 24'h000123}, response, 32, 1'b1);
    reg_expect(ADDR_AMP, 24'h000123, 24'hFFFFFF, "AMP after cs_n raised right after the 32nd edge");
    reg_write(ADDR_AMP, 24'h000100);
  endtask

  // The chip reset ends before the first edge (position 0) or after edge k.
  // AMP is set to 0x155 ahead of each reset, in the frame that also carries
  // the answer to the read of AMP after the previous one.
  task automatic reset_in_frame_test();
    logic [31:0] response;
    logic [31:0] cut_response;
    reg_write(ADDR_AMP, 24'h000155);
    for (int position = 0; position <= 32; position++) begin
      fork
        begin
          #200ns;
          u_spi.frame({1'b1, ADDR_AMP, 24'(24'h000200 + position)}, cut_response);
        end
        begin
          #(110ns + 50ns * position);
          chip_reset(100ns);
        end
      join
      spi_frame({1'b0, ADDR_AMP, 24'h0}, response);
      if (position == 0) begin
        check(cut_response == 32'h0, $sformatf("first frame after reset answered %08h", cut_response));
        check(response == {1'b1, ADDR_AMP, 24'h000200},
              $sformatf("reset released before the first edge: next frame answered %08h", response));
      end else
        check(response == 32'h0,
              $sformatf("reset released after edge %0d: next frame answered %08h", position, response));
      if (position < 32)
        spi_frame({1'b1, ADDR_AMP, 24'h000155}, response);
      else
        spi_frame({1'b0, ADDR_ID, 24'h0}, response);
      check(response == {1'b1, ADDR_AMP, (position == 0) ? 24'h000200 : 24'h000100},
            $sformatf("reset released after edge %0d: AMP answered %08h", position, response));
    end
  endtask

  // The chip reset is released at six points of the converter's group.
  task automatic reset_word_phase_test();
    for (int offset = 0; offset < 6; offset++) begin
      string what;
      what = $sformatf("chip reset released %0d ns into a group", 5 * offset);
      u_adc.select_pattern(1'b1);
      rst_n = 1'b0;
      #100ns;
      wait (u_adc.word_phase == 1);
      #(5ns * offset);
      rst_n = 1'b1;
      #50ns;
      wait_release(what);
      setup_bench_traffic(1, 1, TRAFFIC_CTRL);
      bench_traffic_check(1, 10 + offset, what);
    end
  endtask

  // Seven words are written before the converter clock stops, so a converter
  // side that missed the second reset would show a filled buffer to the core.
  task automatic stopped_converter_reset_test();
    string       what;
    logic [31:0] response;
    logic [6:0]  addresses [3];

    what = "chip reset with the converter clock stopped";
    u_adc.select_pattern(1'b1);
    rst_n = 1'b0;
    #100ns;
    @(negedge adc_clk);
    rst_n = 1'b1;
    repeat (9) @(posedge adc_clk);
    buffer_faults_expected = 1'b1;
    u_adc.stop_clock();
    #1us;

    chip_reset(100ns);
    #50ns;
    addresses[0] = ADDR_STATUS;
    addresses[1] = ADDR_IRQ_STATUS;
    addresses[2] = ADDR_EB;
    spi_frame({1'b0, addresses[0], 24'h0}, response);
    check(response == 32'h0, $sformatf("%s: first frame answered %08h", what, response));
    for (int index = 1; index <= 3; index++) begin
      spi_frame({1'b0, (index < 3) ? addresses[index] : ADDR_ID, 24'h0}, response);
      check(response == {1'b1, addresses[index - 1], 24'h0},
            $sformatf("%s: read of 0x%02h answered %08h, expected %02h000000",
                      what, addresses[index - 1], response, {1'b1, addresses[index - 1]}));
    end

    u_adc.restart_clock();
    wait_release({what, ", clock restarted"});
    buffer_faults_expected = 1'b0;
    setup_bench_traffic(1, 1, TRAFFIC_CTRL);
    bench_traffic_check(1, 7, {what, ": bursts after the clock restarted"});
  endtask

  task automatic test_resets();
    u_adc.start_clock(10000, 2100);
    bring_up("resets");
    find_center_tap();
    setup_bench_traffic(1, 1, TRAFFIC_CTRL);
    bench_traffic_check(2, 5, "bursts before the resets");
    datapath_reset_test();
    converter_reset_test("CVT_RST in traffic");
    chip_reset_test();
    combined_reset_test();
    frame_abort_test();
    reset_in_frame_test();
    reset_word_phase_test();
    stopped_converter_reset_test();
  endtask

  // CONVERTER AT ITS PPM LIMITS
  task automatic test_ppm();
    int          ppm;
    int          period_ps;
    logic [23:0] data;
    if (!$value$plusargs("ppm=%d", ppm))
      ppm = 100;
    period_ps = 10000 - ppm / 100;
    u_adc.set_delay(1000 + $urandom_range(3500));
    u_adc.start_clock(period_ps, 1 + $urandom_range(9998));
    note($sformatf("adc_clk period %0d ps, data delay %0d ps", period_ps, u_adc.delay_ps));
    bring_up("ppm");
    find_center_tap();

    // longest burst, 16,378 symbols
    setup_bench_traffic(1, 254, TRAFFIC_CTRL);
    push_idle(512);
    bench_traffic_check(1, 2, "longest burst");
    reg_expect(ADDR_IRQ_STATUS, 24'h0, 24'h000018, "elastic buffer flags after the longest burst");
    reg_read(ADDR_EB, data);
    note($sformatf("EB %06h after the longest burst", data));

    // The converter-side reset is released in each word phase. The slip
    // count of a relock tells the phase, so the sweep goes on until all
    // three counts have been seen.
    reg_write(ADDR_PAYLOAD, 24'd2);
    bench_payload_blocks = 2;
    begin
      bit [2:0] slips_seen;
      slips_seen = '0;
      for (int attempt = 0; attempt < 6 && slips_seen != 3'b111; attempt++) begin
        string       what;
        logic [23:0] eb_before;
        logic [23:0] eb_after;
        int          phase;
        phase = attempt % 3;
        what  = $sformatf("CVT_RST released after word phase %0d, attempt %0d", phase, attempt);
        reg_write(ADDR_CTRL, TRAFFIC_CTRL | (24'h1 << CTRL_CVT_RST));
        u_adc.select_pattern(1'b1);
        reg_read(ADDR_EB, eb_before);
        wait (u_adc.word_phase == phase);
        @(posedge adc_clk);
        #(attempt / 3 * 3.3ns);
        reg_write(ADDR_CTRL, TRAFFIC_CTRL);
        wait_release(what);
        reg_read(ADDR_EB, eb_after);
        note($sformatf("%s: EB %06h before, %06h after", what, eb_before, eb_after));
        if (8'(eb_after[7:0] - eb_before[7:0]) < 8'd3)
          slips_seen[8'(eb_after[7:0] - eb_before[7:0])] = 1'b1;
        else
          check(1'b0, $sformatf("%s: %0d slips", what, 8'(eb_after[7:0] - eb_before[7:0])));
        bench_traffic_check(1, 11 + attempt, what);
        reg_expect(ADDR_IRQ_STATUS, 24'h0, 24'h000018, {what, ": elastic buffer flags"});
      end
      check(slips_seen == 3'b111, $sformatf("relock slip counts seen %03b, not all three phases", slips_seen));
    end

    // At 100 ppm, 500 us of idle move the fill level by 5 words, which
    // leaves the band of 3 to 6 words from any start. The read side must
    // recentre at least once.
    begin
      logic [23:0] eb_before;
      logic [23:0] eb_after;
      reg_read(ADDR_EB, eb_before);
      #500us;
      reg_read(ADDR_EB, eb_after);
      note($sformatf("EB %06h before 500 us of idle, %06h after", eb_before, eb_after));
      check(eb_after[15:8] > eb_before[15:8], "no recentring in 500 us of idle at the ppm limit");
      reg_expect(ADDR_IRQ_STATUS, 24'h0, 24'h000018, "elastic buffer flags after recentring");
      bench_traffic_check(1, 30, "burst after recentring");
    end
  endtask

  // BIST
  task automatic test_bist();
    logic [23:0] data;
    int          received_from;
    int          expected_from;
    int          received_at_start;

    u_adc.start_clock(10000, 4700);
    bring_up("bist");
    find_center_tap();
    setup_bench_traffic(1, 1, TRAFFIC_CTRL);
    reg_write(ADDR_SNAP, 24'h000001);
    bench_traffic_check(1, 4, "burst before BIST");
    reg_expect(ADDR_PVALID_LO, 24'h000010, 24'hFFFFFF, "PVALID_LO after a saved burst");

    // BIST entered in mid-payload
    reg_write(ADDR_PAYLOAD, 24'd16);
    bench_payload_blocks = 16;
    received_from = u_monitor.count;
    expected_from = expected_count;
    push_burst(6, 1'b1);
    push_idle(40);
    wait_decisions(received_from + 128, 20us);
    reg_write(ADDR_MEM_DATA0, 24'h0A0B0C);
    reg_write(ADDR_BIST_CTRL, 24'h000001);
    #200ns;
    received_at_start = u_monitor.count;
    expected_count    = expected_from + 64 * 16;
    push_burst(7, 1'b0);
    push_idle(40);
    reg_read(ADDR_STATUS, data);
    check(data[7] == 1'b1 && data[6:4] == 3'd0,
          $sformatf("STATUS %06h during BIST, expected BIST_BUSY in the hunt state", data));
    reg_write(ADDR_MEM_ADDR, 24'h000300);
    reg_write(ADDR_MEM_CMD, 24'h000001);
    reg_expect(ADDR_MEM_DATA0, 24'h0A0B0C, 24'hFFFFFF, "MEM_DATA0 after an access during BIST");
    reg_expect(ADDR_IRQ_STATUS, 24'h000040, 24'h000040, "MEM_ERR after an access during BIST");
    wait_bist_done("BIST in traffic", data);
    check(data[7:0] == 8'h0, $sformatf("BIST in traffic reports FAIL %02h", data[7:0]));
    check_quiet(received_at_start, "BIST");
    check_cut_burst(received_from, expected_from, 64 * 16, "burst cut by BIST");
    reg_expect(ADDR_IRQ_STATUS, 24'h000044, 24'h000044, "IRQ_STATUS after BIST");
    reg_write(ADDR_IRQ_STATUS, 24'h00007F);
    reg_expect(ADDR_PVALID_LO, 24'h0, 24'hFFFFFF, "PVALID_LO after BIST");
    reg_expect(ADDR_PVALID_HI, 24'h0, 24'hFFFFFF, "PVALID_HI after BIST");
    reg_read(ADDR_NODE, data);
    check(data[23:8] == 16'd1, $sformatf("NODE %06h after BIST, one burst completed before it", data));

    // BIST left in mid-traffic, store loaded again
    reg_write(ADDR_PAYLOAD, 24'd1);
    bench_payload_blocks = 1;
    setup_bench_traffic(1, 1, TRAFFIC_CTRL);
    bench_traffic_check(2, 8, "bursts after BIST");

    // injected faults
    for (int memory = 0; memory < MEMORY_COUNT; memory++) begin
      reg_write(ADDR_BIST_CTRL, 24'(32'h11 | (memory << 1)));
      #2us;
      wait_bist_done($sformatf("BIST with a fault in SRAM %0d", memory), data);
      check(data[7:0] == 8'(1 << memory),
            $sformatf("BIST with a fault in SRAM %0d reports FAIL %02h", memory, data[7:0]));
    end
    reg_write(ADDR_BIST_CTRL, 24'h000001);
    #2us;
    wait_bist_done("BIST after the injections", data);
    check(data[7:0] == 8'h0, $sformatf("BIST after the injections reports FAIL %02h", data[7:0]));
  endtask

  // SRAM ACCESS AGAINST THE BURST CONTROLLER
  // A bench burst is started on a group boundary, so the bus time of each
  // of its symbols is known. The preamble interrupt gives the latency from
  // the bus to the core once, and each burst then carries one SPI read
  // whose MEM_CMD ends a few cycles before, on or after the restore, a
  // training store read or the save. The read data and the decisions must
  // stay right in every case. Node 0 is never sent, so its bank words keep
  // the values written for these reads.
  realtime burst_bus_start;

  // The burst follows some idle symbols, so that a frame can be started
  // ahead of it.
  task automatic push_burst_on_group(input int node, input bit record, input int idle_before);
    while (!u_adc.stream_empty())
      #10ns;
    wait (u_adc.word_phase == 1);
    burst_bus_start = $realtime + 20ns + (idle_before / 4) * 30ns;
    push_idle(idle_before);
    push_burst(node, record);
    push_idle(40);
  endtask

  function automatic realtime bus_time(input int symbol);
    return burst_bus_start + (symbol / 4) * 30ns;
  endfunction

  // MEM_ADDR is set beforehand, and the frame is started so that its 32nd
  // rising edge falls at target.
  task automatic timed_mem_read(input realtime target, output logic [63:0] data);
    logic [31:0] response;
    realtime     start;
    start = target - 25ns - 31 * 50ns;
    if (start > $realtime)
      #(start - $realtime);
    else
      check(1'b0, $sformatf("timed read came %0t late", $realtime - start));
    spi_frame({1'b1, ADDR_MEM_CMD, 24'h1}, response);
    for (int index = 0; index <= 3; index++) begin
      spi_frame({1'b0, (index < 3) ? 7'(ADDR_MEM_DATA0 + index) : ADDR_STATUS, 24'h0}, response);
      if (index > 0)
        data[24 * (index - 1) +: 24] = response[23:0];
    end
    spi_frame({1'b0, ADDR_ID, 24'h0}, response);
    check(response[9] == 1'b0, $sformatf("MEM_BUSY still set after a timed read, STATUS %06h", response[23:0]));
  endtask

  // RESTORE SWITCH
  // W0 is written to 0x0123 in the hunt state, and the node of each burst
  // was never saved, so its restore loads 0x0AAB. Timed reads of W0 around
  // the node ID, one per burst, must see the old value up to one step and
  // the restored one from there on.
  task automatic restore_switch_test(input realtime latency, output int first_new);
    logic [31:0] response;
    int          received_from;
    int          expected_from;
    bit          ordered;

    received_from = u_monitor.count;
    expected_from = expected_count;
    first_new     = -1;
    ordered       = 1'b1;
    for (int step = 0; step < 13; step++) begin
      realtime target;
      int      node;
      node = (step < 5) ? 15 + step : 19 + step;
      reg_write(ADDR_W0, 24'h000123);
      push_burst_on_group(node, 1'b1, 240);
      target = bus_time(73) + latency + (step - 9) * core_period;
      #(target - 25ns - 31 * 50ns - $realtime);
      spi_frame({1'b0, ADDR_W0, 24'h0}, response);
      spi_frame({1'b0, ADDR_ID, 24'h0}, response);
      check(response[23:0] == 24'h000123 || response[23:0] == 24'h000AAB,
            $sformatf("W0 read at step %0d around the restore reads %06h", step, response[23:0]));
      if (response[23:0] == 24'h000AAB && first_new < 0)
        first_new = step;
      if (response[23:0] == 24'h000123 && first_new >= 0)
        ordered = 1'b0;
      wait_stream_drained(1us);
    end
    note($sformatf("W0 reads the restored value from step %0d on", first_new));
    check(ordered && first_new > 0, $sformatf("W0 switch to the restored value not seen once in the sweep (from step %0d)",
                                              first_new));
    check(u_monitor.count - received_from == expected_count - expected_from,
          $sformatf("restore switch: %0d decisions received, %0d expected",
                    u_monitor.count - received_from, expected_count - expected_from));
    check_decisions(received_from, expected_from, expected_count - expected_from, "restore switch");
  endtask

  // SNAPSHOT TRIGGERS
  // Bench bursts are at level 16 and the idle noise within 2, so the level
  // of a frozen word tells whether it holds burst or idle symbols.
  function automatic int word_level(input logic [63:0] word);
    int peak;
    peak = 0;
    for (int sample = 0; sample < 8; sample++) begin
      int value;
      value = int'($signed(word[6 * sample +: 6]));
      if (value < 0)
        value = -value;
      if (value > peak)
        peak = value;
    end
    return peak;
  endfunction

  task automatic check_frozen_word(input int newest, input int back, input bit burst_expected,
                                   input string what);
    logic [63:0] word;
    int          word_peak;
    mem_read(MEM_SNAPSHOT0 + 1, int'(8'(newest - back)), word);
    word_peak = word_level(word);
    check(burst_expected ? (word_peak == SYMBOL_LEVEL) : (word_peak <= 2),
          $sformatf("%s: word %0d before the newest has level %0d (%012h)", what, back, word_peak, word[47:0]));
  endtask

  task automatic snapshot_trigger_test();
    logic [23:0] data;
    int          newest;
    int          received_from;
    int          expected_from;

    received_from = u_monitor.count;
    expected_from = expected_count;

    // Trigger on the preamble with 4 words after it. The preamble starts
    // 64 symbols before the trigger, 16 words or more back.
    reg_write(ADDR_IRQ_STATUS, 24'h00007F);
    reg_write(ADDR_SNAP, 24'h000403);
    push_burst_on_group(20, 1'b1, 0);
    wait_stream_drained(1us);
    reg_read(ADDR_SNAP_STATUS, data);
    check(data[8] == 1'b1, $sformatf("preamble trigger: SNAP_STATUS %06h", data));
    reg_expect(ADDR_IRQ_STATUS, 24'h000020, 24'h000020, "IRQ SNAP_FROZEN after the preamble trigger");
    newest = int'(data[7:0]) - 1;
    check_frozen_word(newest, 0, 1'b1, "preamble trigger");
    check_frozen_word(newest, 16, 1'b1, "preamble trigger");
    check_frozen_word(newest, 25, 1'b0, "preamble trigger");

    // Trigger on the burst end with 2 words after it. The payload ends a
    // few words back, and idle follows.
    reg_write(ADDR_SNAP, 24'h000010);
    reg_write(ADDR_IRQ_STATUS, 24'h00007F);
    reg_write(ADDR_SNAP, 24'h000205);
    push_burst_on_group(21, 1'b1, 0);
    wait_stream_drained(1us);
    reg_read(ADDR_SNAP_STATUS, data);
    check(data[8] == 1'b1, $sformatf("burst done trigger: SNAP_STATUS %06h", data));
    newest = int'(data[7:0]) - 1;
    check_frozen_word(newest, 0, 1'b0, "burst done trigger");
    check_frozen_word(newest, 12, 1'b1, "burst done trigger");
    reg_write(ADDR_SNAP, 24'h000010);
    reg_write(ADDR_SNAP, 24'h000000);
    reg_write(ADDR_IRQ_STATUS, 24'h00007F);
    check(u_monitor.count - received_from == expected_count - expected_from,
          $sformatf("snapshot triggers: %0d decisions received, %0d expected",
                    u_monitor.count - received_from, expected_count - expected_from));
    check_decisions(received_from, expected_from, expected_count - expected_from, "snapshot triggers");
  endtask

  // ELASTIC-BUFFER ERRORS
  // Recentring acts only between bursts, so the converter clock is stopped
  // for 200 ns, and later run at 8 ns, inside long payloads. The decisions
  // of these bursts are garbage, unknown in a four-state simulation, so the
  // monitor is turned off.
  task automatic buffer_error_test();
    logic [23:0] data;

    monitor_enable = 1'b0;
    buffer_faults_expected = 1'b1;
    reg_write(ADDR_PAYLOAD, 24'd16);
    bench_payload_blocks = 16;
    reg_write(ADDR_IRQ_STATUS, 24'h00007F);
    reg_write(ADDR_IRQ_EN, 24'h000010);
    reg_write(ADDR_SNAP, 24'h000107);

    push_burst_on_group(22, 1'b0, 0);
    wait (dec_valid == 1'b1 || $realtime > burst_bus_start + 20us);
    #500ns;
    u_adc.hold_clock(200000);
    #1us;
    check(irq == 1'b1, "irq low after an underflow with EB_UNDERFLOW enabled");
    reg_expect(ADDR_IRQ_STATUS, 24'h000010, 24'h000018, "IRQ_STATUS after the converter clock stopped");
    reg_read(ADDR_SNAP_STATUS, data);
    check(data[8] == 1'b1, $sformatf("elastic-buffer trigger: SNAP_STATUS %06h", data));
    wait_stream_drained(1us);

    reg_write(ADDR_IRQ_STATUS, 24'h00007F);
    push_burst_on_group(23, 1'b0, 0);
    wait (dec_valid == 1'b1 || $realtime > burst_bus_start + 20us);
    #500ns;
    u_adc.start_clock(8000, 0);
    #2us;
    u_adc.start_clock(10000, 0);
    reg_expect(ADDR_IRQ_STATUS, 24'h000008, 24'h000008, "EB_OVERFLOW after the converter clock ran fast");
    reg_write(ADDR_IRQ_STATUS, 24'h00007F);
    reg_write(ADDR_IRQ_EN, 24'h000000);
    reg_write(ADDR_SNAP, 24'h000010);
    reg_write(ADDR_SNAP, 24'h000000);
  endtask

  task automatic test_collisions();
    logic [63:0] data;
    logic [63:0] bank_word;
    realtime     latency;
    int          switch_step;
    int          received_from;
    int          expected_from;
    int          payload_end;

    u_adc.start_clock(10000, 900);
    bring_up("collisions");
    find_center_tap();
    setup_bench_traffic(4, 1, TRAFFIC_CTRL);
    bank_word = 64'h0123_4567_89AB_CDEF;
    mem_write(MEM_FFE_BANK0, 0, bank_word);
    mem_write(MEM_DFE_BANK, 1, ~bank_word);
    reg_write(ADDR_IRQ_EN, 24'h000002);
    payload_end = 90 + 32 * 4 + 64;
    received_from = u_monitor.count;
    expected_from = expected_count;

    // bus to interrupt latency
    push_burst_on_group(1, 1'b1, 0);
    wait (irq == 1'b1 || $realtime > burst_bus_start + 5us);
    latency = $realtime - bus_time(63);
    check(irq == 1'b1, "no preamble interrupt");
    note($sformatf("preamble interrupt %0.1f ns after symbol 63 left the bus", latency / 1ns));
    begin
      realtime irq_time;
      realtime bound;
      irq_time = $realtime;
      reg_write(ADDR_IRQ_EN, 24'h000000);
      wait_decisions(received_from + 2, 10us);
      // The interrupt comes no earlier than c(n0), and the pair of decisions
      // 218 and 219 leaves at most 8 dec_div_clk cycles after c(219) + 8.
      bound = irq_time + (219 - 63 + 8 + 16 + 2) * core_period + 15ns;
      check(u_monitor.count > received_from && u_monitor.first_time <= bound,
            $sformatf("first payload pair captured %0.1f ns after the preamble interrupt, limit %0.1f ns",
                      (u_monitor.first_time - irq_time) / 1ns, (bound - irq_time) / 1ns));
    end
    wait_stream_drained(1us);
    check_decisions(received_from, expected_from, expected_count - expected_from, "first burst");

    // The restore's bank reads come two or three cycles before the taps
    // switch, so the bank read sweep is centred there.
    restore_switch_test(latency, switch_step);
    received_from = u_monitor.count;
    expected_from = expected_count;

    for (int step = 0; step < 13; step++) begin
      reg_write(ADDR_MEM_ADDR, 24'((MEM_FFE_BANK0 << 8) | 0));
      push_burst_on_group(2 + step, 1'b1, 240);
      timed_mem_read(bus_time(73) + latency + (switch_step - 9 + step - 9) * core_period, data);
      check(data == bank_word, $sformatf("bank read at step %0d around the restore reads %016h", step, data));

      reg_write(ADDR_MEM_ADDR, 24'((MEM_TRAINING << 8) | 3));
      push_burst_on_group(2 + step, 1'b1, 240);
      timed_mem_read(bus_time(90) + latency + (3 * step - 10) * core_period, data);
      check(data == {32'h0, training_words[3]},
            $sformatf("training store read at step %0d in training reads %016h", step, data));

      reg_write(ADDR_MEM_ADDR, 24'((MEM_DFE_BANK << 8) | 1));
      push_burst_on_group(2 + step, 1'b1, 240);
      timed_mem_read(bus_time(payload_end) + latency + (2 * step - 4) * core_period, data);
      check(data == ~bank_word, $sformatf("bank read at step %0d around the save reads %016h", step, data));
    end

    wait_stream_drained(3us);
    check(u_monitor.count - received_from == expected_count - expected_from,
          $sformatf("collisions: %0d decisions received, %0d expected",
                    u_monitor.count - received_from, expected_count - expected_from));
    check_decisions(received_from, expected_from, expected_count - expected_from, "collisions");
    reg_expect(ADDR_IRQ_STATUS, 24'h0, 24'h000040, "MEM_ERR after the timed reads");

    snapshot_trigger_test();
    buffer_error_test();
  endtask

  // TEST MODE
  // Every clock branch takes core_clk and the resets come from the pad, so the
  // bus words follow core_clk. At this 1:1 rate the buffer runs over and
  // alignment need not finish, but the search must have started, which shows
  // as lock bits or slips. No port shows them in test mode, so the mode is
  // left with every clock low and they are read in func before the converter
  // clock starts.
  task automatic test_test_mode();
    logic [23:0] status;
    logic [23:0] buffer_counts;
    realtime     func_period;
    int          unknown_cycles;

    #1ns;
    buffer_faults_expected = 1'b1;
    func_period = core_period;
    core_period = 40ns;
    test_mode   = 1'b1;
    scan_en     = 1'b0;
    u_adc.follow_core(1'b1);
    chip_reset(200ns);

    // scan outputs
    unknown_cycles = 0;
    repeat (400) begin
      @(negedge core_clk);
      if ($isunknown({dec_data, dec_valid, irq}))
        unknown_cycles++;
    end
    check(unknown_cycles == 0,
          $sformatf("scan outputs unknown in %0d test mode cycles", unknown_cycles));

    @(negedge core_clk);
    u_adc.follow_core(1'b0);
    test_mode   = 1'b0;
    core_period = func_period;
    #200ns;
    read_status(status);
    reg_read(ADDR_EB, buffer_counts);
    check(status[2:0] != 3'b000 || buffer_counts[7:0] != 8'd0,
          $sformatf("no word alignment after the pattern in test mode: STATUS %06h, EB %06h",
                    status, buffer_counts));

    u_adc.start_clock(10000, 1700);
    bring_up("func after test mode");
    buffer_faults_expected = 1'b0;
  endtask

  // BUS GROUP TIMES
  // The converter model takes four queued symbols at the start of each group.
  // From the moment the queue head moves, a queued symbol leaves in the group
  // that starts (symbol - head + 4) / 4 group periods later.
  localparam realtime GROUP_PERIOD = 30ns;

  task automatic group_time(input int symbol, output realtime at);
    int head;
    head = u_adc.stream_head;
    wait (u_adc.stream_head != head);
    at = $realtime + ((symbol - u_adc.stream_head + 4) / 4) * GROUP_PERIOD;
  endtask

  // The frame is started so that its 32nd rising edge falls at target.
  task automatic timed_reg_read(input realtime target, input logic [6:0] address, output logic [23:0] data);
    logic [31:0] response;
    realtime     start;
    start = target - 25ns - 31 * 50ns;
    if (start > $realtime)
      #(start - $realtime);
    else
      check(1'b0, $sformatf("timed read of 0x%02h came %0t late", address, $realtime - start));
    spi_frame({1'b0, address, 24'h0}, response);
    spi_frame({1'b0, ADDR_ID, 24'h0}, response);
    check(response[31:24] == {1'b1, address}, $sformatf("timed read of 0x%02h answered as %08h", address, response));
    data = response[23:0];
  endtask

  // RECENTRING SKIPS IN THE PREAMBLE
  // A skip is forced by sending one word more than the core reads while the
  // fill stands one word below the recentring level. Two words go ahead of
  // each burst and the third when the bus reaches the group to be dropped,
  // less a lead that the first bursts calibrate. The snapshot of aperture 0
  // then shows from the indexed symbols which group was dropped.
  localparam int SKIP_FIRST      = -8;   // first dropped symbol, from the first preamble symbol
  localparam int SKIP_LAST       = 63;
  localparam int SWEEP_LEAD_IDLE = 96;
  localparam int SWEEP_TAIL_IDLE = 400;
  localparam int BURST_SYMBOLS   = 90 + 32 + 64;   // one training word and one payload block

  logic [63:0] snapshot_words [0:255];
  bit          snapshot_read [0:255];

  function automatic int modulo(input int value, input int base);
    return ((value % base) + base) % base;
  endfunction

  task automatic snapshot_word(input int address, output logic [63:0] word);
    if (!snapshot_read[address]) begin
      mem_read(MEM_SNAPSHOT0, address, snapshot_words[address]);
      snapshot_read[address] = 1'b1;
    end
    word = snapshot_words[address];
  endtask

  // Queue index of the first symbol of the youngest dropped group after
  // oldest, or -1. Pairs count back from the newest; a pair that lies before
  // a gap carries an index four below its count.
  task automatic find_dropped_group(input int oldest, input int newest_guess, output int dropped);
    logic [23:0] status;
    logic [63:0] word;
    int          newest_address;
    int          newest;
    int          words_back;
    int          low;
    int          high;
    int          gap;

    dropped = -1;
    for (int address = 0; address < 256; address++)
      snapshot_read[address] = 1'b0;
    reg_read(ADDR_SNAP_STATUS, status);
    check(status[8] == 1'b1, $sformatf("skip sweep: SNAP_STATUS %06h after FREEZE", status));
    newest_address = modulo(int'(status[7:0]) - 1, 256);
    snapshot_word(newest_address, word);
    newest = newest_guess + modulo(index_of(word[47:36]) - newest_guess + 32, 64) - 32;
    words_back = (newest - oldest) / 4;
    if (words_back > 250)
      words_back = 250;

    // gap after pair j of word b: index four below newest - (4b + 3 - j)
    snapshot_word(modulo(newest_address - words_back, 256), word);
    gap = modulo(newest - (4 * words_back + 3) - index_of(word[11:0]), 64);
    if (gap == 0)
      return;
    check(gap == 4, $sformatf("skip sweep: oldest pair searched is %0d symbols out of sequence", gap));
    low  = -1;
    high = words_back;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      snapshot_word(modulo(newest_address - middle, 256), word);
      gap = modulo(newest - (4 * middle + 3) - index_of(word[11:0]), 64);
      check(gap == 0 || gap == 4, $sformatf("skip sweep: snapshot word %0d back is %0d symbols out of sequence",
                                            middle, gap));
      if (gap == 0)
        low = middle;
      else
        high = middle;
    end
    snapshot_word(modulo(newest_address - high, 256), word);
    for (int pair = 3; pair >= 0; pair--) begin
      int count;
      count = 4 * high + 3 - pair;
      if (modulo(newest - count - index_of(word[12 * pair +: 12]), 64) == 4) begin
        dropped = newest - count - 4 + 1;
        break;
      end
    end
  endtask

  // Recentring skips come one after another from the fill at release until
  // one is seen, which leaves the fill just below the recentring level.
  task automatic prime_fill();
    logic [23:0] eb_before;
    logic [23:0] eb_after;
    reg_read(ADDR_EB, eb_before);
    eb_after = eb_before;
    for (int words = 0; words < 8 && eb_after[15:8] == eb_before[15:8]; words++) begin
      u_adc.advance_words(1);
      #300ns;
      reg_read(ADDR_EB, eb_after);
    end
    check(eb_after[15:8] != eb_before[15:8], $sformatf("skip sweep: no recentring skip after 8 words ahead, EB %06h", eb_after));
  endtask

  task automatic test_skip_sweep();
    int          outcome [SKIP_FIRST:SKIP_LAST];   // 0 not placed, 1 kept, 2 lost, 3 held off
    int          skip_lead;
    int          bursts_done;
    int          node;
    string       lost_list;
    string       held_list;

    watchdog_limit = $realtime + 12ms;
    u_adc.start_clock(10000, 2900);
    bring_up("skip_sweep");
    find_center_tap();
    setup_bench_traffic(1, 1, 24'(1 << CTRL_RX_EN));
    reg_write(ADDR_SNAP, 24'h000001);
    prime_fill();
    for (int position = SKIP_FIRST; position <= SKIP_LAST; position++)
      outcome[position] = 0;
    skip_lead   = 16;
    bursts_done = 0;
    node        = 0;

    for (int pass = 0; pass < 2; pass++) begin
      for (int target = SKIP_FIRST; target <= SKIP_LAST; target++) begin
        int          start;
        int          preamble;
        int          lead_idle;
        int          dropped;
        int          position;
        int          received_from;
        int          expected_from;
        bit          kept;
        logic [23:0] node_reg;
        if (outcome[target] != 0)
          continue;
        node = node % 31 + 1;
        wait_stream_drained(0ns);
        check(u_adc.stream_tail % 4 == 0, "skip sweep: queue off its group boundary");

        // bursts with every symbol indexed
        start     = u_adc.stream_tail;
        lead_idle = SWEEP_LEAD_IDLE + modulo(-target, 4);
        preamble  = start + lead_idle;
        received_from = u_monitor.count;
        expected_from = expected_count;
        push_indexed_idle(lead_idle);
        push_burst(node, 1'b1, 1'b1);
        push_indexed_idle(SWEEP_TAIL_IDLE + modulo(target, 4));

        // two words ahead, then the third ahead of the group to drop
        wait (u_adc.stream_head >= start + 4);
        u_adc.advance_words(2);
        wait (u_adc.stream_head >= preamble + target - skip_lead);
        u_adc.advance_words(1);

        wait (u_adc.stream_head >= preamble + 100);
        reg_write(ADDR_SNAP, 24'h000009);
        find_dropped_group(preamble + SKIP_FIRST - 32, u_adc.stream_head - 42, dropped);
        reg_write(ADDR_SNAP, 24'h000010);
        reg_write(ADDR_SNAP, 24'h000001);
        wait_stream_drained(2us);

        // detection, node ID and decisions
        reg_read(ADDR_NODE, node_reg);
        kept = (u_monitor.count - received_from == 64) && node_reg[4:0] == 5'(node)
               && node_reg[23:8] == 16'(bursts_done + 1);
        if (node_reg[23:8] != 16'(bursts_done))
          bursts_done++;
        position = (dropped < 0) ? SKIP_LAST + 1000 : dropped - preamble;
        if (dropped < 0)
          note($sformatf("skip sweep: no skip found for target %0d (lead %0d)", target, skip_lead));
        else
          note($sformatf("skip sweep: target %0d, skip at %0d, node %0d, NODE %06h, %0d decisions",
                         target, position, node, node_reg, u_monitor.count - received_from));
        if (kept)
          check_decisions(received_from, expected_from, 64, $sformatf("burst with a skip at %0d", position));
        else begin
          check(1'b0, $sformatf("skip sweep: burst of node %0d with a skip at %0d lost: NODE %06h, %0d decisions",
                                node, position, node_reg, u_monitor.count - received_from));
          expected_count = expected_from;
        end
        if (position >= SKIP_FIRST && position <= SKIP_LAST && outcome[position] != 2)
          outcome[position] = kept ? 1 : 2;
        else if (dropped >= 0 && position > SKIP_LAST && position < BURST_SYMBOLS)
          check(1'b0, $sformatf("skip sweep: skip at %0d, inside the burst after its preamble", position));
        else if (dropped >= 0 && position >= BURST_SYMBOLS && outcome[target] == 0)
          outcome[target] = kept ? 3 : 2;
        if (dropped >= 0 && skip_lead + position - target >= -64 && skip_lead + position - target <= 64)
          skip_lead = skip_lead + position - target;
      end
    end

    // A target whose skip the front end held off until after the burst counts
    // as covered.
    lost_list = "";
    held_list = "";
    for (int position = SKIP_FIRST; position <= SKIP_LAST; position++) begin
      check(outcome[position] != 0, $sformatf("skip sweep: no burst had a skip at %0d", position));
      if (outcome[position] == 2)
        lost_list = {lost_list, $sformatf(" %0d", position)};
      if (outcome[position] == 3)
        held_list = {held_list, $sformatf(" %0d", position)};
    end
    note($sformatf("skip sweep: bursts lost with the skip at%s", (lost_list == "") ? " no position" : lost_list));
    note($sformatf("skip sweep: skips held off until after the burst for targets%s",
                   (held_list == "") ? " none" : held_list));
    reg_expect(ADDR_IRQ_STATUS, 24'h0, 24'h000018, "elastic buffer flags after the skip sweep");
  endtask

  // FIRST RLS ITERATION ON ONE PULSE SHAPE
  // A bench burst measures the time from the bus to the preamble interrupt.
  // After a chip reset, a read of the weight that the model's first
  // iteration moves furthest lands in the window where that iteration's
  // weights are in force, about 6 core cycles into it.
  logic [63:0] weight_file [0:64];

  task automatic test_one_pulse();
    string       name;
    realtime     latency;
    realtime     preamble_end;
    realtime     target;
    logic [23:0] data;
    int          first_expected;
    int          first_received;
    int          start;
    int          window;
    int          aperture;
    int          peak;
    logic [15:0] expected;

    name = "one_pulse";
    u_adc.idle_zero = 1'b1;
    u_adc.start_clock(10000, 3100);
    bring_up({name, " latency"});
    find_center_tap();
    setup_bench_traffic(1, 1, TRAFFIC_CTRL);
    reg_write(ADDR_IRQ_EN, 24'h000002);
    start = u_adc.stream_tail;
    push_idle(64);
    push_burst(9, 1'b0);
    push_idle(48);
    group_time(start + 64 + 63, preamble_end);
    wait (irq == 1'b1 || $realtime > preamble_end + 5us);
    latency = $realtime - preamble_end;
    check(irq == 1'b1, "no preamble interrupt for the latency burst");
    note($sformatf("preamble interrupt %0.1f ns after the group of symbol 63", latency / 1ns));
    wait_stream_drained(1us);

    bring_up(name);
    for (int index = 0; index <= 64; index++)
      weight_file[index] = '0;
    $readmemh({"tests/cases/", name, "_weights.hex"}, weight_file);
    window = -1;
    for (int index = 1; index <= 64 && index <= int'(weight_file[0]); index++)
      if (weight_file[index][48] && window < 0)
        window = index;
    check(window > 0, $sformatf("%s: no first iteration in the weights file", name));
    aperture = 0;
    peak     = -1;
    for (int ap = 0; ap < 3 && window > 0; ap++) begin
      int value;
      value = int'($signed(weight_file[window][32 - 16 * ap +: 16]));
      if (value < 0)
        value = -value;
      if (value > peak) begin
        peak     = value;
        aperture = ap;
      end
    end
    expected = (window > 0) ? weight_file[window][32 - 16 * aperture +: 16] : 16'h0;

    push_case(name, first_expected, first_received, 256);
    if (window > 0) begin
      group_time(case_base + int'(weight_file[window][63:52]), target);
      timed_reg_read(target + latency + 6 * core_period, 7'(ADDR_W0 + aperture), data);
      note($sformatf("%s: W%0d reads %04h in the window of the first RLS iteration, model %04h",
                     name, aperture, data[15:0], expected));
      check(data[15:0] == expected, $sformatf("%s: W%0d reads %04h after the first RLS iteration, model %04h",
                                              name, aperture, data[15:0], expected));
      check(data[15:0] != 16'h7FFF && data[15:0] != 16'h8000,
            $sformatf("%s: W%0d at the Q2.13 limit (%04h) after the first RLS iteration", name, aperture, data[15:0]));
    end
    finish_case(name, first_expected, first_received, 1'b1);
  endtask

  // MODEL CASES
  task automatic test_case(input string name, input bit measure);
    u_adc.idle_zero = 1'b1;
    u_adc.start_clock(10000, 3100);
    bring_up(name);
    run_case(name, measure, 1'b1);
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_case("workload", 1'b1);
      "bursts":       test_case("bursts", 1'b0);
      "common_noise": test_case("common_noise", 1'b0);
      "fixed":        test_case("fixed", 1'b0);
      "spi":          test_spi();
      "resets":       test_resets();
      "ppm":          test_ppm();
      "bist":         test_bist();
      "collisions":   test_collisions();
      "test_mode":    test_test_mode();
      "skip_sweep":   test_skip_sweep();
      "one_pulse":    test_one_pulse();
      default:        check(1'b0, $sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN SEQUENCE
  int seed;

  initial begin
    errors         = 0;
    checks         = 0;
    expected_count = 0;
    traffic_lfsr   = 32'h1D872B41;
    ffe_taps       = 8;
    center_tap     = 3;
    init_training_words();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    traffic_lfsr = traffic_lfsr ^ 32'(seed * 32'h2545F491);
    void'($urandom(seed));

    run_test();
    if ($value$plusargs("then=%s", test_name))
      run_test();

    check(u_cdc.failures == 0, $sformatf("%0d clock-domain crossing assertions failed at the pins", u_cdc.failures));
    check(u_adc.symbols_dropped == 0, $sformatf("%0d symbols dropped by the converter queue", u_adc.symbols_dropped));
    check(u_monitor.timing_errors == 0 && u_monitor.unknown_errors == 0 && u_monitor.idle_data_errors == 0
          && u_monitor.overflow_errors == 0,
          $sformatf("decision outputs: %0d timing, %0d unknown, %0d data without dec_valid, %0d overflow errors",
                    u_monitor.timing_errors, u_monitor.unknown_errors, u_monitor.idle_data_errors,
                    u_monitor.overflow_errors));

    $display("BENCH %s: %0d checks, %0d failed, %0d core cycles",
             test_name, checks, errors, core_cycles);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
