// Reciprocal seed table of the RLS engine.
module fusilier_rls_seed (
  input  logic [5:0]  index,   // mantissa bits 14:9 of the denominator
  output logic [15:0] seed     // 1 / mantissa, Q0.15
);

  // Each entry is 1 / (1 + (index + 0.5) / 64), rounded to Q0.15.
  function automatic logic [15:0] seed_value(input int position);
    int divisor;
    divisor = 129 + 2 * position;
    return 16'((32'd4194304 + divisor / 2) / divisor);
  endfunction

  logic [15:0] table_value [64];

  for (genvar i = 0; i < 64; i++) begin : g_entry
    assign table_value[i] = seed_value(i);
  end

  assign seed = table_value[index];

endmodule
