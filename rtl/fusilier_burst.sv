// Burst controller: preamble correlator, header, training sequencer and burst end.
module fusilier_burst
  import fusilier_pkg::*;
#(
  parameter int NODE_ID_BITS = 5         // 5 or 7
) (
  input  logic        clk,
  input  logic        rst_n,             // datapath reset
  input  logic        scan_en,

  // CAPTURE OUTPUT
  input  logic [5:0]  early0,            // early samples of the capture output
  input  logic [5:0]  early1,
  input  logic [5:0]  early2,
  input  logic        pair_valid,
  input  logic        skip,              // four symbols dropped before this pair

  // CONFIGURATION
  input  logic        rx_en,             // low until the converter side is released
  input  logic        ffe_adapt,
  input  logic        dfe_adapt,
  input  logic        rls_en,
  input  logic        dd_adapt,
  input  logic [6:0]  pre_thresh,
  input  logic [7:0]  train_words,
  input  logic [7:0]  payload_blocks,
  input  logic        bist_busy,
  input  logic        rls_busy,

  // STATUS
  output logic        recentre_allowed,
  output logic [2:0]  burst_state,
  output logic        preamble_found,    // pulse
  output logic        burst_done,        // pulse

  // PROFILE UNIT
  output logic        node_decided,      // pulse in c(n0+2N)+2
  output logic [NODE_ID_BITS-1:0] node_id,
  output logic        save_req,          // pulse

  // DATAPATH CONTROL
  output logic        ref_train,         // c(n)+8
  output logic        ref_bit,           // c(n)+8
  output logic        decision_valid,    // c(n)+8
  output logic        ffe_upd_en,        // c(m)+9
  output logic        dfe_upd_en,        // c(m)+9
  output logic        rls_capture,       // c(m)+5

  // TRAINING STORE
  output logic        train_req,
  output logic        train_we,
  output logic [7:0]  train_addr,
  output logic [31:0] train_wdata,
  input  logic [31:0] train_rdata,

  // INDIRECT ACCESS
  input  logic        mem_req,
  input  logic        mem_we,
  input  logic [7:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic [63:0] mem_rdata
);

  localparam int HEADER_SYMBOLS   = header_symbols(NODE_ID_BITS);
  localparam int END_FLUSH_CYCLES = 12;   // last payload symbol to its last update
  localparam int SAVE_CYCLES      = 2;
  localparam int LOOKAHEAD        = 16;   // symbols between a prefix match and n0
  localparam logic [4:0] LOOKAHEAD_HOLD = 5'd24;

  burst_state_t state;
  logic         burst_drop;
  logic         hunt_enabled;

  // EARLY SAMPLE SUM
  logic signed [7:0] early_sum;
  logic              valid1;
  logic              skip1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_sum <= '0;
      valid1    <= 1'b0;
      skip1     <= 1'b0;
    end else begin
      early_sum <= 8'(signed'(early0)) + 8'(signed'(early1)) + 8'(signed'(early2));
      valid1    <= pair_valid;
      skip1     <= pair_valid && skip;
    end
  end

  // CORRELATOR HISTORY
  // history[63] holds the newest q, history[0] the oldest, matching preamble
  // bit 63 and bit 0. A recentring skip shifts in four wildcards (known = 0)
  // ahead of the new q, so that a preamble cut by the skip keeps its
  // alignment. A wildcard counts as a match.
  logic [63:0] history;
  logic [63:0] known;
  logic [63:0] pattern;            // preamble bits 63 to 0
  logic        valid2;
  logic        symbol_clk;

  // The registers that move once per symbol share one gate. Every gate of
  // this unit also runs in reset, so that the reset values are written on a
  // clock edge even when the reset never falls (two-state start).
  fusilier_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (valid1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  // The two 64-bit words take gates of their own on the same enable, so
  // that no gate drives a deeper clock tree than the other gated groups.
  logic history_clk;
  logic known_clk;

  fusilier_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (valid1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  fusilier_clock_gate u_known_gate (
    .clk         (clk),
    .enable      (valid1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (known_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (skip1) begin
      history <= {!early_sum[7], 4'b0000, history[63:5]};
    end else begin
      history <= {!early_sum[7], history[63:1]};
    end
  end

  always_ff @(posedge known_clk or negedge rst_n) begin
    if (!rst_n) begin
      known <= '1;
    end else if (skip1) begin
      known <= {1'b1, 4'b0000, known[63:5]};
    end else begin
      known <= {1'b1, known[63:1]};
    end
  end

  // MATCH COUNT
  logic [63:0] agree;
  logic [4:0]  group_count [4];
  logic        valid3;
  logic        detect;

  assign agree = ~(history ^ pattern) | ~known;

  // COUNT ARITHMETIC
  // The correlator's counts, sums and compares are written out as full
  // adders, because synthesis keeps that form. Written with '+' and '>=' they
  // are rebuilt into adder trees that the sign-off RTL proof cannot match.
  function automatic logic [7:0] add_carry(input logic [6:0] a, input logic [6:0] b,
                                           input logic carry_in, input int width);
    logic [7:0] total;
    logic       carry;
    total = '0;
    carry = carry_in;
    for (int k = 0; k < width; k++) begin
      total[k] = a[k] ^ b[k] ^ carry;
      carry    = (a[k] & b[k]) | (a[k] & carry) | (b[k] & carry);
    end
    total[width] = carry;
    return total;
  endfunction

  function automatic logic [2:0] count_seven(input logic [6:0] bits);
    logic [1:0] low;
    logic [1:0] high;
    low  = 2'(add_carry(7'(bits[0]), 7'(bits[1]), bits[2], 1));
    high = 2'(add_carry(7'(bits[3]), 7'(bits[4]), bits[5], 1));
    return 3'(add_carry(7'(low), 7'(high), bits[6], 2));
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [3:0] fifteen;
    fifteen = 4'(add_carry(7'(count_seven(bits[6:0])), 7'(count_seven(bits[13:7])), bits[14], 3));
    return 5'(add_carry(7'(fifteen), 7'd0, bits[15], 4));
  endfunction

  function automatic logic at_least(input logic [6:0] a, input logic [6:0] b);
    logic [7:0] difference;
    difference = add_carry(a, ~b, 1'b1, 7);
    return difference[7];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        group_count[g] <= '0;
      end
      valid3 <= 1'b0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        group_count[g] <= count_ones(agree[16*g +: 16]);
      end
      valid3 <= valid2;
    end
  end

  logic [6:0] match_sum;

  assign match_sum = 7'(add_carry(7'(add_carry(7'(group_count[0]), 7'(group_count[1]), 1'b0, 5)),
                                   7'(add_carry(7'(group_count[2]), 7'(group_count[3]), 1'b0, 5)), 1'b0, 6));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect <= 1'b0;
    end else begin
      detect <= valid3 && at_least(match_sum, pre_thresh);
    end
  end

  // RECENTRING LOOKAHEAD
  // A skip drops symbols 7 to 10 after the newest one counted, so recentring
  // waits from 16 symbols before any n0 that will reach PRE.THRESH. The
  // newest 48 symbols are matched against bits 0 to 47 for that.
  logic [47:0] ahead_agree;
  logic [4:0]  ahead_count [3];
  logic [6:0]  ahead_sum;
  logic [4:0]  ahead_hold;

  assign ahead_agree = ~(history[63:LOOKAHEAD] ^ pattern[63-LOOKAHEAD:0]) | ~known[63:LOOKAHEAD];
  assign ahead_sum   = 7'(add_carry(7'(add_carry(7'(add_carry(7'(ahead_count[0]), 7'(ahead_count[1]), 1'b0, 5)),
                                              7'(ahead_count[2]), 1'b0, 6)), 7'(LOOKAHEAD), 1'b0, 7));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 3; g++) begin
        ahead_count[g] <= '0;
      end
      ahead_hold <= '0;
    end else begin
      for (int g = 0; g < 3; g++) begin
        ahead_count[g] <= count_ones(ahead_agree[16*g +: 16]);
      end
      if (valid3 && at_least(ahead_sum, pre_thresh)) begin
        ahead_hold <= LOOKAHEAD_HOLD;
      end else if (valid3 && (ahead_hold != 5'd0)) begin
        ahead_hold <= ahead_hold - 5'd1;
      end
    end
  end

  assign recentre_allowed = (state == BURST_HUNT) && (ahead_hold == 5'd0);

  // HEADER BITS
  // Each header bit is the sign of two summed early sums, so a running pair
  // sign is kept for every symbol and the node ID is picked from its history.
  logic signed [7:0] early_sum_prev;
  logic signed [8:0] pair_sum;
  logic              pair_one;
  logic [2*NODE_ID_BITS-3:0] pair_sign_history;
  logic              last_header;        // stage 1 holds symbol n0+2N

  assign pair_sum = 9'(early_sum) + 9'(early_sum_prev);
  assign pair_one = (pair_sum >= 9'sd0);

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_sum_prev    <= '0;
      pair_sign_history <= '0;
    end else begin
      early_sum_prev    <= early_sum;
      pair_sign_history <= {pair_sign_history[2*NODE_ID_BITS-4:0], pair_one};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_id      <= '0;
      node_decided <= 1'b0;
    end else begin
      node_decided <= last_header && valid1 && !burst_drop;
      // The ID is sent LSB first, so bit k is the pair that ended 2(N-1-k)
      // symbols before the last one.
      if (last_header && valid1) begin
        node_id[NODE_ID_BITS-1] <= pair_one;
        for (int k = 0; k < NODE_ID_BITS - 1; k++) begin
          node_id[k] <= pair_sign_history[2 * (NODE_ID_BITS - 1 - k) - 1];
        end
      end
    end
  end

  // PATTERN LOAD
  // The preamble is copied from training store words 0 and 1 when rx_en rises
  // and when BIST ends, because BIST overwrites the store.
  logic rx_en_prev;
  logic bist_busy_prev;
  logic pattern_start;
  logic pattern_valid;
  logic [1:0] pattern_issue;     // words still to request
  logic [1:0] pattern_pending;   // words still to arrive

  logic pattern_written;
  logic [6:0] history_fill;      // symbols shifted in since the pattern changed

  assign pattern_start = rx_en && !bist_busy && (!rx_en_prev || bist_busy_prev);
  assign hunt_enabled  = rx_en && !bist_busy && pattern_valid && (pattern_pending == 2'd0) &&
                         (history_fill == 7'd64);

  // TRAINING STORE READS
  // Reads of the controller go first, an indirect access takes a free cycle.
  // Each read is tagged so that its data is steered two cycles later.
  typedef enum logic [1:0] {
    READ_PATTERN_LOW  = 2'd0,
    READ_PATTERN_HIGH = 2'd1,
    READ_TRAINING     = 2'd2,
    READ_MEMORY       = 2'd3
  } read_kind_t;

  logic       fetch_req;         // next training word wanted
  logic [7:0] fetch_addr;
  logic       own_req;
  logic [7:0] own_addr;
  read_kind_t own_kind;
  logic       mem_issue;
  logic       mem_inflight;
  logic       read_valid [2];
  read_kind_t read_kind [2];

  always_comb begin
    own_req  = 1'b0;
    own_addr = fetch_addr;
    own_kind = READ_TRAINING;
    if (!bist_busy) begin
      if (pattern_issue == 2'd2) begin
        own_req  = 1'b1;
        own_addr = 8'd0;
        own_kind = READ_PATTERN_LOW;
      end else if (pattern_issue == 2'd1) begin
        own_req  = 1'b1;
        own_addr = 8'd1;
        own_kind = READ_PATTERN_HIGH;
      end else if (fetch_req) begin
        own_req  = 1'b1;
      end
    end
  end

  assign mem_issue   = mem_req && !mem_inflight && !own_req && !bist_busy;
  assign train_req   = own_req || mem_issue;
  assign train_we    = !own_req && mem_we;
  assign train_addr  = own_req ? own_addr : mem_addr;
  assign train_wdata = mem_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_kind[0]  <= READ_TRAINING;
      read_kind[1]  <= READ_TRAINING;
      mem_inflight  <= 1'b0;
    end else begin
      read_valid[0] <= train_req;
      read_valid[1] <= read_valid[0];
      read_kind[0]  <= own_req ? own_kind : READ_MEMORY;
      read_kind[1]  <= read_kind[0];
      if (mem_issue) begin
        mem_inflight <= 1'b1;
      end else if (mem_ack) begin
        mem_inflight <= 1'b0;
      end
    end
  end

  assign mem_ack   = read_valid[1] && (read_kind[1] == READ_MEMORY);
  assign mem_rdata = {32'd0, train_rdata};

  // PATTERN REGISTER
  // An indirect write of word 0 or 1 goes into the pattern register as well,
  // so that a store loaded again after BIST takes effect without RX_EN
  // being cleared. The correlator then waits for 64 new symbols, because
  // the match count of the symbols in view was formed with the old pattern.
  assign pattern_written = mem_issue && mem_we && (mem_addr[7:1] == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_en_prev      <= 1'b0;
      bist_busy_prev  <= 1'b0;
      pattern_valid   <= 1'b0;
      pattern_issue   <= '0;
      pattern_pending <= '0;
      history_fill    <= '0;
    end else begin
      rx_en_prev     <= rx_en;
      bist_busy_prev <= bist_busy;
      if (pattern_start || pattern_written) begin
        history_fill <= '0;
      end else if (valid1 && (history_fill != 7'd64)) begin
        history_fill <= history_fill + 7'd1;
      end
      if (bist_busy) begin
        pattern_valid   <= 1'b0;
        pattern_issue   <= '0;
        pattern_pending <= '0;
      end else if (pattern_start) begin
        pattern_valid   <= 1'b0;
        pattern_issue   <= 2'd2;
        pattern_pending <= 2'd2;
      end else begin
        if (pattern_issue != 2'd0) begin
          pattern_issue <= pattern_issue - 2'd1;
        end
        if (read_valid[1] && (read_kind[1] == READ_PATTERN_LOW)) begin
          pattern_pending <= pattern_pending - 2'd1;
        end
        if (read_valid[1] && (read_kind[1] == READ_PATTERN_HIGH)) begin
          pattern_pending <= pattern_pending - 2'd1;
          pattern_valid   <= 1'b1;
        end
      end
    end
  end

  // Each half of the pattern has its own gate. An indirect write wins over
  // a store read in the same cycle.
  logic [31:0] pattern_low;
  logic [31:0] pattern_high;
  logic        pattern_update;
  logic        low_written;
  logic        high_written;
  logic        pattern_low_clk;
  logic        pattern_high_clk;

  assign pattern_update = !bist_busy && !pattern_start;
  assign low_written    = pattern_written && !mem_addr[0];
  assign high_written   = pattern_written && mem_addr[0];

  fusilier_clock_gate u_pattern_low_gate (
    .clk         (clk),
    .enable      ((pattern_update && ((read_valid[1] && (read_kind[1] == READ_PATTERN_LOW)) || low_written)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pattern_low_clk)
  );

  fusilier_clock_gate u_pattern_high_gate (
    .clk         (clk),
    .enable      ((pattern_update && ((read_valid[1] && (read_kind[1] == READ_PATTERN_HIGH)) || high_written)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pattern_high_clk)
  );

  always_ff @(posedge pattern_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_low <= '0;
    end else begin
      pattern_low <= low_written ? mem_wdata : train_rdata;
    end
  end

  always_ff @(posedge pattern_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_high <= '0;
    end else begin
      pattern_high <= high_written ? mem_wdata : train_rdata;
    end
  end

  assign pattern = {pattern_high, pattern_low};

  // SEQUENCER
  // The state follows the symbol in the capture output register. Detection
  // of n0 comes four cycles after c(n0), when n0+4 is already there.
  logic [4:0]  position;         // n - n0 in the header and guard, up to 30
  logic [4:0]  train_bit;
  logic [7:0]  train_word_index;
  logic [5:0]  payload_symbol;
  logic [7:0]  payload_block;
  logic [31:0] train_word;
  logic [31:0] next_word;
  logic [4:0]  end_count;
  logic        end_saving;
  logic        start;
  logic        train_last;       // this word ends the training
  logic        payload_last;     // this block ends the payload

  assign start      = (state == BURST_HUNT) && hunt_enabled && detect;
  assign burst_drop = bist_busy || !rx_en;
  assign fetch_addr = 8'd2 + train_word_index + 8'(state == BURST_TRAINING);

  // A phase ends once its count has reached its length register, so that a
  // length written below the count during the phase still ends it. The sum
  // cannot wrap, because a count stops one below the register.
  assign train_last   = (train_word_index + 8'd1) >= train_words;
  assign payload_last = (payload_block + 8'd1) >= payload_blocks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= BURST_HUNT;
      fetch_req      <= 1'b0;
      save_req       <= 1'b0;
      burst_done     <= 1'b0;
      preamble_found <= 1'b0;
      last_header    <= 1'b0;
    end else begin
      save_req       <= 1'b0;
      burst_done     <= 1'b0;
      preamble_found <= start;
      last_header    <= 1'b0;
      if (own_req && (own_kind == READ_TRAINING)) begin
        fetch_req <= 1'b0;
      end

      if (burst_drop) begin
        state     <= BURST_HUNT;
        fetch_req <= 1'b0;
      end else begin
        case (state)
          BURST_HUNT: begin
            if (start) begin
              state     <= BURST_HEADER;
              fetch_req <= 1'b1;
            end
          end

          BURST_HEADER: begin
            if (pair_valid && (position == 5'(HEADER_SYMBOLS))) begin
              state       <= BURST_GUARD;
              last_header <= 1'b1;
            end
          end

          BURST_GUARD: begin
            if (pair_valid && (position == 5'(HEADER_SYMBOLS + GUARD_SYMBOLS))) begin
              state     <= BURST_TRAINING;
              fetch_req <= 1'b1;
            end
          end

          BURST_TRAINING: begin
            if (pair_valid && (train_bit == 5'd31)) begin
              if (train_last) begin
                state <= BURST_PAYLOAD;
              end else begin
                fetch_req <= 1'b1;
              end
            end
          end

          BURST_PAYLOAD: begin
            if (pair_valid && (payload_symbol == 6'd63) && payload_last) begin
              state <= BURST_END;
            end
          end

          BURST_END: begin
            // Wait for the last LMS update and the RLS iteration in flight,
            // then save and leave once the two profile writes are done.
            if (!end_saving) begin
              if ((end_count == 5'(END_FLUSH_CYCLES)) && !rls_busy) begin
                save_req <= 1'b1;
              end
            end else if (end_count == 5'(SAVE_CYCLES - 1)) begin
              state      <= BURST_HUNT;
              burst_done <= 1'b1;
            end
          end

          default: state <= BURST_HUNT;
        endcase
      end
    end
  end

  // SEQUENCER COUNTERS
  // The counters move only on a start, on a pair inside a burst and in the
  // end state, so they share one gate.
  logic sequence_clk;

  fusilier_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      ((!burst_drop && (start || (pair_valid && (state != BURST_HUNT)) || (state == BURST_END))) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      position         <= '0;
      train_bit        <= '0;
      train_word_index <= '0;
      payload_symbol   <= '0;
      payload_block    <= '0;
      end_count        <= '0;
      end_saving       <= 1'b0;
    end else begin
      case (state)
        BURST_HUNT: begin
          position         <= 5'd5;
          train_word_index <= '0;
        end

        BURST_HEADER: begin
          position <= position + 5'd1;
        end

        BURST_GUARD: begin
          position <= position + 5'd1;
          if (position == 5'(HEADER_SYMBOLS + GUARD_SYMBOLS)) begin
            train_bit <= '0;
          end
        end

        BURST_TRAINING: begin
          train_bit <= train_bit + 5'd1;
          if (train_bit == 5'd31) begin
            train_word_index <= train_word_index + 8'd1;
            if (train_last) begin
              payload_symbol <= '0;
              payload_block  <= '0;
            end
          end
        end

        BURST_PAYLOAD: begin
          payload_symbol <= payload_symbol + 6'd1;
          if (payload_symbol == 6'd63) begin
            payload_block <= payload_block + 8'd1;
            if (payload_last) begin
              end_count  <= '0;
              end_saving <= 1'b0;
            end
          end
        end

        BURST_END: begin
          if (!end_saving) begin
            if (end_count != 5'(END_FLUSH_CYCLES)) begin
              end_count <= end_count + 5'd1;
            end else if (!rls_busy) begin
              end_saving <= 1'b1;
              end_count  <= '0;
            end
          end else begin
            end_count <= end_count + 5'd1;
          end
        end

        default: ;
      endcase
    end
  end

  assign burst_state = state;

  // TRAINING WORDS
  // The word for the next 32 symbols is fetched at the start of the current
  // one and moved in after its last bit.
  logic next_word_clk;
  logic train_word_clk;

  fusilier_clock_gate u_next_word_gate (
    .clk         (clk),
    .enable      ((read_valid[1] && (read_kind[1] == READ_TRAINING)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_word_clk)
  );

  fusilier_clock_gate u_train_word_gate (
    .clk         (clk),
    .enable      ((pair_valid && (state == BURST_GUARD) && (position == 5'(HEADER_SYMBOLS + GUARD_SYMBOLS)))
                  || (pair_valid && (state == BURST_TRAINING) && (train_bit == 5'd31)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (train_word_clk)
  );

  always_ff @(posedge next_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else begin
      next_word <= train_rdata;
    end
  end

  always_ff @(posedge train_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      train_word <= '0;
    end else begin
      train_word <= next_word;
    end
  end

  // SYMBOL TAGS
  // Tags are formed for the symbol in the capture output register and
  // delayed to the pipeline stage that uses them.
  logic training_symbol;
  logic payload_symbol_tag;
  logic capture_symbol;
  logic adapt_symbol;
  logic reference_symbol;

  assign training_symbol    = pair_valid && (state == BURST_TRAINING) && !burst_drop;
  assign payload_symbol_tag = pair_valid && (state == BURST_PAYLOAD) && !burst_drop;
  assign adapt_symbol       = training_symbol || (payload_symbol_tag && dd_adapt);
  assign capture_symbol     = rls_en && adapt_symbol &&
                              ((state == BURST_TRAINING) ? (train_bit[3:0] == 4'd0) : (payload_symbol[3:0] == 4'd0));
  assign reference_symbol   = train_word[train_bit];

  logic [7:0] train_delay;
  logic [7:0] ref_delay;
  logic [7:0] payload_delay;
  logic [8:0] adapt_delay;
  logic [4:0] capture_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_delay   <= '0;
      ref_delay     <= '0;
      payload_delay <= '0;
      adapt_delay   <= '0;
      capture_delay <= '0;
    end else if (burst_drop) begin
      train_delay   <= '0;
      ref_delay     <= '0;
      payload_delay <= '0;
      adapt_delay   <= '0;
      capture_delay <= '0;
    end else begin
      train_delay   <= {train_delay[6:0], training_symbol};
      ref_delay     <= {ref_delay[6:0], training_symbol && reference_symbol};
      payload_delay <= {payload_delay[6:0], payload_symbol_tag};
      adapt_delay   <= {adapt_delay[7:0], adapt_symbol};
      capture_delay <= {capture_delay[3:0], capture_symbol};
    end
  end

  assign ref_train      = train_delay[7];
  assign ref_bit        = ref_delay[7];
  assign decision_valid = payload_delay[7];
  assign ffe_upd_en     = adapt_delay[8] && ffe_adapt;
  assign dfe_upd_en     = adapt_delay[8] && dfe_adapt;
  assign rls_capture    = capture_delay[4];

endmodule
