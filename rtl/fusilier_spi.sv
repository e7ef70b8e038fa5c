// SPI mode 0 slave with a toggle handshake into the core clock domain.
module fusilier_spi (
  // SPI CLOCK DOMAIN
  input  logic        spi_sclk,
  input  logic        spi_rst_n,     // low while rst_n is low or spi_cs_n is high
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // CORE CLOCK DOMAIN
  input  logic        clk,
  input  logic        rst_n,         // chip reset
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        req_valid,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [23:0] req_wdata,
  input  logic        resp_valid,
  input  logic [23:0] resp_data
);

  // WAKE-UP KICK
  // One core cycle after the chip reset ends, the SPI registers are released
  // and reset again, so that their reset is applied on an edge. Their clock
  // is idle in reset, and a two-state simulation that starts from random
  // register values would otherwise keep the start values. In test mode the
  // resets stay with the pad.
  logic awake;
  logic kick;
  logic spi_reset_n;
  logic word_reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
      kick  <= 1'b0;
    end else begin
      awake <= 1'b1;
      kick  <= !awake;
    end
  end

  assign spi_reset_n  = spi_rst_n || (kick && !test_mode);
  assign word_reset_n = rst_n && !(kick && !test_mode);

  // FRAME COUNTER AND RECEIVE SHIFT REGISTER
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic        first_edge;

  assign first_edge = (bit_count == 6'd0);

  always_ff @(posedge spi_sclk or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      bit_count <= '0;
      shift_in  <= '0;
    end else if (bit_count != 6'd32) begin
      bit_count <= bit_count + 6'd1;
      shift_in  <= {shift_in[29:0], spi_mosi};
    end
  end

  // RECEIVED WORD
  // These registers are cleared by the chip reset only, because spi_cs_n may
  // rise right after the 32nd edge, before the core has taken the word.
  logic [31:0] rx_word;
  logic        rx_toggle;

  always_ff @(posedge spi_sclk or negedge word_reset_n) begin
    if (!word_reset_n) begin
      rx_word   <= '0;
      rx_toggle <= 1'b0;
    end else if (bit_count == 6'd31) begin
      rx_word   <= {shift_in, spi_mosi};
      rx_toggle <= !rx_toggle;
    end
  end

  // TRANSMIT SHIFT REGISTER
  // Bit 31 is driven straight from the core's response register until the
  // first edge, so that it shows from the fall of spi_cs_n.
  logic [31:0] response;
  logic [29:0] tx_shift;
  logic        tx_bit;

  always_ff @(posedge spi_sclk or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      tx_shift <= '0;
      tx_bit   <= 1'b0;
    end else if (first_edge) begin
      tx_shift <= response[29:0];
      tx_bit   <= response[30];
    end else begin
      tx_shift <= {tx_shift[28:0], 1'b0};
      tx_bit   <= tx_shift[29];
    end
  end

  assign spi_miso = first_edge ? response[31] : tx_bit;

  // CORE SIDE HANDSHAKE
  // rx_word is stable for at least 32 SPI clocks after the toggle moves, so
  // it is sampled without its own synchronizer once the toggle has crossed.
  logic toggle_sync;
  logic toggle_seen;

  fusilier_sync #(.WIDTH(1)) u_toggle_sync (
    .clk   (clk),
    .rst_n (word_reset_n),
    .d     (rx_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge word_reset_n) begin
    if (!word_reset_n) begin
      toggle_seen <= 1'b0;
      req_valid   <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      req_valid   <= toggle_sync != toggle_seen;
    end
  end

  // The request word is taken through a clock gate opened by the
  // synchronized toggle. The gate also runs in reset, so that the reset
  // values are written on a clock edge even when the reset never falls
  // (two-state start).
  logic request_clk;

  fusilier_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((toggle_sync != toggle_seen) || !word_reset_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge word_reset_n) begin
    if (!word_reset_n) begin
      req_write <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
    end else begin
      req_write <= rx_word[31];
      req_addr  <= rx_word[30:24];
      req_wdata <= rx_word[23:0];
    end
  end

  // FRAME TRACKING
  // A frame that ends without a request, even one with no edge at all, must
  // answer zeros in the next frame, so the core watches spi_cs_n through its
  // own synchronizer and clears the response a few cycles after such a frame.
  logic       frame_active;
  logic       frame_active_prev;
  logic       request_seen;
  logic [2:0] end_wait;
  logic       drop_response;

  fusilier_sync #(.WIDTH(1)) u_frame_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!spi_cs_n),
    .q     (frame_active)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active_prev <= 1'b0;
      request_seen      <= 1'b0;
      end_wait          <= '0;
    end else begin
      frame_active_prev <= frame_active;
      if (frame_active && !frame_active_prev) begin
        request_seen <= 1'b0;
      end else if (req_valid) begin
        request_seen <= 1'b1;
      end
      if (!frame_active && frame_active_prev) begin
        end_wait <= 3'd4;
      end else if (end_wait != 3'd0) begin
        end_wait <= end_wait - 3'd1;
      end
    end
  end

  assign drop_response = (end_wait == 3'd1) && !request_seen && !req_valid;

  // RESPONSE REGISTER
  // Held in the core domain and sampled by the first SPI edge of the next
  // frame, which comes at least 165 ns after the word is written.
  logic response_clk;

  fusilier_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (resp_valid || drop_response || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= '0;
    end else if (resp_valid) begin
      response <= {1'b1, req_addr, resp_data};
    end else begin
      response <= '0;
    end
  end

endmodule
