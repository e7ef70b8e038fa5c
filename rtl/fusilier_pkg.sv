// Sizing parameters, register addresses and field positions of the register map.
package fusilier_pkg;

  // SIZING
  localparam int FFE_TAPS = 6;  // 6 to 10
  localparam int FFE_STORE_BITS = (128 / FFE_TAPS > 16) ? 16 : 128 / FFE_TAPS;
  localparam int FFE_CENTRE_TAP = FFE_TAPS / 2 - 1;

  // REGISTER ADDRESSES
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS  = 7'h03;
  localparam logic [6:0] ADDR_IRQ_EN      = 7'h04;
  localparam logic [6:0] ADDR_MU          = 7'h05;
  localparam logic [6:0] ADDR_AMP         = 7'h06;
  localparam logic [6:0] ADDR_RLS         = 7'h07;
  localparam logic [6:0] ADDR_RLS_PINIT   = 7'h08;
  localparam logic [6:0] ADDR_PRE         = 7'h09;
  localparam logic [6:0] ADDR_TRAIN       = 7'h0A;
  localparam logic [6:0] ADDR_PAYLOAD     = 7'h0B;
  localparam logic [6:0] ADDR_NODE        = 7'h0C;
  localparam logic [6:0] ADDR_PVALID_LO   = 7'h0D;
  localparam logic [6:0] ADDR_PVALID_HI   = 7'h0E;
  localparam logic [6:0] ADDR_EB          = 7'h0F;
  localparam logic [6:0] ADDR_W0          = 7'h10;
  localparam logic [6:0] ADDR_W2          = 7'h12;
  localparam logic [6:0] ADDR_B1          = 7'h18;
  localparam logic [6:0] ADDR_B8          = 7'h1F;
  localparam logic [6:0] ADDR_FFE_BASE    = 7'h20;  // 0x20 + 16i + k
  localparam logic [6:0] ADDR_FFE_LAST    = 7'h4F;
  localparam logic [6:0] ADDR_MEM_ADDR    = 7'h50;
  localparam logic [6:0] ADDR_MEM_CMD     = 7'h51;
  localparam logic [6:0] ADDR_MEM_DATA0   = 7'h52;
  localparam logic [6:0] ADDR_MEM_DATA1   = 7'h53;
  localparam logic [6:0] ADDR_MEM_DATA2   = 7'h54;
  localparam logic [6:0] ADDR_SNAP        = 7'h58;
  localparam logic [6:0] ADDR_SNAP_STATUS = 7'h59;
  localparam logic [6:0] ADDR_BIST_CTRL   = 7'h60;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h61;
  localparam logic [6:0] ADDR_PVALID_2    = 7'h68;  // to 0x6D, 7-bit node IDs only

  // RESET VALUES
  // The 128-node part has a part number of its own.
  function automatic logic [23:0] chip_id(input int node_id_bits);
    return (node_id_bits == 7) ? 24'h46D581 : 24'h46D501;
  endfunction

  localparam logic [23:0] MU_RESET         = 24'h000023;
  localparam logic [23:0] AMP_RESET        = 24'h000100;
  localparam logic [23:0] RLS_RESET        = 24'h000004;
  localparam logic [23:0] RLS_PINIT_RESET  = 24'h004000;
  localparam logic [23:0] PRE_RESET        = 24'h00003C;
  localparam logic [23:0] TRAIN_RESET      = 24'h000008;
  localparam logic [23:0] PAYLOAD_RESET    = 24'h000010;
  localparam logic [15:0] WEIGHT_DEFAULT   = 16'h0AAB;
  localparam logic [15:0] COEFF_CENTRE     = 16'h4000;

  // CTRL FIELDS
  localparam int CTRL_RX_EN      = 0;
  localparam int CTRL_FFE_ADAPT  = 1;
  localparam int CTRL_DFE_ADAPT  = 2;
  localparam int CTRL_RLS_EN     = 3;
  localparam int CTRL_SAVE_EN    = 4;
  localparam int CTRL_RESTORE_EN = 5;
  localparam int CTRL_DD_ADAPT   = 6;
  localparam int CTRL_DP_RST     = 8;
  localparam int CTRL_CVT_RST    = 9;
  localparam int CTRL_IRQ_LOW    = 10;
  localparam logic [23:0] CTRL_MASK = 24'h00077F;

  // IRQ_STATUS FIELDS
  localparam int IRQ_BURST_DONE   = 0;
  localparam int IRQ_PREAMBLE     = 1;
  localparam int IRQ_BIST_DONE    = 2;
  localparam int IRQ_EB_OVERFLOW  = 3;
  localparam int IRQ_EB_UNDERFLOW = 4;
  localparam int IRQ_SNAP_FROZEN  = 5;
  localparam int IRQ_MEM_ERR      = 6;
  localparam int IRQ_COUNT        = 7;

  // MEM_ADDR MEMORY SELECT
  localparam logic [3:0] MEM_SNAPSHOT0 = 4'd0;
  localparam logic [3:0] MEM_SNAPSHOT1 = 4'd1;
  localparam logic [3:0] MEM_SNAPSHOT2 = 4'd2;
  localparam logic [3:0] MEM_FFE_BANK0 = 4'd3;
  localparam logic [3:0] MEM_DFE_BANK  = 4'd6;
  localparam logic [3:0] MEM_TRAINING  = 4'd7;

  // BURST_STATE ENCODING
  typedef enum logic [2:0] {
    BURST_HUNT     = 3'd0,
    BURST_HEADER   = 3'd1,
    BURST_GUARD    = 3'd2,
    BURST_TRAINING = 3'd3,
    BURST_PAYLOAD  = 3'd4,
    BURST_END      = 3'd5
  } burst_state_t;

  // BURST FORMAT
  // Each node ID bit is sent on two symbols.
  function automatic int header_symbols(input int node_id_bits);
    return 2 * node_id_bits;
  endfunction

  localparam int GUARD_SYMBOLS    = 16;

endpackage
