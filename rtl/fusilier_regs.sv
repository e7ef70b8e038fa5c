// Register file, interrupt logic and indirect SRAM access for the SPI slave.
module fusilier_regs
  import fusilier_pkg::*;
#(
  parameter int NODE_ID_BITS = 5                     // 5 or 7
) (
  input  logic                     clk,
  input  logic                     rst_n,            // chip reset
  input  logic                     scan_en,

  // SPI REQUESTS
  input  logic                     req_valid,
  input  logic                     req_write,
  input  logic [6:0]               req_addr,
  input  logic [23:0]              req_wdata,
  output logic                     resp_valid,
  output logic [23:0]              resp_data,

  // CONTROL FIELDS
  output logic                     rx_en,
  output logic                     ffe_adapt,
  output logic                     dfe_adapt,
  output logic                     rls_en,
  output logic                     save_en,
  output logic                     restore_en,
  output logic                     dd_adapt,
  output logic                     dp_rst,
  output logic                     cvt_rst,
  output logic [2:0]               mu_ffe,
  output logic [2:0]               mu_dfe,
  output logic [11:0]              amp,
  output logic [2:0]               rls_lambda,
  output logic [23:0]              rls_pinit,
  output logic [6:0]               pre_thresh,
  output logic [7:0]               train_words,
  output logic [7:0]               payload_blocks,

  // STATUS AND EVENTS
  input  logic [2:0]               lock,
  input  logic                     released,
  input  logic [2:0]               burst_state,
  input  logic                     burst_done,
  input  logic                     preamble_found,
  input  logic                     eb_overflow,
  input  logic                     eb_underflow,
  input  logic                     slip,
  input  logic                     recentre,
  output logic                     irq,

  // NODE AND PROFILE VALID
  input  logic [NODE_ID_BITS-1:0]  node_id,
  input  logic                     node_valid,
  input  logic [2**NODE_ID_BITS-1:0] pvalid,
  output logic                     pvalid_we_lo,
  output logic [2**NODE_ID_BITS/16-2:0] pvalid_we_hi,  // nodes 16 to 31, then 32 to 127
  output logic [15:0]              pvalid_wdata,

  // TAPS AND WEIGHTS
  input  logic [FFE_TAPS*16-1:0]   ffe_coeffs0,
  input  logic [FFE_TAPS*16-1:0]   ffe_coeffs1,
  input  logic [FFE_TAPS*16-1:0]   ffe_coeffs2,
  output logic [2:0]               ffe_reg_we,
  output logic [3:0]               ffe_reg_tap,
  output logic [15:0]              ffe_reg_wdata,
  input  logic [47:0]              weights,
  output logic                     comb_reg_we,
  output logic [1:0]               comb_reg_index,
  output logic [15:0]              comb_reg_wdata,
  input  logic [79:0]              dfe_taps,
  output logic                     dfe_reg_we,
  output logic [2:0]               dfe_reg_index,
  output logic [9:0]               dfe_reg_wdata,

  // SNAPSHOT CONTROL
  output logic                     snap_enable,
  output logic [1:0]               snap_trigger,
  output logic [7:0]               snap_post,
  output logic                     snap_freeze,
  output logic                     snap_rearm,
  input  logic                     snap_frozen,
  input  logic                     snap_frozen_pulse,
  input  logic [7:0]               snap_freeze_addr,

  // BIST
  output logic                     bist_start,
  output logic [2:0]               bist_inject_sel,
  output logic                     bist_inject_en,
  input  logic                     bist_busy,
  input  logic                     bist_done,
  input  logic                     bist_done_pulse,
  input  logic [7:0]               bist_fail,

  // INDIRECT SRAM ACCESS
  output logic                     mem_we,
  output logic [7:0]               mem_addr,
  output logic [63:0]              mem_wdata,
  output logic [2:0]               snap_mem_req,
  input  logic [2:0]               snap_mem_ack,
  input  logic [191:0]             snap_mem_rdata,   // snapshot i in bits 64i+63:64i
  output logic                     profile_mem_req,
  output logic [1:0]               profile_mem_bank, // 0 to 2 ffe_bank0 to 2, 3 dfe_bank
  input  logic                     profile_mem_ack,
  input  logic [63:0]              profile_mem_rdata,
  output logic                     train_mem_req,
  input  logic                     train_mem_ack,
  input  logic [63:0]              train_mem_rdata
);

  localparam logic [23:0] CHIP_ID = chip_id(NODE_ID_BITS);
  localparam int PVALID_WORDS = 2 ** NODE_ID_BITS / 16;

  // WRITE DECODE
  logic write;

  assign write = req_valid && req_write;

  // CONFIGURATION REGISTERS
  logic [10:0] ctrl_reg;
  logic [2:0]  mu_ffe_reg;
  logic [2:0]  mu_dfe_reg;
  logic [11:0] amp_reg;
  logic [2:0]  rls_lambda_reg;
  logic [23:0] rls_pinit_reg;
  logic [6:0]  pre_thresh_reg;
  logic [7:0]  train_words_reg;
  logic [7:0]  payload_blocks_reg;
  logic [6:0]  irq_en_reg;
  logic [11:0] mem_select_reg;    // MEM_ADDR
  logic [23:0] mem_data0_reg;
  logic [23:0] mem_data1_reg;
  logic [15:0] mem_data2_reg;
  logic        snap_enable_reg;
  logic [1:0]  snap_trigger_reg;
  logic [7:0]  snap_post_reg;
  logic [2:0]  bist_inject_sel_reg;
  logic        bist_inject_en_reg;

  logic        mem_read_done;
  logic [63:0] mem_read_data;

  // CTRL holds the datapath and converter resets, so it stays on the
  // free-running clock with the fields of fewer than eight bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_reg            <= '0;
      mu_ffe_reg          <= MU_RESET[2:0];
      mu_dfe_reg          <= MU_RESET[6:4];
      rls_lambda_reg      <= RLS_RESET[2:0];
      pre_thresh_reg      <= PRE_RESET[6:0];
      irq_en_reg          <= '0;
      bist_inject_sel_reg <= '0;
      bist_inject_en_reg  <= 1'b0;
    end else begin
      if (write) begin
        case (req_addr)
          ADDR_CTRL:      ctrl_reg <= req_wdata[10:0] & CTRL_MASK[10:0];
          ADDR_IRQ_EN:    irq_en_reg <= req_wdata[6:0];
          ADDR_MU: begin
            mu_ffe_reg <= req_wdata[2:0];
            mu_dfe_reg <= req_wdata[6:4];
          end
          ADDR_RLS:       rls_lambda_reg <= req_wdata[2:0];
          ADDR_PRE:       pre_thresh_reg <= req_wdata[6:0];
          ADDR_BIST_CTRL: begin
            bist_inject_sel_reg <= req_wdata[3:1];
            bist_inject_en_reg  <= req_wdata[4];
          end
          default: ;
        endcase
      end
    end
  end

  // GATED CONFIGURATION REGISTERS
  // Each wider field has a clock gate of its own, opened by the write to its
  // address. Every gate also runs in reset, so that the reset values are
  // written on a clock edge even when the reset never falls (two-state start).
  logic amp_clk;
  logic rls_pinit_clk;
  logic train_words_clk;
  logic payload_blocks_clk;
  logic mem_select_clk;
  logic snap_clk;

  fusilier_clock_gate u_amp_gate (
    .clk         (clk),
    .enable      ((write && (req_addr == ADDR_AMP)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (amp_clk)
  );

  fusilier_clock_gate u_rls_pinit_gate (
    .clk         (clk),
    .enable      ((write && (req_addr == ADDR_RLS_PINIT)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rls_pinit_clk)
  );

  fusilier_clock_gate u_train_words_gate (
    .clk         (clk),
    .enable      ((write && (req_addr == ADDR_TRAIN)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (train_words_clk)
  );

  fusilier_clock_gate u_payload_blocks_gate (
    .clk         (clk),
    .enable      ((write && (req_addr == ADDR_PAYLOAD)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (payload_blocks_clk)
  );

  fusilier_clock_gate u_mem_select_gate (
    .clk         (clk),
    .enable      ((write && (req_addr == ADDR_MEM_ADDR)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mem_select_clk)
  );

  fusilier_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      ((write && (req_addr == ADDR_SNAP)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge amp_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_reg <= AMP_RESET[11:0];
    end else begin
      amp_reg <= req_wdata[11:0];
    end
  end

  always_ff @(posedge rls_pinit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rls_pinit_reg <= RLS_PINIT_RESET;
    end else begin
      rls_pinit_reg <= req_wdata;
    end
  end

  always_ff @(posedge train_words_clk or negedge rst_n) begin
    if (!rst_n) begin
      train_words_reg <= TRAIN_RESET[7:0];
    end else begin
      train_words_reg <= req_wdata[7:0];
    end
  end

  always_ff @(posedge payload_blocks_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_blocks_reg <= PAYLOAD_RESET[7:0];
    end else begin
      payload_blocks_reg <= req_wdata[7:0];
    end
  end

  always_ff @(posedge mem_select_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_select_reg <= '0;
    end else begin
      mem_select_reg <= req_wdata[11:0];
    end
  end

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_enable_reg  <= 1'b0;
      snap_trigger_reg <= '0;
      snap_post_reg    <= '0;
    end else begin
      snap_enable_reg  <= req_wdata[0];
      snap_trigger_reg <= req_wdata[2:1];
      snap_post_reg    <= req_wdata[15:8];
    end
  end

  // MEMORY DATA REGISTERS
  // Written by SPI or by a completed indirect read. The two cannot meet,
  // because a command finishes within a few cycles and frames are 32 SPI
  // clocks apart, and the read data wins as before.
  logic mem_data0_clk;
  logic mem_data1_clk;
  logic mem_data2_clk;

  fusilier_clock_gate u_mem_data0_gate (
    .clk         (clk),
    .enable      ((write && (req_addr == ADDR_MEM_DATA0)) || mem_read_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mem_data0_clk)
  );

  fusilier_clock_gate u_mem_data1_gate (
    .clk         (clk),
    .enable      ((write && (req_addr == ADDR_MEM_DATA1)) || mem_read_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mem_data1_clk)
  );

  fusilier_clock_gate u_mem_data2_gate (
    .clk         (clk),
    .enable      ((write && (req_addr == ADDR_MEM_DATA2)) || mem_read_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mem_data2_clk)
  );

  always_ff @(posedge mem_data0_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_data0_reg <= '0;
    end else begin
      mem_data0_reg <= mem_read_done ? mem_read_data[23:0] : req_wdata;
    end
  end

  always_ff @(posedge mem_data1_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_data1_reg <= '0;
    end else begin
      mem_data1_reg <= mem_read_done ? mem_read_data[47:24] : req_wdata;
    end
  end

  always_ff @(posedge mem_data2_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_data2_reg <= '0;
    end else begin
      mem_data2_reg <= mem_read_done ? mem_read_data[63:48] : req_wdata[15:0];
    end
  end

  // Interrupt polarity
  logic irq_low;

  assign rx_en           = ctrl_reg[CTRL_RX_EN];
  assign ffe_adapt       = ctrl_reg[CTRL_FFE_ADAPT];
  assign dfe_adapt       = ctrl_reg[CTRL_DFE_ADAPT];
  assign rls_en          = ctrl_reg[CTRL_RLS_EN];
  assign save_en         = ctrl_reg[CTRL_SAVE_EN];
  assign restore_en      = ctrl_reg[CTRL_RESTORE_EN];
  assign dd_adapt        = ctrl_reg[CTRL_DD_ADAPT];
  assign dp_rst          = ctrl_reg[CTRL_DP_RST];
  assign cvt_rst         = ctrl_reg[CTRL_CVT_RST];
  assign irq_low         = ctrl_reg[CTRL_IRQ_LOW];
  assign mu_ffe          = mu_ffe_reg;
  assign mu_dfe          = mu_dfe_reg;
  assign amp             = amp_reg;
  assign rls_lambda      = rls_lambda_reg;
  assign rls_pinit       = rls_pinit_reg;
  assign pre_thresh      = pre_thresh_reg;
  assign train_words     = train_words_reg;
  assign payload_blocks  = payload_blocks_reg;
  assign snap_enable     = snap_enable_reg;
  assign snap_trigger    = snap_trigger_reg;
  assign snap_post       = snap_post_reg;
  assign bist_inject_sel = bist_inject_sel_reg;
  assign bist_inject_en  = bist_inject_en_reg;

  // DATAPATH RESET VIEW
  // A copy of the register stage in the clock and reset block, so that the
  // unit reset is not also used as a data signal here.
  logic dp_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_rst_n <= 1'b0;
    end else begin
      dp_rst_n <= !ctrl_reg[CTRL_DP_RST];
    end
  end

  // PULSE FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_freeze <= 1'b0;
      snap_rearm  <= 1'b0;
      bist_start  <= 1'b0;
    end else begin
      snap_freeze <= write && (req_addr == ADDR_SNAP) && req_wdata[3];
      snap_rearm  <= write && (req_addr == ADDR_SNAP) && req_wdata[4];
      bist_start  <= write && (req_addr == ADDR_BIST_CTRL) && req_wdata[0];
    end
  end

  // PROFILE VALID WRITES
  // The profile unit holds the register, so a write while it is in reset is lost.
  // Nodes 32 to 127 follow from ADDR_PVALID_2 on, with 7-bit IDs only.
  assign pvalid_we_lo = write && (req_addr == ADDR_PVALID_LO);
  assign pvalid_we_hi[0] = write && (req_addr == ADDR_PVALID_HI);
  assign pvalid_wdata    = req_wdata[15:0];

  for (genvar word = 2; word < PVALID_WORDS; word++) begin : g_pvalid_we
    assign pvalid_we_hi[word-1] = write && (req_addr == ADDR_PVALID_2 + 7'(word - 2));
  end

  // TAP AND WEIGHT WRITES
  // Writes are dropped while the datapath is in reset.
  logic ffe_range;
  logic ffe_tap_exists;

  assign ffe_range      = (req_addr >= ADDR_FFE_BASE) && (req_addr <= ADDR_FFE_LAST);
  assign ffe_tap_exists = ffe_range && (req_addr[3:0] < 4'(FFE_TAPS));

  assign ffe_reg_we[0]  = write && dp_rst_n && ffe_tap_exists && (req_addr[6:4] == 3'd2);
  assign ffe_reg_we[1]  = write && dp_rst_n && ffe_tap_exists && (req_addr[6:4] == 3'd3);
  assign ffe_reg_we[2]  = write && dp_rst_n && ffe_tap_exists && (req_addr[6:4] == 3'd4);
  assign ffe_reg_tap    = req_addr[3:0];
  assign ffe_reg_wdata  = req_wdata[15:0];

  assign comb_reg_we    = write && dp_rst_n && (req_addr >= ADDR_W0) && (req_addr <= ADDR_W2);
  assign comb_reg_index = req_addr[1:0];
  assign comb_reg_wdata = req_wdata[15:0];

  assign dfe_reg_we     = write && dp_rst_n && (req_addr >= ADDR_B1) && (req_addr <= ADDR_B8);
  assign dfe_reg_index  = req_addr[2:0];
  assign dfe_reg_wdata  = req_wdata[9:0];

  // INDIRECT SRAM ACCESS
  logic       mem_command;
  logic       mem_busy;
  logic       mem_err;
  logic       mem_write_reg;
  logic [3:0] mem_target;
  logic       mem_ack;
  logic       mem_target_valid;

  assign mem_command      = write && (req_addr == ADDR_MEM_CMD) && (req_wdata[0] || req_wdata[1]);
  assign mem_target_valid = (mem_select_reg[11:8] <= MEM_TRAINING);

  always_comb begin
    case (mem_target)
      MEM_SNAPSHOT0: mem_ack = snap_mem_ack[0];
      MEM_SNAPSHOT1: mem_ack = snap_mem_ack[1];
      MEM_SNAPSHOT2: mem_ack = snap_mem_ack[2];
      MEM_TRAINING:  mem_ack = train_mem_ack;
      default:       mem_ack = profile_mem_ack;
    endcase
  end

  always_comb begin
    case (mem_target)
      MEM_SNAPSHOT0: mem_read_data = snap_mem_rdata[63:0];
      MEM_SNAPSHOT1: mem_read_data = snap_mem_rdata[127:64];
      MEM_SNAPSHOT2: mem_read_data = snap_mem_rdata[191:128];
      MEM_TRAINING:  mem_read_data = train_mem_rdata;
      default:       mem_read_data = profile_mem_rdata;
    endcase
  end

  // A command is refused with MEM_ERR while one is pending, while BIST owns
  // the SRAMs, while the owners are in datapath reset and for an unlisted
  // memory. A pending command is dropped the same way if a reset starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_busy      <= 1'b0;
      mem_err       <= 1'b0;
      mem_write_reg <= 1'b0;
      mem_target    <= '0;
    end else begin
      mem_err <= 1'b0;
      if (mem_command) begin
        if (mem_busy || bist_busy || !dp_rst_n || !mem_target_valid) begin
          mem_err <= 1'b1;
        end else begin
          mem_busy      <= 1'b1;
          mem_write_reg <= req_wdata[1];
          mem_target    <= mem_select_reg[11:8];
        end
      end else if (mem_busy && !dp_rst_n) begin
        mem_busy <= 1'b0;
        mem_err  <= 1'b1;
      end else if (mem_busy && mem_ack) begin
        mem_busy <= 1'b0;
      end
    end
  end

  assign mem_read_done    = mem_busy && mem_ack && !mem_write_reg;
  assign mem_we           = mem_write_reg;
  assign mem_addr         = mem_select_reg[7:0];
  assign mem_wdata        = {mem_data2_reg, mem_data1_reg, mem_data0_reg};
  assign snap_mem_req[0]  = mem_busy && (mem_target == MEM_SNAPSHOT0);
  assign snap_mem_req[1]  = mem_busy && (mem_target == MEM_SNAPSHOT1);
  assign snap_mem_req[2]  = mem_busy && (mem_target == MEM_SNAPSHOT2);
  assign profile_mem_req  = mem_busy && (mem_target >= MEM_FFE_BANK0) && (mem_target <= MEM_DFE_BANK);
  assign profile_mem_bank = 2'(mem_target - MEM_FFE_BANK0);
  assign train_mem_req    = mem_busy && (mem_target == MEM_TRAINING);

  // COUNTERS
  logic [7:0]  slip_count;
  logic [7:0]  recentre_count;
  logic [15:0] burst_count;

  logic        slip_clk;
  logic        recentre_clk;
  logic        burst_count_clk;

  fusilier_clock_gate u_slip_gate (
    .clk         (clk),
    .enable      ((slip && (slip_count != 8'hFF)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slip_clk)
  );

  fusilier_clock_gate u_recentre_gate (
    .clk         (clk),
    .enable      ((recentre && (recentre_count != 8'hFF)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (recentre_clk)
  );

  fusilier_clock_gate u_burst_count_gate (
    .clk         (clk),
    .enable      (burst_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (burst_count_clk)
  );

  always_ff @(posedge slip_clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_count <= '0;
    end else begin
      slip_count <= slip_count + 8'd1;
    end
  end

  always_ff @(posedge recentre_clk or negedge rst_n) begin
    if (!rst_n) begin
      recentre_count <= '0;
    end else begin
      recentre_count <= recentre_count + 8'd1;
    end
  end

  always_ff @(posedge burst_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= '0;
    end else begin
      burst_count <= burst_count + 16'd1;
    end
  end

  // INTERRUPTS
  // An event in the cycle of a W1C write leaves its bit set.
  logic [IRQ_COUNT-1:0] irq_status;
  logic [IRQ_COUNT-1:0] irq_events;
  logic [IRQ_COUNT-1:0] irq_clear;

  assign irq_events[IRQ_BURST_DONE]   = burst_done;
  assign irq_events[IRQ_PREAMBLE]     = preamble_found;
  assign irq_events[IRQ_BIST_DONE]    = bist_done_pulse;
  assign irq_events[IRQ_EB_OVERFLOW]  = eb_overflow;
  assign irq_events[IRQ_EB_UNDERFLOW] = eb_underflow;
  assign irq_events[IRQ_SNAP_FROZEN]  = snap_frozen_pulse;
  assign irq_events[IRQ_MEM_ERR]      = mem_err;

  assign irq_clear = (write && (req_addr == ADDR_IRQ_STATUS)) ? req_wdata[IRQ_COUNT-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= (|(irq_status & irq_en_reg)) ^ irq_low;
    end
  end

  // READ MUX
  // A read is taken in the cycle after the request, so a write returns the
  // register value after the write. The taps of each FFE, the DFE taps and
  // the weights lie across the die, so each of these groups takes its own
  // copy of the address with the request, selects and masks its word in the
  // read cycle and holds it in a word register of its own. The other
  // registers are read in the same cycle into one more word. The response
  // word takes the word of the read in the next cycle, so it loads at the
  // end of the second cycle after the request. Each word register is behind
  // a gate opened by its own pending read.
  logic [2:0]  ffe_select;
  logic        dfe_select;
  logic        weight_select;
  logic        other_select;

  assign ffe_select[0] = (req_addr[6:4] == 3'd2);
  assign ffe_select[1] = (req_addr[6:4] == 3'd3);
  assign ffe_select[2] = (req_addr[6:4] == 3'd4);
  assign dfe_select    = (req_addr >= ADDR_B1) && (req_addr <= ADDR_B8);
  assign weight_select = (req_addr >= ADDR_W0) && (req_addr <= ADDR_W2);
  assign other_select  = !(|ffe_select) && !dfe_select && !weight_select;

  // A tap index at or above FFE_TAPS reads 0.
  function automatic logic [15:0] ffe_tap(input logic [FFE_TAPS*16-1:0] coeffs, input logic [3:0] tap);
    logic [15:0] word;
    word = '0;
    for (int k = 0; k < FFE_TAPS; k++) begin
      if (tap == 4'(k)) begin
        word = coeffs[16*k +: 16];
      end
    end
    return word;
  endfunction

  // FFE TAP WORDS
  logic [2:0]  ffe_pending;
  logic [3:0]  ffe0_read_tap;
  logic [3:0]  ffe1_read_tap;
  logic [3:0]  ffe2_read_tap;
  logic [15:0] ffe0_word;
  logic [15:0] ffe1_word;
  logic [15:0] ffe2_word;
  logic        ffe0_word_clk;
  logic        ffe1_word_clk;
  logic        ffe2_word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe_pending   <= '0;
      ffe0_read_tap <= '0;
      ffe1_read_tap <= '0;
      ffe2_read_tap <= '0;
    end else begin
      ffe_pending <= {3{req_valid}} & ffe_select;
      if (req_valid && ffe_select[0]) begin
        ffe0_read_tap <= req_addr[3:0];
      end
      if (req_valid && ffe_select[1]) begin
        ffe1_read_tap <= req_addr[3:0];
      end
      if (req_valid && ffe_select[2]) begin
        ffe2_read_tap <= req_addr[3:0];
      end
    end
  end

  fusilier_clock_gate u_ffe0_word_gate (
    .clk         (clk),
    .enable      (ffe_pending[0] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ffe0_word_clk)
  );

  fusilier_clock_gate u_ffe1_word_gate (
    .clk         (clk),
    .enable      (ffe_pending[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ffe1_word_clk)
  );

  fusilier_clock_gate u_ffe2_word_gate (
    .clk         (clk),
    .enable      (ffe_pending[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ffe2_word_clk)
  );

  always_ff @(posedge ffe0_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe0_word <= '0;
    end else begin
      ffe0_word <= dp_rst_n ? ffe_tap(ffe_coeffs0, ffe0_read_tap) : '0;
    end
  end

  always_ff @(posedge ffe1_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe1_word <= '0;
    end else begin
      ffe1_word <= dp_rst_n ? ffe_tap(ffe_coeffs1, ffe1_read_tap) : '0;
    end
  end

  always_ff @(posedge ffe2_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe2_word <= '0;
    end else begin
      ffe2_word <= dp_rst_n ? ffe_tap(ffe_coeffs2, ffe2_read_tap) : '0;
    end
  end

  // DFE TAP WORD
  logic       dfe_pending;
  logic [2:0] dfe_read_index;
  logic [9:0] dfe_word;
  logic       dfe_word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfe_pending    <= 1'b0;
      dfe_read_index <= '0;
    end else begin
      dfe_pending <= req_valid && dfe_select;
      if (req_valid && dfe_select) begin
        dfe_read_index <= req_addr[2:0];
      end
    end
  end

  fusilier_clock_gate u_dfe_word_gate (
    .clk         (clk),
    .enable      (dfe_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dfe_word_clk)
  );

  always_ff @(posedge dfe_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      dfe_word <= '0;
    end else begin
      dfe_word <= dp_rst_n ? dfe_taps[10*dfe_read_index +: 10] : '0;
    end
  end

  // WEIGHT WORD
  logic        weight_pending;
  logic [1:0]  weight_read_index;
  logic [15:0] weight_read;
  logic [15:0] weight_word;
  logic        weight_word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_pending    <= 1'b0;
      weight_read_index <= '0;
    end else begin
      weight_pending <= req_valid && weight_select;
      if (req_valid && weight_select) begin
        weight_read_index <= req_addr[1:0];
      end
    end
  end

  always_comb begin
    case (weight_read_index)
      2'd0:    weight_read = weights[15:0];
      2'd1:    weight_read = weights[31:16];
      default: weight_read = weights[47:32];
    endcase
  end

  fusilier_clock_gate u_weight_word_gate (
    .clk         (clk),
    .enable      (weight_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_word_clk)
  );

  always_ff @(posedge weight_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_word <= '0;
    end else begin
      weight_word <= dp_rst_n ? weight_read : '0;
    end
  end

  // OTHER REGISTERS' WORD
  logic        other_pending;
  logic [6:0]  read_addr;
  logic [23:0] read_data;
  logic [23:0] other_word;
  logic        other_word_clk;
  logic [15:0] pvalid_upper;      // nodes 32 to 127, 0 with 5-bit IDs

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_pending <= 1'b0;
      read_addr     <= '0;
    end else begin
      other_pending <= req_valid && other_select;
      if (req_valid && other_select) begin
        read_addr <= req_addr;
      end
    end
  end

  always_comb begin
    pvalid_upper = '0;
    for (int word = 2; word < PVALID_WORDS; word++) begin
      if (read_addr == ADDR_PVALID_2 + 7'(word - 2)) begin
        pvalid_upper = pvalid[16*word +: 16];
      end
    end
  end

  always_comb begin
    case (read_addr)
      ADDR_ID:          read_data = CHIP_ID;
      ADDR_CTRL:        read_data = {13'd0, ctrl_reg};
      ADDR_STATUS:      read_data = {14'd0, mem_busy, snap_frozen, bist_busy, burst_state, released, lock};
      ADDR_IRQ_STATUS:  read_data = {17'd0, irq_status};
      ADDR_IRQ_EN:      read_data = {17'd0, irq_en_reg};
      ADDR_MU:          read_data = {17'd0, mu_dfe_reg, 1'b0, mu_ffe_reg};
      ADDR_AMP:         read_data = {12'd0, amp_reg};
      ADDR_RLS:         read_data = {21'd0, rls_lambda_reg};
      ADDR_RLS_PINIT:   read_data = rls_pinit_reg;
      ADDR_PRE:         read_data = {17'd0, pre_thresh_reg};
      ADDR_TRAIN:       read_data = {16'd0, train_words_reg};
      ADDR_PAYLOAD:     read_data = {16'd0, payload_blocks_reg};
      ADDR_NODE:        read_data = {burst_count, 8'({node_valid, node_id})};
      ADDR_PVALID_LO:   read_data = {8'd0, pvalid[15:0]};
      ADDR_PVALID_HI:   read_data = {8'd0, pvalid[31:16]};
      ADDR_EB:          read_data = {8'd0, recentre_count, slip_count};
      ADDR_MEM_ADDR:    read_data = {12'd0, mem_select_reg};
      ADDR_MEM_DATA0:   read_data = mem_data0_reg;
      ADDR_MEM_DATA1:   read_data = mem_data1_reg;
      ADDR_MEM_DATA2:   read_data = {8'd0, mem_data2_reg};
      ADDR_SNAP:        read_data = {8'd0, snap_post_reg, 5'd0, snap_trigger_reg, snap_enable_reg};
      ADDR_SNAP_STATUS: read_data = {15'd0, snap_frozen, snap_freeze_addr};
      ADDR_BIST_CTRL:   read_data = {19'd0, bist_inject_en_reg, bist_inject_sel_reg, 1'b0};
      ADDR_BIST_STATUS: read_data = {14'd0, bist_busy, bist_done, bist_fail};
      default:          read_data = {8'd0, pvalid_upper};
    endcase
  end

  fusilier_clock_gate u_other_word_gate (
    .clk         (clk),
    .enable      (other_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (other_word_clk)
  );

  always_ff @(posedge other_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      other_word <= '0;
    end else begin
      other_word <= read_data;
    end
  end

  // RESPONSE WORD
  // Loaded in the cycle after the read from the word register of the read.
  logic [2:0]  ffe_ready;
  logic        dfe_ready;
  logic        weight_ready;
  logic        other_ready;
  logic        response_load;
  logic [23:0] response_word;
  logic        resp_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe_ready    <= '0;
      dfe_ready    <= 1'b0;
      weight_ready <= 1'b0;
      other_ready  <= 1'b0;
    end else begin
      ffe_ready    <= ffe_pending;
      dfe_ready    <= dfe_pending;
      weight_ready <= weight_pending;
      other_ready  <= other_pending;
    end
  end

  assign response_load = (|ffe_ready) || dfe_ready || weight_ready || other_ready;

  // Only the word of the read has its flag set, so the words are ORed.
  always_comb begin
    response_word = '0;
    if (ffe_ready[0]) begin
      response_word = response_word | {8'd0, ffe0_word};
    end
    if (ffe_ready[1]) begin
      response_word = response_word | {8'd0, ffe1_word};
    end
    if (ffe_ready[2]) begin
      response_word = response_word | {8'd0, ffe2_word};
    end
    if (dfe_ready) begin
      response_word = response_word | {14'd0, dfe_word};
    end
    if (weight_ready) begin
      response_word = response_word | {8'd0, weight_word};
    end
    if (other_ready) begin
      response_word = response_word | other_word;
    end
  end

  fusilier_clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (response_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= response_load;
    end
  end

  always_ff @(posedge resp_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_data <= '0;
    end else begin
      resp_data <= response_word;
    end
  end

endmodule
