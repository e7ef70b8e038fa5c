`ifndef FUSILIER_CHIP
`define FUSILIER_CHIP fusilier_chip
`endif

module irq_low_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fusilier_tb_pkg::*;

  localparam int          CTRL_IRQ_LOW = 10;
  localparam logic [23:0] CTRL_MASK    = 24'h00077F;
  localparam logic [6:0]  IRQ_ALL      = 7'h7F;
  localparam logic [23:0] RX_ONLY      = 24'h1 << CTRL_RX_EN;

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
  int checks;
  int errors;
  int failures [string];

  task automatic check(input bit condition, input string name, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (failures.exists(name))
        failures[name]++;
      else
        failures[name] = 1;
      $error("%s: %s", name, message);
    end
  endtask

  task automatic note(input string message);
    $display("NOTE %0t: %s", $realtime, message);
  endtask

  task automatic finish_bench();
    string summary;
    summary = "";
    foreach (failures[name])
      summary = {summary, (summary == "") ? "" : ", ", $sformatf("%s %0d", name, failures[name])};
    if (errors == 0 && checks > 0)
      $display("IRQ_LOW BENCH PASS: %0d checks, %0d core cycles", checks, core_cycles);
    else
      $display("IRQ_LOW BENCH FAIL: %0d of %0d checks failed (%s)", errors, checks, summary);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    check(1'b0, "watchdog", $sformatf("the bench had not ended by %0t", $realtime));
    finish_bench();
  end

  // IRQ PIN
  // Once the first reset has ended the pin must never be unknown. Every
  // change is counted, so that a step can require a steady pin.
  bit irq_watch;
  int irq_changes;

  always @(irq) begin
    irq_changes++;
    if (irq_watch)
      check(!$isunknown(irq), "irq_known", $sformatf("irq is %b", irq));
  end

  // REGISTER MODEL
  // The pin level follows from what the bench has written to CTRL and
  // IRQ_EN and from the status bits it has read and not cleared since.
  logic [23:0] ctrl_value;
  logic [6:0]  irq_enable;
  logic [6:0]  pending;

  function automatic logic irq_level();
    return (|(pending & irq_enable)) ^ ctrl_value[CTRL_IRQ_LOW];
  endfunction

  function automatic string source_name(input int source);
    case (source)
      IRQ_BURST_DONE:   return "BURST_DONE";
      IRQ_PREAMBLE:     return "PREAMBLE";
      IRQ_BIST_DONE:    return "BIST_DONE";
      IRQ_EB_OVERFLOW:  return "EB_OVERFLOW";
      IRQ_EB_UNDERFLOW: return "EB_UNDERFLOW";
      IRQ_SNAP_FROZEN:  return "SNAP_FROZEN";
      IRQ_MEM_ERR:      return "MEM_ERR";
      default:          return $sformatf("bit %0d", source);
    endcase
  endfunction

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
    reg_write(ADDR_MEM_DATA1, data[47:24]);
    reg_write(ADDR_MEM_CMD, 24'h2);
  endtask

  // TIMED WRITE
  // A write to CTRL, IRQ_EN or IRQ_STATUS takes effect at the fourth core
  // edge after the 32nd spi_sclk edge, the one that ends the request cycle,
  // so irq must change at the fifth and not before. The pin is sampled half
  // a period after each of the eight edges that follow. The frame starts
  // 1 ns after a falling core_clk edge, and its 32nd rising edge comes
  // 1,575 ns later, exactly 210 core periods, so that edge never meets a
  // core_clk edge.
  bit follow_noted;
  bit pin_agreed;   // the pin matched the model at the last check

  task automatic irq_write(input logic [6:0] address, input logic [23:0] data, input string what);
    logic [31:0] response;
    logic        old_level;
    logic        new_level;
    logic        samples [1:8];
    bit          start_ok;
    bit          in_time;
    int          moved_at;
    string       seen;
    string       wanted;

    old_level = irq_level();
    start_ok  = irq === old_level;
    if (pin_agreed)
      check(start_ok, "irq_polarity",
            $sformatf("before %s: irq %b, expected %b (CTRL %06h, IRQ_EN %02h, IRQ_STATUS %02h)",
                      what, irq, old_level, ctrl_value, irq_enable, pending));
    case (address)
      ADDR_CTRL:       ctrl_value = data & CTRL_MASK;
      ADDR_IRQ_EN:     irq_enable = data[6:0];
      ADDR_IRQ_STATUS: pending    = pending & ~data[6:0];
      default:         ;
    endcase
    new_level = irq_level();

    @(negedge core_clk);
    #1ns;
    fork
      spi_frame({1'b1, address, data}, response);
      begin
        #(u_spi.lead_time + 62 * u_spi.half_period);
        for (int index = 1; index <= 8; index++) begin
          @(posedge core_clk);
          @(negedge core_clk);
          samples[index] = irq;
        end
      end
    join

    pin_agreed = irq === new_level;
    check(pin_agreed, "irq_polarity",
          $sformatf("%s: irq %b, expected %b (CTRL %06h, IRQ_EN %02h, IRQ_STATUS %02h)",
                    what, irq, new_level, ctrl_value, irq_enable, pending));
    if (!pin_agreed || !start_ok)
      return;
    in_time  = 1'b1;
    moved_at = 0;
    seen     = "";
    wanted   = "";
    for (int index = 1; index <= 8; index++) begin
      logic expected;
      expected = (index < 5) ? old_level : new_level;
      seen     = {seen, $sformatf("%b", samples[index])};
      wanted   = {wanted, $sformatf("%b", expected)};
      if (samples[index] !== expected)
        in_time = 1'b0;
      if (moved_at == 0 && samples[index] !== old_level)
        moved_at = index;
    end
    check(in_time, "irq_follow",
          $sformatf("%s: irq after core edges 1 to 8 of the write reads %s, expected %s", what, seen, wanted));
    if (in_time && old_level !== new_level && address == ADDR_CTRL && !follow_noted) begin
      note($sformatf("irq follows a CTRL write at core edge %0d after the 32nd spi_sclk edge", moved_at));
      follow_noted = 1'b1;
    end
  endtask

  task automatic set_irq_low(input logic polarity, input string what);
    logic [23:0] value;
    value = ctrl_value;
    value[CTRL_IRQ_LOW] = polarity;
    irq_write(ADDR_CTRL, value, what);
  endtask

  // Reads IRQ_STATUS into the model. Bits are only ever added here, because
  // a clear is written through irq_write.
  task automatic read_pending(input string what);
    logic [23:0] data;
    reg_read(ADDR_IRQ_STATUS, data);
    pending    = data[6:0];
    pin_agreed = irq === irq_level();
    check(pin_agreed, "irq_polarity",
          $sformatf("%s: irq %b with IRQ_STATUS %02h, IRQ_EN %02h, IRQ_LOW %b", what, irq, pending,
                    irq_enable, ctrl_value[CTRL_IRQ_LOW]));
  endtask

  // CTRL READ-BACK
  // The first frame after a write answers with the value after the write,
  // and the frame after it with the read.
  task automatic expect_ctrl(input logic [23:0] expected, input string name, input string what);
    logic [31:0] response;
    spi_frame({1'b0, ADDR_CTRL, 24'h0}, response);
    check(response == {1'b1, ADDR_CTRL, expected}, name,
          $sformatf("%s: write answered %08h, expected %08h", what, response, {1'b1, ADDR_CTRL, expected}));
    spi_frame({1'b0, ADDR_ID, 24'h0}, response);
    check(response == {1'b1, ADDR_CTRL, expected}, name,
          $sformatf("%s: CTRL reads %06h, expected %06h", what, response[23:0], expected));
  endtask

  // CHIP RESET
  task automatic chip_reset(input string what);
    logic [31:0] response;
    if ($realtime < 1ns)
      #1ns;
    irq_watch = 1'b0;
    rst_n = 1'b0;
    #100ns;
    check(irq === 1'b0, "irq_reset", $sformatf("%s: irq %b while rst_n is low", what, irq));
    rst_n = 1'b1;
    #50ns;
    irq_watch  = 1'b1;
    ctrl_value = '0;
    irq_enable = '0;
    pending    = '0;
    check(irq === 1'b0, "irq_reset", $sformatf("%s: irq %b after the reset", what, irq));

    spi_frame({1'b0, ADDR_CTRL, 24'h0}, response);
    check(response == 32'h0, "spi_response", $sformatf("%s: first frame answered %08h", what, response));
    spi_frame({1'b0, ADDR_IRQ_EN, 24'h0}, response);
    check(response == {1'b1, ADDR_CTRL, 24'h0}, "ctrl_reset",
          $sformatf("%s: CTRL reads %06h (IRQ_LOW %b), expected 000000", what, response[23:0],
                    response[CTRL_IRQ_LOW]));
    spi_frame({1'b0, ADDR_IRQ_STATUS, 24'h0}, response);
    check(response == {1'b1, ADDR_IRQ_EN, 24'h0}, "irq_reset",
          $sformatf("%s: IRQ_EN answered %08h, expected %02h000000", what, response, {1'b1, ADDR_IRQ_EN}));
    spi_frame({1'b0, ADDR_ID, 24'h0}, response);
    check(response == {1'b1, ADDR_IRQ_STATUS, 24'h0}, "irq_reset",
          $sformatf("%s: IRQ_STATUS answered %08h, expected %02h000000", what, response,
                    {1'b1, ADDR_IRQ_STATUS}));
    pin_agreed = irq === 1'b0;
    check(pin_agreed, "irq_reset", $sformatf("%s: irq %b with IRQ_LOW at 0 and nothing pending", what, irq));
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

  // CTRL BITS
  // Every bit is written alone and together with IRQ_LOW, then all bits at
  // once, with bit 7 and the unused bits set. CVT_RST in the list restarts
  // word alignment, so the walk runs before the first release.
  task automatic ctrl_walk();
    logic [23:0] values [$];
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      values.push_back(24'h1 << bit_index);
      values.push_back((24'h1 << bit_index) | (24'h1 << CTRL_IRQ_LOW));
    end
    values.push_back(24'h1 << CTRL_IRQ_LOW);
    values.push_back(24'h00037F);
    values.push_back(24'h0007FF);
    values.push_back(24'hFFFFFF);
    values.push_back(24'hFFFBFF);
    values.push_back(24'h000000);
    foreach (values[index]) begin
      string what;
      what = $sformatf("CTRL written with %06h", values[index]);
      irq_write(ADDR_CTRL, values[index], what);
      expect_ctrl(values[index] & CTRL_MASK, "ctrl_readback", what);
    end
  endtask

  // BENCH BURSTS
  // Every sample of a symbol sits at the same level, so the early samples
  // that the correlator sums carry the bit. The decisions are not checked,
  // so guard, training and payload are random.
  localparam logic [31:0] PREAMBLE_WORD0 = 32'h3C5A96E1;
  localparam logic [31:0] PREAMBLE_WORD1 = 32'h0F1B72D4;
  localparam logic [31:0] TRAINING_WORD  = 32'h5BD1E995;
  localparam int          SYMBOL_LEVEL   = 16;

  task automatic load_training();
    mem_write(MEM_TRAINING, 0, {32'h0, PREAMBLE_WORD0});
    mem_write(MEM_TRAINING, 1, {32'h0, PREAMBLE_WORD1});
    mem_write(MEM_TRAINING, 2, {32'h0, TRAINING_WORD});
    reg_write(ADDR_TRAIN, 24'd1);
  endtask

  task automatic push_idle(input int count);
    for (int index = 0; index < count; index++)
      u_adc.push_symbol(u_adc.idle_symbol());
  endtask

  task automatic push_burst(input int node, input int payload_blocks);
    int          length;
    logic        value;
    logic [35:0] symbol;
    length = 64 + 10 + 15 + 32 + 64 * payload_blocks;
    for (int index = 0; index < length; index++) begin
      if (index < 32)
        value = PREAMBLE_WORD0[index];
      else if (index < 64)
        value = PREAMBLE_WORD1[index - 32];
      else if (index < 74)
        value = 1'(node >> ((index - 64) / 2));
      else
        value = 1'($urandom);
      for (int field = 0; field < 6; field++)
        symbol[6 * field +: 6] = value ? 6'(SYMBOL_LEVEL) : 6'(-SYMBOL_LEVEL);
      u_adc.push_symbol(symbol);
    end
  endtask

  task automatic wait_stream_drained(input realtime tail);
    while (!u_adc.stream_empty())
      #100ns;
    #(tail);
  endtask

  // SOURCE CHECKS
  // A source is raised with only its own enable set, so the pin must reach
  // the asserted level by itself. The other bits are cleared first.
  bit [6:0] raised;

  task automatic arm_source(input int source, input logic polarity);
    string name;
    name = source_name(source);
    set_irq_low(polarity, {name, ": IRQ_LOW before the source"});
    irq_write(ADDR_IRQ_EN, 24'h0, {name, ": enables off"});
    irq_write(ADDR_IRQ_STATUS, 24'(IRQ_ALL), {name, ": status cleared"});
    read_pending({name, ": status cleared"});
    check(pending == 7'h0, "irq_w1c", $sformatf("%s: IRQ_STATUS %02h after W1C of every bit", name, pending));
    irq_write(ADDR_IRQ_EN, 24'(1 << source), {name, ": enabled alone"});
  endtask

  task automatic wait_asserted(input int source, input realtime limit);
    realtime deadline;
    logic    asserted;
    asserted = ~ctrl_value[CTRL_IRQ_LOW];
    deadline = $realtime + limit;
    while (irq !== asserted && $realtime < deadline)
      #10ns;
    check(irq === asserted, "irq_polarity",
          $sformatf("%s raised with IRQ_LOW %b: irq %b, expected %b within %0t", source_name(source),
                    ctrl_value[CTRL_IRQ_LOW], irq, asserted, limit));
  endtask

  // The pending source is enabled alone, disabled with every bit that is
  // not pending enabled, disabled with all enables off, and enabled with all
  // of them, at both polarities. Each polarity change comes while the pin
  // is asserted. It is then cleared by W1C at clear_polarity, and the pin
  // must stay deasserted at the other polarity too.
  task automatic check_source(input int source, input logic clear_polarity);
    string       name;
    logic [23:0] data;
    logic [6:0]  others;
    logic        polarity;

    name = source_name(source);
    read_pending({name, " raised"});
    check(pending[source] === 1'b1, "irq_source",
          $sformatf("%s not raised, IRQ_STATUS %02h", name, pending));
    if (pending[source] !== 1'b1)
      return;
    raised[source] = 1'b1;

    polarity = ctrl_value[CTRL_IRQ_LOW];
    for (int round = 0; round < 2; round++) begin
      string level;
      polarity = ~polarity;
      level = $sformatf("%s pending, IRQ_LOW %b", name, polarity);
      set_irq_low(polarity, {level, ", switched while asserted"});
      irq_write(ADDR_IRQ_EN, 24'(1 << source), {level, ", enabled alone"});
      irq_write(ADDR_IRQ_EN, 24'(IRQ_ALL & ~pending), {level, ", disabled, the others enabled"});
      irq_write(ADDR_IRQ_EN, 24'h0, {level, ", all disabled"});
      irq_write(ADDR_IRQ_EN, 24'(IRQ_ALL), {level, ", all enabled"});
    end

    others = pending & ~(7'h1 << source);
    set_irq_low(clear_polarity, $sformatf("%s: IRQ_LOW %b before W1C", name, clear_polarity));
    irq_write(ADDR_IRQ_EN, 24'(1 << source), $sformatf("%s: enabled alone before W1C", name));
    irq_write(ADDR_IRQ_STATUS, 24'(1 << source), $sformatf("%s: W1C at IRQ_LOW %b", name, clear_polarity));
    reg_read(ADDR_IRQ_STATUS, data);
    check(data[6:0] == others, "irq_w1c",
          $sformatf("%s: IRQ_STATUS %02h after W1C of its bit, expected %02h", name, data[6:0], others));
    pending = data[6:0];
    set_irq_low(~clear_polarity, $sformatf("%s: IRQ_LOW %b after W1C", name, ~clear_polarity));
  endtask

  // BURST CONTROLLER SOURCES
  // One burst raises PREAMBLE and then BURST_DONE. The correlator needs 64
  // symbols after RX_EN rose and after the preamble pattern was written.
  task automatic burst_sources();
    reg_write(ADDR_PAYLOAD, 24'd1);
    load_training();
    irq_write(ADDR_CTRL, RX_ONLY, "RX_EN");

    arm_source(IRQ_PREAMBLE, 1'b1);
    push_idle(96);
    push_burst(5, 1);
    push_idle(48);
    wait_asserted(IRQ_PREAMBLE, 10us);
    wait_stream_drained(2us);
    check_source(IRQ_PREAMBLE, 1'b1);
    check_source(IRQ_BURST_DONE, 1'b0);

    arm_source(IRQ_BURST_DONE, 1'b0);
    push_burst(6, 1);
    push_idle(48);
    wait_asserted(IRQ_BURST_DONE, 10us);
    wait_stream_drained(2us);
    check_source(IRQ_BURST_DONE, 1'b1);
  endtask

  // ELASTIC-BUFFER SOURCES
  // Recentring protects the buffer between bursts, so the converter clock
  // pauses for 200 ns, and later runs eight words ahead, inside long
  // payloads.
  task automatic wait_payload(input string what);
    realtime deadline;
    deadline = $realtime + 20us;
    while (dec_valid !== 1'b1 && $realtime < deadline)
      @(posedge core_clk);
    check(dec_valid === 1'b1, "irq_source", $sformatf("%s: no payload decisions by %0t", what, $realtime));
    #500ns;
  endtask

  task automatic buffer_sources();
    reg_write(ADDR_PAYLOAD, 24'd16);

    arm_source(IRQ_EB_UNDERFLOW, 1'b1);
    push_burst(7, 16);
    push_idle(48);
    wait_payload("EB_UNDERFLOW");
    u_adc.hold_clock(200000);
    wait_asserted(IRQ_EB_UNDERFLOW, 2us);
    wait_stream_drained(2us);
    check_source(IRQ_EB_UNDERFLOW, 1'b0);

    arm_source(IRQ_EB_OVERFLOW, 1'b0);
    push_burst(8, 16);
    push_idle(48);
    wait_payload("EB_OVERFLOW");
    u_adc.advance_words(8);
    wait_asserted(IRQ_EB_OVERFLOW, 2us);
    wait_stream_drained(2us);
    check_source(IRQ_EB_OVERFLOW, 1'b1);
    reg_write(ADDR_PAYLOAD, 24'd1);
  endtask

  // SNAPSHOT SOURCE
  task automatic snapshot_source();
    arm_source(IRQ_SNAP_FROZEN, 1'b1);
    reg_write(ADDR_SNAP, 24'h000001);
    reg_write(ADDR_SNAP, 24'h000009);
    wait_asserted(IRQ_SNAP_FROZEN, 1us);
    check_source(IRQ_SNAP_FROZEN, 1'b0);
    reg_write(ADDR_SNAP, 24'h000010);
    reg_write(ADDR_SNAP, 24'h000000);
  endtask

  // BIST SOURCES
  // A memory read started while BIST runs is refused and raises MEM_ERR,
  // and BIST_DONE follows when the test ends. BIST overwrites the training
  // store, and the preamble is copied from it again when BIST ends, so
  // RX_EN is cleared first: the controller would otherwise hunt on the
  // pattern that BIST left and could find bursts in the idle symbols.
  task automatic wait_bist_done(input string what);
    logic [23:0] status;
    int          polls;
    status = '0;
    polls  = 0;
    while (!status[8] && polls < 40) begin
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
    end
    check(status[8] === 1'b1 && status[9] === 1'b0, "irq_source",
          $sformatf("%s: BIST not done after %0d polls, BIST_STATUS %06h", what, polls, status));
  endtask

  task automatic bist_sources();
    irq_write(ADDR_CTRL, ctrl_value & ~RX_ONLY, "RX_EN cleared before BIST");
    arm_source(IRQ_MEM_ERR, 1'b0);
    reg_write(ADDR_MEM_ADDR, 24'((MEM_TRAINING << 8) | 3));
    reg_write(ADDR_BIST_CTRL, 24'h000001);
    reg_write(ADDR_MEM_CMD, 24'h000001);
    wait_asserted(IRQ_MEM_ERR, 1us);
    wait_bist_done("BIST with a refused access");
    check_source(IRQ_MEM_ERR, 1'b1);
    check_source(IRQ_BIST_DONE, 1'b0);

    arm_source(IRQ_BIST_DONE, 1'b1);
    reg_write(ADDR_BIST_CTRL, 24'h000001);
    wait_bist_done("BIST");
    wait_asserted(IRQ_BIST_DONE, 1us);
    check_source(IRQ_BIST_DONE, 1'b0);
  endtask

  // REGISTER RESETS
  // DP_RST and CVT_RST are set and cleared by writes that keep IRQ_LOW, at
  // both polarities, with every enable off. The pin must not move at all.
  task automatic reset_bits(input logic polarity);
    logic [23:0] base;
    int          changes_before;
    string       level;

    level = $sformatf("IRQ_LOW %b", polarity);
    base = RX_ONLY | (24'(polarity) << CTRL_IRQ_LOW);
    irq_write(ADDR_IRQ_EN, 24'h0, {level, ": enables off"});
    irq_write(ADDR_CTRL, base, level);
    changes_before = irq_changes;

    irq_write(ADDR_CTRL, base | (24'h1 << CTRL_DP_RST), {level, ", DP_RST set"});
    expect_ctrl(base | (24'h1 << CTRL_DP_RST), "irq_low_kept", {level, ", DP_RST set"});
    irq_write(ADDR_CTRL, base, {level, ", DP_RST cleared"});
    expect_ctrl(base, "irq_low_kept", {level, ", DP_RST cleared"});

    u_adc.select_pattern(1'b1);
    irq_write(ADDR_CTRL, base | (24'h1 << CTRL_CVT_RST), {level, ", CVT_RST set"});
    expect_ctrl(base | (24'h1 << CTRL_CVT_RST), "irq_low_kept", {level, ", CVT_RST set"});
    irq_write(ADDR_CTRL, base, {level, ", CVT_RST cleared"});
    expect_ctrl(base, "irq_low_kept", {level, ", CVT_RST cleared"});
    wait_release({level, ", after CVT_RST"});

    u_adc.select_pattern(1'b1);
    irq_write(ADDR_CTRL, base | (24'h3 << CTRL_DP_RST), {level, ", DP_RST and CVT_RST set"});
    expect_ctrl(base | (24'h3 << CTRL_DP_RST), "irq_low_kept", {level, ", DP_RST and CVT_RST set"});
    irq_write(ADDR_CTRL, base, {level, ", DP_RST and CVT_RST cleared"});
    expect_ctrl(base, "irq_low_kept", {level, ", DP_RST and CVT_RST cleared"});
    wait_release({level, ", after DP_RST and CVT_RST"});

    check(irq_changes == changes_before && irq === polarity, "irq_low_kept",
          $sformatf("%s: irq moved %0d times across the register resets and reads %b", level,
                    irq_changes - changes_before, irq));
  endtask

  // MAIN SEQUENCE
  initial begin
    string covered;
    string missed;

    $timeformat(-9, 1, " ns", 0);

    checks       = 0;
    errors       = 0;
    irq_watch    = 1'b0;
    irq_changes  = 0;
    raised       = '0;
    follow_noted = 1'b0;
    pin_agreed   = 1'b1;
    ctrl_value   = '0;
    irq_enable   = '0;
    pending      = '0;

    u_adc.start_clock(10000, 1300);
    chip_reset("power-up reset");
    ctrl_walk();
    wait_release("first release");

    burst_sources();
    buffer_sources();
    snapshot_source();
    bist_sources();

    reset_bits(1'b1);
    reset_bits(1'b0);

    set_irq_low(1'b1, "IRQ_LOW before the last chip reset");
    chip_reset("chip reset with IRQ_LOW set");

    covered = "";
    missed  = "";
    for (int source = 0; source < 7; source++)
      if (raised[source])
        covered = {covered, " ", source_name(source)};
      else
        missed = {missed, " ", source_name(source)};
    note($sformatf("sources raised:%s; not raised:%s", covered, (missed == "") ? " none" : missed));
    finish_bench();
  end

endmodule
