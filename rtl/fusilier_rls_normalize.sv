// Shared-exponent normalization of the P entries of the RLS engine, three lanes.
module fusilier_rls_normalize (
  input  logic signed [25:0] diagonal [3],  // 00, 11, 22
  input  logic signed [25:0] lane_in [3],
  input  logic        [5:0]  exponent_in,
  output logic signed [23:0] lane_out [3],
  output logic        [5:0]  exponent_out
);

  localparam int TARGET = 21;             // leading bit of the largest diagonal

  // LARGEST DIAGONAL
  logic [24:0] magnitude;
  logic [4:0]  leading;

  always_comb begin
    magnitude = '0;
    for (int i = 0; i < 3; i++) begin
      magnitude = magnitude | 25'(diagonal[i][25] ? ~diagonal[i] : diagonal[i]);
    end
    leading = '0;
    for (int b = 0; b < 25; b++) begin
      if (magnitude[b]) begin
        leading = 5'(b);
      end
    end
  end

  // SHIFT WITHIN THE EXPONENT RANGE
  logic signed [7:0] shift;

  always_comb begin
    shift = (magnitude == '0) ? 8'sd21 : 8'(TARGET) - 8'(signed'({3'b000, leading}));
    if (shift > 8'sd63 - 8'(signed'({2'b00, exponent_in}))) begin
      shift = 8'sd63 - 8'(signed'({2'b00, exponent_in}));
    end
    if (shift < -8'(signed'({2'b00, exponent_in}))) begin
      shift = -8'(signed'({2'b00, exponent_in}));
    end
    exponent_out = 6'(8'(signed'({2'b00, exponent_in})) + shift);
  end

  // SHIFT AND SATURATE

  // Shift every entry left by shift + 3 and drop three bits, so that the
  // right shifts of up to three places need no second shifter. An entry
  // saturates when its leading bit would pass bit 25 of the shifted value.
  logic        [4:0]  amount;
  logic signed [49:0] wide [3];
  logic        [24:0] entry_magnitude [3];
  logic        [5:0]  entry_leading [3];

  assign amount = 5'(shift + 8'sd3);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      wide[i] = 50'(lane_in[i]) <<< amount;
      entry_magnitude[i] = 25'(lane_in[i][25] ? ~lane_in[i] : lane_in[i]);
      entry_leading[i] = '0;
      for (int b = 0; b < 25; b++) begin
        if (entry_magnitude[i][b]) begin
          entry_leading[i] = 6'(b);
        end
      end
      if (entry_magnitude[i] != '0 && entry_leading[i] + 6'(amount) > 6'd25) begin
        lane_out[i] = lane_in[i][25] ? -24'sh800000 : 24'sh7fffff;
      end else begin
        lane_out[i] = wide[i][26:3];
      end
    end
  end

endmodule
