// Profile unit: restore and save of per-node taps and weights in the four profile banks.
module fusilier_profile
  import fusilier_pkg::*;
#(
  parameter int NODE_ID_BITS = 5                     // 5 or 7
) (
  input  logic                     clk,
  input  logic                     rst_n,            // datapath reset
  input  logic                     scan_en,
  input  logic                     bist_busy,
  input  logic                     restore_en,
  input  logic                     save_en,

  // BURST CONTROLLER
  input  logic                     node_decided,     // pulse in c(n0+2N)+2
  input  logic [NODE_ID_BITS-1:0]  node_id,
  input  logic                     save_req,         // pulse

  // CURRENT TAPS AND WEIGHTS
  input  logic [FFE_TAPS*16-1:0]   ffe_coeffs0,
  input  logic [FFE_TAPS*16-1:0]   ffe_coeffs1,
  input  logic [FFE_TAPS*16-1:0]   ffe_coeffs2,
  input  logic [79:0]              dfe_taps,
  input  logic [47:0]              weights,

  // LOAD, IN FORCE FROM THE NEXT CYCLE
  output logic                     load,
  output logic [FFE_TAPS*16-1:0]   load_coeffs0,
  output logic [FFE_TAPS*16-1:0]   load_coeffs1,
  output logic [FFE_TAPS*16-1:0]   load_coeffs2,
  output logic [79:0]              load_taps,
  output logic [47:0]              load_weights,
  output logic                     rls_restart,

  // PROFILE VALID AND NODE STATUS
  output logic [2**NODE_ID_BITS-1:0] pvalid,
  input  logic                     pvalid_we_lo,
  input  logic [2**NODE_ID_BITS/16-2:0] pvalid_we_hi,  // nodes 16 to 31, then 32 to 127
  input  logic [15:0]              pvalid_wdata,
  output logic [NODE_ID_BITS-1:0]  last_node,
  output logic                     last_node_valid,

  // BANKS: 0 TO 2 FFE_BANK0 TO 2, 3 DFE_BANK
  output logic [3:0]               bank_req,
  output logic                     bank_we,
  output logic [NODE_ID_BITS:0]    bank_addr,
  output logic [255:0]             bank_wdata,       // bank j in bits 64j+63:64j
  input  logic [255:0]             bank_rdata,

  // INDIRECT ACCESS
  input  logic                     mem_req,
  input  logic                     mem_we,
  input  logic [1:0]               mem_bank,
  input  logic [7:0]               mem_addr,
  input  logic [63:0]              mem_wdata,
  output logic                     mem_ack,
  output logic [63:0]              mem_rdata
);

  localparam int STORE_BITS   = FFE_STORE_BITS;
  localparam int PVALID_WORDS = 2 ** NODE_ID_BITS / 16;

  // FFE PROFILE PACKING
  function automatic logic [127:0] pack_ffe(input logic [FFE_TAPS*16-1:0] coeffs);
    logic [127:0] packed_bits;
    packed_bits = '0;
    for (int k = 0; k < FFE_TAPS; k++) begin
      packed_bits[STORE_BITS*k +: STORE_BITS] = coeffs[16*k + 16 - STORE_BITS +: STORE_BITS];
    end
    return packed_bits;
  endfunction

  function automatic logic [FFE_TAPS*16-1:0] unpack_ffe(input logic [127:0] packed_bits);
    logic [FFE_TAPS*16-1:0] coeffs;
    coeffs = '0;
    for (int k = 0; k < FFE_TAPS; k++) begin
      coeffs[16*k + 16 - STORE_BITS +: STORE_BITS] = packed_bits[STORE_BITS*k +: STORE_BITS];
    end
    return coeffs;
  endfunction

  // DEFAULT PROFILE
  logic [FFE_TAPS*16-1:0] default_coeffs;

  always_comb begin
    default_coeffs = '0;
    default_coeffs[16*FFE_CENTRE_TAP +: 16] = COEFF_CENTRE;
  end

  // RESTORE AND SAVE SEQUENCE
  // Word 0 is read in the cycle of the node decision and word 1 in the next,
  // so the load pulse comes three cycles later with word 1 straight from the
  // wrapper's read register.
  logic [NODE_ID_BITS-1:0] node;
  logic        restore_read0;
  logic        restore_read1;
  logic        restore_wait;
  logic        restore_load;
  logic        restore_default;
  logic        save_word1;
  logic [2:0]  restart_delay;
  logic        own_req;
  logic        own_we;
  logic        own_word;
  logic [NODE_ID_BITS-1:0] own_node;
  logic [255:0] word0_data;

  assign restore_read0 = node_decided && restore_en && !bist_busy;
  assign own_req       = restore_read0 || restore_read1 || (save_req && save_en && !bist_busy) || save_word1;
  assign own_we        = (save_req && save_en) || save_word1;
  assign own_word      = restore_read1 || save_word1;
  assign own_node      = restore_read0 ? node_id : node;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_read1   <= 1'b0;
      restart_delay   <= '0;
      restore_wait    <= 1'b0;
      restore_load    <= 1'b0;
      save_word1      <= 1'b0;
    end else begin
      restore_read1 <= restore_read0;
      restart_delay <= {restart_delay[1:0], node_decided && !bist_busy};
      restore_wait  <= restore_read1 && !bist_busy;
      restore_load  <= restore_wait && !bist_busy;
      save_word1    <= save_req && save_en && !bist_busy;
    end
  end

  // NODE REGISTERS
  // The gates of this unit also run in reset, so that the reset values are
  // written on a clock edge even when the reset never falls (two-state start).
  logic node_clk;

  fusilier_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (node_decided || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      node            <= '0;
      last_node       <= '0;
      last_node_valid <= 1'b0;
      restore_default <= 1'b0;
    end else begin
      node            <= node_id;
      last_node       <= node_id;
      last_node_valid <= pvalid[node_id];
      restore_default <= !pvalid[node_id];
    end
  end

  // WORD 0 REGISTER
  // One gate for each 64-bit lane, so that no gate drives a deeper clock
  // tree than the other gated groups.
  for (genvar lane = 0; lane < 4; lane++) begin : g_word0
    logic        lane_clk;
    logic [63:0] data;

    fusilier_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (restore_wait || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= bank_rdata[64 * lane +: 64];
      end
    end

    assign word0_data[64 * lane +: 64] = data;
  end

  // LOAD
  // The RLS engine restarts with every burst, also when nothing is restored.
  assign load         = restore_load;
  assign rls_restart  = restart_delay[2];
  assign load_coeffs0 = restore_default ? default_coeffs : unpack_ffe({bank_rdata[63:0], word0_data[63:0]});
  assign load_coeffs1 = restore_default ? default_coeffs : unpack_ffe({bank_rdata[127:64], word0_data[127:64]});
  assign load_coeffs2 = restore_default ? default_coeffs : unpack_ffe({bank_rdata[191:128], word0_data[191:128]});
  assign load_taps    = restore_default ? 80'd0 : {bank_rdata[207:192], word0_data[255:192]};
  assign load_weights = restore_default ? {3{WEIGHT_DEFAULT}} : bank_rdata[255:208];

  // SAVE DATA
  logic [127:0] save_ffe0;
  logic [127:0] save_ffe1;
  logic [127:0] save_ffe2;
  logic [127:0] save_dfe;

  assign save_ffe0 = pack_ffe(ffe_coeffs0);
  assign save_ffe1 = pack_ffe(ffe_coeffs1);
  assign save_ffe2 = pack_ffe(ffe_coeffs2);
  assign save_dfe  = {weights, dfe_taps};

  // PROFILE VALID
  // A save sets the node's bit after its second word is written. Nodes 64
  // to 127 take a gate of their own, so that no gate clocks more than 96
  // flops.
  localparam int LOW_BITS  = (2 ** NODE_ID_BITS > 64) ? 64 : 2 ** NODE_ID_BITS;
  localparam int LOW_WORDS = LOW_BITS / 16;
  localparam int LOW_INDEX = (NODE_ID_BITS > 6) ? 6 : NODE_ID_BITS;

  logic [LOW_BITS-1:0] pvalid_low;   // nodes 0 to 63
  logic                pvalid_clk;

  fusilier_clock_gate u_pvalid_gate (
    .clk         (clk),
    .enable      (bist_busy || pvalid_we_lo || (|pvalid_we_hi[LOW_WORDS-2:0]) || save_word1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pvalid_clk)
  );

  always_ff @(posedge pvalid_clk or negedge rst_n) begin
    if (!rst_n) begin
      pvalid_low <= '0;
    end else if (bist_busy) begin
      pvalid_low <= '0;
    end else begin
      if (pvalid_we_lo) begin
        pvalid_low[15:0] <= pvalid_wdata;
      end
      for (int word = 1; word < LOW_WORDS; word++) begin
        if (pvalid_we_hi[word-1]) begin
          pvalid_low[16*word +: 16] <= pvalid_wdata;
        end
      end
      if (save_word1 && (int'(node) < LOW_BITS)) begin
        pvalid_low[node[LOW_INDEX-1:0]] <= 1'b1;
      end
    end
  end

  if (PVALID_WORDS > LOW_WORDS) begin : g_pvalid_high
    logic [2**NODE_ID_BITS-LOW_BITS-1:0] pvalid_high;   // nodes 64 to 127
    logic                                pvalid_high_clk;

    fusilier_clock_gate u_pvalid_high_gate (
      .clk         (clk),
      .enable      (bist_busy || (|pvalid_we_hi[PVALID_WORDS-2:LOW_WORDS-1]) || save_word1 || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (pvalid_high_clk)
    );

    always_ff @(posedge pvalid_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        pvalid_high <= '0;
      end else if (bist_busy) begin
        pvalid_high <= '0;
      end else begin
        for (int word = LOW_WORDS; word < PVALID_WORDS; word++) begin
          if (pvalid_we_hi[word-1]) begin
            pvalid_high[16*(word-LOW_WORDS) +: 16] <= pvalid_wdata;
          end
        end
        if (save_word1 && (int'(node) >= LOW_BITS)) begin
          pvalid_high[node[LOW_INDEX-1:0]] <= 1'b1;
        end
      end
    end

    assign pvalid = {pvalid_high, pvalid_low};
  end else begin : g_pvalid_low
    assign pvalid = pvalid_low;
  end

  // BANK PORTS
  // The unit's own reads and writes go first, an indirect access takes the
  // next free cycle.
  logic       mem_issue;
  logic       mem_inflight;
  logic [1:0] mem_pipe;
  logic [1:0] mem_bank_reg;

  assign mem_issue = mem_req && !mem_inflight && !own_req && !bist_busy;

  always_comb begin
    bank_req   = '0;
    bank_we    = own_we;
    bank_addr  = {own_node, own_word};
    bank_wdata = own_word ? {save_dfe[127:64], save_ffe2[127:64], save_ffe1[127:64], save_ffe0[127:64]}
                          : {save_dfe[63:0], save_ffe2[63:0], save_ffe1[63:0], save_ffe0[63:0]};
    if (own_req) begin
      bank_req = 4'b1111;
    end else if (mem_issue) begin
      bank_req[mem_bank] = 1'b1;
      bank_we            = mem_we;
      bank_addr          = mem_addr[NODE_ID_BITS:0];
      bank_wdata         = {4{mem_wdata}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_inflight <= 1'b0;
      mem_pipe     <= '0;
      mem_bank_reg <= '0;
    end else begin
      mem_pipe <= {mem_pipe[0], mem_issue};
      if (mem_issue) begin
        mem_inflight <= 1'b1;
        mem_bank_reg <= mem_bank;
      end else if (mem_ack) begin
        mem_inflight <= 1'b0;
      end
    end
  end

  // Banks of 64 words ignore the upper address bits.
  logic mem_addr_unused;

  assign mem_addr_unused = ^(mem_addr >> (NODE_ID_BITS + 1));
  assign mem_ack         = mem_pipe[1];
  assign mem_rdata       = bank_rdata[64*mem_bank_reg +: 64];

endmodule
