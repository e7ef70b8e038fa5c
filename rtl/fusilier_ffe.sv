// T/2-spaced feedforward equalizer of one aperture with sign-sign LMS taps.
module fusilier_ffe #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [11:0]        pair,
  output logic [11:0]        y,
  input  logic               upd_en,
  input  logic               upd_err_neg,
  input  logic               upd_w_neg,
  input  logic               upd_w_zero,
  input  logic [2:0]         step_exp,
  input  logic               load,
  input  logic [TAPS*16-1:0] load_coeffs,
  input  logic               reg_we,
  input  logic [3:0]         reg_tap,
  input  logic [15:0]        reg_wdata,
  output logic [TAPS*16-1:0] coeffs
);

  localparam int LINE = TAPS + 2;                         // products read two samples behind the head
  localparam int SIGN_DEPTH = TAPS + 16;                  // signs of s[2m+1-k] at the update of symbol m
  localparam int PRODUCT_BITS = 22;
  localparam int SUM_BITS = PRODUCT_BITS + ((TAPS > 8) ? 4 : 3);
  localparam int GROUPS = (TAPS + 3) / 4;
  localparam int CENTRE = TAPS / 2 - 1;

  // DELAY LINE

  logic signed [5:0] line [LINE];
  logic [SIGN_DEPTH-1:LINE] sign_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < LINE; j++) begin
        line[j] <= '0;
      end
      sign_tail <= '0;
    end else begin
      line[0] <= pair[11:6];
      line[1] <= pair[5:0];
      for (int j = 2; j < LINE; j++) begin
        line[j] <= line[j-2];
      end
      sign_tail[LINE] <= line[LINE-2][5];
      sign_tail[LINE+1] <= line[LINE-1][5];
      for (int j = LINE + 2; j < SIGN_DEPTH; j++) begin
        sign_tail[j] <= sign_tail[j-2];
      end
    end
  end

  // PRODUCTS

  logic signed [15:0] coeff [TAPS];
  logic signed [PRODUCT_BITS-1:0] product [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        product[k] <= '0;
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        product[k] <= coeff[k] * line[k+2];
      end
    end
  end

  // ADDER TREE

  logic signed [SUM_BITS-1:0] group_sum [GROUPS];
  logic signed [SUM_BITS-1:0] partial [GROUPS];
  logic signed [SUM_BITS-1:0] total;
  logic signed [SUM_BITS-11:0] scaled;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int k = 4 * g; k < 4 * g + 4 && k < TAPS; k++) begin
        group_sum[g] = group_sum[g] + SUM_BITS'(product[k]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        partial[g] <= group_sum[g];
      end
    end
  end

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + partial[g];
    end
  end

  // OUTPUT SATURATION

  assign scaled = total[SUM_BITS-1:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else if (scaled > 2047) begin
      y <= 12'h7ff;
    end else if (scaled < -2048) begin
      y <= 12'h800;
    end else begin
      y <= scaled[11:0];
    end
  end

  // LMS STEP

  logic [15:0] step;
  logic adapt;
  logic tap_enable;
  logic signed [16:0] stepped [TAPS];
  logic signed [15:0] adapted [TAPS];

  assign step = 16'd1 << step_exp;
  assign adapt = upd_en & ~upd_w_zero;
  // The gate also runs in reset, so that the reset values reach the taps on a
  // clock edge even when the reset never falls (two-state start).
  assign tap_enable = load | adapt | reg_we | !rst_n;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      // a negative sign product sgn(e) * sgn(s) * sgn(w) moves the tap up
      if (upd_err_neg ^ upd_w_neg ^ sign_tail[16+k]) begin
        stepped[k] = coeff[k] + signed'({1'b0, step});
      end else begin
        stepped[k] = coeff[k] - signed'({1'b0, step});
      end
      if (stepped[k] > 32767) begin
        adapted[k] = 16'sh7fff;
      end else if (stepped[k] < -32768) begin
        adapted[k] = 16'sh8000;
      end else begin
        adapted[k] = stepped[k][15:0];
      end
    end
  end

  // TAP REGISTERS

  logic tap_clk;

  fusilier_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_enable),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        coeff[k] <= (k == CENTRE) ? 16'sh4000 : 16'sh0000;
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        if (load) begin
          coeff[k] <= load_coeffs[16*k +: 16];
        end else if (adapt) begin
          coeff[k] <= adapted[k];
        end else if (reg_we && reg_tap == 4'(k)) begin
          coeff[k] <= reg_wdata;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      coeffs[16*k +: 16] = coeff[k];
    end
  end

endmodule
