// ============================================================================
// frontage_ecr.sv : chip top, pad ring and receiver core
// ============================================================================

module frontage_ecr (
  // West
  input  logic [11:0] adc_data,
  input  logic        adc_ovr,
  output logic        adc_clk,

  // South
  output logic        tx_p,
  output logic        tx_n,
  output logic        tx_en,

  // East
  output logic [7:0]  host_data,
  output logic        host_valid,
  output logic        host_frame,
  output logic        host_irq,
  output logic        host_clk,

  // North
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en
);

  // ==========================================================================
  // Core side of the pads
  // ==========================================================================

  logic [11:0] core_adc_data;
  logic        core_adc_ovr;
  logic        core_adc_clk;
  logic        core_tx_p;
  logic        core_tx_n;
  logic        core_tx_en;
  logic [7:0]  core_host_data;
  logic [7:0]  pad_host_data;
  logic        core_host_valid;
  logic        core_host_frame;
  logic        core_host_irq;
  logic        core_host_clk;
  logic        core_spi_sck;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_rst_n;
  logic        core_clk;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [3:0]  scan_out;

  // ==========================================================================
  // Receiver core
  // ==========================================================================

  ecr_core u_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .scan_in    (core_adc_data[3:0]),
    .scan_out   (scan_out),
    .adc_data   (core_adc_data),
    .adc_ovr    (core_adc_ovr),
    .adc_clk    (core_adc_clk),
    .tx_p       (core_tx_p),
    .tx_n       (core_tx_n),
    .tx_en      (core_tx_en),
    .host_data  (core_host_data),
    .host_valid (core_host_valid),
    .host_frame (core_host_frame),
    .host_irq   (core_host_irq),
    .host_clk   (core_host_clk),
    .spi_sck    (core_spi_sck),
    .spi_cs_n   (core_spi_cs_n),
    .spi_mosi   (core_spi_mosi),
    .spi_miso   (core_spi_miso)
  );

  // Scan chain outputs share the low host data pads. Kit cells are used so
  // that synthesis keeps the mux for scan insertion to connect.
  sg13g2_mux2_1 u_scan_mux_0 (
    .A0 (core_host_data[0]),
    .A1 (scan_out[0]),
    .S  (core_scan_en),
    .X  (pad_host_data[0])
  );

  sg13g2_mux2_1 u_scan_mux_1 (
    .A0 (core_host_data[1]),
    .A1 (scan_out[1]),
    .S  (core_scan_en),
    .X  (pad_host_data[1])
  );

  sg13g2_mux2_1 u_scan_mux_2 (
    .A0 (core_host_data[2]),
    .A1 (scan_out[2]),
    .S  (core_scan_en),
    .X  (pad_host_data[2])
  );

  sg13g2_mux2_1 u_scan_mux_3 (
    .A0 (core_host_data[3]),
    .A1 (scan_out[3]),
    .S  (core_scan_en),
    .X  (pad_host_data[3])
  );

  assign pad_host_data[7:4] = core_host_data[7:4];

  // ==========================================================================
  // West pads
  // ==========================================================================

  sg13g2_IOPadIn u_pad_adc_data_0 (
    .pad (adc_data[0]),
    .p2c (core_adc_data[0])
  );

  sg13g2_IOPadIn u_pad_adc_data_1 (
    .pad (adc_data[1]),
    .p2c (core_adc_data[1])
  );

  sg13g2_IOPadIn u_pad_adc_data_2 (
    .pad (adc_data[2]),
    .p2c (core_adc_data[2])
  );

  sg13g2_IOPadIn u_pad_adc_data_3 (
    .pad (adc_data[3]),
    .p2c (core_adc_data[3])
  );

  sg13g2_IOPadIn u_pad_adc_data_4 (
    .pad (adc_data[4]),
    .p2c (core_adc_data[4])
  );

  sg13g2_IOPadIn u_pad_adc_data_5 (
    .pad (adc_data[5]),
    .p2c (core_adc_data[5])
  );

  sg13g2_IOPadIn u_pad_adc_data_6 (
    .pad (adc_data[6]),
    .p2c (core_adc_data[6])
  );

  sg13g2_IOPadIn u_pad_adc_data_7 (
    .pad (adc_data[7]),
    .p2c (core_adc_data[7])
  );

  sg13g2_IOPadIn u_pad_adc_data_8 (
    .pad (adc_data[8]),
    .p2c (core_adc_data[8])
  );

  sg13g2_IOPadIn u_pad_adc_data_9 (
    .pad (adc_data[9]),
    .p2c (core_adc_data[9])
  );

  sg13g2_IOPadIn u_pad_adc_data_10 (
    .pad (adc_data[10]),
    .p2c (core_adc_data[10])
  );

  sg13g2_IOPadIn u_pad_adc_data_11 (
    .pad (adc_data[11]),
    .p2c (core_adc_data[11])
  );

  sg13g2_IOPadIn u_pad_adc_ovr (
    .pad (adc_ovr),
    .p2c (core_adc_ovr)
  );

  sg13g2_IOPadOut16mA u_pad_adc_clk (
    .pad (adc_clk),
    .c2p (core_adc_clk)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_west_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_west_iovss ();

  // ==========================================================================
  // South pads
  // ==========================================================================

  sg13g2_IOPadOut16mA u_pad_tx_p (
    .pad (tx_p),
    .c2p (core_tx_p)
  );

  sg13g2_IOPadOut16mA u_pad_tx_n (
    .pad (tx_n),
    .c2p (core_tx_n)
  );

  sg13g2_IOPadOut16mA u_pad_tx_en (
    .pad (tx_en),
    .c2p (core_tx_en)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss ();

  // ==========================================================================
  // East pads
  // ==========================================================================

  sg13g2_IOPadOut16mA u_pad_host_data_0 (
    .pad (host_data[0]),
    .c2p (pad_host_data[0])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_1 (
    .pad (host_data[1]),
    .c2p (pad_host_data[1])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_2 (
    .pad (host_data[2]),
    .c2p (pad_host_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_3 (
    .pad (host_data[3]),
    .c2p (pad_host_data[3])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_4 (
    .pad (host_data[4]),
    .c2p (pad_host_data[4])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_5 (
    .pad (host_data[5]),
    .c2p (pad_host_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_6 (
    .pad (host_data[6]),
    .c2p (pad_host_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_host_data_7 (
    .pad (host_data[7]),
    .c2p (pad_host_data[7])
  );

  sg13g2_IOPadOut16mA u_pad_host_valid (
    .pad (host_valid),
    .c2p (core_host_valid)
  );

  sg13g2_IOPadOut16mA u_pad_host_frame (
    .pad (host_frame),
    .c2p (core_host_frame)
  );

  sg13g2_IOPadOut16mA u_pad_host_irq (
    .pad (host_irq),
    .c2p (core_host_irq)
  );

  sg13g2_IOPadOut16mA u_pad_host_clk (
    .pad (host_clk),
    .c2p (core_host_clk)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_east_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_east_iovss ();

  // ==========================================================================
  // North pads
  // ==========================================================================

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (core_spi_sck)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss ();

endmodule
