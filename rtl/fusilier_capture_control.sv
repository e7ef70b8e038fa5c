// Shared pointers, word alignment and fill recentring of the three elastic buffers.
module fusilier_capture_control (
  input  logic       adc_clk,
  input  logic       adc_rst_n,
  output logic [2:0] write_addr,
  input  logic       core_clk,
  input  logic       cvt_rst_n,
  input  logic       recentre_allowed,
  input  logic [2:0] group_match,
  output logic       read_en,
  output logic [2:0] read_addr,
  output logic [1:0] read_phase,
  output logic       pair_valid,
  output logic [2:0] lock,
  output logic       released,
  output logic       eb_overflow,
  output logic       eb_underflow,
  output logic       slip,
  output logic       recentre,
  output logic       skip
);

  localparam logic signed [4:0] START_FILL = 5'sd4;
  localparam logic signed [4:0] HIGH_FILL  = 5'sd4;
  localparam logic signed [4:0] LOW_FILL   = 5'sd2;
  localparam logic signed [4:0] HALF_FILL  = 5'sd4;   // splits overflow from underflow
  localparam logic signed [4:0] AHEAD_FILL = 5'sd12;  // and up: reads ahead of the writes
  localparam logic [2:0]        LOCK_GROUPS = 3'd4;

  // WRITE POINTER
  logic [4:0] write_count;
  logic [4:0] write_count_next;
  logic [4:0] write_gray;

  assign write_count_next = write_count + 5'd1;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else begin
      write_count <= write_count_next;
      write_gray  <= write_count_next ^ (write_count_next >> 1);
    end
  end

  assign write_addr = write_count[2:0];

  // POINTER CROSSING
  logic [4:0] write_gray_seen;
  logic [4:0] write_seen;

  fusilier_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (cvt_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_seen[bit_index] = ^(write_gray_seen >> bit_index);
    end
  end

  // FILL LEVEL
  logic [4:0]        read_count;
  logic signed [4:0] fill;

  assign fill = write_seen - read_count;

  // GROUP SEQUENCER
  logic       running;
  logic [1:0] group_phase;
  logic       pause;
  logic       group_active;

  assign group_active = running && !pause;
  assign read_en      = group_active && (group_phase != 2'd3);
  assign read_addr    = read_count[2:0];
  assign read_phase   = group_phase;

  // ALIGNMENT AND RECENTRING STATE
  logic [2:0] match_count [3];
  logic [2:0] lock_reg;
  logic [2:0] lock_next;
  logic       eval_valid;
  logic       first_group;      // starts with the capture register's reset value
  logic       slip_pending;
  logic       release_pending;
  logic       released_reg;
  logic       fill_high;        // in the last cycle of a group
  logic       fill_low;
  logic       recentre_enable;
  logic       recentre_hold;    // fill sampled before the last move took effect
  logic       skip_group;       // group read after a recentring skip

  always_comb begin
    for (int aperture = 0; aperture < 3; aperture++) begin
      lock_next[aperture] = lock_reg[aperture] || (group_match[aperture] && (match_count[aperture] == LOCK_GROUPS - 3'd1));
    end
  end

  // Recentring is also allowed before release, where no pair is delivered,
  // so that the slips of the alignment search cannot drain the buffers.
  assign recentre_enable = (!released_reg || recentre_allowed) && !recentre_hold;

  // The fill is judged in the last cycle of a group, after its three reads,
  // which puts the thresholds a quarter word from the lags at the start, so
  // that a band of three words holds the start after two slips. A fill from
  // AHEAD_FILL on is a read side up to 20 words ahead of the writes (a
  // stopped converter clock), which pauses bring back. Skips would settle 32
  // words away, which is no whole number of groups.
  assign fill_high = (fill > HIGH_FILL) && (fill < AHEAD_FILL);
  assign fill_low  = (fill < LOW_FILL) || (fill >= AHEAD_FILL);

  always_ff @(posedge core_clk or negedge cvt_rst_n) begin
    if (!cvt_rst_n) begin
      running         <= 1'b0;
      group_phase     <= 2'd0;
      pause           <= 1'b0;
      read_count      <= '0;
      for (int aperture = 0; aperture < 3; aperture++) begin
        match_count[aperture] <= '0;
      end
      lock_reg        <= '0;
      eval_valid      <= 1'b0;
      first_group     <= 1'b1;
      slip_pending    <= 1'b0;
      release_pending <= 1'b0;
      released_reg    <= 1'b0;
      recentre_hold   <= 1'b0;
      slip            <= 1'b0;
      recentre        <= 1'b0;
      skip_group      <= 1'b0;
    end else begin
      slip       <= 1'b0;
      recentre   <= 1'b0;
      skip_group <= 1'b0;

      if (!running) begin
        running <= fill >= START_FILL;
      end else begin
        group_phase <= group_phase + 2'd1;
      end

      if (read_en) begin
        read_count <= read_count + 5'd1;
      end

      // Judge the group read before. A mismatch is known only after the next
      // group has started, so the slip lands at the end of that group.
      if (running && group_phase == 2'd0) begin
        if (eval_valid) begin
          for (int aperture = 0; aperture < 3; aperture++) begin
            if (!group_match[aperture]) begin
              match_count[aperture] <= '0;
            end else if (match_count[aperture] != LOCK_GROUPS) begin
              match_count[aperture] <= match_count[aperture] + 3'd1;
            end
          end
          lock_reg <= lock_next;
          if (&lock_next) begin
            release_pending <= 1'b1;
          end else if (!released_reg && !(&group_match)) begin
            slip_pending <= 1'b1;
          end
        end
      end

      // Pointer moves at the end of the group
      if (running && group_phase == 2'd3) begin
        pause         <= 1'b0;
        recentre_hold <= 1'b0;
        first_group   <= 1'b0;
        if (slip_pending) begin
          read_count   <= read_count + 5'd1;
          slip_pending <= 1'b0;
          slip         <= 1'b1;
          eval_valid   <= 1'b0;     // this group still had the old alignment
        end else begin
          eval_valid <= group_active && !first_group;
          if (recentre_enable && fill_high) begin
            read_count    <= read_count + 5'd3;
            recentre      <= 1'b1;
            recentre_hold <= 1'b1;
            skip_group    <= 1'b1;
          end else if (recentre_enable && fill_low) begin
            pause         <= 1'b1;
            recentre      <= 1'b1;
            recentre_hold <= 1'b1;
          end
        end
        if (release_pending) begin
          released_reg <= 1'b1;
        end
      end
    end
  end

  assign lock     = lock_reg;
  assign released = released_reg;

  // PAIR VALID AND SKIP MARK
  // The capture output register holds a pair two cycles after its read slot.
  // The skip mark goes with the first pair of the group read after the skip.
  logic valid_stage1;
  logic valid_stage2;
  logic skip_stage1;
  logic skip_stage2;

  always_ff @(posedge core_clk or negedge cvt_rst_n) begin
    if (!cvt_rst_n) begin
      valid_stage1 <= 1'b0;
      valid_stage2 <= 1'b0;
      skip_stage1  <= 1'b0;
      skip_stage2  <= 1'b0;
    end else begin
      valid_stage1 <= released_reg && group_active;
      valid_stage2 <= valid_stage1;
      skip_stage1  <= released_reg && group_active && skip_group;
      skip_stage2  <= skip_stage1;
    end
  end

  assign pair_valid = valid_stage2;
  assign skip       = skip_stage2;

  // LAP BITS
  // Each buffer word keeps bit 3 of the write count that wrote it, inverted,
  // so that the reset value marks a word not yet written in lap 0 as one from
  // the lap before. The three apertures share the bits.
  logic [7:0] word_even_lap;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      word_even_lap <= '0;
    end else begin
      word_even_lap[write_addr] <= !write_count[3];
    end
  end

  // BUFFER ERRORS
  // A word whose lap differs from the read pointer's was overwritten (next
  // lap) or not yet written (lap before). The lap bit can change at the read
  // edge in either case, so the compare is registered once more. In the cycle
  // after the read the fill is at least 7 after an overwrite and at most -1
  // after a read ahead of the writes, or aliased to AHEAD_FILL and up.
  logic lap_error;

  always_ff @(posedge core_clk or negedge cvt_rst_n) begin
    if (!cvt_rst_n) begin
      lap_error    <= 1'b0;
      eb_overflow  <= 1'b0;
      eb_underflow <= 1'b0;
    end else begin
      lap_error    <= read_en && (word_even_lap[read_addr] == read_count[3]);
      eb_overflow  <= lap_error && (fill >= HALF_FILL) && (fill < AHEAD_FILL);
      eb_underflow <= lap_error && !((fill >= HALF_FILL) && (fill < AHEAD_FILL));
    end
  end

endmodule
