// Decision pairs launched on the divided clock, with the forwarded decision clock.
module fusilier_decision_out (
  input  logic       core_clk,
  input  logic       core_rst_n,     // datapath reset
  input  logic       dec_div_clk,
  input  logic       dec_rst_n,      // chip reset
  input  logic       decision,
  input  logic       decision_valid,
  output logic [1:0] dec_data,
  output logic       dec_valid,
  output logic       dec_clk
);

  // PAIR ASSEMBLY, CORE DOMAIN
  logic       first_held;
  logic       first_decision;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      first_held     <= 1'b0;
      first_decision <= 1'b0;
    end else if (decision_valid && !first_held) begin
      first_held     <= 1'b1;
      first_decision <= decision;
    end else begin
      first_held     <= 1'b0;
    end
  end

  // DIVIDER PHASE
  // The launch side flips a toggle on every dec_div_clk edge. Seen back in
  // the core domain it marks the cycles that end on a dec_div_clk edge, and
  // the pair register never changes on such an edge, so the launch registers
  // take it the same way in RTL simulation and in silicon. The toggle keeps
  // running through a datapath reset, so the phase seen here may be wrong
  // for one cycle after the release, long before the first decision.
  logic launch_toggle;
  logic toggle_sample;
  logic toggle_prev;
  logic dec_edge_next;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_sample <= 1'b0;
      toggle_prev   <= 1'b0;
    end else begin
      toggle_sample <= launch_toggle;
      toggle_prev   <= toggle_sample;
    end
  end

  assign dec_edge_next = toggle_sample != toggle_prev;

  // PAIR HANDOVER
  logic [1:0] pending_data;
  logic       pending_valid;
  logic [1:0] pair_data;
  logic       pair_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_data  <= 2'b00;
      pending_valid <= 1'b0;
    end else if (decision_valid && first_held) begin
      pending_data  <= {decision, first_decision};
      pending_valid <= 1'b1;
    end else if (!dec_edge_next) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_data  <= 2'b00;
      pair_valid <= 1'b0;
    end else if (!dec_edge_next) begin
      pair_data  <= pending_valid ? pending_data : 2'b00;
      pair_valid <= pending_valid;
    end
  end

  // LAUNCH REGISTERS
  // A datapath reset clears the pair register at any core edge, a launch
  // edge included. That change comes through the reset tree and so reaches
  // the launch registers later than a pair launched on the same edge would,
  // which hold timing covers, and they take the old pair as in simulation.
  logic [1:0] dec_data_reg;
  logic       dec_valid_reg;

  always_ff @(posedge dec_div_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      dec_data_reg  <= 2'b00;
      dec_valid_reg <= 1'b0;
      launch_toggle <= 1'b0;
    end else begin
      dec_data_reg  <= pair_data;
      dec_valid_reg <= pair_valid;
      launch_toggle <= !launch_toggle;
    end
  end

  assign dec_data  = dec_data_reg;
  assign dec_valid = dec_valid_reg;

  // FORWARDED CLOCK
  // Sampled on the falling core_clk edge, so dec_clk rises 1.5 core cycles
  // after the dec_div_clk edge that launches the data.
  logic dec_clk_reg;

  always_ff @(negedge core_clk) begin
    dec_clk_reg <= !dec_div_clk;
  end

  assign dec_clk = dec_clk_reg;

endmodule
