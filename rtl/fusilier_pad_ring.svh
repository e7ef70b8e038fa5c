// Pads, scan multiplexers and core shared by the tops of both node counts.

  // CORE SIDE OF THE PADS
  logic [47:0] adc_data_core;
  logic        adc_clk_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        spi_miso_core;
  logic [1:0]  dec_data_core;
  logic        dec_valid_core;
  logic        dec_clk_core;
  logic        irq_core;
  logic [3:0]  scan_out;

  // CONVERTER BUS PADS
  sg13g2_IOPadIn pad_adc_data_0 (.pad (adc_data[0]), .p2c (adc_data_core[0]));
  sg13g2_IOPadIn pad_adc_data_1 (.pad (adc_data[1]), .p2c (adc_data_core[1]));
  sg13g2_IOPadIn pad_adc_data_2 (.pad (adc_data[2]), .p2c (adc_data_core[2]));
  sg13g2_IOPadIn pad_adc_data_3 (.pad (adc_data[3]), .p2c (adc_data_core[3]));
  sg13g2_IOPadIn pad_adc_data_4 (.pad (adc_data[4]), .p2c (adc_data_core[4]));
  sg13g2_IOPadIn pad_adc_data_5 (.pad (adc_data[5]), .p2c (adc_data_core[5]));
  sg13g2_IOPadIn pad_adc_data_6 (.pad (adc_data[6]), .p2c (adc_data_core[6]));
  sg13g2_IOPadIn pad_adc_data_7 (.pad (adc_data[7]), .p2c (adc_data_core[7]));
  sg13g2_IOPadIn pad_adc_data_8 (.pad (adc_data[8]), .p2c (adc_data_core[8]));
  sg13g2_IOPadIn pad_adc_data_9 (.pad (adc_data[9]), .p2c (adc_data_core[9]));
  sg13g2_IOPadIn pad_adc_data_10 (.pad (adc_data[10]), .p2c (adc_data_core[10]));
  sg13g2_IOPadIn pad_adc_data_11 (.pad (adc_data[11]), .p2c (adc_data_core[11]));
  sg13g2_IOPadIn pad_adc_data_12 (.pad (adc_data[12]), .p2c (adc_data_core[12]));
  sg13g2_IOPadIn pad_adc_data_13 (.pad (adc_data[13]), .p2c (adc_data_core[13]));
  sg13g2_IOPadIn pad_adc_data_14 (.pad (adc_data[14]), .p2c (adc_data_core[14]));
  sg13g2_IOPadIn pad_adc_data_15 (.pad (adc_data[15]), .p2c (adc_data_core[15]));
  sg13g2_IOPadIn pad_adc_data_16 (.pad (adc_data[16]), .p2c (adc_data_core[16]));
  sg13g2_IOPadIn pad_adc_data_17 (.pad (adc_data[17]), .p2c (adc_data_core[17]));
  sg13g2_IOPadIn pad_adc_data_18 (.pad (adc_data[18]), .p2c (adc_data_core[18]));
  sg13g2_IOPadIn pad_adc_data_19 (.pad (adc_data[19]), .p2c (adc_data_core[19]));
  sg13g2_IOPadIn pad_adc_data_20 (.pad (adc_data[20]), .p2c (adc_data_core[20]));
  sg13g2_IOPadIn pad_adc_data_21 (.pad (adc_data[21]), .p2c (adc_data_core[21]));
  sg13g2_IOPadIn pad_adc_data_22 (.pad (adc_data[22]), .p2c (adc_data_core[22]));
  sg13g2_IOPadIn pad_adc_data_23 (.pad (adc_data[23]), .p2c (adc_data_core[23]));
  sg13g2_IOPadIn pad_adc_data_24 (.pad (adc_data[24]), .p2c (adc_data_core[24]));
  sg13g2_IOPadIn pad_adc_data_25 (.pad (adc_data[25]), .p2c (adc_data_core[25]));
  sg13g2_IOPadIn pad_adc_data_26 (.pad (adc_data[26]), .p2c (adc_data_core[26]));
  sg13g2_IOPadIn pad_adc_data_27 (.pad (adc_data[27]), .p2c (adc_data_core[27]));
  sg13g2_IOPadIn pad_adc_data_28 (.pad (adc_data[28]), .p2c (adc_data_core[28]));
  sg13g2_IOPadIn pad_adc_data_29 (.pad (adc_data[29]), .p2c (adc_data_core[29]));
  sg13g2_IOPadIn pad_adc_data_30 (.pad (adc_data[30]), .p2c (adc_data_core[30]));
  sg13g2_IOPadIn pad_adc_data_31 (.pad (adc_data[31]), .p2c (adc_data_core[31]));
  sg13g2_IOPadIn pad_adc_data_32 (.pad (adc_data[32]), .p2c (adc_data_core[32]));
  sg13g2_IOPadIn pad_adc_data_33 (.pad (adc_data[33]), .p2c (adc_data_core[33]));
  sg13g2_IOPadIn pad_adc_data_34 (.pad (adc_data[34]), .p2c (adc_data_core[34]));
  sg13g2_IOPadIn pad_adc_data_35 (.pad (adc_data[35]), .p2c (adc_data_core[35]));
  sg13g2_IOPadIn pad_adc_data_36 (.pad (adc_data[36]), .p2c (adc_data_core[36]));
  sg13g2_IOPadIn pad_adc_data_37 (.pad (adc_data[37]), .p2c (adc_data_core[37]));
  sg13g2_IOPadIn pad_adc_data_38 (.pad (adc_data[38]), .p2c (adc_data_core[38]));
  sg13g2_IOPadIn pad_adc_data_39 (.pad (adc_data[39]), .p2c (adc_data_core[39]));
  sg13g2_IOPadIn pad_adc_data_40 (.pad (adc_data[40]), .p2c (adc_data_core[40]));
  sg13g2_IOPadIn pad_adc_data_41 (.pad (adc_data[41]), .p2c (adc_data_core[41]));
  sg13g2_IOPadIn pad_adc_data_42 (.pad (adc_data[42]), .p2c (adc_data_core[42]));
  sg13g2_IOPadIn pad_adc_data_43 (.pad (adc_data[43]), .p2c (adc_data_core[43]));
  sg13g2_IOPadIn pad_adc_data_44 (.pad (adc_data[44]), .p2c (adc_data_core[44]));
  sg13g2_IOPadIn pad_adc_data_45 (.pad (adc_data[45]), .p2c (adc_data_core[45]));
  sg13g2_IOPadIn pad_adc_data_46 (.pad (adc_data[46]), .p2c (adc_data_core[46]));
  sg13g2_IOPadIn pad_adc_data_47 (.pad (adc_data[47]), .p2c (adc_data_core[47]));

  // CLOCK, RESET, SPI AND TEST INPUT PADS
  sg13g2_IOPadIn pad_adc_clk (.pad (adc_clk), .p2c (adc_clk_core));
  sg13g2_IOPadIn pad_core_clk (.pad (core_clk), .p2c (core_clk_core));
  sg13g2_IOPadIn pad_rst_n (.pad (rst_n), .p2c (rst_n_core));
  sg13g2_IOPadIn pad_spi_sclk (.pad (spi_sclk), .p2c (spi_sclk_core));
  sg13g2_IOPadIn pad_spi_cs_n (.pad (spi_cs_n), .p2c (spi_cs_n_core));
  sg13g2_IOPadIn pad_spi_mosi (.pad (spi_mosi), .p2c (spi_mosi_core));
  sg13g2_IOPadIn pad_test_mode (.pad (test_mode), .p2c (test_mode_core));
  sg13g2_IOPadIn pad_scan_en (.pad (scan_en), .p2c (scan_en_core));

  // OUTPUT PADS
  // The decision outputs and their clock use matched 16 mA pads, because a
  // 4 mA pad is too slow into the board load for the 11.25 ns window.
  logic [1:0] dec_data_pad;
  logic       dec_valid_pad;
  logic       irq_pad;

  assign dec_data_pad  = test_mode_core ? scan_out[1:0] : dec_data_core;
  assign dec_valid_pad = test_mode_core ? scan_out[2] : dec_valid_core;
  assign irq_pad       = test_mode_core ? scan_out[3] : irq_core;

  sg13g2_IOPadOut16mA pad_dec_clk (.pad (dec_clk), .c2p (dec_clk_core));
  sg13g2_IOPadOut16mA pad_dec_data_0 (.pad (dec_data[0]), .c2p (dec_data_pad[0]));
  sg13g2_IOPadOut16mA pad_dec_data_1 (.pad (dec_data[1]), .c2p (dec_data_pad[1]));
  sg13g2_IOPadOut16mA pad_dec_valid (.pad (dec_valid), .c2p (dec_valid_pad));
  sg13g2_IOPadOut4mA pad_spi_miso (.pad (spi_miso), .c2p (spi_miso_core));
  sg13g2_IOPadOut4mA pad_irq (.pad (irq), .c2p (irq_pad));

  // SUPPLY PADS
  // Supply pins of every pad are left to the global connection of the flow.
  (* keep *) sg13g2_IOPadVdd pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s1 ();

  // CORE
  fusilier_core #(.NODE_ID_BITS(NODE_ID_BITS)) u_core (
    .core_clk_pad (core_clk_core),
    .adc_clk_pad  (adc_clk_core),
    .spi_sclk_pad (spi_sclk_core),
    .rst_n_pad    (rst_n_core),
    .adc_data     (adc_data_core),
    .spi_cs_n     (spi_cs_n_core),
    .spi_mosi     (spi_mosi_core),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core),
    .spi_miso     (spi_miso_core),
    .dec_data     (dec_data_core),
    .dec_valid    (dec_valid_core),
    .dec_clk      (dec_clk_core),
    .irq          (irq_core),
    .scan_in      (adc_data_core[3:0]),
    .scan_out     (scan_out)
  );
