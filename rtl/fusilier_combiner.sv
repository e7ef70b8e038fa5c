// Weighted sum of the three aperture outputs.
module fusilier_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] y0,
  input  logic [11:0] y1,
  input  logic [11:0] y2,
  output logic [13:0] z,
  input  logic        rls_we,
  input  logic [47:0] rls_w,
  input  logic        load,
  input  logic [47:0] load_w,
  input  logic        reg_we,
  input  logic [1:0]  reg_index,
  input  logic [15:0] reg_wdata,
  output logic [47:0] weights,
  output logic [2:0]  w_neg_d,
  output logic [2:0]  w_zero_d
);

  localparam logic [15:0] ONE_THIRD = 16'h0aab;

  // WEIGHT REGISTERS

  logic signed [15:0] weight [3];
  logic weight_clk;

  // The gate also runs in reset, so that the reset values are written on a
  // clock edge even when the reset never falls (two-state start).
  fusilier_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (load | rls_we | reg_we | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        weight[i] <= ONE_THIRD;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (load) begin
          weight[i] <= load_w[16*i +: 16];
        end else if (rls_we) begin
          weight[i] <= rls_w[16*i +: 16];
        end else if (reg_we && reg_index == 2'(i)) begin
          weight[i] <= reg_wdata;
        end
      end
    end
  end

  assign weights = {weight[2], weight[1], weight[0]};

  // PRODUCTS

  logic signed [11:0] equalized [3];
  logic signed [27:0] product [3];

  assign equalized[0] = y0;
  assign equalized[1] = y1;
  assign equalized[2] = y2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        product[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        product[i] <= weight[i] * equalized[i];
      end
    end
  end

  // SUM AND SATURATION

  logic signed [29:0] total;
  logic signed [16:0] scaled;

  assign total = 30'(product[0]) + 30'(product[1]) + 30'(product[2]);
  assign scaled = total[29:13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z <= '0;
    end else if (scaled > 8191) begin
      z <= 14'h1fff;
    end else if (scaled < -8192) begin
      z <= 14'h2000;
    end else begin
      z <= scaled[13:0];
    end
  end

  // WEIGHT SIGNS FOR THE FFE UPDATE

  logic [2:0] neg_pipe [4];
  logic [2:0] zero_pipe [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        neg_pipe[s] <= '0;
        zero_pipe[s] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        neg_pipe[0][i] <= weight[i][15];
        zero_pipe[0][i] <= (weight[i] == 0);
      end
      for (int s = 1; s < 4; s++) begin
        neg_pipe[s] <= neg_pipe[s-1];
        zero_pipe[s] <= zero_pipe[s-1];
      end
    end
  end

  assign w_neg_d = neg_pipe[3];
  assign w_zero_d = zero_pipe[3];

endmodule
