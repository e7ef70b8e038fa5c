// Core of Fusilier-DFE: clocking, capture, equalizers, burst control, memories and SPI.
module fusilier_core
  import fusilier_pkg::*;
#(
  parameter int NODE_ID_BITS = 5          // 5 or 7
) (
  input  logic        core_clk_pad,
  input  logic        adc_clk_pad,
  input  logic        spi_sclk_pad,
  input  logic        rst_n_pad,
  input  logic [47:0] adc_data,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        spi_miso,
  output logic [1:0]  dec_data,
  output logic        dec_valid,
  output logic        dec_clk,
  output logic        irq,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic adc_clk;
  logic spi_sclk;
  logic dec_div_clk;
  logic core_rst_n;
  logic dp_rst_n;
  logic adc_rst_n;
  logic cvt_rst_n;
  logic dec_rst_n;
  logic spi_rst_n;
  logic dp_rst;
  logic cvt_rst;

  fusilier_clock_reset u_clock_reset (
    .core_clk_pad (core_clk_pad),
    .adc_clk_pad  (adc_clk_pad),
    .spi_sclk_pad (spi_sclk_pad),
    .rst_n_pad    (rst_n_pad),
    .spi_cs_n     (spi_cs_n),
    .test_mode    (test_mode),
    .cvt_rst      (cvt_rst),
    .dp_rst       (dp_rst),
    .core_clk     (core_clk),
    .adc_clk      (adc_clk),
    .spi_sclk     (spi_sclk),
    .dec_div_clk  (dec_div_clk),
    .core_rst_n   (core_rst_n),
    .dp_rst_n     (dp_rst_n),
    .adc_rst_n    (adc_rst_n),
    .cvt_rst_n    (cvt_rst_n),
    .dec_rst_n    (dec_rst_n),
    .spi_rst_n    (spi_rst_n)
  );

  // CONFIGURATION FROM THE REGISTER FILE
  logic        rx_en;
  logic        ffe_adapt;
  logic        dfe_adapt;
  logic        rls_en;
  logic        save_en;
  logic        restore_en;
  logic        dd_adapt;
  logic [2:0]  mu_ffe;
  logic [2:0]  mu_dfe;
  logic [11:0] amp;
  logic [2:0]  rls_lambda;
  logic [23:0] rls_pinit;
  logic [6:0]  pre_thresh;
  logic [7:0]  train_words;
  logic [7:0]  payload_blocks;

  // FRONT END
  logic [11:0] pair0;
  logic [11:0] pair1;
  logic [11:0] pair2;
  logic        pair_valid;
  logic [2:0]  lock;
  logic        released;
  logic        eb_overflow;
  logic        eb_underflow;
  logic        slip;
  logic        recentre;
  logic        skip;
  logic        recentre_allowed;

  fusilier_frontend u_frontend (
    .adc_clk          (adc_clk),
    .adc_rst_n        (adc_rst_n),
    .scan_en          (scan_en),
    .adc_data         (adc_data),
    .core_clk         (core_clk),
    .cvt_rst_n        (cvt_rst_n),
    .recentre_allowed (recentre_allowed),
    .pair0            (pair0),
    .pair1            (pair1),
    .pair2            (pair2),
    .pair_valid       (pair_valid),
    .lock             (lock),
    .released         (released),
    .eb_overflow      (eb_overflow),
    .eb_underflow     (eb_underflow),
    .slip             (slip),
    .recentre         (recentre),
    .skip             (skip)
  );

  // FEEDFORWARD EQUALIZERS
  logic [11:0]            y0;
  logic [11:0]            y1;
  logic [11:0]            y2;
  logic                   ffe_upd_en;
  logic                   error_neg;
  logic [2:0]             w_neg_d;
  logic [2:0]             w_zero_d;
  logic                   profile_load;
  logic [FFE_TAPS*16-1:0] load_coeffs0;
  logic [FFE_TAPS*16-1:0] load_coeffs1;
  logic [FFE_TAPS*16-1:0] load_coeffs2;
  logic [2:0]             ffe_reg_we;
  logic [3:0]             ffe_reg_tap;
  logic [15:0]            ffe_reg_wdata;
  logic [FFE_TAPS*16-1:0] ffe_coeffs0;
  logic [FFE_TAPS*16-1:0] ffe_coeffs1;
  logic [FFE_TAPS*16-1:0] ffe_coeffs2;

  fusilier_ffe #(.TAPS(FFE_TAPS)) u_ffe0 (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .pair        (pair0),
    .y           (y0),
    .upd_en      (ffe_upd_en),
    .upd_err_neg (error_neg),
    .upd_w_neg   (w_neg_d[0]),
    .upd_w_zero  (w_zero_d[0]),
    .step_exp    (mu_ffe),
    .load        (profile_load),
    .load_coeffs (load_coeffs0),
    .reg_we      (ffe_reg_we[0]),
    .reg_tap     (ffe_reg_tap),
    .reg_wdata   (ffe_reg_wdata),
    .coeffs      (ffe_coeffs0)
  );

  fusilier_ffe #(.TAPS(FFE_TAPS)) u_ffe1 (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .pair        (pair1),
    .y           (y1),
    .upd_en      (ffe_upd_en),
    .upd_err_neg (error_neg),
    .upd_w_neg   (w_neg_d[1]),
    .upd_w_zero  (w_zero_d[1]),
    .step_exp    (mu_ffe),
    .load        (profile_load),
    .load_coeffs (load_coeffs1),
    .reg_we      (ffe_reg_we[1]),
    .reg_tap     (ffe_reg_tap),
    .reg_wdata   (ffe_reg_wdata),
    .coeffs      (ffe_coeffs1)
  );

  fusilier_ffe #(.TAPS(FFE_TAPS)) u_ffe2 (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .pair        (pair2),
    .y           (y2),
    .upd_en      (ffe_upd_en),
    .upd_err_neg (error_neg),
    .upd_w_neg   (w_neg_d[2]),
    .upd_w_zero  (w_zero_d[2]),
    .step_exp    (mu_ffe),
    .load        (profile_load),
    .load_coeffs (load_coeffs2),
    .reg_we      (ffe_reg_we[2]),
    .reg_tap     (ffe_reg_tap),
    .reg_wdata   (ffe_reg_wdata),
    .coeffs      (ffe_coeffs2)
  );

  // COMBINER
  logic [13:0] z;
  logic        rls_we;
  logic [47:0] rls_w;
  logic [47:0] load_weights;
  logic        comb_reg_we;
  logic [1:0]  comb_reg_index;
  logic [15:0] comb_reg_wdata;
  logic [47:0] weights;

  fusilier_combiner u_combiner (
    .clk       (core_clk),
    .rst_n     (dp_rst_n),
    .scan_en   (scan_en),
    .y0        (y0),
    .y1        (y1),
    .y2        (y2),
    .z         (z),
    .rls_we    (rls_we),
    .rls_w     (rls_w),
    .load      (profile_load),
    .load_w    (load_weights),
    .reg_we    (comb_reg_we),
    .reg_index (comb_reg_index),
    .reg_wdata (comb_reg_wdata),
    .weights   (weights),
    .w_neg_d   (w_neg_d),
    .w_zero_d  (w_zero_d)
  );

  // RLS ENGINE
  logic        rls_capture;
  logic        rls_restart;
  logic        rls_busy;
  logic [15:0] error;

  fusilier_rls u_rls (
    .clk        (core_clk),
    .rst_n      (dp_rst_n),
    .scan_en    (scan_en),
    .enable     (rls_en),
    .y0         (y0),
    .y1         (y1),
    .y2         (y2),
    .capture    (rls_capture),
    .error      (error),
    .restart    (rls_restart),
    .lambda_exp (rls_lambda),
    .pinit      (rls_pinit),
    .weights    (weights),
    .w_we       (rls_we),
    .w_new      (rls_w),
    .busy       (rls_busy)
  );

  // DFE AND SLICER
  logic        ref_train;
  logic        ref_bit;
  logic        dfe_upd_en;
  logic [79:0] load_taps;
  logic        dfe_reg_we;
  logic [2:0]  dfe_reg_index;
  logic [9:0]  dfe_reg_wdata;
  logic [79:0] dfe_taps;
  logic        decision;

  fusilier_dfe u_dfe (
    .clk       (core_clk),
    .rst_n     (dp_rst_n),
    .scan_en   (scan_en),
    .z         (z),
    .ref_train (ref_train),
    .ref_bit   (ref_bit),
    .amp       (amp),
    .upd_en    (dfe_upd_en),
    .step_exp  (mu_dfe),
    .load      (profile_load),
    .load_taps (load_taps),
    .reg_we    (dfe_reg_we),
    .reg_index (dfe_reg_index),
    .reg_wdata (dfe_reg_wdata),
    .taps      (dfe_taps),
    .decision  (decision),
    .error     (error),
    .error_neg (error_neg)
  );

  // BIST
  logic         bist_start;
  logic [2:0]   bist_inject_sel;
  logic         bist_inject_en;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_done_pulse;
  logic [7:0]   bist_fail;
  logic         bist_mode;
  logic [7:0]   bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic [143:0] bist_wdata_snap;
  logic [255:0] bist_wdata_bank;
  logic [31:0]  bist_wdata_train;
  logic [7:0]   sram_ready;
  logic [143:0] snap_rdata;
  logic [255:0] bank_rdata;
  logic [31:0]  train_rdata;

  fusilier_bist #(.NODE_ID_BITS(NODE_ID_BITS)) u_bist (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (bist_start),
    .inject_sel       (bist_inject_sel),
    .inject_en        (bist_inject_en),
    .busy             (bist_busy),
    .done             (bist_done),
    .done_pulse       (bist_done_pulse),
    .fail             (bist_fail),
    .bist_mode        (bist_mode),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_wdata_snap  (bist_wdata_snap),
    .bist_wdata_bank  (bist_wdata_bank),
    .bist_wdata_train (bist_wdata_train),
    .ready            (sram_ready),
    .rdata_snap       (snap_rdata),
    .rdata_bank       (bank_rdata),
    .rdata_train      (train_rdata)
  );

  // INDIRECT ACCESS BUS
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [63:0]  mem_wdata;
  logic [2:0]   snap_mem_req;
  logic [2:0]   snap_mem_ack;
  logic [191:0] snap_mem_rdata;
  logic         profile_mem_req;
  logic [1:0]   profile_mem_bank;
  logic         profile_mem_ack;
  logic [63:0]  profile_mem_rdata;
  logic         train_mem_req;
  logic         train_mem_ack;
  logic [63:0]  train_mem_rdata;

  // SNAPSHOT BUFFERS
  logic        snap_enable;
  logic [1:0]  snap_trigger;
  logic [7:0]  snap_post;
  logic        snap_freeze;
  logic        snap_rearm;
  logic        preamble_found;
  logic        burst_done;
  logic [2:0]  snap_frozen;
  logic [2:0]  snap_frozen_pulse;
  logic [23:0] snap_freeze_addr;
  logic [2:0]  snap_req;
  logic [2:0]  snap_we;
  logic [23:0] snap_addr;
  logic [143:0] snap_wdata;
  logic        eb_error;

  assign eb_error = eb_overflow || eb_underflow;

  fusilier_snapshot u_snapshot0 (
    .clk             (core_clk),
    .rst_n           (dp_rst_n),
    .scan_en         (scan_en),
    .pair            (pair0),
    .pair_valid      (pair_valid),
    .enable          (snap_enable),
    .trigger_sel     (snap_trigger),
    .post            (snap_post),
    .freeze          (snap_freeze),
    .rearm           (snap_rearm),
    .trig_preamble   (preamble_found),
    .trig_burst_done (burst_done),
    .trig_eb_error   (eb_error),
    .bist_busy       (bist_busy),
    .frozen          (snap_frozen[0]),
    .freeze_addr     (snap_freeze_addr[7:0]),
    .frozen_pulse    (snap_frozen_pulse[0]),
    .sram_req        (snap_req[0]),
    .sram_we         (snap_we[0]),
    .sram_addr       (snap_addr[7:0]),
    .sram_wdata      (snap_wdata[47:0]),
    .sram_rdata      (snap_rdata[47:0]),
    .mem_req         (snap_mem_req[0]),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_ack         (snap_mem_ack[0]),
    .mem_rdata       (snap_mem_rdata[63:0])
  );

  fusilier_sram_256x48 u_snapshot_ram0 (
    .clk        (core_clk),
    .req        (snap_req[0]),
    .we         (snap_we[0]),
    .addr       (snap_addr[7:0]),
    .wdata      (snap_wdata[47:0]),
    .rdata      (snap_rdata[47:0]),
    .bist_mode  (bist_mode),
    .bist_men   (bist_men[0]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_snap[47:0]),
    .ready      (sram_ready[0])
  );

  fusilier_snapshot u_snapshot1 (
    .clk             (core_clk),
    .rst_n           (dp_rst_n),
    .scan_en         (scan_en),
    .pair            (pair1),
    .pair_valid      (pair_valid),
    .enable          (snap_enable),
    .trigger_sel     (snap_trigger),
    .post            (snap_post),
    .freeze          (snap_freeze),
    .rearm           (snap_rearm),
    .trig_preamble   (preamble_found),
    .trig_burst_done (burst_done),
    .trig_eb_error   (eb_error),
    .bist_busy       (bist_busy),
    .frozen          (snap_frozen[1]),
    .freeze_addr     (snap_freeze_addr[15:8]),
    .frozen_pulse    (snap_frozen_pulse[1]),
    .sram_req        (snap_req[1]),
    .sram_we         (snap_we[1]),
    .sram_addr       (snap_addr[15:8]),
    .sram_wdata      (snap_wdata[95:48]),
    .sram_rdata      (snap_rdata[95:48]),
    .mem_req         (snap_mem_req[1]),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_ack         (snap_mem_ack[1]),
    .mem_rdata       (snap_mem_rdata[127:64])
  );

  fusilier_sram_256x48 u_snapshot_ram1 (
    .clk        (core_clk),
    .req        (snap_req[1]),
    .we         (snap_we[1]),
    .addr       (snap_addr[15:8]),
    .wdata      (snap_wdata[95:48]),
    .rdata      (snap_rdata[95:48]),
    .bist_mode  (bist_mode),
    .bist_men   (bist_men[1]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_snap[95:48]),
    .ready      (sram_ready[1])
  );

  fusilier_snapshot u_snapshot2 (
    .clk             (core_clk),
    .rst_n           (dp_rst_n),
    .scan_en         (scan_en),
    .pair            (pair2),
    .pair_valid      (pair_valid),
    .enable          (snap_enable),
    .trigger_sel     (snap_trigger),
    .post            (snap_post),
    .freeze          (snap_freeze),
    .rearm           (snap_rearm),
    .trig_preamble   (preamble_found),
    .trig_burst_done (burst_done),
    .trig_eb_error   (eb_error),
    .bist_busy       (bist_busy),
    .frozen          (snap_frozen[2]),
    .freeze_addr     (snap_freeze_addr[23:16]),
    .frozen_pulse    (snap_frozen_pulse[2]),
    .sram_req        (snap_req[2]),
    .sram_we         (snap_we[2]),
    .sram_addr       (snap_addr[23:16]),
    .sram_wdata      (snap_wdata[143:96]),
    .sram_rdata      (snap_rdata[143:96]),
    .mem_req         (snap_mem_req[2]),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_ack         (snap_mem_ack[2]),
    .mem_rdata       (snap_mem_rdata[191:128])
  );

  fusilier_sram_256x48 u_snapshot_ram2 (
    .clk        (core_clk),
    .req        (snap_req[2]),
    .we         (snap_we[2]),
    .addr       (snap_addr[23:16]),
    .wdata      (snap_wdata[143:96]),
    .rdata      (snap_rdata[143:96]),
    .bist_mode  (bist_mode),
    .bist_men   (bist_men[2]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_snap[143:96]),
    .ready      (sram_ready[2])
  );

  // BURST CONTROLLER
  // A converter-side reset clears released, which drops the burst as a
  // cleared RX_EN does. The release after it starts the hunt afresh, with
  // the correlator's wait for 64 new symbols, because the symbols from
  // before the reset are still in its history.
  logic        receiving;
  logic [2:0]  burst_state;
  logic        node_decided;
  logic [NODE_ID_BITS-1:0] node_id;
  logic        save_req;
  logic        decision_valid;
  logic        train_req;
  logic        train_we;
  logic [7:0]  train_addr;
  logic [31:0] train_wdata;

  assign receiving = rx_en && released;

  fusilier_burst #(.NODE_ID_BITS(NODE_ID_BITS)) u_burst (
    .clk              (core_clk),
    .rst_n            (dp_rst_n),
    .scan_en          (scan_en),
    .early0           (pair0[5:0]),
    .early1           (pair1[5:0]),
    .early2           (pair2[5:0]),
    .pair_valid       (pair_valid),
    .skip             (skip),
    .rx_en            (receiving),
    .ffe_adapt        (ffe_adapt),
    .dfe_adapt        (dfe_adapt),
    .rls_en           (rls_en),
    .dd_adapt         (dd_adapt),
    .pre_thresh       (pre_thresh),
    .train_words      (train_words),
    .payload_blocks   (payload_blocks),
    .bist_busy        (bist_busy),
    .rls_busy         (rls_busy),
    .recentre_allowed (recentre_allowed),
    .burst_state      (burst_state),
    .preamble_found   (preamble_found),
    .burst_done       (burst_done),
    .node_decided     (node_decided),
    .node_id          (node_id),
    .save_req         (save_req),
    .ref_train        (ref_train),
    .ref_bit          (ref_bit),
    .decision_valid   (decision_valid),
    .ffe_upd_en       (ffe_upd_en),
    .dfe_upd_en       (dfe_upd_en),
    .rls_capture      (rls_capture),
    .train_req        (train_req),
    .train_we         (train_we),
    .train_addr       (train_addr),
    .train_wdata      (train_wdata),
    .train_rdata      (train_rdata),
    .mem_req          (train_mem_req),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata[31:0]),
    .mem_ack          (train_mem_ack),
    .mem_rdata        (train_mem_rdata)
  );

  fusilier_sram_256x32 u_training_ram (
    .clk        (core_clk),
    .req        (train_req),
    .we         (train_we),
    .addr       (train_addr),
    .wdata      (train_wdata),
    .rdata      (train_rdata),
    .bist_mode  (bist_mode),
    .bist_men   (bist_men[7]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_train),
    .ready      (sram_ready[7])
  );

  // PROFILE UNIT AND BANKS
  logic [2**NODE_ID_BITS-1:0]    pvalid;
  logic         pvalid_we_lo;
  logic [2**NODE_ID_BITS/16-2:0] pvalid_we_hi;
  logic [15:0]  pvalid_wdata;
  logic [NODE_ID_BITS-1:0] last_node;
  logic         last_node_valid;
  logic [3:0]   bank_req;
  logic         bank_we;
  logic [NODE_ID_BITS:0] bank_addr;
  logic [255:0] bank_wdata;

  fusilier_profile #(.NODE_ID_BITS(NODE_ID_BITS)) u_profile (
    .clk             (core_clk),
    .rst_n           (dp_rst_n),
    .scan_en         (scan_en),
    .bist_busy       (bist_busy),
    .restore_en      (restore_en),
    .save_en         (save_en),
    .node_decided    (node_decided),
    .node_id         (node_id),
    .save_req        (save_req),
    .ffe_coeffs0     (ffe_coeffs0),
    .ffe_coeffs1     (ffe_coeffs1),
    .ffe_coeffs2     (ffe_coeffs2),
    .dfe_taps        (dfe_taps),
    .weights         (weights),
    .load            (profile_load),
    .load_coeffs0    (load_coeffs0),
    .load_coeffs1    (load_coeffs1),
    .load_coeffs2    (load_coeffs2),
    .load_taps       (load_taps),
    .load_weights    (load_weights),
    .rls_restart     (rls_restart),
    .pvalid          (pvalid),
    .pvalid_we_lo    (pvalid_we_lo),
    .pvalid_we_hi    (pvalid_we_hi),
    .pvalid_wdata    (pvalid_wdata),
    .last_node       (last_node),
    .last_node_valid (last_node_valid),
    .bank_req        (bank_req),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata),
    .mem_req         (profile_mem_req),
    .mem_we          (mem_we),
    .mem_bank        (profile_mem_bank),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_ack         (profile_mem_ack),
    .mem_rdata       (profile_mem_rdata)
  );

  // The banks hold two words for each node, so their depth follows the
  // node ID width. Both variants name the scope alike for the floorplan.
  if (NODE_ID_BITS == 7) begin : g_profile_banks
    fusilier_sram_256x64 u_ffe_bank0 (
      .clk        (core_clk),
      .req        (bank_req[0]),
      .we         (bank_we),
      .addr       (bank_addr),
      .wdata      (bank_wdata[63:0]),
      .rdata      (bank_rdata[63:0]),
      .bist_mode  (bist_mode),
      .bist_men   (bist_men[3]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr)   ,
      .bist_wdata (bist_wdata_bank[63:0]),
      .ready      (sram_ready[3])
    );

    fusilier_sram_256x64 u_ffe_bank1 (
      .clk        (core_clk),
      .req        (bank_req[1]),
      .we         (bank_we),
      .addr       (bank_addr),
      .wdata      (bank_wdata[127:64]),
      .rdata      (bank_rdata[127:64]),
      .bist_mode  (bist_mode),
      .bist_men   (bist_men[4]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr)   ,
      .bist_wdata (bist_wdata_bank[127:64]),
      .ready      (sram_ready[4])
    );

    fusilier_sram_256x64 u_ffe_bank2 (
      .clk        (core_clk),
      .req        (bank_req[2]),
      .we         (bank_we),
      .addr       (bank_addr),
      .wdata      (bank_wdata[191:128]),
      .rdata      (bank_rdata[191:128]),
      .bist_mode  (bist_mode),
      .bist_men   (bist_men[5]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr)   ,
      .bist_wdata (bist_wdata_bank[191:128]),
      .ready      (sram_ready[5])
    );

    fusilier_sram_256x64 u_dfe_bank (
      .clk        (core_clk),
      .req        (bank_req[3]),
      .we         (bank_we),
      .addr       (bank_addr),
      .wdata      (bank_wdata[255:192]),
      .rdata      (bank_rdata[255:192]),
      .bist_mode  (bist_mode),
      .bist_men   (bist_men[6]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr)   ,
      .bist_wdata (bist_wdata_bank[255:192]),
      .ready      (sram_ready[6])
    );
  end else begin : g_profile_banks
    fusilier_sram_64x64 u_ffe_bank0 (
      .clk        (core_clk),
      .req        (bank_req[0]),
      .we         (bank_we),
      .addr       (bank_addr),
      .wdata      (bank_wdata[63:0]),
      .rdata      (bank_rdata[63:0]),
      .bist_mode  (bist_mode),
      .bist_men   (bist_men[3]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr[5:0]),
      .bist_wdata (bist_wdata_bank[63:0]),
      .ready      (sram_ready[3])
    );

    fusilier_sram_64x64 u_ffe_bank1 (
      .clk        (core_clk),
      .req        (bank_req[1]),
      .we         (bank_we),
      .addr       (bank_addr),
      .wdata      (bank_wdata[127:64]),
      .rdata      (bank_rdata[127:64]),
      .bist_mode  (bist_mode),
      .bist_men   (bist_men[4]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr[5:0]),
      .bist_wdata (bist_wdata_bank[127:64]),
      .ready      (sram_ready[4])
    );

    fusilier_sram_64x64 u_ffe_bank2 (
      .clk        (core_clk),
      .req        (bank_req[2]),
      .we         (bank_we),
      .addr       (bank_addr),
      .wdata      (bank_wdata[191:128]),
      .rdata      (bank_rdata[191:128]),
      .bist_mode  (bist_mode),
      .bist_men   (bist_men[5]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr[5:0]),
      .bist_wdata (bist_wdata_bank[191:128]),
      .ready      (sram_ready[5])
    );

    fusilier_sram_64x64 u_dfe_bank (
      .clk        (core_clk),
      .req        (bank_req[3]),
      .we         (bank_we),
      .addr       (bank_addr),
      .wdata      (bank_wdata[255:192]),
      .rdata      (bank_rdata[255:192]),
      .bist_mode  (bist_mode),
      .bist_men   (bist_men[6]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr[5:0]),
      .bist_wdata (bist_wdata_bank[255:192]),
      .ready      (sram_ready[6])
    );
  end

  // SPI SLAVE AND REGISTER FILE
  logic        req_valid;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [23:0] req_wdata;
  logic        resp_valid;
  logic [23:0] resp_data;

  fusilier_spi u_spi (
    .spi_sclk   (spi_sclk),
    .spi_rst_n  (spi_rst_n),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .resp_valid (resp_valid),
    .resp_data  (resp_data)
  );

  fusilier_regs #(.NODE_ID_BITS(NODE_ID_BITS)) u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .resp_valid        (resp_valid),
    .resp_data         (resp_data),
    .rx_en             (rx_en),
    .ffe_adapt         (ffe_adapt),
    .dfe_adapt         (dfe_adapt),
    .rls_en            (rls_en),
    .save_en           (save_en),
    .restore_en        (restore_en),
    .dd_adapt          (dd_adapt),
    .dp_rst            (dp_rst),
    .cvt_rst           (cvt_rst),
    .mu_ffe            (mu_ffe),
    .mu_dfe            (mu_dfe),
    .amp               (amp),
    .rls_lambda        (rls_lambda),
    .rls_pinit         (rls_pinit),
    .pre_thresh        (pre_thresh),
    .train_words       (train_words),
    .payload_blocks    (payload_blocks),
    .lock              (lock),
    .released          (released),
    .burst_state       (burst_state),
    .burst_done        (burst_done),
    .preamble_found    (preamble_found),
    .eb_overflow       (eb_overflow),
    .eb_underflow      (eb_underflow),
    .slip              (slip),
    .recentre          (recentre),
    .irq               (irq),
    .node_id           (last_node),
    .node_valid        (last_node_valid),
    .pvalid            (pvalid),
    .pvalid_we_lo      (pvalid_we_lo),
    .pvalid_we_hi      (pvalid_we_hi),
    .pvalid_wdata      (pvalid_wdata),
    .ffe_coeffs0       (ffe_coeffs0),
    .ffe_coeffs1       (ffe_coeffs1),
    .ffe_coeffs2       (ffe_coeffs2),
    .ffe_reg_we        (ffe_reg_we),
    .ffe_reg_tap       (ffe_reg_tap),
    .ffe_reg_wdata     (ffe_reg_wdata),
    .weights           (weights),
    .comb_reg_we       (comb_reg_we),
    .comb_reg_index    (comb_reg_index),
    .comb_reg_wdata    (comb_reg_wdata),
    .dfe_taps          (dfe_taps),
    .dfe_reg_we        (dfe_reg_we),
    .dfe_reg_index     (dfe_reg_index),
    .dfe_reg_wdata     (dfe_reg_wdata),
    .snap_enable       (snap_enable),
    .snap_trigger      (snap_trigger),
    .snap_post         (snap_post),
    .snap_freeze       (snap_freeze),
    .snap_rearm        (snap_rearm),
    .snap_frozen       (snap_frozen[0]),
    .snap_frozen_pulse (|snap_frozen_pulse),
    .snap_freeze_addr  (snap_freeze_addr[7:0]),
    .bist_start        (bist_start),
    .bist_inject_sel   (bist_inject_sel),
    .bist_inject_en    (bist_inject_en),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_done_pulse   (bist_done_pulse),
    .bist_fail         (bist_fail),
    .mem_we            (mem_we),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .snap_mem_req      (snap_mem_req),
    .snap_mem_ack      (snap_mem_ack),
    .snap_mem_rdata    (snap_mem_rdata),
    .profile_mem_req   (profile_mem_req),
    .profile_mem_bank  (profile_mem_bank),
    .profile_mem_ack   (profile_mem_ack),
    .profile_mem_rdata (profile_mem_rdata),
    .train_mem_req     (train_mem_req),
    .train_mem_ack     (train_mem_ack),
    .train_mem_rdata   (train_mem_rdata)
  );

  // DECISION OUTPUT
  fusilier_decision_out u_decision_out (
    .core_clk       (core_clk),
    .core_rst_n     (dp_rst_n),
    .dec_div_clk    (dec_div_clk),
    .dec_rst_n      (dec_rst_n),
    .decision       (decision),
    .decision_valid (decision_valid),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_clk        (dec_clk)
  );

  // SNAPSHOT STATUS
  // The three buffers run in step, so the status registers show snapshot 0.
  logic snapshot_status_unused;

  assign snapshot_status_unused = ^{snap_frozen[2:1], snap_freeze_addr[23:8]};

  // SCAN
  // The chains are stitched in the layout, so the RTL leaves them open.
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out    = '0;

endmodule
