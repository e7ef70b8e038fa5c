// Eight-tap decision-feedback equalizer and slicer with sign-sign LMS taps.
module fusilier_dfe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [13:0] z,
  input  logic        ref_train,
  input  logic        ref_bit,
  input  logic [11:0] amp,
  input  logic        upd_en,
  input  logic [2:0]  step_exp,
  input  logic        load,
  input  logic [79:0] load_taps,
  input  logic        reg_we,
  input  logic [2:0]  reg_index,
  input  logic [9:0]  reg_wdata,
  output logic [79:0] taps,
  output logic        decision,
  output logic [15:0] error,
  output logic        error_neg
);

  // DECISION HISTORY

  logic [8:0] past;                     // past[j] is d[n-j-1] while decision shows d[n]

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past <= '0;
    end else begin
      past <= {past[7:0], decision};
    end
  end

  // PRE-SUM OF TAPS 2 TO 8

  logic signed [9:0] tap [1:8];
  logic [6:0] older;                    // d[n-2] to d[n-8] while z[n] is being summed
  logic signed [12:0] feedback;
  logic signed [12:0] presum;

  assign older = {past[5:0], decision};

  always_comb begin
    feedback = '0;
    for (int k = 2; k <= 8; k++) begin
      if (older[k-2]) begin
        feedback = feedback + 13'(tap[k]);
      end else begin
        feedback = feedback - 13'(tap[k]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      presum <= '0;
    end else begin
      presum <= feedback;
    end
  end

  // SPECULATIVE SLICER

  logic signed [15:0] base;
  logic signed [15:0] u_if_low;
  logic signed [15:0] u_if_high;
  logic signed [15:0] u;
  logic decision_if_low;
  logic decision_if_high;

  assign base = 16'(signed'(z)) - 16'(presum);
  assign u_if_low = base + 16'(tap[1]);
  assign u_if_high = base - 16'(tap[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_if_low <= 1'b0;
      decision_if_high <= 1'b0;
      u <= '0;
    end else begin
      decision_if_low <= ~u_if_low[15];
      decision_if_high <= ~u_if_high[15];
      u <= decision ? u_if_high : u_if_low;
    end
  end

  // Both candidates are registered and d[n-1] selects after the registers.
  // A select ahead of them would let synthesis share the two adders and put
  // the carry chain into the decision loop.
  assign decision = past[0] ? decision_if_high : decision_if_low;

  // ERROR

  logic reference;
  logic signed [15:0] target;
  logic signed [15:0] difference;

  assign reference = ref_train ? ref_bit : decision;
  assign target = reference ? signed'({4'b0, amp}) : -signed'({4'b0, amp});
  assign difference = u - target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= difference;
    end
  end

  assign error_neg = error[15];

  // LMS STEP

  logic signed [10:0] step;
  logic signed [10:0] stepped [1:8];
  logic signed [9:0] adapted [1:8];

  assign step = 11'sd1 <<< step_exp;

  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      // past[k] is d[m-k] in the cycle that holds e[m]
      if (error_neg ^ past[k]) begin
        stepped[k] = tap[k] + step;
      end else begin
        stepped[k] = tap[k] - step;
      end
      if (stepped[k] > 511) begin
        adapted[k] = 10'sh1ff;
      end else if (stepped[k] < -512) begin
        adapted[k] = 10'sh200;
      end else begin
        adapted[k] = stepped[k][9:0];
      end
    end
  end

  // TAP REGISTERS

  logic tap_clk;

  // The gate also runs in reset, so that the reset values are written on a
  // clock edge even when the reset never falls (two-state start).
  fusilier_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (load | upd_en | reg_we | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 8; k++) begin
        tap[k] <= '0;
      end
    end else begin
      for (int k = 1; k <= 8; k++) begin
        if (load) begin
          tap[k] <= load_taps[10*k-10 +: 10];
        end else if (upd_en) begin
          tap[k] <= adapted[k];
        end else if (reg_we && reg_index == 3'(k - 1)) begin
          tap[k] <= reg_wdata;
        end
      end
    end
  end

  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      taps[10*k-10 +: 10] = tap[k];
    end
  end

endmodule
