`ifndef FUSILIER_CHIP
`define FUSILIER_CHIP fusilier_chip
`endif
`ifndef FUSILIER_NODE_ID_BITS
`define FUSILIER_NODE_ID_BITS 5
`endif

module pins_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fusilier_tb_pkg::*;

  // BURST FORMAT
  localparam int          NODE_ID_BITS   = `FUSILIER_NODE_ID_BITS;
  localparam int          NODE_COUNT     = 1 << NODE_ID_BITS;
  localparam int          PVALID_WORDS   = NODE_COUNT / 16;
  localparam int          HEADER_SYMBOLS = 2 * NODE_ID_BITS;
  localparam int          FRAME_SYMBOLS  = 64 + HEADER_SYMBOLS;
  localparam int          GUARD_SYMBOLS  = 15;
  localparam int          TRAINING_START = FRAME_SYMBOLS + GUARD_SYMBOLS + 1;  // decision of training bit 0
  localparam logic [6:0]  ADDR_PVALID_2  = 7'h68;
  localparam logic [23:0] RX_ONLY        = 24'h1 << CTRL_RX_EN;

  // CLOCKS AND RESET
  realtime core_period = 7.5ns;
  logic    core_clk;
  logic    rst_n;
  longint  core_cycles;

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

  `FUSILIER_CHIP dut (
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

  // BOARD MODELS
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
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    core_cycles++;

  // CHECK BOOKKEEPING
  string case_name;
  int    checks;
  int    errors;
  int    failures [string];
  int    case_checks [string];
  int    case_errors [string];

  task automatic check(input bit condition, input string name, input string message);
    checks++;
    case_checks[case_name]++;
    if (!condition) begin
      errors++;
      case_errors[case_name]++;
      if (failures.exists(name))
        failures[name]++;
      else
        failures[name] = 1;
      $error("%s: %s", name, message);
    end
  endtask

  task automatic note(input string message);
    $display("NOTE %0t [%s]: %s", $realtime, case_name, message);
  endtask

  task automatic finish_bench();
    string summary;
    summary = "";
    foreach (case_checks[name])
      $display("CASE %s %s: %0d of %0d checks failed", name,
               (case_errors.exists(name) && case_errors[name] > 0) ? "FAIL" : "PASS",
               case_errors.exists(name) ? case_errors[name] : 0, case_checks[name]);
    foreach (failures[name])
      summary = {summary, (summary == "") ? "" : ", ", $sformatf("%s %0d", name, failures[name])};
    if (errors == 0 && checks > 0)
      $display("PINS BENCH PASS: %0d checks, %0d core cycles", checks, core_cycles);
    else
      $display("PINS BENCH FAIL: %0d of %0d checks failed (%s)", errors, checks, summary);
    $finish;
  endtask

  // WATCHDOG
  // The save_reset case alone takes 1.5 ms in the derivative.
  initial begin
    #8ms;
    check(1'b0, "watchdog", $sformatf("the bench had not ended by %0t", $realtime));
    finish_bench();
  end

  // SPI ACCESS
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
    check(response[31:24] == {1'b1, address}, "spi_response",
          $sformatf("read of 0x%02h answered %08h", address, response));
    data = response[23:0];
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
        check(response[31:24] == {1'b1, 7'(ADDR_MEM_DATA0 + index - 1)}, "spi_response",
              $sformatf("read of MEM_DATA%0d answered %08h", index - 1, response));
        part[index - 1] = response[23:0];
      end
    end
    data = {part[2][15:0], part[1], part[0]};
  endtask

  function automatic logic [6:0] pvalid_address(input int word);
    return (word < 2) ? 7'(ADDR_PVALID_LO + word) : 7'(ADDR_PVALID_2 + word - 2);
  endfunction

  // TIMED WRITE
  // A register write takes effect at the fourth rising core_clk edge after
  // the 32nd spi_sclk edge. A frame that starts 1 ns after a falling core
  // edge has its 32nd edge 1 ns after another falling edge, so the write
  // lands exactly 1,600.25 ns after the frame starts.
  localparam realtime WRITE_LATENCY = 1600.25ns;
  localparam realtime FRAME_TO_EDGE = 1575ns;    // frame start to the 32nd spi_sclk edge

  function automatic realtime next_rise(input realtime after);
    realtime cycles;
    cycles = $ceil((after - core_period / 2) / core_period);
    return core_period / 2 + cycles * core_period;
  endfunction

  function automatic realtime nearest_rise(input realtime near);
    return core_period / 2 + $floor((near - core_period / 2) / core_period + 0.5) * core_period;
  endfunction

  function automatic realtime landing(input realtime start);
    return next_rise(start + FRAME_TO_EDGE) + 3 * core_period;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic spi_frame_at(input logic [31:0] request, input realtime start, input string what);
    logic [31:0] response;
    check(start >= $realtime, "schedule",
          $sformatf("%s: frame due at %0t, already %0t", what, start, $realtime));
    wait_until(start);
    spi_frame(request, response);
  endtask

  // CHIP RESET AND RELEASE
  task automatic chip_reset();
    if ($realtime < 1ns)
      #1ns;
    rst_n = 1'b0;
    #100ns;
    rst_n = 1'b1;
    #50ns;
  endtask

  // The converter sends the alignment pattern until STATUS.RELEASED, then
  // idle symbols.
  task automatic wait_release(input string what);
    logic [23:0] status;
    int          polls;
    u_adc.select_pattern(1'b1);
    status = '0;
    polls  = 0;
    while (!status[3] && polls < 20) begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end
    check(status[3] === 1'b1 && status[2:0] === 3'b111, "release",
          $sformatf("%s: no release after %0d polls, STATUS %06h", what, polls, status));
    u_adc.select_pattern(1'b0);
  endtask

  // DECISION CAPTURE
  // Pairs are taken as the board takes them, at the rising edge of dec_clk.
  // Consecutive valid pairs form a run, one run for each burst's payload.
  logic    decisions [$];
  int      run_first [$];
  int      run_pairs [$];
  realtime last_valid_rise;
  int      valid_pairs;

  always @(posedge dec_clk) begin
    if (rst_n === 1'b1 && dec_valid === 1'b1) begin
      if (run_pairs.size() == 0 || $realtime - last_valid_rise > 1.5 * 2 * core_period) begin
        run_first.push_back(decisions.size());
        run_pairs.push_back(0);
      end
      decisions.push_back(dec_data[0]);
      decisions.push_back(dec_data[1]);
      run_pairs[run_pairs.size() - 1]++;
      last_valid_rise = $realtime;
      valid_pairs++;
    end
  end

  // LAUNCH INSTANTS
  // dec_clk rises on a falling core edge and the next pair leaves on the
  // rising edge half a core period later. With zero delays every change of
  // dec_data or dec_valid must come in the time step of such a launch edge.
  bit      launch_watch;
  realtime last_dec_rise;
  realtime last_output_change;
  realtime last_change_phase;     // time after the dec_clk rise
  bit      last_change_at_launch;

  always @(posedge dec_clk)
    last_dec_rise = $realtime;

  always @(dec_data or dec_valid) begin
    if (launch_watch && rst_n === 1'b1) begin
      realtime since_rise;
      since_rise            = $realtime - last_dec_rise;
      last_output_change    = $realtime;
      last_change_phase     = since_rise;
      last_change_at_launch = since_rise > core_period / 2 - 1ps && since_rise < core_period / 2 + 1ps;
      check(last_change_at_launch, "launch_instant",
            $sformatf("dec_valid %b dec_data %b changed %0.2f ns after dec_clk rose, not at a launch edge",
                      dec_valid, dec_data, since_rise / 1ns));
    end
  end

  // BENCH BURSTS
  // A noiseless channel, the same level on every aperture. Sample m after
  // the header carries decision bit (m + centre_tap - 1) / 2, so that the
  // default FFE profile lines decision d up with bit d of the burst.
  localparam logic [31:0] PREAMBLE_WORD0 = 32'h3C5A96E1;
  localparam logic [31:0] PREAMBLE_WORD1 = 32'h0F1B72D4;
  localparam int          SYMBOL_LEVEL   = 16;
  localparam int          TRAINING_WORDS = 6;
  localparam int          LEAD_SYMBOLS   = 256;   // reference symbol ahead of each burst

  logic [31:0] training_words [0:TRAINING_WORDS+1];
  logic [31:0] traffic_lfsr = 32'h1F2E3D4C;
  int          centre_tap;

  function automatic logic random_bit();
    traffic_lfsr = {traffic_lfsr[30:0], traffic_lfsr[31] ^ traffic_lfsr[21] ^ traffic_lfsr[1] ^ traffic_lfsr[0]};
    return traffic_lfsr[0];
  endfunction

  function automatic logic [5:0] level(input logic value);
    return value ? 6'(SYMBOL_LEVEL) : 6'(-SYMBOL_LEVEL);
  endfunction

  task automatic load_training();
    training_words[0] = PREAMBLE_WORD0;
    training_words[1] = PREAMBLE_WORD1;
    for (int word = 2; word < TRAINING_WORDS + 2; word++)
      training_words[word] = 32'h9E3779B9 * word ^ 32'h5BD1E995;
    for (int word = 0; word < TRAINING_WORDS + 2; word++)
      mem_write(MEM_TRAINING, word, {32'h0, training_words[word]});
  endtask

  task automatic find_centre_tap();
    logic [31:0] response;
    centre_tap = -1;
    for (int k = 0; k <= 10; k++) begin
      spi_frame({1'b0, (k < 10) ? 7'(ADDR_FFE + k) : ADDR_ID, 24'h0}, response);
      if (k > 0 && response == {1'b1, 7'(ADDR_FFE + k - 1), 24'h004000} && centre_tap < 0)
        centre_tap = k - 1;
    end
    check(centre_tap >= 2 && centre_tap <= 4, "bring_up", $sformatf("unit FFE tap found at %0d", centre_tap));
    if (centre_tap < 0)
      centre_tap = 2;
  endtask

  task automatic push_idle(input int count);
    repeat (count)
      u_adc.push_symbol(u_adc.idle_symbol());
  endtask

  // Idle symbols up to a group boundary of the source, so that the symbols
  // pushed next keep a fixed phase to the four-symbol groups.
  task automatic push_idle_aligned(input int count);
    push_idle(count);
    while ((u_adc.stream_tail - u_adc.stream_head) % 4 != 0)
      push_idle(1);
  endtask

  // Pushes lead idle symbols, then the burst, and gives the stream index of
  // the first idle symbol as its reference. The bits are indexed by
  // decision, so bits[TRAINING_START + 32 * train_words] is the first
  // payload decision.
  task automatic push_burst(input int node, input int train_words, input int payload_blocks, input int lead,
                            output int reference, output logic bits [$]);
    int          payload_start;
    int          decision_count;
    int          total_symbols;
    logic        frame_bits [$];
    logic        sample_bit;
    logic [35:0] symbol;

    reference = u_adc.stream_tail;
    push_idle(lead);

    payload_start  = TRAINING_START + 32 * train_words;
    decision_count = payload_start + 64 * payload_blocks;
    total_symbols  = decision_count + 2;

    frame_bits.delete();
    for (int index = 0; index < 64; index++)
      frame_bits.push_back((index < 32) ? PREAMBLE_WORD0[index] : PREAMBLE_WORD1[index - 32]);
    for (int index = 0; index < HEADER_SYMBOLS; index++)
      frame_bits.push_back(1'(node >> (index / 2)));

    bits.delete();
    for (int index = 0; index < total_symbols + 2; index++) begin
      if (index >= TRAINING_START && index < payload_start)
        bits.push_back(training_words[2 + (index - TRAINING_START) / 32][(index - TRAINING_START) % 32]);
      else if (index < decision_count)
        bits.push_back(random_bit());
      else
        bits.push_back(1'b0);
    end

    for (int index = 0; index < total_symbols; index++) begin
      for (int half = 0; half < 2; half++) begin
        if (index < FRAME_SYMBOLS)
          sample_bit = frame_bits[index];
        else
          sample_bit = bits[(2 * index + half + centre_tap - 1) / 2];
        for (int ap = 0; ap < 3; ap++)
          symbol[12 * ap + 6 * half +: 6] = level(sample_bit);
      end
      u_adc.push_symbol(symbol);
    end
  endtask

  task automatic wait_stream_drained(input realtime tail);
    while (!u_adc.stream_empty())
      #100ns;
    #(tail);
  endtask

  // Time at which the source takes the reference symbol of a burst.
  task automatic wait_reference(input int reference, output realtime taken);
    wait (u_adc.stream_head > reference);
    taken = $realtime;
  endtask

  // BURST TIMING
  // The source and the core clock keep a fixed phase, so a burst's symbols
  // reach the controller at a fixed delay after the source takes them. The
  // delay is measured at the pins on a burst with PREAMBLE enabled alone in
  // IRQ_EN: irq rises PREAMBLE_IRQ_CYCLES core cycles after the cycle of
  // symbol n0 (the last preamble symbol). Burst positions below count
  // symbols from n0.
  localparam int PREAMBLE_IRQ_CYCLES = 7;

  realtime preamble_delay;    // reference symbol taken to irq
  bit      delay_known;

  task automatic measure_preamble(input realtime taken, input string what);
    realtime deadline;
    deadline = $realtime + 10us;
    while (irq !== 1'b1 && $realtime < deadline)
      @(irq or posedge core_clk);
    check(irq === 1'b1, "burst_timing", $sformatf("%s: no PREAMBLE on irq", what));
    if (irq === 1'b1) begin
      if (delay_known && $realtime - taken != preamble_delay)
        note($sformatf("%s: preamble delay moved from %0t to %0t", what, preamble_delay, $realtime - taken));
      preamble_delay = $realtime - taken;
      delay_known    = 1'b1;
    end
  endtask

  // Core edge at which symbol n0 + offset is in the controller.
  function automatic realtime position_time(input realtime taken, input int offset);
    return nearest_rise(taken + preamble_delay + (offset - PREAMBLE_IRQ_CYCLES) * core_period);
  endfunction

  task automatic clear_irq_status();
    reg_write(ADDR_IRQ_STATUS, 24'h00007F);
  endtask

  task automatic read_node(output int node, output bit profile_valid, output int count);
    logic [23:0] data;
    reg_read(ADDR_NODE, data);
    node          = int'(data & ((1 << NODE_ID_BITS) - 1));
    profile_valid = data[NODE_ID_BITS];
    count         = int'(data[23:8]);
  endtask

  // Compares one run of pairs with bits[first +: count].
  task automatic check_run(input int run, input logic bits [$], input int first, input int count,
                           input string name, input string what);
    int wrong;
    int first_wrong;
    if (run >= run_pairs.size()) begin
      check(1'b0, name, $sformatf("%s: no run of valid pairs", what));
      return;
    end
    check(2 * run_pairs[run] == count, name,
          $sformatf("%s: %0d decisions with dec_valid = 1, expected %0d", what, 2 * run_pairs[run], count));
    wrong       = 0;
    first_wrong = -1;
    for (int index = 0; index < count && index < 2 * run_pairs[run]; index++)
      if (decisions[run_first[run] + index] !== bits[first + index]) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = index;
      end
    check(wrong == 0, name, $sformatf("%s: %0d of %0d decisions wrong, first at %0d", what, wrong, count,
                                      first_wrong));
  endtask

  // Sends a burst and checks that it is decoded, counted and done. The
  // first burst after a reset or release measures the preamble delay. Once
  // it is known, STATUS is also read at symbol n0 + offset, timed as the
  // writes below are, and must show the burst state given.
  task automatic timing_burst(input int node, input int train_words, input int payload_blocks,
                              input int offset, input int state, input string name, input string what);
    int          reference;
    int          run_before;
    int          count_before;
    int          count_after;
    int          id;
    bit          profile_valid;
    bit          verify;
    logic        bits [$];
    logic [23:0] data;
    logic [31:0] response;
    realtime     taken;
    realtime     read_start;

    read_node(id, profile_valid, count_before);
    clear_irq_status();
    run_before = run_pairs.size();
    push_idle_aligned(8);
    push_burst(node, train_words, payload_blocks, LEAD_SYMBOLS, reference, bits);
    push_idle(64);
    wait_reference(reference, taken);
    verify = delay_known;
    if (verify)
      read_start = position_time(taken, offset) - WRITE_LATENCY;
    fork
      measure_preamble(taken, what);
      if (verify) begin
        spi_frame_at({1'b0, ADDR_STATUS, 24'h0}, read_start, what);
        spi_frame({1'b0, ADDR_ID, 24'h0}, response);
        check(response[31:24] == {1'b1, ADDR_STATUS} && response[6:4] == 3'(state), "burst_timing",
              $sformatf("%s: STATUS at symbol n0 + %0d answered %08h, expected BURST_STATE %0d", what, offset,
                        response, state));
      end
    join
    wait_stream_drained(1us);

    check_run(run_before, bits, TRAINING_START + 32 * train_words, 64 * payload_blocks, name, what);
    read_node(id, profile_valid, count_after);
    check(id == node && count_after == count_before + 1, name,
          $sformatf("%s: NODE shows node %0d and %0d bursts, expected node %0d and %0d", what, id,
                    count_after, node, count_before + 1));
    reg_read(ADDR_IRQ_STATUS, data);
    check(data[IRQ_BURST_DONE] === 1'b1, name, $sformatf("%s: IRQ_STATUS %02h without BURST_DONE", what, data));
  endtask

  // BRING-UP
  // Every case starts from a chip reset, so that a fault left open by one
  // case cannot reach the next.
  task automatic bring_up(input string what);
    launch_watch = 1'b0;
    delay_known  = 1'b0;
    u_adc.clear_stream();
    chip_reset();
    wait_release(what);
    if (centre_tap < 0)
      find_centre_tap();
    load_training();
    reg_write(ADDR_IRQ_EN, 24'(1 << IRQ_PREAMBLE));
    launch_watch = 1'b1;
  endtask

  // Burst positions after n0, in symbols
  localparam int TRAINING_FIRST = HEADER_SYMBOLS + 16;   // training symbol 0

  function automatic int training_position(input int word);
    return TRAINING_FIRST + 32 * word + 16;
  endfunction

  function automatic int payload_position(input int train_words, input int block);
    return TRAINING_FIRST + 32 * train_words + 64 * block + 32;
  endfunction

  // DATAPATH RESET
  // The write lands on a rising core edge. Frames are placed so that the
  // 32nd spi_sclk edge falls at four phases of the dec_clk period, which
  // puts two writes on the launch edge and two on the other core edge.
  realtime dp_phases [4] = '{1.0ns, 4.75ns, 8.5ns, 12.25ns};

  task automatic dp_reset_case();
    int      reference;
    logic    bits [$];
    int      run_before;

    case_name = "dp_reset";
    bring_up(case_name);
    reg_write(ADDR_TRAIN, 24'd1);
    reg_write(ADDR_PAYLOAD, 24'd8);
    reg_write(ADDR_CTRL, RX_ONLY);

    foreach (dp_phases[phase]) begin
      string   what;
      string   edge_name;
      realtime deadline;
      realtime rise;
      realtime start;
      realtime land;
      bit      on_launch;
      int      pairs_held;

      what = $sformatf("DP_RST, 32nd spi_sclk edge %0.2f ns after dec_clk", dp_phases[phase] / 1ns);
      push_idle(64);
      push_burst(3 + phase, 1, 8, 64, reference, bits);
      push_idle(64);

      deadline = $realtime + 20us;
      do
        @(posedge dec_clk);
      while (dec_valid !== 1'b1 && $realtime < deadline);
      check(dec_valid === 1'b1, "dp_setup", $sformatf("%s: no payload pair by %0t", what, $realtime));
      rise  = $realtime;
      start = rise + $ceil(FRAME_TO_EDGE / (2 * core_period)) * 2 * core_period - FRAME_TO_EDGE + dp_phases[phase];
      land  = landing(start);
      on_launch = (int'($floor((land - rise) / core_period)) % 2) == 0;
      edge_name = on_launch ? "launch edge" : "other core edge";

      fork
        spi_frame_at({1'b1, ADDR_CTRL, RX_ONLY | (24'h1 << CTRL_DP_RST)}, start, what);
        begin
          wait_until(land - 1ps);
          check(dec_valid === 1'b1, "dp_setup", $sformatf("%s: dec_valid %b as the write lands", what, dec_valid));
        end
      join
      check({dec_valid, dec_data} === 3'b000, "dp_cleared",
            $sformatf("%s: dec_valid %b dec_data %b with DP_RST set", what, dec_valid, dec_data));
      check(last_output_change >= land && last_change_at_launch, "dp_clear_instant",
            $sformatf("%s: write landed at %0t on the %s, outputs became 0/0 at %0t, %0.2f ns after dec_clk rose",
                      what, land, edge_name, last_output_change, last_change_phase / 1ns));
      note($sformatf("%s: landed at %0t on the %s, outputs 0/0 from %0t", what, land, edge_name, last_output_change));

      pairs_held = valid_pairs;
      reg_write(ADDR_CTRL, RX_ONLY);
      check(valid_pairs == pairs_held, "dp_cleared",
            $sformatf("%s: %0d valid pairs while DP_RST was set", what, valid_pairs - pairs_held));
      wait_stream_drained(1us);
    end

    run_before = run_pairs.size();
    push_idle(64);
    push_burst(7, 1, 8, 64, reference, bits);
    push_idle(64);
    wait_stream_drained(1us);
    check_run(run_before, bits, TRAINING_START + 32, 64 * 8, "dp_setup", "burst after the last DP_RST");
  endtask

  // CONVERTER-SIDE RESET
  localparam logic [23:0] CVT_CTRL = (24'h1 << CTRL_RX_EN) | (24'h1 << CTRL_FFE_ADAPT) |
                                     (24'h1 << CTRL_DFE_ADAPT) | (24'h1 << CTRL_SAVE_EN);

  task automatic read_profiles(input int node, output logic [23:0] pvalid [PVALID_WORDS],
                               output logic [63:0] words [8]);
    for (int word = 0; word < PVALID_WORDS; word++)
      reg_read(pvalid_address(word), pvalid[word]);
    for (int bank = 0; bank < 4; bank++)
      for (int half = 0; half < 2; half++)
        mem_read(MEM_FFE_BANK0 + bank, 2 * node + half, words[2 * bank + half]);
  endtask

  // The burst to node is cut by CVT_RST at symbol n0 + offset. The
  // converter then sends the alignment pattern until the release and idle
  // symbols after it, and a proper burst to next_node follows. Every save
  // sets its node's PVALID bit, so the PVALID words show a save to any
  // other node.
  task automatic cvt_dropped_burst(input int node, input int next_node, input int offset, input string what);
    int          reference;
    int          pairs_before;
    int          count_before;
    int          count_after;
    int          id;
    bit          profile_valid;
    logic        bits [$];
    logic [23:0] data;
    logic [23:0] pvalid_before [PVALID_WORDS];
    logic [23:0] pvalid_after [PVALID_WORDS];
    logic [63:0] words_before [8];
    logic [63:0] words_after [8];
    realtime     taken;
    realtime     land;

    read_profiles(node, pvalid_before, words_before);
    read_node(id, profile_valid, count_before);
    clear_irq_status();
    pairs_before = valid_pairs;

    push_idle_aligned(8);
    push_burst(node, 4, 2, LEAD_SYMBOLS, reference, bits);
    push_idle(64);
    wait_reference(reference, taken);
    land = position_time(taken, offset);
    fork
      spi_frame_at({1'b1, ADDR_CTRL, CVT_CTRL | (24'h1 << CTRL_CVT_RST)}, land - WRITE_LATENCY, what);
      begin
        wait_until(land);
        u_adc.select_pattern(1'b1);
        u_adc.clear_stream();
      end
    join
    reg_write(ADDR_CTRL, CVT_CTRL);
    wait_release(what);
    push_idle(400);
    wait_stream_drained(2us);

    check(valid_pairs == pairs_before, "cvt_no_decisions",
          $sformatf("%s: %0d decisions with dec_valid = 1 after the reset", what, 2 * (valid_pairs - pairs_before)));
    reg_read(ADDR_IRQ_STATUS, data);
    check(data[IRQ_BURST_DONE] === 1'b0, "cvt_no_burst_done",
          $sformatf("%s: IRQ_STATUS %02h, BURST_DONE set", what, data));
    read_node(id, profile_valid, count_after);
    check(count_after == count_before, "cvt_no_count",
          $sformatf("%s: NODE counts %0d bursts, %0d before (node %0d)", what, count_after, count_before, id));
    read_profiles(node, pvalid_after, words_after);
    for (int word = 0; word < PVALID_WORDS; word++)
      check(pvalid_after[word] === pvalid_before[word], "cvt_no_save",
            $sformatf("%s: PVALID word %0d (nodes %0d to %0d) reads %04h, %04h before", what, word, 16 * word,
                      16 * word + 15, pvalid_after[word], pvalid_before[word]));
    for (int index = 0; index < 8; index++)
      check(words_after[index] === words_before[index], "cvt_no_save",
            $sformatf("%s: node %0d, bank %0d word %0d reads %016h, %016h before", what, node,
                      MEM_FFE_BANK0 + index / 2, 2 * node + index % 2, words_after[index], words_before[index]));

    delay_known = 1'b0;
    timing_burst(next_node, 4, 2, 0, 0, "cvt_next_burst", {what, ": next burst"});
  endtask

  task automatic cvt_reset_case();
    int          node;
    logic [23:0] data;

    case_name = "cvt_reset";
    node = (NODE_ID_BITS == 5) ? 19 : 83;
    bring_up(case_name);
    reg_write(ADDR_TRAIN, 24'd4);
    reg_write(ADDR_PAYLOAD, 24'd2);
    reg_write(ADDR_CTRL, CVT_CTRL);

    timing_burst(node, 4, 2, 0, 0, "cvt_setup", "profile burst");
    timing_burst(node, 4, 2, training_position(2), 3, "cvt_setup", "timing burst, training word 2");
    reg_read(pvalid_address(node / 16), data);
    check(data[node % 16] === 1'b1, "cvt_setup", $sformatf("node %0d saved without its PVALID bit", node));
    cvt_dropped_burst(node, node + 1, training_position(2), "CVT_RST in training word 2");

    timing_burst(node + 2, 4, 2, HEADER_SYMBOLS / 2 + 3, 1, "cvt_setup", "timing burst, header");
    cvt_dropped_burst(node, node + 3, HEADER_SYMBOLS / 2 + 3, "CVT_RST in the header");
  endtask

  // LENGTHS WRITTEN DURING A BURST
  // The write of TRAIN or PAYLOAD lands at symbol n0 + offset of the first
  // burst. Its decisions must be those of kept_words training words and
  // kept_blocks payload blocks, and a second burst with the new lengths
  // follows 300 idle symbols after the end of the first one as sent.
  task automatic lengths_part(input string what, input int train_words, input int payload_blocks,
                              input logic [6:0] address, input int value, input int offset, input int state,
                              input int kept_words, input int kept_blocks, input string name);
    int          reference;
    int          second_reference;
    int          run_before;
    int          count_before;
    int          count_after;
    int          id;
    int          second_words;
    int          second_blocks;
    bit          profile_valid;
    logic        bits [$];
    logic        second_bits [$];
    logic [23:0] data;
    realtime     taken;

    bring_up(what);
    reg_write(ADDR_TRAIN, 24'(train_words));
    reg_write(ADDR_PAYLOAD, 24'(payload_blocks));
    reg_write(ADDR_CTRL, RX_ONLY);
    timing_burst(2, train_words, payload_blocks, 0, 0, "lengths_setup", {what, ": first timing burst"});
    timing_burst(3, train_words, payload_blocks, offset, state, "lengths_setup", {what, ": second timing burst"});

    second_words  = (address == ADDR_TRAIN) ? value : train_words;
    second_blocks = (address == ADDR_PAYLOAD) ? value : payload_blocks;
    read_node(id, profile_valid, count_before);
    clear_irq_status();
    run_before = run_pairs.size();
    push_idle_aligned(8);
    push_burst(9, train_words, payload_blocks, LEAD_SYMBOLS, reference, bits);
    push_burst(10, second_words, second_blocks, 300, second_reference, second_bits);
    push_idle(64);
    wait_reference(reference, taken);
    spi_frame_at({1'b1, address, 24'(value)}, position_time(taken, offset) - WRITE_LATENCY, what);
    wait_stream_drained(3us);

    check(run_pairs.size() - run_before == 2, name,
          $sformatf("%s: %0d runs of valid pairs, expected 2", what, run_pairs.size() - run_before));
    check_run(run_before, bits, TRAINING_START + 32 * kept_words, 64 * kept_blocks, name,
              $sformatf("%s: first burst", what));
    check_run(run_before + 1, second_bits, TRAINING_START + 32 * second_words, 64 * second_blocks, name,
              $sformatf("%s: second burst", what));
    read_node(id, profile_valid, count_after);
    check(id == 10 && count_after == count_before + 2, name,
          $sformatf("%s: NODE shows node %0d and %0d bursts, expected node 10 and %0d", what, id, count_after,
                    count_before + 2));
    reg_read(ADDR_IRQ_STATUS, data);
    check(data[IRQ_BURST_DONE] === 1'b1, name, $sformatf("%s: IRQ_STATUS %02h without BURST_DONE", what, data));
  endtask

  task automatic lengths_case();
    case_name = "lengths";
    lengths_part("TRAIN 6 to 1 in training word 3", 6, 1, ADDR_TRAIN, 1, training_position(3), 3, 4, 1,
                 "lengths_train");
    lengths_part("PAYLOAD 4 to 1 in payload block 2", 2, 4, ADDR_PAYLOAD, 1, payload_position(2, 2), 4, 2, 3,
                 "lengths_payload");
    lengths_part("PAYLOAD 4 to 1 in training word 1", 2, 4, ADDR_PAYLOAD, 1, training_position(1), 3, 2, 1,
                 "lengths_kept");
  endtask

  // RESETS AROUND THE PROFILE SAVE
  // The save writes word 1 of the node's profile 15 cycles after the last
  // payload symbol, at symbol n0 + save_position. A chip reset asserted in
  // each of the 12 cycles from 6 before to 5 after that cycle, and a DP_RST
  // write landing in each of the 16 cycles from 10 before to 5 after it, must
  // leave every PVALID bit at 0. Each step sends its own burst. The burst
  // count of NODE shows that the DP_RST sweep holds the end of the burst,
  // and the payload pairs that the chip reset cuts show the same for it.
  localparam logic [23:0] SAVE_CTRL = (24'h1 << CTRL_RX_EN) | (24'h1 << CTRL_FFE_ADAPT) |
                                      (24'h1 << CTRL_DFE_ADAPT) | (24'h1 << CTRL_SAVE_EN);
  localparam int SAVE_NODE = 9;

  function automatic int save_position(input int train_words, input int payload_blocks);
    return TRAINING_FIRST + 32 * train_words + 64 * payload_blocks + 15;
  endfunction

  task automatic save_setup(input int payload_blocks);
    reg_write(ADDR_IRQ_EN, 24'(1 << IRQ_PREAMBLE));
    reg_write(ADDR_TRAIN, 24'd1);
    reg_write(ADDR_PAYLOAD, 24'(payload_blocks));
    reg_write(ADDR_CTRL, SAVE_CTRL);
    clear_irq_status();
  endtask

  task automatic save_burst(input int payload_blocks, input string what, output realtime taken);
    int   reference;
    logic bits [$];
    push_idle_aligned(8);
    push_burst(SAVE_NODE, 1, payload_blocks, LEAD_SYMBOLS, reference, bits);
    push_idle(64);
    wait_reference(reference, taken);
    measure_preamble(taken, what);
  endtask

  task automatic check_pvalid_clear(input string what);
    logic [23:0] data;
    for (int word = 0; word < PVALID_WORDS; word++) begin
      reg_read(pvalid_address(word), data);
      check(data === 24'h0, "save_reset_pvalid",
            $sformatf("%s: PVALID word %0d (0x%02h) reads %06h, expected 0", what, word, pvalid_address(word), data));
    end
  endtask

  task automatic save_chip_reset_sweep();
    int cut_steps;
    int whole_steps;

    cut_steps   = 0;
    whole_steps = 0;
    bring_up(case_name);
    for (int step = 0; step < 12; step++) begin
      string       what;
      int          pairs_before;
      logic [23:0] data;
      realtime     taken;

      what = $sformatf("chip reset %0d cycles from the save's second cycle", step - 6);
      save_setup(1);
      pairs_before = valid_pairs;
      save_burst(1, what, taken);
      wait_until(position_time(taken, save_position(1, 1) - 6 + step) + 1ns);
      rst_n = 1'b0;
      #100ns;
      rst_n = 1'b1;
      #50ns;
      if (valid_pairs - pairs_before < 32)
        cut_steps++;
      else
        whole_steps++;
      delay_known = 1'b0;
      u_adc.clear_stream();
      wait_release(what);

      check_pvalid_clear(what);
      reg_read(ADDR_NODE, data);
      check(data === 24'h0, "save_reset_node", $sformatf("%s: NODE reads %06h, expected 0", what, data));
    end
    note($sformatf("chip reset sweep: %0d steps cut the payload, %0d let it out whole", cut_steps, whole_steps));
    check(cut_steps >= 2 && whole_steps >= 6, "save_reset_sweep",
          $sformatf("the chip reset sweep does not hold the end of the burst: %0d steps cut it, %0d not",
                    cut_steps, whole_steps));
  endtask

  // The burst takes four payload blocks, so that each frame starts after the
  // preamble interrupt that times it.
  task automatic save_dp_reset_sweep();
    int first_counted;
    bit ordered;

    first_counted = -1;
    ordered       = 1'b1;
    bring_up(case_name);
    save_setup(4);
    for (int step = 0; step < 16; step++) begin
      string       what;
      int          id;
      int          count_before;
      int          count_after;
      bit          profile_valid;
      realtime     taken;
      realtime     land;

      what = $sformatf("DP_RST landing %0d cycles from the save's second cycle", step - 10);
      read_node(id, profile_valid, count_before);
      clear_irq_status();
      save_burst(4, what, taken);
      land = position_time(taken, save_position(1, 4) - 10 + step);
      spi_frame_at({1'b1, ADDR_CTRL, SAVE_CTRL | (24'h1 << CTRL_DP_RST)}, land - WRITE_LATENCY, what);
      reg_write(ADDR_CTRL, SAVE_CTRL);
      wait_stream_drained(1us);

      check_pvalid_clear(what);
      read_node(id, profile_valid, count_after);
      check(id == 0 && !profile_valid && (count_after == count_before || count_after == count_before + 1),
            "save_reset_node", $sformatf("%s: NODE shows node %0d, valid %b, %0d bursts after %0d", what, id,
                                         profile_valid, count_after, count_before));
      if (count_after != count_before) begin
        if (first_counted < 0)
          first_counted = step;
      end else if (first_counted >= 0)
        ordered = 1'b0;
    end
    note($sformatf("DP_RST sweep: bursts counted from step %0d of 16 on", first_counted));
    check(ordered && first_counted >= 3 && first_counted <= 13, "save_reset_sweep",
          $sformatf("the DP_RST sweep does not hold the end of the burst: counted from step %0d", first_counted));
  endtask

  task automatic save_reset_case();
    case_name = "save_reset";
    save_chip_reset_sweep();
    save_dp_reset_sweep();
  endtask

  // MAIN SEQUENCE
  initial begin
    string selected;

    $timeformat(-9, 2, " ns", 0);
    checks          = 0;
    errors          = 0;
    valid_pairs     = 0;
    last_valid_rise = 0;
    last_dec_rise   = 0;
    launch_watch    = 1'b0;
    centre_tap      = -1;
    case_name       = "bring_up";

    if (!$value$plusargs("case=%s", selected))
      selected = "all";
    u_adc.start_clock(10000, 1300);

    if (selected == "all" || selected == "dp_reset")
      dp_reset_case();
    if (selected == "all" || selected == "cvt_reset")
      cvt_reset_case();
    if (selected == "all" || selected == "lengths")
      lengths_case();
    if (selected == "all" || selected == "save_reset")
      save_reset_case();
    if (checks == 0)
      check(1'b0, "case", $sformatf("no case named %s", selected));
    finish_bench();
  end

endmodule
