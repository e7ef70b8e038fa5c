// March C- memory test of all eight SRAMs in parallel through their BIST ports.
module fusilier_bist #(
  parameter int NODE_ID_BITS = 5          // 5 or 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   inject_sel,
  input  logic         inject_en,
  output logic         busy,
  output logic         done,
  output logic         done_pulse,
  output logic [7:0]   fail,
  output logic         bist_mode,
  output logic [7:0]   bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [7:0]   bist_addr,
  output logic [143:0] bist_wdata_snap,
  output logic [255:0] bist_wdata_bank,
  output logic [31:0]  bist_wdata_train,
  input  logic [7:0]   ready,
  input  logic [143:0] rdata_snap,
  input  logic [255:0] rdata_bank,
  input  logic [31:0]  rdata_train
);

  // SRAM 0..2 snapshot, 3..5 FFE banks, 6 DFE bank, 7 training store
  // The profile banks hold two words for each node.
  localparam int         PROFILE_WORDS = 2 ** (NODE_ID_BITS + 1);
  localparam logic [7:0] SHALLOW_SRAMS = (PROFILE_WORDS < 256) ? 8'b0111_1000 : 8'b0000_0000;
  localparam logic [2:0] LAST_ELEMENT  = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic [1:0] drain_count;

  // MARCH ELEMENTS
  // {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}
  logic element_down;
  logic element_single;
  logic op_read;
  logic op_value;
  logic element_last_address;

  assign element_down         = (element == 3'd3) || (element == 3'd4);
  assign element_single       = (element == 3'd0) || (element == LAST_ELEMENT);
  assign op_read              = (element == LAST_ELEMENT) || ((element != 3'd0) && !second_op);
  assign element_last_address = element_down ? (address == 8'd0) : (address == 8'd255);

  always_comb begin
    case (element)
      3'd0:    op_value = 1'b0;
      3'd1:    op_value = second_op;
      3'd2:    op_value = !second_op;
      3'd3:    op_value = second_op;
      3'd4:    op_value = !second_op;
      default: op_value = 1'b0;
    endcase
  end

  // SEQUENCER
  // The sequencer holds in IDLE until a start, so it runs on a gate that is
  // closed in between. The gate also runs in reset, so that the reset values
  // are written on a clock edge even when the reset never falls (two-state
  // start).
  logic op_issue;
  logic sequence_clk;

  assign op_issue = (state == RUN);

  fusilier_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      ((state != IDLE) || start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= (state == LEAVE) && (&ready);
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      address     <= '0;
      second_op   <= 1'b0;
      drain_count <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
      bist_mode   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state <= PREPARE;
          busy  <= 1'b1;
          done  <= 1'b0;
        end
        PREPARE: begin
          state     <= ENTER;
          bist_mode <= 1'b1;
          element   <= '0;
          address   <= '0;
          second_op <= 1'b0;
        end
        ENTER: begin
          if (&ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!element_single && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!element_last_address) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else if (element == LAST_ELEMENT) begin
              state       <= DRAIN;
              drain_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            state     <= LEAVE;
            bist_mode <= 1'b0;
          end
        end
        LEAVE: begin
          if (&ready) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // PORT REGISTERS
  logic [7:0] inject_mask;
  logic       data_value;
  logic [7:0] data_invert;

  always_comb begin
    inject_mask = '0;
    inject_mask[inject_sel] = inject_en;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men    <= '0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= '0;
      data_value  <= 1'b0;
      data_invert <= '0;
    end else begin
      for (int sram = 0; sram < 8; sram++) begin
        bist_men[sram] <= op_issue && (!SHALLOW_SRAMS[sram] || 9'(address) < 9'(PROFILE_WORDS));
      end
      bist_wen    <= op_issue && !op_read;
      bist_ren    <= op_issue && op_read;
      bist_addr   <= address;
      data_value  <= op_value;
      data_invert <= (op_issue && element == 3'd0) ? inject_mask : '0;
    end
  end

  // Fault injection flips bit 0 of the selected SRAM in the first element only
  always_comb begin
    for (int sram = 0; sram < 3; sram++) begin
      bist_wdata_snap[48*sram +: 48] = {{47{data_value}}, data_value ^ data_invert[sram]};
    end
    for (int sram = 0; sram < 4; sram++) begin
      bist_wdata_bank[64*sram +: 64] = {{63{data_value}}, data_value ^ data_invert[sram + 3]};
    end
    bist_wdata_train = {{31{data_value}}, data_value ^ data_invert[7]};
  end

  // READ CHECK
  // Read data arrives in the wrapper's register two cycles after the read.
  // Each word is reduced to all-zero and all-one flags first, so that only
  // two bits per SRAM travel to the fail register.
  logic [7:0] check_stage1;
  logic [7:0] check_stage2;
  logic [7:0] check_stage3;
  logic       expect_stage1;
  logic       expect_stage2;
  logic       expect_stage3;
  logic [7:0] all_zero;
  logic [7:0] all_one;
  logic [7:0] zero_reg;
  logic [7:0] one_reg;

  always_comb begin
    for (int sram = 0; sram < 3; sram++) begin
      all_zero[sram] = ~|rdata_snap[48*sram +: 48];
      all_one[sram]  = &rdata_snap[48*sram +: 48];
    end
    for (int sram = 0; sram < 4; sram++) begin
      all_zero[sram + 3] = ~|rdata_bank[64*sram +: 64];
      all_one[sram + 3]  = &rdata_bank[64*sram +: 64];
    end
    all_zero[7] = ~|rdata_train;
    all_one[7]  = &rdata_train;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage1  <= '0;
      check_stage2  <= '0;
      check_stage3  <= '0;
      expect_stage1 <= 1'b0;
      expect_stage2 <= 1'b0;
      expect_stage3 <= 1'b0;
      zero_reg      <= '0;
      one_reg       <= '0;
    end else begin
      check_stage1  <= bist_ren ? bist_men : 8'h00;
      check_stage2  <= check_stage1;
      check_stage3  <= check_stage2;
      expect_stage1 <= data_value;
      expect_stage2 <= expect_stage1;
      expect_stage3 <= expect_stage2;
      zero_reg      <= all_zero;
      one_reg       <= all_one;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == IDLE && start) begin
      fail <= '0;
    end else begin
      fail <= fail | (check_stage3 & (expect_stage3 ? ~one_reg : ~zero_reg));
    end
  end

endmodule
