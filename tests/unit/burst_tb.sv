module burst_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fusilier_pkg::*;

  localparam int TRAIN_WORDS    = 2;
  localparam int PAYLOAD_BLOCKS = 2;
  localparam int CYCLES         = 3000;
  localparam int BURST_SYMBOLS  = 64 + 10 + 16 + 32 * TRAIN_WORDS + 64 * PAYLOAD_BLOCKS;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.75 clk = ~clk;

  // DEVICE UNDER TEST
  logic [5:0]  early [3];
  logic        pair_valid = 1'b0;
  logic        skip = 1'b0;
  logic [6:0]  pre_thresh = 7'd60;
  logic        rx_en = 1'b0;
  logic        bist_busy = 1'b0;
  logic        rls_busy = 1'b0;
  logic        recentre_allowed;
  logic [2:0]  burst_state;
  logic        preamble_found;
  logic        burst_done;
  logic        node_decided;
  logic [4:0]  node_id;
  logic        save_req;
  logic        ref_train;
  logic        ref_bit;
  logic        decision_valid;
  logic        ffe_upd_en;
  logic        dfe_upd_en;
  logic        rls_capture;
  logic        train_req;
  logic        train_we;
  logic [7:0]  train_addr;
  logic [31:0] train_wdata;
  logic [31:0] train_rdata;
  logic        mem_req = 1'b0;
  logic        mem_we = 1'b0;
  logic [7:0]  mem_addr = '0;
  logic [31:0] mem_wdata = '0;
  logic        mem_ack;
  logic [63:0] mem_rdata;

  fusilier_burst u_burst (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .early0           (early[0]),
    .early1           (early[1]),
    .early2           (early[2]),
    .pair_valid       (pair_valid),
    .skip             (skip),
    .rx_en            (rx_en),
    .ffe_adapt        (1'b1),
    .dfe_adapt        (1'b1),
    .rls_en           (1'b1),
    .dd_adapt         (1'b1),
    .pre_thresh       (pre_thresh),
    .train_words      (8'(TRAIN_WORDS)),
    .payload_blocks   (8'(PAYLOAD_BLOCKS)),
    .bist_busy        (bist_busy),
    .rls_busy         (rls_busy),
    .recentre_allowed (recentre_allowed),
    .burst_state      (burst_state),
    .preamble_found   (preamble_found),
    .burst_done       (burst_done),
    .node_decided     (node_decided),
    .node_id          (node_id),
    .save_req         (save_req),
    .ref_train        (ref_train),
    .ref_bit          (ref_bit),
    .decision_valid   (decision_valid),
    .ffe_upd_en       (ffe_upd_en),
    .dfe_upd_en       (dfe_upd_en),
    .rls_capture      (rls_capture),
    .train_req        (train_req),
    .train_we         (train_we),
    .train_addr       (train_addr),
    .train_wdata      (train_wdata),
    .train_rdata      (train_rdata),
    .mem_req          (mem_req),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata)
  );

  logic ram_ready;

  fusilier_sram_256x32 u_training_ram (
    .clk        (clk),
    .req        (train_req),
    .we         (train_we),
    .addr       (train_addr),
    .wdata      (train_wdata),
    .rdata      (train_rdata),
    .bist_mode  (1'b0),
    .bist_men   (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (8'd0),
    .bist_wdata (32'd0),
    .ready      (ram_ready)
  );

  // STIMULUS AND EXPECTED OUTPUTS
  // Symbol t of the stream is in the capture output register in cycle t, so
  // c(n) = n and every expected output is indexed by its cycle.
  logic [31:0] store [2 + TRAIN_WORDS];
  int          level [CYCLES];
  bit          skip_at [CYCLES];
  bit          exp_ref_train [CYCLES];
  bit          exp_ref_bit [CYCLES];
  bit          exp_decision_valid [CYCLES];
  bit          exp_upd [CYCLES];
  bit          exp_capture [CYCLES];
  int          exp_node_cycle [$];
  int          exp_node_id [$];
  int          burst_end [$];
  int          detect_cycle [$];
  int          bist_start_cycle;
  int          bist_end_cycle;

  function automatic int symbol_level(bit value);
    return value ? 10 : -10;
  endfunction

  // Outputs after cycle last_cycle are not expected, which models a burst
  // dropped by BIST. A skip_offset of 0 to 59 drops preamble symbols
  // skip_offset to skip_offset + 3, as a recentring skip of the front end
  // does, and marks the next preamble symbol with skip.
  task automatic place_burst(input int start, input int node, input int last_cycle,
                             input logic [63:0] preamble, input int skip_offset = -1);
    int n0;
    int train_start;
    int payload_start;
    int payload_end;
    if (skip_offset < 0) begin
      n0 = start + 63;
      for (int i = 0; i < 64; i++) begin
        level[start + i] = symbol_level(preamble[i]);
      end
    end else begin
      n0 = start + 59;
      for (int i = 0; i < 64; i++) begin
        if (i < skip_offset) begin
          level[start + i] = symbol_level(preamble[i]);
        end else if (i >= skip_offset + 4) begin
          level[start + i - 4] = symbol_level(preamble[i]);
        end
      end
      skip_at[start + skip_offset] = 1'b1;
    end
    for (int j = 0; j < 5; j++) begin
      level[n0 + 1 + 2 * j] = symbol_level(node[j]);
      level[n0 + 2 + 2 * j] = symbol_level(node[j]);
    end
    train_start   = n0 + 27;
    payload_start = train_start + 32 * TRAIN_WORDS;
    payload_end   = payload_start + 64 * PAYLOAD_BLOCKS;
    for (int n = train_start; n < payload_start; n++) begin
      level[n] = symbol_level(store[2 + (n - train_start) / 32][(n - train_start) % 32]);
    end
    exp_node_cycle.push_back(n0 + 12);
    detect_cycle.push_back(n0 + 4);
    exp_node_id.push_back(node);
    if (last_cycle >= CYCLES) begin
      burst_end.push_back(payload_end - 1);
    end
    for (int n = train_start; n < payload_start && n + 8 <= last_cycle; n++) begin
      exp_ref_train[n + 8] = 1'b1;
      exp_ref_bit[n + 8]   = store[2 + (n - train_start) / 32][(n - train_start) % 32];
    end
    for (int n = payload_start; n < payload_end && n + 8 <= last_cycle; n++) begin
      exp_decision_valid[n + 8] = 1'b1;
    end
    for (int n = train_start; n < payload_end; n++) begin
      if (n + 9 <= last_cycle) begin
        exp_upd[n + 9] = 1'b1;
      end
      if ((n - train_start) % 16 == 0 && n + 5 <= last_cycle) begin
        exp_capture[n + 5] = 1'b1;
      end
    end
  endtask

  // INDIRECT ACCESS
  task automatic mem_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] result);
    @(negedge clk);
    mem_req   = 1'b1;
    mem_we    = write;
    mem_addr  = addr;
    mem_wdata = data;
    do @(posedge clk); while (!mem_ack);
    result = mem_rdata[31:0];
    @(negedge clk);
    mem_req = 1'b0;
  endtask

  // CHECKS
  int errors = 0;
  int cycle = -1;
  int node_events = 0;
  int save_events = 0;
  int done_events = 0;
  int preamble_events = 0;
  int last_busy_cycle = 0;
  int rls_busy_left = 0;
  int complete_sequences = 0;
  logic [2:0] state_prev = 3'(BURST_HUNT);

  always @(negedge clk) begin
    if (cycle >= 0 && cycle < CYCLES) begin
      if (ref_train !== exp_ref_train[cycle] || (ref_train && ref_bit !== exp_ref_bit[cycle])) begin
        errors++;
        $error("cycle %0d: ref_train %b ref_bit %b, expected %b %b", cycle, ref_train, ref_bit,
               exp_ref_train[cycle], exp_ref_bit[cycle]);
      end
      if (decision_valid !== exp_decision_valid[cycle]) begin
        errors++;
        $error("cycle %0d: decision_valid %b, expected %b", cycle, decision_valid, exp_decision_valid[cycle]);
      end
      if (ffe_upd_en !== exp_upd[cycle] || dfe_upd_en !== exp_upd[cycle]) begin
        errors++;
        $error("cycle %0d: upd_en %b %b, expected %b", cycle, ffe_upd_en, dfe_upd_en, exp_upd[cycle]);
      end
      if (rls_capture !== exp_capture[cycle]) begin
        errors++;
        $error("cycle %0d: rls_capture %b, expected %b", cycle, rls_capture, exp_capture[cycle]);
      end
      if (node_decided) begin
        if (node_events >= exp_node_cycle.size() || cycle != exp_node_cycle[node_events]
            || node_id != 5'(exp_node_id[node_events])) begin
          errors++;
          $error("cycle %0d: unexpected node decision %0d", cycle, node_id);
        end
        node_events++;
      end
      if (preamble_found) begin
        preamble_events++;
      end
      if (save_req) begin
        if (save_events >= burst_end.size() || cycle < burst_end[save_events] + 10 || rls_busy) begin
          errors++;
          $error("cycle %0d: save request out of place", cycle);
        end
        save_events++;
      end
      if (burst_done) begin
        done_events++;
        if (done_events != save_events) begin
          errors++;
          $error("cycle %0d: burst done without a save", cycle);
        end
      end
      if (burst_state != 3'(BURST_HUNT) && recentre_allowed) begin
        errors++;
        $error("cycle %0d: recentring allowed in burst state %0d", cycle, burst_state);
      end
      if ((cycle inside {detect_cycle}) && recentre_allowed) begin
        errors++;
        $error("cycle %0d: recentring allowed with the preamble in view", cycle);
      end
      if (cycle == 60 && !recentre_allowed) begin
        errors++;
        $error("cycle %0d: recentring not allowed while idle", cycle);
      end
      if (burst_state != state_prev) begin
        if (!(burst_state == state_prev + 3'd1 || burst_state == 3'(BURST_HUNT))) begin
          errors++;
          $error("cycle %0d: burst state %0d after %0d", cycle, burst_state, state_prev);
        end
        if (burst_state == 3'(BURST_HUNT) && state_prev == 3'(BURST_END)) begin
          complete_sequences++;
        end
        state_prev = burst_state;
      end
      if (burst_state != 3'(BURST_HUNT) && cycle > bist_start_cycle + 1 && cycle < bist_end_cycle) begin
        errors++;
        $error("cycle %0d: burst state %0d while BIST runs", cycle, burst_state);
      end
    end
  end

  // RLS BUSY MODEL
  always @(posedge clk) begin
    if (rls_capture) begin
      rls_busy_left = 15;
    end
    rls_busy <= (rls_busy_left > 0);
    if (rls_busy_left > 0) begin
      rls_busy_left--;
    end
  end

  // SYMBOL DRIVER
  always @(posedge clk) begin
    if (cycle >= 0) begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    #1ns;
    if (cycle >= 0 && cycle < CYCLES) begin
      pair_valid = 1'b1;
      skip       = skip_at[cycle];
      for (int i = 0; i < 3; i++) begin
        early[i] = (level[cycle] == 0) ? 6'($urandom_range(0, 8) - 4) : 6'(level[cycle]);
      end
    end
  end

  // RECENTRING SWEEP
  // The bench stands in for the front end: it asks for a recentring skip so
  // that the skip would drop the four symbols from preamble symbol
  // sweep_offset on. As in the front end, recentre_allowed is sampled once in
  // every group of four cycles, a skip then drops the symbols that would have
  // been delivered 3 to 6 cycles later, and a refused skip is tried again one
  // group later. Every burst must keep its n0, node ID and training.
  localparam int SWEEP_FIRST  = -12;
  localparam int SWEEP_LAST   = 90;
  localparam int SWEEP_BURSTS = SWEEP_LAST - SWEEP_FIRST + 1;
  localparam int SWEEP_GAP    = 80;
  localparam int SWEEP_LENGTH = SWEEP_BURSTS * (BURST_SYMBOLS + SWEEP_GAP) + 200;

  bit          sweep_active = 1'b0;
  int          sweep_cycle = 0;
  int          sweep_source = 0;
  int          sweep_level [SWEEP_LENGTH];
  int          sweep_train [SWEEP_LENGTH];   // training bit of a stream symbol, or -1
  int          delivered_at [SWEEP_LENGTH];  // cycle of a stream symbol, -1 if dropped
  int          delivered [SWEEP_LENGTH];     // stream symbol of a cycle
  int          sweep_start [SWEEP_BURSTS];
  int          sweep_node [SWEEP_BURSTS];
  int          sweep_taken [SWEEP_BURSTS];   // first dropped symbol from the preamble start
  int          sweep_refs [SWEEP_BURSTS];
  int          sweep_nodes_seen [SWEEP_BURSTS];
  int          sweep_owner [SWEEP_LENGTH];   // burst of a stream symbol, or -1
  int          request_burst = 0;
  bit          request_active = 1'b0;
  int          request_cycle;
  int          jump_cycle = -1;
  int          sweep_preamble_events = 0;

  task automatic build_sweep(input logic [63:0] preamble);
    int start;
    int n0;
    for (int s = 0; s < SWEEP_LENGTH; s++) begin
      sweep_level[s]  = 0;
      sweep_train[s]  = -1;
      sweep_owner[s]  = -1;
      delivered_at[s] = -1;
      delivered[s]    = -1;
    end
    start = SWEEP_GAP;
    for (int b = 0; b < SWEEP_BURSTS; b++) begin
      sweep_start[b]      = start;
      sweep_node[b]       = (7 * b + 3) % 32;
      sweep_taken[b]      = 9999;
      sweep_refs[b]       = 0;
      sweep_nodes_seen[b] = 0;
      n0 = start + 63;
      for (int i = 0; i < 64; i++) begin
        sweep_level[start + i] = symbol_level(preamble[i]);
      end
      for (int j = 0; j < 5; j++) begin
        sweep_level[n0 + 1 + 2 * j] = symbol_level(sweep_node[b][j]);
        sweep_level[n0 + 2 + 2 * j] = symbol_level(sweep_node[b][j]);
      end
      for (int t = 0; t < 32 * TRAIN_WORDS; t++) begin
        sweep_train[n0 + 27 + t] = int'(store[2 + t / 32][t % 32]);
        sweep_level[n0 + 27 + t] = symbol_level(store[2 + t / 32][t % 32]);
      end
      for (int s = start; s < start + BURST_SYMBOLS; s++) begin
        sweep_owner[s] = b;
      end
      start += BURST_SYMBOLS + SWEEP_GAP;
    end
  endtask

  // SWEEP DRIVER
  always @(posedge clk) begin
    #1ns;
    if (sweep_active) begin
      int source;
      source = sweep_source;
      skip   = 1'b0;
      if (sweep_cycle == jump_cycle) begin
        for (int s = source; s < source + 4; s++) begin
          delivered_at[s] = -1;
        end
        source += 4;
        skip = 1'b1;
      end
      delivered[sweep_cycle] = source;
      delivered_at[source]   = sweep_cycle;
      pair_valid = 1'b1;
      for (int i = 0; i < 3; i++) begin
        early[i] = (sweep_level[source] == 0) ? 6'($urandom_range(0, 8) - 4) : 6'(sweep_level[source]);
      end
      if (!request_active && request_burst < SWEEP_BURSTS
          && source + 3 == sweep_start[request_burst] + SWEEP_FIRST + request_burst) begin
        request_active = 1'b1;
        request_cycle  = sweep_cycle;
      end
      sweep_source = source + 1;
    end
  end

  // SWEEP CHECKS
  always @(negedge clk) begin
    if (sweep_active) begin
      int owner;
      int s;

      // skip decision of the group
      if (request_active && sweep_cycle == request_cycle) begin
        if (recentre_allowed) begin
          jump_cycle = sweep_cycle + 3;
          sweep_taken[request_burst] = delivered[sweep_cycle] + 3 - sweep_start[request_burst];
          request_active = 1'b0;
          request_burst++;
        end else begin
          request_cycle = sweep_cycle + 4;
        end
      end

      if (node_decided) begin
        owner = (sweep_cycle >= 12) ? sweep_owner[delivered[sweep_cycle - 12]] : -1;
        if (owner < 0 || delivered[sweep_cycle - 12] != sweep_start[owner] + 63) begin
          errors++;
          $error("sweep cycle %0d: node decision %0d out of place", sweep_cycle, node_id);
        end else begin
          sweep_nodes_seen[owner]++;
          if (node_id != 5'(sweep_node[owner])) begin
            errors++;
            $error("sweep cycle %0d: node %0d, expected %0d", sweep_cycle, node_id, sweep_node[owner]);
          end
        end
      end
      if (preamble_found) begin
        sweep_preamble_events++;
      end

      s = (sweep_cycle >= 8) ? delivered[sweep_cycle - 8] : -1;
      if (ref_train !== (s >= 0 && sweep_train[s] >= 0)) begin
        errors++;
        $error("sweep cycle %0d: ref_train %b for stream symbol %0d", sweep_cycle, ref_train, s);
      end else if (ref_train) begin
        sweep_refs[sweep_owner[s]]++;
        if (ref_bit !== 1'(sweep_train[s])) begin
          errors++;
          $error("sweep cycle %0d: ref_bit %b, expected %0d", sweep_cycle, ref_bit, sweep_train[s]);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (sweep_active) begin
      sweep_cycle <= sweep_cycle + 1;
    end
  end

  task automatic run_sweep();
    int lost;
    string taken_line;
    pre_thresh = 7'd60;
    sweep_active = 1'b1;
    wait (sweep_source >= SWEEP_LENGTH - 100);
    @(negedge clk);
    sweep_active = 1'b0;
    lost = 0;
    for (int b = 0; b < SWEEP_BURSTS; b++) begin
      if (sweep_nodes_seen[b] != 1 || sweep_refs[b] != 32 * TRAIN_WORDS) begin
        lost++;
        errors++;
        $error("sweep: skip asked at preamble symbol %0d, taken at %0d: %0d node decisions, %0d training references",
               SWEEP_FIRST + b, sweep_taken[b], sweep_nodes_seen[b], sweep_refs[b]);
      end
      if (sweep_taken[b] == 9999) begin
        errors++;
        $error("sweep: skip asked at preamble symbol %0d never taken", SWEEP_FIRST + b);
      end
    end
    taken_line = "";
    for (int b = 0; b < SWEEP_BURSTS; b++) begin
      if (sweep_taken[b] != SWEEP_FIRST + b) begin
        taken_line = {taken_line, $sformatf(" %0d->%0d", SWEEP_FIRST + b, sweep_taken[b])};
      end
    end
    $display("recentring sweep: skips asked at preamble symbols %0d to %0d, %0d bursts lost, %0d preambles found",
             SWEEP_FIRST, SWEEP_LAST, lost, sweep_preamble_events);
    $display("recentring sweep: skips moved (asked->taken):%s", taken_line);
    if (sweep_preamble_events != SWEEP_BURSTS) begin
      errors++;
      $error("sweep: %0d preambles found, expected %0d", sweep_preamble_events, SWEEP_BURSTS);
    end
  endtask

  // TEST
  initial begin
    logic [31:0] result;
    int first;
    int second;
    int third;
    int fourth;
    int skip_start [3];
    int skip_offset [3] = '{5, 30, 58};
    int skip_node [3] = '{17, 3, 26};
    logic [63:0] new_preamble;

    for (int i = 0; i < 3; i++) begin
      early[i] = '0;
    end
    for (int t = 0; t < CYCLES; t++) begin
      level[t]   = 0;
      skip_at[t] = 1'b0;
    end
    store[0] = 32'hB5D1_3C6A;
    store[1] = 32'h7E02_94F3;
    for (int w = 2; w < 2 + TRAIN_WORDS; w++) begin
      store[w] = $urandom();
    end

    first  = 100;
    second = first + BURST_SYMBOLS + 80;
    third  = second + BURST_SYMBOLS + 80;
    fourth = third + BURST_SYMBOLS + 120;
    new_preamble = 64'hC3A5_0F96_1E2D_4B78;
    bist_start_cycle = second + 64 + 40;
    bist_end_cycle   = bist_start_cycle + 100;
    place_burst(first, 22, CYCLES, {store[1], store[0]});
    place_burst(second, 9, bist_start_cycle, {store[1], store[0]});
    place_burst(third, 5, CYCLES, {store[1], store[0]});
    place_burst(fourth, 30, CYCLES, new_preamble);

    // preambles cut by a recentring skip
    skip_start[0] = fourth + BURST_SYMBOLS + 80;
    for (int k = 1; k < 3; k++) begin
      skip_start[k] = skip_start[k - 1] + BURST_SYMBOLS + 80;
    end
    for (int k = 0; k < 3; k++) begin
      place_burst(skip_start[k], skip_node[k], CYCLES, new_preamble, skip_offset[k]);
    end

    #10ns;
    rst_n = 1'b0;
    #100ns;
    rst_n = 1'b1;

    for (int w = 0; w < 2 + TRAIN_WORDS; w++) begin
      mem_access(1'b1, 8'(w), store[w], result);
    end
    mem_access(1'b0, 8'd1, 32'd0, result);
    if (result !== store[1]) begin
      errors++;
      $error("indirect read of word 1: %h", result);
    end

    @(negedge clk);
    rx_en = 1'b1;
    repeat (10) @(negedge clk);
    cycle = 0;

    // an indirect read during the training of the first burst
    wait (cycle == first + 64 + 40);
    mem_access(1'b0, 8'd3, 32'd0, result);
    if (result !== store[3]) begin
      errors++;
      $error("indirect read of word 3 during training: %h", result);
    end

    // BIST drops the second burst in its training
    wait (cycle == bist_start_cycle);
    @(negedge clk);
    bist_busy = 1'b1;
    wait (cycle == bist_end_cycle);
    @(negedge clk);
    bist_busy = 1'b0;

    // a new preamble written through the indirect port while RX_EN stays set
    wait (cycle == third + BURST_SYMBOLS + 40);
    mem_access(1'b1, 8'd0, new_preamble[31:0], result);
    mem_access(1'b1, 8'd1, new_preamble[63:32], result);

    // Demand the full count for the cut preambles, so that each of the four
    // dropped positions must be taken as a match.
    wait (cycle == skip_start[0] - 40);
    @(negedge clk);
    pre_thresh = 7'd64;

    wait (cycle == CYCLES - 1);
    @(negedge clk);
    if (node_events != 7 || save_events != 6 || done_events != 6 || preamble_events != 7
        || complete_sequences != 6) begin
      errors++;
      $error("events: %0d node, %0d save, %0d done, %0d preamble, %0d state sequences, expected 7, 6, 6, 7, 6",
             node_events, save_events, done_events, preamble_events, complete_sequences);
    end

    build_sweep(new_preamble);
    run_sweep();

    // RX_EN off and on again reloads the pattern from the store, which now
    // holds the new preamble
    @(negedge clk);
    rx_en = 1'b0;
    repeat (4) @(negedge clk);
    rx_en = 1'b1;
    repeat (8) @(negedge clk);
    if (u_burst.pattern !== new_preamble) begin
      errors++;
      $error("pattern reloaded from the store as %h, expected %h", u_burst.pattern, new_preamble);
    end

    if (errors == 0) begin
      $display("burst_tb: PASS");
    end else begin
      $error("burst_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
