package fusilier_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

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
  localparam logic [6:0] ADDR_B1          = 7'h18;
  localparam logic [6:0] ADDR_FFE         = 7'h20;
  localparam logic [6:0] ADDR_MEM_ADDR    = 7'h50;
  localparam logic [6:0] ADDR_MEM_CMD     = 7'h51;
  localparam logic [6:0] ADDR_MEM_DATA0   = 7'h52;
  localparam logic [6:0] ADDR_MEM_DATA1   = 7'h53;
  localparam logic [6:0] ADDR_MEM_DATA2   = 7'h54;
  localparam logic [6:0] ADDR_SNAP        = 7'h58;
  localparam logic [6:0] ADDR_SNAP_STATUS = 7'h59;
  localparam logic [6:0] ADDR_BIST_CTRL   = 7'h60;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h61;

  // CTRL BITS
  localparam int CTRL_RX_EN      = 0;
  localparam int CTRL_FFE_ADAPT  = 1;
  localparam int CTRL_DFE_ADAPT  = 2;
  localparam int CTRL_RLS_EN     = 3;
  localparam int CTRL_SAVE_EN    = 4;
  localparam int CTRL_RESTORE_EN = 5;
  localparam int CTRL_DD_ADAPT   = 6;
  localparam int CTRL_DP_RST     = 8;
  localparam int CTRL_CVT_RST    = 9;

  // IRQ BITS
  localparam int IRQ_BURST_DONE   = 0;
  localparam int IRQ_PREAMBLE     = 1;
  localparam int IRQ_BIST_DONE    = 2;
  localparam int IRQ_EB_OVERFLOW  = 3;
  localparam int IRQ_EB_UNDERFLOW = 4;
  localparam int IRQ_SNAP_FROZEN  = 5;
  localparam int IRQ_MEM_ERR      = 6;

  // MEMORY SELECT
  localparam int MEM_SNAPSHOT0 = 0;
  localparam int MEM_FFE_BANK0 = 3;
  localparam int MEM_DFE_BANK  = 6;
  localparam int MEM_TRAINING  = 7;

  localparam int MEMORY_COUNT = 8;

  localparam logic [23:0] CHIP_ID = 24'h46D501;

  // ALIGNMENT PATTERN
  localparam logic [15:0] ALIGN_WORD0 = 16'hA5C3;
  localparam logic [15:0] ALIGN_WORD1 = 16'h0FF0;
  localparam logic [15:0] ALIGN_WORD2 = 16'h5A3C;

  function automatic int memory_depth(input int memory);
    if (memory < 3 || memory == MEM_TRAINING)
      return 256;
    return 64;
  endfunction

  function automatic int memory_width(input int memory);
    if (memory < 3)
      return 48;
    if (memory == MEM_TRAINING)
      return 32;
    return 64;
  endfunction

endpackage
