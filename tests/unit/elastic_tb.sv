module elastic_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [47:0] PATTERN_GROUP = {16'h5A3C, 16'h0FF0, 16'hA5C3};
  localparam int  LONGEST_BURST      = 24537;   // 64 + 10 + 15 + 32 * 254 + 64 * 255
  localparam int  SHORT_BURST        = 16384;
  localparam int  FLAG_LATENCY_LIMIT = 4;       // core cycles from the read edge to the flag
  localparam real RACE_NS            = 1.0;
  localparam int  FLAG_WAIT_CYCLES   = 60000;
  localparam int  RESYNC_SYMBOLS     = 12;
  localparam int  MAX_BURSTS         = 8;
  localparam int  ERRORS_SHOWN       = 6;
  localparam int  OVERFLOW           = 0;
  localparam int  UNDERFLOW          = 1;

  // CLOCKS
  // Converter edges are placed at absolute times. Used as a delay, a half
  // period of 4.9995 ns (100 ppm fast) rounds to 5.000 ns at the 1 ps
  // precision, and one of 5.0005 ns (100 ppm slow) rounds to 5.001 ns.
  logic    core_clk = 1'b0;
  logic    adc_clk  = 1'b0;
  real     adc_half_period = 5.0;
  real     adc_next_half = 5.0;
  real     adc_next_phase = 0.0;
  bit      adc_restart = 1'b0;
  realtime adc_origin = 0.0;
  longint  adc_edges = 0;

  always #3.75 core_clk = !core_clk;

  initial begin
    forever begin
      realtime next_edge;
      next_edge = adc_origin + real'(adc_edges + 1) * adc_half_period;
      #(next_edge - $realtime);
      adc_clk = !adc_clk;
      adc_edges++;
      if (!adc_clk && adc_restart) begin
        adc_origin      = $realtime + adc_next_phase;
        adc_half_period = adc_next_half;
        adc_edges       = 0;
        adc_restart     = 1'b0;
      end
    end
  end

  // DUT
  logic        adc_rst_n = 1'b0;
  logic        cvt_rst_n = 1'b0;
  logic [47:0] adc_data = '0;
  logic        recentre_allowed = 1'b1;
  logic [11:0] pair [3];
  logic        pair_valid;
  logic [2:0]  lock;
  logic        released;
  logic        eb_overflow;
  logic        eb_underflow;
  logic        slip;
  logic        recentre;
  logic        skip;

  fusilier_frontend dut (
    .adc_clk          (adc_clk),
    .adc_rst_n        (adc_rst_n),
    .scan_en          (1'b0),
    .adc_data         (adc_data),
    .core_clk         (core_clk),
    .cvt_rst_n        (cvt_rst_n),
    .recentre_allowed (recentre_allowed),
    .pair0            (pair[0]),
    .pair1            (pair[1]),
    .pair2            (pair[2]),
    .pair_valid       (pair_valid),
    .lock             (lock),
    .released         (released),
    .eb_overflow      (eb_overflow),
    .eb_underflow     (eb_underflow),
    .slip             (slip),
    .recentre         (recentre),
    .skip             (skip)
  );

  // RANDOM NUMBERS
  // A local generator keeps every run reproducible from its seed alone. The
  // converter's data delays take a stream of their own.
  localparam int RUN_STREAM       = 0;
  localparam int CONVERTER_STREAM = 1;

  longint unsigned random_state [2];

  function automatic longint unsigned next_random(int stream);
    longint unsigned mix;
    random_state[stream] += 64'h9E3779B97F4A7C15;
    mix = random_state[stream];
    mix = (mix ^ (mix >> 30)) * 64'hBF58476D1CE4E5B9;
    mix = (mix ^ (mix >> 27)) * 64'h94D049BB133111EB;
    return mix ^ (mix >> 31);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random(RUN_STREAM) % longint'(high - low + 1));
  endfunction

  function automatic real random_real(int stream, real low, real high);
    return low + (high - low) * real'(next_random(stream) >> 11) / 9007199254740992.0;
  endfunction

  // CONVERTER MODEL
  int conv_word = 0;
  bit conv_data_mode = 1'b0;
  bit want_data = 1'b0;
  int switch_group = 0;

  function automatic logic [47:0] data_group(int aperture, int group);
    logic [63:0] mix;
    mix = {32'(group), 32'(aperture + 1)} * 64'h9E3779B97F4A7C15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58476D1CE4E5B9;
    mix = mix ^ (mix >> 32);
    return mix[47:0];
  endfunction

  function automatic logic [11:0] data_pair(int aperture, int symbol);
    return data_group(aperture, symbol / 4) >> (12 * (symbol % 4));
  endfunction

  // Bus changes 1.0 to 4.5 ns after the edge
  always @(posedge adc_clk) begin
    #(random_real(CONVERTER_STREAM, 1.0, 4.5));
    if (conv_word % 3 == 0) begin
      if (want_data && !conv_data_mode) begin
        switch_group = conv_word / 3;
      end
      conv_data_mode = want_data;
    end
    for (int aperture = 0; aperture < 3; aperture++) begin
      logic [47:0] group;
      group = conv_data_mode ? data_group(aperture, conv_word / 3 - switch_group) : PATTERN_GROUP;
      adc_data[16*aperture +: 16] = group >> (16 * (conv_word % 3));
    end
    conv_word++;
  end

  // RUN STATE
  string run_name;
  bit    checking = 1'b0;
  bit    never_recentre = 1'b0;
  int    run_errors;
  int    burst_symbols;
  int    burst_count;
  int    burst_start [MAX_BURSTS];
  int    burst_limit;
  int    core_edge = 0;

  function automatic string ppm_text(real ppm);
    return (ppm > 0.0) ? $sformatf("+%0.0f", ppm) : $sformatf("%0.0f", ppm);
  endfunction

  task automatic run_error(string message);
    run_errors++;
    if (run_errors <= ERRORS_SHOWN) $display("ERROR %0.3f us %s: %s", $realtime / 1000.0, run_name, message);
  endtask

  // Words are lost by design where recentring is refused throughout
  task automatic pair_error(string message);
    if (!never_recentre) run_error(message);
  endtask

  function automatic int burst_of(int symbol);
    for (int burst = 0; burst < burst_count; burst++) begin
      if (symbol >= burst_start[burst] && symbol < burst_start[burst] + burst_symbols) return burst;
    end
    return -1;
  endfunction

  // Symbols from the end of the preamble (n0) to the last payload symbol
  function automatic int protected_burst(int symbol);
    for (int burst = 0; burst < burst_count; burst++) begin
      if (symbol >= burst_start[burst] + 63 && symbol < burst_start[burst] + burst_symbols) return burst;
    end
    return -1;
  endfunction

  // The lookahead matches on preamble symbol 47 (n0-16), and the controller
  // is back in the hunt state 21 symbols after the last payload symbol.
  function automatic bit recentre_permitted(int symbol);
    for (int burst = 0; burst < burst_count; burst++) begin
      if (symbol >= burst_start[burst] + 47 && symbol <= burst_start[burst] + burst_symbols + 19) return 1'b0;
    end
    return 1'b1;
  endfunction

  // TRUE-POINTER MONITOR
  // Every write and every pointer move is kept with its time, and each read
  // is judged 1.5 ns after its edge, once any write that races it has been
  // seen. A write to the word's buffer entry within RACE_NS of the read edge
  // may land on either side of it in silicon, so such a read is counted as
  // ambiguous, neither a proven fault nor proven good.
  bit      monitoring = 1'b0;
  int      write_total;
  int      read_total;
  realtime write_time [64];
  realtime pass_time [64];
  int      proven_reads [2];
  int      ambiguous_reads [2];
  int      first_candidate_edge [2];
  int      first_proven_edge [2];
  int      first_proven_word [2];
  int      proven_writes;
  int      ambiguous_writes;
  int      unread_min;
  int      unread_max;
  int      current_symbol;
  bit      in_data;
  int      flag_count [2];
  int      first_flag_edge [2];
  int      first_flag_after_edge [2];

  function automatic string place_of(int symbol);
    int burst;
    if (!released) return "before release";
    if (!in_data) return "in the alignment pattern after release";
    if (burst_count == 0) return $sformatf("near data symbol %0d", symbol);
    burst = burst_of(symbol);
    if (burst >= 0) return $sformatf("near symbol %0d of burst %0d", symbol - burst_start[burst], burst);
    return $sformatf("near data symbol %0d, between bursts", symbol);
  endfunction

  task automatic note_read_fault(int direction, bit proven, int edge_index, int word, int unread, int fill_seen);
    string kind;
    kind = (direction == OVERFLOW) ? "overwritten" : "unwritten";
    if (first_candidate_edge[direction] < 0) first_candidate_edge[direction] = edge_index;
    if (proven) begin
      proven_reads[direction]++;
      if (first_proven_edge[direction] < 0) begin
        first_proven_edge[direction] = edge_index;
        first_proven_word[direction] = word;
        $display("NOTE %0.3f us %s: first %s word %0d read at core edge %0d, %s (unread words %0d, synchronized fill %0d)",
                 $realtime / 1000.0, run_name, kind, word, edge_index, place_of(current_symbol), unread, fill_seen);
      end
    end else begin
      ambiguous_reads[direction]++;
    end
  endtask

  always @(posedge adc_clk) begin
    realtime edge_time;
    int      word;
    edge_time = $realtime;
    if (!adc_rst_n) begin
      write_total = 0;
    end else begin
      word = write_total;
      if (dut.u_control.write_count != 5'(word)) run_error("write pointer out of step with the monitor");
      write_time[word % 64] = edge_time;
      write_total++;

      // Write into an entry whose word the read pointer has not passed
      #1.5;
      if (monitoring && word >= 8) begin
        int      older;
        realtime passed;
        older = word - 8;
        if (read_total <= older) begin
          proven_writes++;
        end else if (read_total - older <= 64) begin
          passed = pass_time[older % 64];
          if (passed > edge_time + RACE_NS) proven_writes++;
          else if (passed >= edge_time - RACE_NS) ambiguous_writes++;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    realtime edge_time;
    int      edge_index;
    int      word;
    bit      reading;
    int      fill_seen;
    int      moved;
    core_edge++;
    edge_index = core_edge;
    edge_time  = $realtime;
    word       = read_total;
    reading    = monitoring && cvt_rst_n && dut.u_control.read_en;
    fill_seen  = int'(dut.u_control.fill);
    if (reading && dut.u_control.read_addr != 3'(word)) run_error("read pointer out of step with the monitor");

    // A flag seen at an edge was set by the edge before
    if (checking && eb_overflow) note_flag(OVERFLOW, edge_index - 1);
    if (checking && eb_underflow) note_flag(UNDERFLOW, edge_index - 1);

    // Pointer moves of this edge
    #0.1;
    if (!cvt_rst_n) begin
      read_total = 0;
    end else begin
      moved = int'(5'(dut.u_control.read_count - 5'(read_total)));
      for (int step = 0; step < moved; step++) pass_time[(read_total + step) % 64] = edge_time;
      read_total += moved;
    end

    // Judge the read
    #1.4;
    if (reading) begin
      int written;
      int unread;
      written = write_total;
      if (written > 0 && write_time[(written - 1) % 64] > edge_time) written--;
      unread = written - word;
      if (unread < unread_min) unread_min = unread;
      if (unread > unread_max) unread_max = unread;

      if (word + 8 < write_total) begin
        realtime later;
        later = (write_total - (word + 8) > 64) ? 0.0 : write_time[(word + 8) % 64];
        if (later < edge_time - RACE_NS) note_read_fault(OVERFLOW, 1'b1, edge_index, word, unread, fill_seen);
        else if (later <= edge_time + RACE_NS) note_read_fault(OVERFLOW, 1'b0, edge_index, word, unread, fill_seen);
      end

      if (word >= write_total || write_time[word % 64] > edge_time + RACE_NS) begin
        note_read_fault(UNDERFLOW, 1'b1, edge_index, word, unread, fill_seen);
      end else if (write_time[word % 64] >= edge_time - RACE_NS) begin
        note_read_fault(UNDERFLOW, 1'b0, edge_index, word, unread, fill_seen);
      end
    end
  end

  // FLAG MONITOR
  task automatic note_flag(int direction, int edge_index);
    flag_count[direction]++;
    if (first_flag_edge[direction] < 0) first_flag_edge[direction] = edge_index;
    if (first_flag_after_edge[direction] < 0 && first_candidate_edge[direction] >= 0
        && edge_index >= first_candidate_edge[direction]) begin
      first_flag_after_edge[direction] = edge_index;
    end
  endtask

  task automatic judge_flags();
    for (int direction = 0; direction < 2; direction++) begin
      string flag;
      string kind;
      int    latency;
      flag = (direction == OVERFLOW) ? "eb_overflow" : "eb_underflow";
      kind = (direction == OVERFLOW) ? "overwritten" : "unwritten";

      if (first_flag_edge[direction] >= 0
          && (first_candidate_edge[direction] < 0 || first_flag_edge[direction] < first_candidate_edge[direction])) begin
        if (first_candidate_edge[direction] < 0) begin
          run_error($sformatf("%s set at core edge %0d, and no %s word was read in the run", flag,
                              first_flag_edge[direction], kind));
        end else begin
          run_error($sformatf("%s set at core edge %0d, %0d cycles before the first %s word was read", flag,
                              first_flag_edge[direction], first_candidate_edge[direction] - first_flag_edge[direction], kind));
        end
      end

      if (first_proven_edge[direction] >= 0) begin
        if (first_flag_after_edge[direction] < 0) begin
          run_error($sformatf("no %s within %0d cycles of the first %s word (core edge %0d)", flag,
                              core_edge - first_proven_edge[direction], kind, first_proven_edge[direction]));
        end else begin
          latency = first_flag_after_edge[direction] - first_proven_edge[direction];
          $display("NOTE %s: %s latency %0d cycles from the first proven %s read, %0d from the first read in doubt",
                   run_name, flag, latency, kind, first_flag_after_edge[direction] - first_candidate_edge[direction]);
          if (latency > FLAG_LATENCY_LIMIT) begin
            run_error($sformatf("%s set %0d cycles after the first %s word was read, the limit is %0d", flag,
                                latency, kind, FLAG_LATENCY_LIMIT));
          end
        end
      end
    end
  endtask

  // PAIR CHECKER
  int   expected_symbol;
  int   counted_symbol;
  int   pattern_index;
  int   pairs_checked;
  int   lost_events;
  int   lost_symbols;
  int   repeat_events;
  int   corrupt_pairs;
  int   skips;
  int   pauses;
  int   invalid_run;
  int   burst_received [MAX_BURSTS];
  bit   permission_now = 1'b1;
  bit [2:0] permission_pipe = '1;

  function automatic bit pair_is(int symbol);
    if (symbol < 0) return 1'b0;
    for (int aperture = 0; aperture < 3; aperture++) begin
      if (pair[aperture] != data_pair(aperture, symbol)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic count_symbol(int symbol);
    int burst;
    if (symbol <= counted_symbol) return;
    counted_symbol = symbol;
    burst = protected_burst(symbol);
    if (burst >= 0) burst_received[burst]++;
  endtask

  task automatic check_data_pair();
    int symbol;
    int offset;
    symbol = expected_symbol;

    // Marked skip
    if (skip) begin
      skips++;
      for (int dropped = symbol; dropped < symbol + 4; dropped++) begin
        if (protected_burst(dropped) >= 0) begin
          run_error($sformatf("recentring skip drops symbol %0d of burst %0d", dropped - burst_start[protected_burst(dropped)],
                              protected_burst(dropped)));
          break;
        end
      end
      symbol += 4;
    end

    // Compare, and on a mismatch find where the stream went
    if (!pair_is(symbol)) begin
      offset = 0;
      for (int distance = 1; distance <= RESYNC_SYMBOLS && offset == 0; distance++) begin
        if (pair_is(symbol + distance)) offset = distance;
        else if (pair_is(symbol - distance)) offset = -distance;
      end
      if (offset > 0) begin
        lost_events++;
        lost_symbols += offset;
        pair_error($sformatf("%0d symbols lost %s", offset, place_of(symbol)));
      end else if (offset < 0) begin
        repeat_events++;
        pair_error($sformatf("%0d symbols repeated %s", -offset, place_of(symbol)));
      end else begin
        corrupt_pairs++;
        if (corrupt_pairs == 1) pair_error($sformatf("pair not as sent %s (aperture 0 got %h, expected %h)",
                                                    place_of(symbol), pair[0], data_pair(0, symbol)));
      end
      symbol += offset;
    end

    pairs_checked++;
    if (pair_is(symbol)) count_symbol(symbol);
    current_symbol  = symbol;
    expected_symbol = symbol + 1;
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      if (pair_valid) begin
        if (invalid_run != 0 && in_data) begin
          if (invalid_run != 4) pair_error($sformatf("gap of %0d cycles in the pairs %s", invalid_run, place_of(current_symbol)));
          else if (protected_burst(current_symbol) >= 0) pair_error($sformatf("recentring pause %s", place_of(current_symbol)));
          pauses++;
        end
        invalid_run = 0;

        // A skip may drop the first data group, which is idle
        if (!in_data) begin
          if (pair_is(0) || (skip && pair_is(4))) begin
            in_data = 1'b1;
            expected_symbol = 0;
            check_data_pair();
          end else if (!skip) begin
            for (int aperture = 0; aperture < 3; aperture++) begin
              if (pair[aperture] != 12'(PATTERN_GROUP >> (12 * pattern_index))) begin
                pair_error($sformatf("aperture %0d: alignment pattern pair %0d after release is %h", aperture,
                                    pattern_index, pair[aperture]));
              end
            end
          end
          pattern_index = (pattern_index + 1) % 4;
        end else begin
          check_data_pair();
        end
        permission_now = in_data ? recentre_permitted(current_symbol) : 1'b1;
      end else if (released) begin
        invalid_run++;
      end
    end

    // The permission of cycle c(n)+4 belongs to symbol n
    permission_pipe  <= {permission_pipe[1:0], permission_now};
    recentre_allowed <= !never_recentre && permission_pipe[2];
  end

  // CONVERTER CLOCK CHECK
  realtime first_rise;
  realtime last_rise;
  longint  rises;

  always @(posedge adc_clk) begin
    if (monitoring) begin
      if (rises == 0) first_rise = $realtime;
      last_rise = $realtime;
      rises++;
    end
  end

  // SEQUENCES
  task automatic start_run(string name, real ppm, int seed, int length, int bursts, bit refuse);
    checking   = 1'b0;
    monitoring = 1'b0;
    adc_rst_n  = 1'b0;
    cvt_rst_n  = 1'b0;
    want_data  = 1'b0;
    run_name   = name;
    random_state[RUN_STREAM] = {32'(seed), 32'(int'(ppm * 10.0) * 65537 + length)};
    random_state[CONVERTER_STREAM] = next_random(RUN_STREAM);
    adc_next_half  = 5.0 / (1.0 + ppm * 1.0e-6);
    adc_next_phase = random_real(RUN_STREAM, 0.0, 10.0);
    adc_restart    = 1'b1;
    repeat (20) @(posedge core_clk);

    // Clear
    never_recentre = refuse;
    burst_symbols  = length;
    burst_count    = bursts;
    run_errors     = 0;
    for (int direction = 0; direction < 2; direction++) begin
      proven_reads[direction]          = 0;
      ambiguous_reads[direction]       = 0;
      first_candidate_edge[direction]  = -1;
      first_proven_edge[direction]     = -1;
      first_proven_word[direction]     = -1;
      flag_count[direction]            = 0;
      first_flag_edge[direction]       = -1;
      first_flag_after_edge[direction] = -1;
    end
    proven_writes    = 0;
    ambiguous_writes = 0;
    unread_min       = 99;
    unread_max       = -99;
    in_data          = 1'b0;
    current_symbol   = 0;
    expected_symbol  = 0;
    counted_symbol   = -1;
    pattern_index    = 0;
    pairs_checked    = 0;
    lost_events      = 0;
    lost_symbols     = 0;
    repeat_events    = 0;
    corrupt_pairs    = 0;
    skips            = 0;
    pauses           = 0;
    invalid_run      = 0;
    permission_now   = 1'b1;
    rises            = 0;

    // Burst plan in data symbols
    burst_start[0] = random_range(32, 72);
    for (int burst = 0; burst < MAX_BURSTS; burst++) begin
      burst_received[burst] = 0;
      if (burst > 0) burst_start[burst] = burst_start[burst - 1] + burst_symbols + random_range(32, 72);
    end

    // Release at a random word of the pattern
    checking   = 1'b1;
    monitoring = 1'b1;
    #1.0 cvt_rst_n = 1'b1;
    repeat (random_range(1, 3)) @(posedge adc_clk);
    #1.0 adc_rst_n = 1'b1;
  endtask

  task automatic wait_release();
    int cycles;
    cycles = 0;
    while (!released && cycles < 4000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!released) run_error("no release within 4000 cycles");
    @(posedge core_clk);
    want_data = 1'b1;
  endtask

  function automatic string verdict();
    string text;
    text = (run_errors == 0) ? "ok" : "FAILED";
    return text;
  endfunction

  function automatic real measured_ppm();
    if (rises < 2) return 0.0;
    return (10.0 / ((last_rise - first_rise) / real'(rises - 1)) - 1.0) * 1.0e6;
  endfunction

  task automatic check_converter_clock(real ppm);
    if (rises < 1000 || measured_ppm() > ppm + 0.5 || measured_ppm() < ppm - 0.5) begin
      run_error($sformatf("converter clock measured at %0.2f ppm over %0d edges", measured_ppm(), rises));
    end
  endtask

  // MARGIN RUNS
  int margin_runs;
  int margin_failed;

  task automatic run_margin(real ppm, int length, int seed);
    int last_symbol;
    int cycles;
    int whole_bursts;
    start_run($sformatf("margin ppm %s burst %0d seed %0d", ppm_text(ppm), length, seed), ppm, seed, length, burst_limit, 1'b0);
    wait_release();

    last_symbol = burst_start[burst_count - 1] + burst_symbols + 40;
    cycles = 0;
    while (!(in_data && current_symbol >= last_symbol) && cycles < 2 * last_symbol + 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!(in_data && current_symbol >= last_symbol)) run_error("the last burst did not come through");
    checking   = 1'b0;
    monitoring = 1'b0;
    repeat (2) @(posedge core_clk);

    // Verdict
    whole_bursts = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst_received[burst] == burst_symbols - 63) whole_bursts++;
      else run_error($sformatf("burst %0d: %0d of its %0d symbols from n0 on came through as sent", burst,
                               burst_received[burst], burst_symbols - 63));
    end
    if (proven_reads[OVERFLOW] != 0 || ambiguous_reads[OVERFLOW] != 0)
      run_error($sformatf("%0d reads of overwritten words, %0d more in doubt", proven_reads[OVERFLOW], ambiguous_reads[OVERFLOW]));
    if (proven_reads[UNDERFLOW] != 0 || ambiguous_reads[UNDERFLOW] != 0)
      run_error($sformatf("%0d reads of unwritten words, %0d more in doubt", proven_reads[UNDERFLOW], ambiguous_reads[UNDERFLOW]));
    if (proven_writes != 0 || ambiguous_writes != 0)
      run_error($sformatf("%0d writes into unread words, %0d more in doubt", proven_writes, ambiguous_writes));
    if (corrupt_pairs != 0) run_error($sformatf("%0d pairs not as sent", corrupt_pairs));
    check_converter_clock(ppm);
    judge_flags();

    $display("%s: %s  measured %0.2f ppm  phase %0.3f ns  pairs %0d  bursts %0d/%0d whole  unread words at a read %0d..%0d  lost %0d (%0d symbols)  repeated %0d  corrupt pairs %0d  skips %0d  pauses %0d  flags %0d/%0d",
             run_name, verdict(), measured_ppm(), adc_next_phase, pairs_checked, whole_bursts, burst_count, unread_min, unread_max,
             lost_events, lost_symbols, repeat_events, corrupt_pairs, skips, pauses, flag_count[OVERFLOW], flag_count[UNDERFLOW]);
    margin_runs++;
    if (run_errors != 0) margin_failed++;
  endtask

  // FLAG RUNS
  int flag_runs;
  int flag_failed;

  task automatic run_flags(real ppm, int seed);
    int direction;
    int cycles;
    direction = (ppm > 0.0) ? OVERFLOW : UNDERFLOW;
    start_run($sformatf("flags ppm %s seed %0d", ppm_text(ppm), seed), ppm, seed, 0, 0, 1'b1);
    wait_release();

    cycles = 0;
    while (cycles < 200000) begin
      @(posedge core_clk);
      cycles++;
      if (first_proven_edge[direction] >= 0) begin
        if (core_edge > first_proven_edge[direction] + FLAG_WAIT_CYCLES) break;
        if (first_flag_after_edge[direction] >= 0 && core_edge > first_proven_edge[direction] + FLAG_LATENCY_LIMIT + 2) break;
      end
    end
    checking   = 1'b0;
    monitoring = 1'b0;
    repeat (2) @(posedge core_clk);

    if (first_proven_edge[direction] < 0) begin
      string kind;
      kind = (direction == OVERFLOW) ? "overwritten" : "unwritten";
      run_error($sformatf("no %s word read within %0d cycles", kind, cycles));
    end
    check_converter_clock(ppm);
    judge_flags();

    $display("%s: %s  measured %0.2f ppm  phase %0.3f ns  first proven fault at core edge %0d (word %0d), %0d reads in doubt before it  unread words at a read %0d..%0d  flags %0d/%0d",
             run_name, verdict(), measured_ppm(), adc_next_phase, first_proven_edge[direction],
             first_proven_word[direction], ambiguous_reads[direction], unread_min, unread_max,
             flag_count[OVERFLOW], flag_count[UNDERFLOW]);
    flag_runs++;
    if (run_errors != 0) flag_failed++;
  endtask

  // MAIN
  initial begin
    automatic real margin_ppm [4] = '{100.0, -100.0, 50.0, 0.0};
    automatic real flag_ppm [2] = '{100.0, -100.0};
    string check;
    int    first_seed;
    int    seeds;
    int    length;
    real   only_ppm;
    bit    one_ppm;

    if (!$value$plusargs("check=%s", check)) check = "all";
    if (!$value$plusargs("seed=%d", first_seed)) first_seed = 1;
    if (!$value$plusargs("seeds=%d", seeds)) seeds = 2;
    if (!$value$plusargs("burst_symbols=%d", length)) length = LONGEST_BURST;
    if (!$value$plusargs("bursts=%d", burst_limit)) burst_limit = 2;
    one_ppm = $value$plusargs("ppm=%f", only_ppm);
    if (burst_limit < 1 || burst_limit > MAX_BURSTS) $fatal(1, "bursts must be 1 to %0d", MAX_BURSTS);

    if (check == "all" || check == "margin") begin
      foreach (margin_ppm[index]) begin
        if (!one_ppm || only_ppm == margin_ppm[index]) begin
          for (int seed = first_seed; seed < first_seed + seeds; seed++) begin
            run_margin(margin_ppm[index], length, seed);
            if (length != SHORT_BURST) run_margin(margin_ppm[index], SHORT_BURST, seed);
          end
        end
      end
    end

    if (check == "all" || check == "flags") begin
      foreach (flag_ppm[index]) begin
        if (!one_ppm || only_ppm == flag_ppm[index]) begin
          for (int seed = first_seed; seed < first_seed + seeds; seed++) run_flags(flag_ppm[index], seed);
        end
      end
    end

    $display("margin: %0d runs, %0d failed", margin_runs, margin_failed);
    $display("flags: %0d runs, %0d failed", flag_runs, flag_failed);
    if (margin_runs + flag_runs > 0 && margin_failed + flag_failed == 0) $display("BENCH PASS");
    else $error("BENCH FAIL");
    $finish;
  end

endmodule
