// Converter bus front end: three capture lanes under one pointer and alignment control.
module fusilier_frontend (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        scan_en,
  input  logic [47:0] adc_data,
  input  logic        core_clk,
  input  logic        cvt_rst_n,
  input  logic        recentre_allowed,
  output logic [11:0] pair0,
  output logic [11:0] pair1,
  output logic [11:0] pair2,
  output logic        pair_valid,
  output logic [2:0]  lock,
  output logic        released,
  output logic        eb_overflow,
  output logic        eb_underflow,
  output logic        slip,
  output logic        recentre,
  output logic        skip
);

  logic [2:0] write_addr;
  logic       read_en;
  logic [2:0] read_addr;
  logic [1:0] read_phase;
  logic [2:0] group_match;

  // CONTROL
  fusilier_capture_control u_control (
    .adc_clk          (adc_clk),
    .adc_rst_n        (adc_rst_n),
    .write_addr       (write_addr),
    .core_clk         (core_clk),
    .cvt_rst_n        (cvt_rst_n),
    .recentre_allowed (recentre_allowed),
    .group_match      (group_match),
    .read_en          (read_en),
    .read_addr        (read_addr),
    .read_phase       (read_phase),
    .pair_valid       (pair_valid),
    .lock             (lock),
    .released         (released),
    .eb_overflow      (eb_overflow),
    .eb_underflow     (eb_underflow),
    .slip             (slip),
    .recentre         (recentre),
    .skip             (skip)
  );

  // CAPTURE LANES
  fusilier_capture u_capture0 (
    .adc_clk     (adc_clk),
    .adc_rst_n   (adc_rst_n),
    .scan_en     (scan_en),
    .adc_word    (adc_data[15:0]),
    .write_addr  (write_addr),
    .core_clk    (core_clk),
    .cvt_rst_n   (cvt_rst_n),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .read_phase  (read_phase),
    .pair        (pair0),
    .group_match (group_match[0])
  );

  fusilier_capture u_capture1 (
    .adc_clk     (adc_clk),
    .adc_rst_n   (adc_rst_n),
    .scan_en     (scan_en),
    .adc_word    (adc_data[31:16]),
    .write_addr  (write_addr),
    .core_clk    (core_clk),
    .cvt_rst_n   (cvt_rst_n),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .read_phase  (read_phase),
    .pair        (pair1),
    .group_match (group_match[1])
  );

  fusilier_capture u_capture2 (
    .adc_clk     (adc_clk),
    .adc_rst_n   (adc_rst_n),
    .scan_en     (scan_en),
    .adc_word    (adc_data[47:32]),
    .write_addr  (write_addr),
    .core_clk    (core_clk),
    .cvt_rst_n   (cvt_rst_n),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .read_phase  (read_phase),
    .pair        (pair2),
    .group_match (group_match[2])
  );

endmodule
