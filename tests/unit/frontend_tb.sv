`timescale 1ns/1ps

module frontend_tb;

  localparam logic [47:0] PATTERN_GROUP = {16'h5A3C, 16'h0FF0, 16'hA5C3};

  // CLOCKS
  logic core_clk = 1'b0;
  logic adc_clk  = 1'b0;
  real  adc_half = 5.0;
  real  adc_gap  = 0.0;

  always #3.75 core_clk = !core_clk;

  // Each converter edge is placed at its absolute time, so that the 1 ps
  // rounding of each delay does not add up: a half period rounded once and
  // repeated ran the +100 ppm runs at 0 ppm and the -100 ppm runs at -200.
  real  adc_edge = 0.0;
  initial begin
    forever begin
      adc_edge = adc_edge + adc_half;
      #(adc_edge - $realtime) adc_clk = 1'b1;
      adc_edge = adc_edge + adc_half;
      #(adc_edge - $realtime) adc_clk = 1'b0;
      if (adc_gap > 0.0) begin
        adc_edge = adc_edge + adc_gap;
        adc_gap = 0.0;
      end
    end
  end

  // The converter frequency that a run had, from its rising edges since
  // the run's reset, against the offset that it asked for
  real  requested_ppm = 0.0;
  int   adc_edges = 0;
  real  adc_first_edge = 0.0;
  real  adc_last_edge = 0.0;
  always @(posedge adc_clk) begin
    if (adc_edges == 0) adc_first_edge = $realtime;
    adc_last_edge = $realtime;
    adc_edges++;
  end

  // DUT
  logic        adc_rst_n = 1'b0;
  logic        cvt_rst_n = 1'b0;
  logic [47:0] adc_data = '0;
  logic        recentre_allowed = 1'b0;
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

  // CONVERTER MODEL
  int  conv_word = 0;
  bit  conv_data_mode = 1'b0;
  bit  want_data = 1'b0;
  int  switch_group = 0;

  function automatic logic [47:0] data_group(int aperture, int group);
    logic [63:0] mix;
    mix = {32'(group), 32'(aperture + 1)} * 64'h9E3779B97F4A7C15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58476D1CE4E5B9;
    mix = mix ^ (mix >> 32);
    return mix[47:0];
  endfunction

  function automatic logic [47:0] sent_group(int aperture, int group);
    return (conv_data_mode) ? data_group(aperture, group) : PATTERN_GROUP;
  endfunction

  always @(posedge adc_clk) begin
    #2.0;
    if (conv_word % 3 == 0) begin
      if (want_data && !conv_data_mode) begin
        switch_group = conv_word / 3;
      end
      conv_data_mode = want_data;
    end
    for (int aperture = 0; aperture < 3; aperture++) begin
      adc_data[16*aperture +: 16] = sent_group(aperture, conv_word / 3) >> (16 * (conv_word % 3));
    end
    conv_word++;
  end

  // OCCUPANCY MONITOR
  // The bench compares the true pointers, so overflow and underflow are
  // checked independently of the flags of the design.
  int occupancy_write_max;
  int occupancy_read_min;
  int fill_max;
  int fill_min;
  int true_overflows;
  int true_underflows;

  function automatic int pointer_difference(logic [4:0] write_count, logic [4:0] read_count);
    logic signed [4:0] difference;
    difference = write_count - read_count;
    return int'(difference);
  endfunction

  always @(posedge adc_clk) begin
    if (adc_rst_n && cvt_rst_n && dut.u_control.running) begin
      int occupancy;
      occupancy = pointer_difference(dut.u_control.write_count, dut.u_control.read_count);
      if (occupancy > occupancy_write_max) occupancy_write_max = occupancy;
      if (occupancy >= 8) true_overflows++;
    end
  end

  always @(posedge core_clk) begin
    if (adc_rst_n && cvt_rst_n && dut.u_control.read_en) begin
      int occupancy;
      occupancy = pointer_difference(dut.u_control.write_count, dut.u_control.read_count);
      if (occupancy < occupancy_read_min) occupancy_read_min = occupancy;
      if (occupancy <= 0) true_underflows++;
    end
    if (cvt_rst_n && dut.u_control.running) begin
      if (int'(dut.u_control.fill) > fill_max) fill_max = int'(dut.u_control.fill);
      if (int'(dut.u_control.fill) < fill_min) fill_min = int'(dut.u_control.fill);
    end
  end

  // CHECKER
  int          errors = 0;
  bit          checking = 1'b0;
  bit          in_data = 1'b0;
  int          next_group;
  int          pair_index;
  logic [47:0] received [3];
  int          groups_checked;
  int          data_groups_checked;
  int          skip_credit;
  int          skips;
  int          skip_marks;
  bit          skip_marked;       // skip came with the first pair of this group
  int          pauses;
  int          slips;
  int          flag_overflows;
  int          flag_underflows;
  int          invalid_run;
  bit          bad_expectation;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic bit group_is(int group);
    bit same;
    same = 1'b1;
    for (int aperture = 0; aperture < 3; aperture++) begin
      logic [47:0] expected;
      expected = data_group(aperture, group);
      if (bad_expectation && data_groups_checked == 10 && aperture == 1) expected[7] = !expected[7];
      if (received[aperture] != expected) same = 1'b0;
    end
    return same;
  endfunction

  task automatic check_group();
    groups_checked++;
    if (!in_data) begin
      if (received[0] == PATTERN_GROUP && received[1] == PATTERN_GROUP && received[2] == PATTERN_GROUP) begin
        return;
      end
      if (group_is(switch_group)) begin
        in_data = 1'b1;
        next_group = switch_group + 1;
        data_groups_checked++;
      end else begin
        fail($sformatf("first data group is not group %0d (aperture 0 got %h)", switch_group, received[0]));
      end
      return;
    end
    if (group_is(next_group)) begin
      if (skip_marked) fail($sformatf("skip mark on group %0d, which follows its predecessor", next_group));
      next_group++;
    end else if (skip_credit > 0 && group_is(next_group + 1)) begin
      next_group += 2;
      skips++;
      skip_credit = 0;
      if (!skip_marked) fail($sformatf("group %0d follows a skip but its first pair has no skip mark", next_group - 1));
    end else begin
      fail($sformatf("group %0d: aperture 0 got %h, expected %h", next_group, received[0], data_group(0, next_group)));
      next_group++;
    end
    data_groups_checked++;
    if (skip_credit > 0) skip_credit--;
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      if (pair_valid && !released) fail("pair delivered before release");
      if (released && slip) fail("slip after release");
      if (slip) slips++;
      if (eb_overflow) flag_overflows++;
      if (eb_underflow) flag_underflows++;
      if (recentre && released) skip_credit = 3;
      if (skip && !pair_valid) fail("skip mark without a pair");
      if (skip && pair_valid) begin
        skip_marks++;
        if (pair_index != 0) fail($sformatf("skip mark on pair %0d of a group", pair_index));
        skip_marked = 1'b1;
      end
      if (released && !pair_valid) begin
        invalid_run++;
      end else begin
        if (invalid_run == 4) pauses++;
        else if (invalid_run != 0 && in_data) fail($sformatf("gap of %0d cycles in the pairs", invalid_run));
        invalid_run = 0;
      end
      if (pair_valid) begin
        for (int aperture = 0; aperture < 3; aperture++) begin
          received[aperture][12*pair_index +: 12] = pair[aperture];
        end
        pair_index++;
        if (pair_index == 4) begin
          pair_index = 0;
          check_group();
          skip_marked = 1'b0;
        end
      end
    end
  end

  // SKIP DECISION TIMING
  // In timed mode 1 recentring is allowed in every cycle but the last of a
  // group, in mode 2 only in that cycle. A skip must follow the value in the
  // last cycle alone, and its mark must come three cycles after it, since the
  // burst controller's lookahead counts on that delay.
  int timed_mode = 0;
  int core_cycle = 0;
  int last_recentre_cycle = -1;
  int timed_skips;
  int timed_recentres;
  int fill_high_groups;

  always @(posedge core_clk) begin
    #0.5;
    if (timed_mode == 1) recentre_allowed = (dut.u_control.group_phase != 2'd3);
    if (timed_mode == 2) recentre_allowed = (dut.u_control.group_phase == 2'd3);
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (timed_mode != 0 && released) begin
      if (dut.u_control.group_phase == 2'd3 && dut.u_control.fill_high) fill_high_groups++;
      if (recentre) begin
        timed_recentres++;
        last_recentre_cycle = core_cycle;
        if (timed_mode == 1) fail("recentring taken while it was refused in the last cycle of the group");
      end
      if (skip && pair_valid) begin
        timed_skips++;
        if (core_cycle - last_recentre_cycle != 2)
          fail($sformatf("skip mark %0d cycles after the recentring decision, expected 3", core_cycle - last_recentre_cycle + 1));
      end
    end
  end

  // SEQUENCES
  task automatic clear_checker();
    in_data = 1'b0;
    pair_index = 0;
    skip_credit = 0;
    skip_marked = 1'b0;
    invalid_run = 0;
    occupancy_write_max = -99;
    occupancy_read_min = 99;
    fill_max = -99;
    fill_min = 99;
  endtask

  task automatic wait_release(int limit_cycles);
    int cycles;
    cycles = 0;
    while (!released && cycles < limit_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!released) fail("no release");
    if (lock != 3'b111) fail("released without all lock bits");
    @(posedge core_clk);
    want_data = 1'b1;
  endtask

  task automatic run_groups(int count);
    int target;
    target = data_groups_checked + count;
    while (data_groups_checked < target && errors == 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic report(string name);
    $display("%s: groups %6d  data %6d  fill %0d..%0d  occupancy %0d..%0d  slips %0d skips %0d (marked %0d) pauses %0d  flags %0d/%0d",
             name, groups_checked, data_groups_checked, fill_min, fill_max, occupancy_read_min, occupancy_write_max,
             slips, skips, skip_marks, pauses, flag_overflows, flag_underflows);
    if (true_overflows != 0) fail($sformatf("%0d writes into unread words", true_overflows));
    if (true_underflows != 0) fail($sformatf("%0d reads of unwritten words", true_underflows));
    if (flag_overflows != 0 || flag_underflows != 0) fail("buffer error flag raised");
    check_ppm();
  endtask

  task automatic check_ppm();
    real measured;
    if (adc_edges < 1000) begin
      fail($sformatf("%0d converter edges in the run, too few to measure its offset", adc_edges));
      return;
    end
    measured = (10.0 * real'(adc_edges - 1) / (adc_last_edge - adc_first_edge) - 1.0) * 1.0e6;
    $display("  converter offset %0.2f ppm over %0d edges, %0.2f ppm asked", measured, adc_edges, requested_ppm);
    if (measured - requested_ppm > 1.0 || requested_ppm - measured > 1.0)
      fail($sformatf("converter offset %0.2f ppm, not the %0.2f ppm asked", measured, requested_ppm));
  endtask

  // ppm is the offset of the converter clock frequency from 100 MHz
  task automatic reset_all(real ppm);
    checking = 1'b0;
    adc_rst_n = 1'b0;
    cvt_rst_n = 1'b0;
    want_data = 1'b0;
    adc_half = 5.0 / (1.0 + ppm * 1.0e-6);
    requested_ppm = ppm;
    repeat (10) @(posedge core_clk);
    adc_gap = real'($urandom_range(0, 9999)) / 1000.0;
    repeat (10) @(posedge core_clk);
    clear_checker();
    clear_counts();
    checking = 1'b1;
    adc_edges = 0;
    #1.0 cvt_rst_n = 1'b1;
    @(posedge adc_clk);
    #1.0 adc_rst_n = 1'b1;
  endtask

  task automatic clear_counts();
    groups_checked = 0;
    data_groups_checked = 0;
    slips = 0;
    skips = 0;
    skip_marks = 0;
    pauses = 0;
    flag_overflows = 0;
    flag_underflows = 0;
    true_overflows = 0;
    true_underflows = 0;
  endtask

  task automatic converter_reset(int phase);
    int cycles;
    adc_rst_n = 1'b0;
    cvt_rst_n = 1'b0;
    want_data = 1'b0;
    repeat (8) @(posedge core_clk);
    clear_checker();
    clear_counts();
    if (lock != 3'b000 || released || pair_valid) fail("lock or pairs kept through the converter-side reset");
    #1.0 cvt_rst_n = 1'b1;
    cycles = 0;
    do begin
      @(posedge adc_clk);
      cycles++;
    end while (!(conv_word % 3 == phase && !conv_data_mode) || cycles < 4);
    #1.0 adc_rst_n = 1'b1;
  endtask

  // MAIN
  initial begin
    automatic real ppm_list [4] = '{-100.0, 100.0, -100.0, 100.0};
    bad_expectation = $test$plusargs("bad_expectation");

    // Converter and core clocks at the ppm extremes, burst-length runs
    foreach (ppm_list[run]) begin
      reset_all(ppm_list[run]);
      wait_release(4000);
      run_groups(4100);
      report($sformatf("ppm %0.0f, random phase", ppm_list[run]));
    end

    // Converter-side reset released at each word phase, then a burst-length run
    foreach (ppm_list[run]) begin
      if (run < 2) begin
        reset_all(ppm_list[run]);
        wait_release(4000);
        run_groups(200);
        for (int phase = 0; phase < 3; phase++) begin
          converter_reset(phase);
          wait_release(4000);
          run_groups(4100);
          report($sformatf("ppm %0.0f, converter reset at phase %0d", ppm_list[run], phase));
        end
      end
    end

    // Recentring between bursts, with exaggerated drift to reach both limits
    reset_all(3000.0);
    wait_release(4000);
    recentre_allowed = 1'b1;
    run_groups(3000);
    report("recentring, ppm +3000");
    if (skips == 0) fail("no recentring skip seen");
    if (skip_marks < skips) fail("fewer skip marks than skips");
    reset_all(-3000.0);
    wait_release(4000);
    recentre_allowed = 1'b1;
    run_groups(3000);
    report("recentring, ppm -3000");
    if (pauses == 0) fail("no recentring pause seen");
    if (skip_marks != 0) fail("skip mark at a recentring pause");
    recentre_allowed = 1'b0;

    // Skip decision timing, with the fill level held above the skip limit
    reset_all(3000.0);
    wait_release(4000);
    timed_recentres = 0;
    timed_skips = 0;
    fill_high_groups = 0;
    timed_mode = 1;
    while (fill_high_groups < 40 && errors == 0 && groups_checked < 1000) @(posedge core_clk);
    report("skip timing, allowed outside the decision cycle only");
    if (fill_high_groups < 40) fail("fill level never stayed above the skip limit");
    if (timed_recentres != 0) fail("recentring without permission in the decision cycle");
    timed_mode = 2;
    run_groups(600);
    timed_mode = 0;
    recentre_allowed = 1'b0;
    report("skip timing, allowed in the decision cycle only");
    if (timed_skips == 0) fail("no skip with permission in the decision cycle");

    if (errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
