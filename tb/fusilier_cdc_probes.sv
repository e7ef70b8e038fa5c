`ifndef FUSILIER_CHIP
`define FUSILIER_CHIP fusilier_chip
`endif
`ifndef FUSILIER_BENCH
`define FUSILIER_BENCH fusilier_tb
`endif

module fusilier_cdc_probes (
  input logic        core_clk,
  input logic        adc_clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        spi_sclk,
  input logic        spi_cs_n,
  input logic        adc_rst_n,
  input logic [4:0]  write_gray,
  input logic [4:0]  write_count,
  input logic [4:0]  write_gray_seen,
  input logic [4:0]  read_count,
  input logic        running,
  input logic        pause,
  input logic [1:0]  group_phase,
  input logic        core_rst_n,
  input logic        cvt_rst,
  input logic        kick,
  input logic [31:0] rx_word,
  input logic        rx_toggle,
  input logic        toggle_seen,
  input logic [31:0] response
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CVT_RESET_CYCLES  = 8;
  localparam int CORE_RESET_CYCLES = 2;

  int failures;

  initial
    failures = 0;

  task automatic fail(input string name, input string message);
    failures++;
    if (failures <= 20)
      $error("CHECK FAIL [cdc] %0t: %s: %s", $realtime, name, message);
  endtask

  // PROBES
  // A name that a netlist lacks becomes an undriven implicit net in the bind,
  // so every probe is checked for a floating bit once the chip reset ends.
  function automatic bit floating(input logic [31:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] === 1'bz)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    @(posedge rst_n);
    #1us;
    if (floating(adc_rst_n, 1))       fail("probe", "adc_rst_n not found");
    if (floating(write_gray, 5))      fail("probe", "write_gray not found");
    if (floating(write_count, 5))     fail("probe", "write_count not found");
    if (floating(write_gray_seen, 5)) fail("probe", "write_gray_seen not found");
    if (floating(read_count, 5))      fail("probe", "read_count not found");
    if (floating(running, 1))         fail("probe", "running not found");
    if (floating(pause, 1))           fail("probe", "pause not found");
    if (floating(group_phase, 2))     fail("probe", "group_phase not found");
    if (floating(core_rst_n, 1))      fail("probe", "core_rst_n not found");
    if (floating(cvt_rst, 1))         fail("probe", "cvt_rst not found");
    if (floating(kick, 1))            fail("probe", "kick not found");
    if (floating(rx_word, 32))        fail("probe", "rx_word not found");
    if (floating(rx_toggle, 1))       fail("probe", "rx_toggle not found");
    if (floating(toggle_seen, 1))     fail("probe", "toggle_seen not found");
    if (floating(response, 32))       fail("probe", "response not found");
    $display("NOTE [cdc] %0t: probe binding checked", $realtime);
  end

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    for (int bit_index = 0; bit_index < 5; bit_index++)
      binary[bit_index] = ^(gray >> bit_index);
    return binary;
  endfunction

  // WRITE POINTER
  // Sampled on the falling edge, half a period after the register moves.
  logic [4:0] gray_before;
  bit         gray_running;

  always @(negedge adc_clk) begin
    if (!test_mode && adc_rst_n && gray_running && $countones(write_gray ^ gray_before) != 1)
      fail("write_gray_step", $sformatf("write_gray moves from %05b to %05b in one adc_clk cycle",
                                        gray_before, write_gray));
    gray_before  = write_gray;
    gray_running = adc_rst_n && !test_mode;
  end

  // ELASTIC-BUFFER WORDS
  // The bench marks the tests that stop or speed up the converter clock to
  // provoke underflow and overflow. A read takes the word at read_count in each of the first three cycles of
  // an active group. It must lie behind both the synchronized and the true
  // write pointer. A write takes the word at write_count, which must have
  // been read since its last write while the read side runs.
  always @(negedge core_clk) begin
    if (!test_mode && rst_n && adc_rst_n && running && !pause && group_phase != 2'd3
        && !`FUSILIER_BENCH.buffer_faults_expected) begin
      logic [4:0] seen_fill;
      logic [4:0] true_fill;
      seen_fill = gray_to_binary(write_gray_seen) - read_count;
      true_fill = write_count - read_count;
      if (seen_fill == 5'd0 || seen_fill > 5'd8)
        fail("buffer_read_after_sync", $sformatf("word %0d read with the synchronized write pointer at %0d",
                                                 read_count, gray_to_binary(write_gray_seen)));
      if (true_fill == 5'd0 || true_fill > 5'd8)
        fail("buffer_read_after_write", $sformatf("word %0d read with the write pointer at %0d",
                                                  read_count, write_count));
    end
  end

  // Judged in the active region of the write edge, before either pointer
  // moves; a core edge at the same instant counts as later.
  always @(posedge adc_clk)
    if (!test_mode && adc_rst_n && running && 5'(write_count - read_count) >= 5'd8
        && !`FUSILIER_BENCH.buffer_faults_expected)
      fail("buffer_overwrite", $sformatf("word %0d written again before read, read pointer at %0d",
                                         write_count, read_count));

  // RECEIVED SPI WORD
  // rx_word moves only with rx_toggle, and only once the core has taken the
  // word before. A chip reset or the kick clears both.
  logic [31:0] word_before;
  logic        toggle_before;
  logic        seen_before;

  always @(posedge spi_sclk or negedge rst_n or posedge kick) begin
    #1ps;
    if (rst_n && !kick && !test_mode && rx_word !== word_before) begin
      if (rx_toggle === toggle_before)
        fail("rx_word_stable", $sformatf("rx_word changes from %08h to %08h without rx_toggle",
                                         word_before, rx_word));
      else if (seen_before !== toggle_before)
        fail("rx_word_stable", $sformatf("rx_word %08h replaced before the core took it", word_before));
    end
    word_before   = rx_word;
    toggle_before = rx_toggle;
    seen_before   = toggle_seen;
  end

  always @(posedge core_clk) begin
    #1ps;
    if (rst_n && !kick && !test_mode && rx_word !== word_before)
      fail("rx_word_stable", $sformatf("rx_word changes from %08h to %08h on core_clk", word_before, rx_word));
    word_before   = rx_word;
    toggle_before = rx_toggle;
    seen_before   = toggle_seen;
  end

  // RESPONSE WORD
  // Bit 31 goes out from spi_cs_n falling, and the first rising edge loads
  // the rest into the shift register. The core writes the word at least
  // RESPONSE_LEAD before that edge, so it must not change in that time, nor
  // between the fall of spi_cs_n and that edge. A reset's clear is no write.
  localparam realtime RESPONSE_LEAD = 165ns;

  bit      frame_loading;
  realtime response_written;

  initial
    response_written = -RESPONSE_LEAD;

  always @(negedge spi_cs_n)
    frame_loading = 1'b1;

  always @(posedge spi_sclk or posedge spi_cs_n) begin
    if (frame_loading && !spi_cs_n && rst_n && !test_mode && $realtime - response_written < RESPONSE_LEAD)
      fail("response_stable", $sformatf("response written %0.1f ns before the first spi_sclk edge of a frame",
                                        $realtime - response_written));
    frame_loading = 1'b0;
  end

  always @(response) begin
    if (rst_n)
      response_written = $realtime;
    if (frame_loading && rst_n && !test_mode)
      fail("response_stable", $sformatf("response changes to %08h while a frame shifts it out", response));
  end

  // RESET LENGTHS
  int core_low_cycles;
  int cvt_high_cycles;
  int kick_cycles;
  int cycles_after_kick;

  initial begin
    core_low_cycles   = CORE_RESET_CYCLES;
    cvt_high_cycles   = CVT_RESET_CYCLES;
    kick_cycles       = 1;
    cycles_after_kick = 2;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_low_cycles++;
    if (cvt_rst)
      cvt_high_cycles++;
    if (kick)
      kick_cycles++;
    else if (cycles_after_kick < 2)
      cycles_after_kick++;
  end

  always @(negedge core_rst_n)
    core_low_cycles = 0;

  always @(posedge core_rst_n)
    if (!test_mode && core_low_cycles < CORE_RESET_CYCLES)
      fail("core_reset_length", $sformatf("core reset low for %0d core cycles", core_low_cycles));

  // The pad's reset must reach the core flops through both synchronizer
  // stages. The length check above can't see a short release, because the
  // pad holds rst_n low for far longer than two cycles.
  int core_release_cycles;

  always @(posedge rst_n)
    core_release_cycles = 0;

  always @(posedge core_clk)
    if (rst_n)
      core_release_cycles++;

  always @(posedge core_rst_n)
    if (!test_mode && core_release_cycles < CORE_RESET_CYCLES)
      fail("core_reset_release", $sformatf("core reset released %0d core cycles after rst_n", core_release_cycles));

  always @(posedge cvt_rst)
    cvt_high_cycles = 0;

  always @(negedge cvt_rst)
    if (rst_n && cvt_high_cycles < CVT_RESET_CYCLES)
      fail("cvt_reset_length", $sformatf("CTRL.CVT_RST high for %0d core cycles", cvt_high_cycles));

  always @(posedge kick)
    kick_cycles = 0;

  always @(negedge kick) begin
    cycles_after_kick = 0;
    if (rst_n && kick_cycles != 1)
      fail("kick_length", $sformatf("kick high for %0d core cycles", kick_cycles));
  end

  // SPI SLAVE RELEASE
  // A frame may start in the first cycle after a reset, so spi_sclk edges
  // during the kick are legal. The word registers that the kick clears must
  // not take a word then: no frame ends on its 32nd spi_sclk edge while the
  // core reset or the kick holds them, nor in the cycle after the kick,
  // except a frame that a chip reset cut.
  bit frame_cut;
  int frame_edges;

  always @(negedge spi_cs_n) begin
    frame_cut   = !rst_n;
    frame_edges = 0;
  end

  always @(negedge rst_n)
    if (!spi_cs_n)
      frame_cut = 1'b1;

  always @(posedge spi_sclk)
    if (!spi_cs_n) begin
      frame_edges++;
      if (!test_mode && !frame_cut && frame_edges == 32 && (!core_rst_n || kick || cycles_after_kick < 1))
        fail("sclk_in_spi_release", "a frame ends while the SPI word registers leave reset");
    end

endmodule

// The synthesized and routed netlists keep most register names of the RTL as
// escaped flat names. The phase register takes the name of the read_phase
// port that it drives. The CTRL.CVT_RST flop and the core reset multiplexer
// drive numbered nets only, so these two probes take the output pin of the
// cell instance, whose name the layout keeps. A missing net becomes a
// floating probe, and a missing instance fails the elaboration.
`ifdef FUSILIER_NETLIST
bind `FUSILIER_CHIP fusilier_cdc_probes u_cdc_probes (
  .core_clk        (core_clk),
  .adc_clk         (adc_clk),
  .rst_n           (rst_n),
  .test_mode       (test_mode),
  .spi_sclk        (spi_sclk),
  .spi_cs_n        (spi_cs_n),
  .adc_rst_n       (\u_core.u_clock_reset.u_adc_reset_sync.stage2 ),
  .write_gray      ({\u_core.u_frontend.u_control.write_gray[4] , \u_core.u_frontend.u_control.write_gray[3] ,
                     \u_core.u_frontend.u_control.write_gray[2] , \u_core.u_frontend.u_control.write_gray[1] ,
                     \u_core.u_frontend.u_control.write_gray[0] }),
  .write_count     ({\u_core.u_frontend.u_control.write_count[4] , \u_core.u_frontend.u_control.write_count[3] ,
                     \u_core.u_frontend.u_control.write_count[2] , \u_core.u_frontend.u_control.write_count[1] ,
                     \u_core.u_frontend.u_control.write_count[0] }),
  .write_gray_seen ({\u_core.u_frontend.u_control.u_write_pointer_sync.q[4] ,
                     \u_core.u_frontend.u_control.u_write_pointer_sync.q[3] ,
                     \u_core.u_frontend.u_control.u_write_pointer_sync.q[2] ,
                     \u_core.u_frontend.u_control.u_write_pointer_sync.q[1] ,
                     \u_core.u_frontend.u_control.u_write_pointer_sync.q[0] }),
  .read_count      ({\u_core.u_frontend.u_control.read_count[4] , \u_core.u_frontend.u_control.read_count[3] ,
                     \u_core.u_frontend.u_control.read_count[2] , \u_core.u_frontend.u_control.read_count[1] ,
                     \u_core.u_frontend.u_control.read_count[0] }),
  .running         (\u_core.u_frontend.u_control.running ),
  .pause           (\u_core.u_frontend.u_control.pause ),
  .group_phase     ({\u_core.u_frontend.u_control.read_phase[1] , \u_core.u_frontend.u_control.read_phase[0] }),
  .core_rst_n      (\u_core.u_clock_reset.u_core_reset_sync.u_bypass_mux.u_cell .X),
  .cvt_rst         (\u_core.u_regs.ctrl_reg[9]$_DFFE_PN0P_ .Q),
  .kick            (\u_core.u_spi.kick ),
  .rx_word         ({\u_core.u_spi.rx_word[31] , \u_core.u_spi.rx_word[30] , \u_core.u_spi.rx_word[29] ,
                     \u_core.u_spi.rx_word[28] , \u_core.u_spi.rx_word[27] , \u_core.u_spi.rx_word[26] ,
                     \u_core.u_spi.rx_word[25] , \u_core.u_spi.rx_word[24] , \u_core.u_spi.rx_word[23] ,
                     \u_core.u_spi.rx_word[22] , \u_core.u_spi.rx_word[21] , \u_core.u_spi.rx_word[20] ,
                     \u_core.u_spi.rx_word[19] , \u_core.u_spi.rx_word[18] , \u_core.u_spi.rx_word[17] ,
                     \u_core.u_spi.rx_word[16] , \u_core.u_spi.rx_word[15] , \u_core.u_spi.rx_word[14] ,
                     \u_core.u_spi.rx_word[13] , \u_core.u_spi.rx_word[12] , \u_core.u_spi.rx_word[11] ,
                     \u_core.u_spi.rx_word[10] , \u_core.u_spi.rx_word[9] , \u_core.u_spi.rx_word[8] ,
                     \u_core.u_spi.rx_word[7] , \u_core.u_spi.rx_word[6] , \u_core.u_spi.rx_word[5] ,
                     \u_core.u_spi.rx_word[4] , \u_core.u_spi.rx_word[3] , \u_core.u_spi.rx_word[2] ,
                     \u_core.u_spi.rx_word[1] , \u_core.u_spi.rx_word[0] }),
  .rx_toggle       (\u_core.u_spi.rx_toggle ),
  .toggle_seen     (\u_core.u_spi.toggle_seen ),
  .response        ({\u_core.u_spi.response[31] , \u_core.u_spi.response[30] , \u_core.u_spi.response[29] ,
                     \u_core.u_spi.response[28] , \u_core.u_spi.response[27] , \u_core.u_spi.response[26] ,
                     \u_core.u_spi.response[25] , \u_core.u_spi.response[24] , \u_core.u_spi.response[23] ,
                     \u_core.u_spi.response[22] , \u_core.u_spi.response[21] , \u_core.u_spi.response[20] ,
                     \u_core.u_spi.response[19] , \u_core.u_spi.response[18] , \u_core.u_spi.response[17] ,
                     \u_core.u_spi.response[16] , \u_core.u_spi.response[15] , \u_core.u_spi.response[14] ,
                     \u_core.u_spi.response[13] , \u_core.u_spi.response[12] , \u_core.u_spi.response[11] ,
                     \u_core.u_spi.response[10] , \u_core.u_spi.response[9] , \u_core.u_spi.response[8] ,
                     \u_core.u_spi.response[7] , \u_core.u_spi.response[6] , \u_core.u_spi.response[5] ,
                     \u_core.u_spi.response[4] , \u_core.u_spi.response[3] , \u_core.u_spi.response[2] ,
                     \u_core.u_spi.response[1] , \u_core.u_spi.response[0] })
);
`else
bind `FUSILIER_CHIP fusilier_cdc_probes u_cdc_probes (
  .core_clk        (core_clk),
  .adc_clk         (adc_clk),
  .rst_n           (rst_n),
  .test_mode       (test_mode),
  .spi_sclk        (spi_sclk),
  .spi_cs_n        (spi_cs_n),
  .adc_rst_n       (u_core.u_clock_reset.adc_rst_n),
  .write_gray      (u_core.u_frontend.u_control.write_gray),
  .write_count     (u_core.u_frontend.u_control.write_count),
  .write_gray_seen (u_core.u_frontend.u_control.write_gray_seen),
  .read_count      (u_core.u_frontend.u_control.read_count),
  .running         (u_core.u_frontend.u_control.running),
  .pause           (u_core.u_frontend.u_control.pause),
  .group_phase     (u_core.u_frontend.u_control.group_phase),
  .core_rst_n      (u_core.u_clock_reset.u_core_reset_sync.rst_n_out),
  .cvt_rst         (u_core.u_regs.ctrl_reg[9]),
  .kick            (u_core.u_spi.kick),
  .rx_word         (u_core.u_spi.rx_word),
  .rx_toggle       (u_core.u_spi.rx_toggle),
  .toggle_seen     (u_core.u_spi.toggle_seen),
  .response        (u_core.u_spi.response)
);
`endif
