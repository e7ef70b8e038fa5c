`timescale 1ns/1ps

module snapshot_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #3.75 clk = !clk;

  // DUT AND ITS SRAM
  logic [11:0] pair = '0;
  logic        pair_valid = 1'b0;
  logic        enable = 1'b0;
  logic [1:0]  trigger_sel = '0;
  logic [7:0]  post = '0;
  logic        freeze = 1'b0;
  logic        rearm = 1'b0;
  logic        trig_preamble = 1'b0;
  logic        trig_burst_done = 1'b0;
  logic        trig_eb_error = 1'b0;
  logic        bist_busy = 1'b0;
  logic        frozen;
  logic [7:0]  freeze_addr;
  logic        frozen_pulse;
  logic        sram_req;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [47:0] sram_wdata;
  logic [47:0] sram_rdata;
  logic        mem_req = 1'b0;
  logic        mem_we = 1'b0;
  logic [7:0]  mem_addr = '0;
  logic [63:0] mem_wdata = '0;
  logic        mem_ack;
  logic [63:0] mem_rdata;
  logic        ready;

  fusilier_snapshot dut (.*);

  fusilier_sram_256x48 u_ram (
    .clk        (clk),
    .req        (sram_req),
    .we         (sram_we),
    .addr       (sram_addr),
    .wdata      (sram_wdata),
    .rdata      (sram_rdata),
    .bist_mode  (1'b0),
    .bist_men   (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (8'h00),
    .bist_wdata (48'h0),
    .ready      (ready)
  );

  // MONITORS
  int errors = 0;
  int frozen_pulses = 0;
  int writes_while_frozen = 0;
  int requests_in_bist = 0;
  bit bad_expectation;

  task automatic fail_with(string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  int ack_cycles = 0;

  always @(posedge clk) begin
    if (mem_ack) ack_cycles++;
    if (frozen_pulse) frozen_pulses++;
    if (frozen && sram_req && sram_we && !dut.access_we) writes_while_frozen++;
    if (bist_busy && sram_req) requests_in_bist++;
  end

  // PAIR SOURCE
  logic [11:0] sent [100000];
  int          pairs_sent;
  int          pairs_at_trigger;

  task automatic send_pairs(int count, int trigger_at, int trigger_kind);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      freeze          = 1'b0;
      trig_preamble   = 1'b0;
      trig_burst_done = 1'b0;
      trig_eb_error   = 1'b0;
      pair_valid      = ($urandom_range(0, 9) != 0);
      pair            = 12'($urandom);
      if (index == trigger_at) begin
        pairs_at_trigger = pairs_sent;
        case (trigger_kind)
          0: freeze = 1'b1;
          1: trig_preamble = 1'b1;
          2: trig_burst_done = 1'b1;
          default: trig_eb_error = 1'b1;
        endcase
      end
      if (pair_valid && enable && !frozen && !bist_busy) begin
        sent[pairs_sent] = pair;
        pairs_sent++;
      end
    end
    @(negedge clk);
    pair_valid = 1'b0;
    freeze = 1'b0;
    trig_preamble = 1'b0;
    trig_burst_done = 1'b0;
    trig_eb_error = 1'b0;
  endtask

  // INDIRECT ACCESS
  task automatic access(input logic write, input int address, input logic [47:0] data, output logic [47:0] result, output int latency);
    @(negedge clk);
    mem_req   = 1'b1;
    mem_we    = write;
    mem_addr  = 8'(address);
    mem_wdata = {16'h0, data};
    @(negedge clk);
    mem_req = 1'b0;
    latency = 1;
    while (!mem_ack && latency < 20) begin
      @(negedge clk);
      latency++;
    end
    result = mem_rdata[47:0];
    if (!mem_ack) fail_with("no mem_ack");
  endtask

  // Held as the register file holds it, through the edge that ends the
  // cycle of mem_ack. Exactly one mem_ack must answer the request.
  task automatic held_access(input int address, string name);
    int acks_before;
    int cycles;
    repeat (2) @(negedge clk);
    acks_before = ack_cycles;
    mem_req   = 1'b1;
    mem_we    = 1'b0;
    mem_addr  = 8'(address);
    cycles = 0;
    while (!mem_ack && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    mem_req = 1'b0;
    repeat (10) @(negedge clk);
    if (ack_cycles - acks_before != 1)
      fail_with($sformatf("%s: %0d mem_ack cycles for one held request", name, ack_cycles - acks_before));
  endtask

  function automatic logic [47:0] expected_word(int word);
    return {sent[4*word + 3], sent[4*word + 2], sent[4*word + 1], sent[4*word]};
  endfunction

  // The last word is the one in progress at the trigger plus POST more
  task automatic check_frozen_buffer(string name);
    int last_word;
    int latency;
    logic [47:0] word;
    logic [47:0] expected;
    last_word = pairs_at_trigger / 4 + int'(post);
    repeat (4) @(negedge clk);
    if (!frozen) fail_with($sformatf("%s: not frozen", name));
    if (freeze_addr != 8'(last_word + 1)) fail_with($sformatf("%s: freeze address %0d, expected %0d", name, freeze_addr, 8'(last_word + 1)));
    for (int offset = 0; offset < 256; offset++) begin
      int number;
      number = last_word - 255 + offset;
      access(1'b0, (int'(freeze_addr) + offset) % 256, '0, word, latency);
      if (number >= 0) begin
        expected = expected_word(number);
        if (bad_expectation && offset == 100) expected[3] = !expected[3];
        if (word !== expected) fail_with($sformatf("%s: word %0d holds %h, expected %h", name, number, word, expected));
      end
    end
    $display("%s: last word %0d at address %0d, %0d pairs captured", name, last_word, last_word % 256, pairs_sent);
  endtask

  task automatic start_capture(input logic [1:0] kind, input logic [7:0] post_words);
    @(negedge clk);
    rearm = 1'b1;
    @(negedge clk);
    rearm = 1'b0;
    trigger_sel = kind;
    post = post_words;
    enable = 1'b1;
    pairs_sent = 0;
  endtask

  // BUSY ACKNOWLEDGE
  // The monitor follows one request at a time, from the cycle it is first
  // driven to the start of the next. A request that meets bist_busy in that
  // first cycle is refused and must not reach the SRAM. The monitor takes
  // bist_busy as sampled, because the bench may drop it on the same falling
  // edge that drives the request.
  typedef struct {
    bit          open;
    bit          refused;
    bit          write;
    logic [7:0]  address;
    logic [47:0] data;
    longint      start;
    int          acks;
    int          accesses;
  } request_t;

  bit          busy_case = 1'b0;
  longint      cycle = 0;
  request_t    current = '{start: -1, default: '0};
  logic [47:0] shadow [256];
  bit          refused_at [256];
  int          refused_judged = 0;
  int          served_judged = 0;

  task automatic check_fail(string check, string message);
    errors++;
    $error("%s: %s", check, message);
  endtask

  function automatic logic [47:0] random_word();
    return {16'($urandom), 32'($urandom)};
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("%s of %h from cycle %0d", request.write ? "write" : "read", request.address, request.start);
  endfunction

  task automatic judge_sram_access();
    if (current.open && !current.refused && sram_addr == current.address && sram_we == current.write
        && (!current.write || sram_wdata == current.data)) begin
      current.accesses++;
      if (sram_we) shadow[sram_addr] = sram_wdata;
    end else if (current.refused || refused_at[sram_addr]) begin
      check_fail("busy_sram_access", $sformatf("SRAM %s of %h in cycle %0d, last request the %s%s",
                 sram_we ? "write" : "read", sram_addr, cycle, request_text(current),
                 current.refused ? ", refused as busy" : ""));
    end else begin
      check_fail("served_request", $sformatf("SRAM %s of %h in cycle %0d does not belong to the %s",
                 sram_we ? "write" : "read", sram_addr, cycle, request_text(current)));
    end
  endtask

  task automatic judge_ack();
    longint latency;
    current.acks++;
    if (!current.open) begin
      check_fail("ack_without_request", $sformatf("mem_ack in cycle %0d, after the %s was answered",
                 cycle, request_text(current)));
      return;
    end
    current.open = 1'b0;
    latency = cycle - current.start;
    if (current.refused) begin
      refused_judged++;
      return;
    end
    served_judged++;
    if (current.accesses != 1) begin
      check_fail("served_request", $sformatf("%s answered in cycle %0d after %0d SRAM accesses",
                 request_text(current), cycle, current.accesses));
    end else if (latency > 6) begin
      check_fail("served_request", $sformatf("%s answered after %0d cycles", request_text(current), latency));
    end
    if (!current.write && mem_rdata !== {16'h0000, shadow[current.address]}) begin
      check_fail("served_request", $sformatf("%s returned %h, expected %h", request_text(current), mem_rdata,
                 shadow[current.address]));
    end
  endtask

  task automatic close_request();
    if (current.start >= 0 && current.acks != 1) begin
      check_fail("one_ack_per_request", $sformatf("%0d mem_ack cycles for the %s%s", current.acks,
                 request_text(current), current.refused ? ", refused as busy" : ""));
    end
  endtask

  always @(posedge clk) begin
    if (busy_case) begin
      if (current.open && cycle == current.start) begin
        current.refused = bist_busy;
        if (bist_busy) refused_at[current.address] = 1'b1;
      end
      if (sram_req) judge_sram_access();
      if (mem_ack) judge_ack();
    end
    cycle++;
  end

  // Held through the cycle of mem_ack, as the register file holds it.
  // bist_busy falls bist_end cycles after the first cycle of the request
  // (0: in that cycle), or stays as it is for a negative bist_end.
  task automatic held_request(input bit write, input logic [7:0] address, input logic [47:0] data,
                              input int bist_end);
    int waited;
    close_request();
    mem_req   = 1'b1;
    mem_we    = write;
    mem_addr  = address;
    mem_wdata = {16'hFFFF, data};  // upper bits are dropped
    if (bist_end == 0) bist_busy = 1'b0;
    if (bist_end > 0) begin
      fork
        begin
          repeat (bist_end) @(negedge clk);
          bist_busy = 1'b0;
        end
      join_none
    end
    current = '{open: 1'b1, refused: 1'b0, write: write, address: address, data: data, start: cycle,
                acks: 0, accesses: 0};
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!mem_ack && waited < 20);
    @(negedge clk);
    mem_req = 1'b0;
  endtask

  // MAIN
  initial begin
    logic [47:0] word;
    int latency;
    int max_latency;
    bad_expectation = $test$plusargs("bad_expectation");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Preamble trigger with POST words, SPI reads while capturing
    start_capture(2'd1, 8'd10);
    fork
      send_pairs(3000, 2000, 1);
      begin
        max_latency = 0;
        repeat (100) begin
          access(1'b0, $urandom_range(0, 255), '0, word, latency);
          if (latency > max_latency) max_latency = latency;
          repeat ($urandom_range(0, 5)) @(negedge clk);
        end
      end
    join
    if (max_latency > 6) fail_with($sformatf("SPI access during capture took %0d cycles", max_latency));
    $display("SPI reads during capture: at most %0d cycles to mem_ack", max_latency);
    check_frozen_buffer("preamble trigger, POST 10");
    if (writes_while_frozen != 0) fail_with("capture writes after the freeze");

    // FREEZE alone, POST 0
    start_capture(2'd0, 8'd0);
    send_pairs(1500, 1203, 0);
    check_frozen_buffer("FREEZE, POST 0");

    // Triggers that are not selected do nothing
    start_capture(2'd2, 8'd3);
    send_pairs(600, 300, 1);
    if (frozen) fail_with("froze on an unselected trigger");
    send_pairs(1200, 700, 2);
    check_frozen_buffer("burst-done trigger, POST 3");

    // Elastic-buffer error with the longest POST
    start_capture(2'd3, 8'd255);
    send_pairs(2000, 100, 3);
    check_frozen_buffer("buffer-error trigger, POST 255");
    if (frozen_pulses != 4) fail_with($sformatf("%0d frozen pulses, expected 4", frozen_pulses));

    // Writes over SPI while frozen
    access(1'b1, 17, 48'hABCDEF012345, word, latency);
    access(1'b0, 17, '0, word, latency);
    if (word !== 48'hABCDEF012345) fail_with($sformatf("SPI write read back as %h", word));

    // BIST owns the SRAM: no request, and an SPI access is answered at once
    start_capture(2'd0, 8'd0);
    fork
      send_pairs(400, -1, 0);
      begin
        repeat (100) @(negedge clk);
        bist_busy = 1'b1;
        repeat (10) @(negedge clk);
        access(1'b0, 5, '0, word, latency);
        if (latency > 2) fail_with("access during BIST not answered at once");
        held_access(6, "held access during BIST");
        repeat (80) @(negedge clk);
        bist_busy = 1'b0;
      end
    join
    if (requests_in_bist != 0) fail_with($sformatf("%0d SRAM requests while BIST was busy", requests_in_bist));
    held_access(7, "held access");

    // Request during BIST, BIST ending 0 to 5 cycles after it, then two
    // reads back to back
    @(negedge clk);
    enable = 1'b0;
    busy_case = 1'b1;
    for (int bist_end = 0; bist_end <= 5; bist_end++) begin
      for (int write = 0; write < 2; write++) begin
        for (int gap = 1; gap <= 3; gap++) begin
          logic [7:0] refused_address;
          logic [7:0] next_address;
          refused_address = 8'(128 + 2 * (bist_end * 6 + write * 3 + gap - 1));
          next_address    = refused_address + 8'd1;

          held_request(1'b1, refused_address, random_word(), -1);
          @(negedge clk);
          held_request(1'b1, next_address, random_word(), -1);
          bist_busy = 1'b1;
          repeat (3) @(negedge clk);

          held_request(write[0], refused_address, random_word(), bist_end);
          repeat (gap) @(negedge clk);
          held_request(1'b0, next_address, '0, -1);
          repeat (gap) @(negedge clk);
          held_request(1'b0, refused_address, '0, -1);
          repeat (10) @(negedge clk);
        end
      end
    end
    close_request();
    busy_case = 1'b0;
    if (refused_judged < 5 * 2 * 3)
      check_fail("busy_sram_access", $sformatf("only %0d refused requests judged", refused_judged));
    if (served_judged < 3 * 6 * 2 * 3)
      check_fail("served_request", $sformatf("only %0d served requests judged", served_judged));
    $display("busy acknowledge: %0d refused and %0d served requests judged", refused_judged, served_judged);

    if (errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
