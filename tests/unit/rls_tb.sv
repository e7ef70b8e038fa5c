// Unit testbench of the RLS engine against the model's vectors.
module rls_tb;

  localparam int MAX_RECORDS = 1024;
  localparam int MAX_CYCLES  = MAX_RECORDS * 24 + 64;
  localparam int WRITE_DELAY = 15;        // capture in c(m)+5, weights at the end of c(m)+20
  localparam int ERROR_DELAY = 4;

  localparam logic [3:0] OP_END       = 4'd0;
  localparam logic [3:0] OP_ITERATION = 4'd1;
  localparam logic [3:0] OP_RESTART   = 4'd2;
  localparam logic [3:0] OP_DISABLED  = 4'd3;
  localparam logic [3:0] OP_DROPPED   = 4'd4;
  localparam logic [3:0] OP_LAMBDA    = 4'd5;
  localparam logic [3:0] OP_PINIT     = 4'd6;
  localparam logic [3:0] OP_EN_DROP   = 4'd7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable;
  logic [11:0] y0, y1, y2;
  logic        capture;
  logic [15:0] error;
  logic        restart;
  logic [2:0]  lambda_exp;
  logic [23:0] pinit;
  logic [47:0] weights;
  logic        w_we;
  logic [47:0] w_new;
  logic        busy;

  fusilier_rls u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .enable     (enable),
    .y0         (y0),
    .y1         (y1),
    .y2         (y2),
    .capture    (capture),
    .error      (error),
    .restart    (restart),
    .lambda_exp (lambda_exp),
    .pinit      (pinit),
    .weights    (weights),
    .w_we       (w_we),
    .w_new      (w_new),
    .busy       (busy)
  );

  always #5 clk = ~clk;

  // VECTORS

  logic [143:0] vectors [MAX_RECORDS];
  string        vector_file;
  bit           weight_limit;            // a weight at the limit of Q2.13 is a miss

  // SCHEDULE BY CYCLE

  logic        drive_capture [MAX_CYCLES];
  logic        drive_enable  [MAX_CYCLES];
  logic        drive_restart [MAX_CYCLES];
  logic [35:0] drive_y       [MAX_CYCLES];
  logic [15:0] drive_error   [MAX_CYCLES];
  logic [2:0]  drive_lambda  [MAX_CYCLES];
  logic [23:0] drive_pinit   [MAX_CYCLES];
  logic        expect_write  [MAX_CYCLES];
  logic [47:0] expect_w      [MAX_CYCLES];
  int          last_cycle;
  int          expected_writes;

  initial begin
    int start;
    logic [143:0] word;
    logic [3:0]   op;

    for (int c = 0; c < MAX_CYCLES; c++) begin
      drive_capture[c] = 1'b0;
      drive_enable[c]  = 1'b1;
      drive_restart[c] = 1'b0;
      drive_y[c]       = '0;
      drive_error[c]   = '0;
      drive_lambda[c]  = 3'd4;
      drive_pinit[c]   = 24'h004000;
      expect_write[c]  = 1'b0;
      expect_w[c]      = '0;
    end
    for (int r = 0; r < MAX_RECORDS; r++) begin
      vectors[r] = '0;
    end

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/rls_converge.hex";
    end
    $readmemh(vector_file, vectors);
    weight_limit = $test$plusargs("weight_limit");

    start = 8;
    expected_writes = 0;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      word = vectors[r];
      op   = word[143:140];
      if (op == OP_END) begin
        break;
      end
      if (op == OP_RESTART) begin
        drive_restart[start] = 1'b1;
        drive_pinit[start]   = word[135:112];
      end else if (op == OP_PINIT) begin
        for (int c = start; c < MAX_CYCLES; c++) begin
          drive_pinit[c] = word[135:112];
        end
      end else begin
        drive_capture[start] = 1'b1;
        drive_enable[start]  = (op != OP_DISABLED);
        drive_y[start]       = word[111:76];
        for (int c = start; c <= start + ERROR_DELAY; c++) begin
          drive_lambda[c] = word[138:136];
        end
        drive_error[start + ERROR_DELAY] = word[75:60];

        // RLS.LAMBDA written before and after its sample in cycle 0
        if (op == OP_LAMBDA) begin
          for (int c = start; c < start + int'(word[51:48]); c++) begin
            drive_lambda[c] = word[114:112];
          end
          for (int c = start + ERROR_DELAY + 1; c < start + int'(word[59:52]); c++) begin
            drive_lambda[c] = word[118:116];
          end
        end

        if (op == OP_EN_DROP) begin
          for (int c = start + 1; c < start + int'(word[59:52]); c++) begin
            drive_enable[c] = 1'b0;
          end
        end

        if (op inside {OP_ITERATION, OP_LAMBDA, OP_EN_DROP}) begin
          expect_write[start + WRITE_DELAY] = 1'b1;
          expect_w[start + WRITE_DELAY]     = word[47:0];
          expected_writes++;
        end
        if (op == OP_DROPPED) begin
          drive_restart[start + int'(word[51:48])] = 1'b1;
          drive_pinit[start + int'(word[51:48])]   = word[135:112];
        end
      end
      start += int'(word[59:52]);
      if (start + 32 >= MAX_CYCLES) begin
        $fatal(1, "vector file too long");
      end
    end
    last_cycle = start + 24;
  end

  // DRIVER

  int cycle = 0;

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    capture    <= drive_capture[cycle + 1];
    enable     <= drive_enable[cycle + 1];
    restart    <= drive_restart[cycle + 1];
    {y0, y1, y2} <= drive_y[cycle + 1];
    error      <= drive_error[cycle + 1];
    lambda_exp <= drive_lambda[cycle + 1];
    pinit      <= drive_pinit[cycle + 1];
  end

  initial begin
    capture    = 1'b0;
    enable     = 1'b1;
    restart    = 1'b0;
    {y0, y1, y2} = '0;
    error      = '0;
    lambda_exp = 3'd4;
    pinit      = 24'h004000;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
  end

  // COMBINER WEIGHTS

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weights <= {3{16'h0aab}};
    end else if (w_we) begin
      weights <= w_new;
    end
  end

  // ASSERTIONS
  // They follow the engine's ports and the registers p_entry, exponent_p, xn
  // and x_shift alone, so they hold for any schedule that keeps the cycles of
  // the specification.

  localparam int P_FIRST_CYCLE = 16;      // schedule cycle 12, c(m)+21
  localparam int P_LAST_CYCLE  = 17;      // schedule cycle 13, c(m)+22

  bit          write_due    [MAX_CYCLES + 32];
  bit          p_allowed    [MAX_CYCLES + 32];
  bit          scramble_due [MAX_CYCLES + 32];
  bit          capture_taken [MAX_CYCLES + 32];
  bit          scramble;
  int          assertion_failures = 0;
  logic [23:0] p_previous [6];
  logic [5:0]  exponent_previous;

  initial begin
    scramble = !$test$plusargs("no_scramble");
  end

  always @(negedge clk) begin
    if (rst_n && cycle > 6 && cycle < MAX_CYCLES) begin
      capture_taken[cycle] = capture && enable && !restart;

      // dropped work
      if (restart) begin
        for (int c = cycle + 1; c <= cycle + P_LAST_CYCLE; c++) begin
          write_due[c]    = 1'b0;
          p_allowed[c]    = 1'b0;
          scramble_due[c] = 1'b0;
        end
        p_allowed[cycle + 1] = 1'b1;
      end

      // taken capture
      if (capture && enable && !restart) begin
        write_due[cycle + WRITE_DELAY]      = 1'b1;
        p_allowed[cycle + P_FIRST_CYCLE]    = 1'b1;
        p_allowed[cycle + P_LAST_CYCLE]     = 1'b1;
        scramble_due[cycle + P_FIRST_CYCLE] = 1'b1;
        scramble_due[cycle + P_LAST_CYCLE]  = 1'b1;
      end

      // weights written at the end of c(m)+20 and at no other time
      if (w_we !== write_due[cycle]) begin
        $error("ASSERT weight_write_cycle: cycle %0d w_we %b, expected %b", cycle, w_we, write_due[cycle]);
        assertion_failures++;
      end

      // P and E change only in cycles 12 and 13 and in the cycle after a restart
      for (int i = 0; i < 6; i++) begin
        if (u_dut.p_entry[i] !== p_previous[i] && !p_allowed[cycle - 1]) begin
          $error("ASSERT p_write_cycle: cycle %0d P entry %0d changed outside cycles 12 and 13", cycle - 1, i);
          assertion_failures++;
        end
      end
      if (u_dut.exponent_p !== exponent_previous && !p_allowed[cycle - 1]) begin
        $error("ASSERT p_write_cycle: cycle %0d exponent changed outside cycles 12 and 13", cycle - 1);
        assertion_failures++;
      end

      // xn and x_shift are overwritten with noise in cycles 12 and 13, so an
      // engine that reads them after cycle 11 misses the model. A capture
      // taken in cycle 12 loads them at its end and ends the noise.
      if (scramble && scramble_due[cycle]) begin
        if (!capture_taken[cycle - 1]) begin
          force u_dut.xn[0] = 12'($urandom);
          force u_dut.xn[1] = 12'($urandom);
          force u_dut.xn[2] = 12'($urandom);
          force u_dut.x_shift = 4'($urandom);
          release u_dut.xn[0];
          release u_dut.xn[1];
          release u_dut.xn[2];
          release u_dut.x_shift;
        end
      end
    end

    for (int i = 0; i < 6; i++) begin
      p_previous[i] = u_dut.p_entry[i];
    end
    exponent_previous = u_dut.exponent_p;
  end

  // CHECKS

  int writes = 0;
  int misses = 0;
  int limit_writes = 0;

  always @(negedge clk) begin
    if (rst_n && cycle < MAX_CYCLES) begin
      if (w_we !== expect_write[cycle]) begin
        $display("cycle %0d: w_we %b, expected %b", cycle, w_we, expect_write[cycle]);
        misses++;
      end else if (w_we) begin
        writes++;
        if (w_new !== expect_w[cycle]) begin
          $display("cycle %0d: w_new %h, expected %h", cycle, w_new, expect_w[cycle]);
          misses++;
        end
        if (weight_limit) begin
          for (int i = 0; i < 3; i++) begin
            if (w_new[16 * i +: 16] inside {16'h7fff, 16'h8000}) begin
              $display("cycle %0d: weight %0d at the limit, %h", cycle, i, w_new[16 * i +: 16]);
              limit_writes++;
            end
          end
        end
        if (!busy) begin
          $display("cycle %0d: busy low during the weight write", cycle);
          misses++;
        end
      end
    end
    if (cycle == last_cycle) begin
      if (busy) begin
        $display("busy still high at the end");
        misses++;
      end
      $display("%s: %0d weight writes of %0d checked, %0d misses, %0d weights at the limit%s",
               vector_file, writes, expected_writes, misses, limit_writes,
               weight_limit ? "" : " (not checked)");
      if (assertion_failures != 0) begin
        $display("%0d assertion failures", assertion_failures);
      end
      if (misses == 0 && limit_writes == 0 && assertion_failures == 0 && writes == expected_writes && writes > 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL");
        $fatal(1, "RLS unit bench failed");
      end
    end
  end

endmodule
