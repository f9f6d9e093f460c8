// Wombat-DSA chip with pads

module wombat (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic [15:0] adc_data,
  input  logic        adc_strobe,
  output logic        out_clk,
  output logic [15:0] out_data,
  output logic        out_strobe,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  output logic        lock,
  output logic        ovf_in,
  output logic        ovf_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        core_clk;
  logic        core_rst_n;
  logic        core_adc_clk;
  logic [15:0] core_adc_data;
  logic        core_adc_strobe;
  logic        core_out_clk;
  logic [15:0] core_out_data;
  logic        core_out_strobe;
  logic        core_spi_sck;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_irq;
  logic        core_lock;
  logic        core_ovf_in;
  logic        core_ovf_out;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [3:0]  core_scan_in;
  logic [3:0]  core_scan_out;

  // West pads, north to south
  (* keep *) wombat_pad_supply_iovdd u_pad_iovdd_w0 ();
  (* keep *) wombat_pad_in u_pad_adc_data_15 (.pad (adc_data[15]), .core (core_adc_data[15]));
  (* keep *) wombat_pad_in u_pad_adc_data_14 (.pad (adc_data[14]), .core (core_adc_data[14]));
  (* keep *) wombat_pad_in u_pad_adc_data_13 (.pad (adc_data[13]), .core (core_adc_data[13]));
  (* keep *) wombat_pad_in u_pad_adc_data_12 (.pad (adc_data[12]), .core (core_adc_data[12]));
  (* keep *) wombat_pad_in u_pad_adc_data_11 (.pad (adc_data[11]), .core (core_adc_data[11]));
  (* keep *) wombat_pad_in u_pad_adc_data_10 (.pad (adc_data[10]), .core (core_adc_data[10]));
  (* keep *) wombat_pad_in u_pad_adc_data_9 (.pad (adc_data[9]), .core (core_adc_data[9]));
  (* keep *) wombat_pad_in u_pad_adc_data_8 (.pad (adc_data[8]), .core (core_adc_data[8]));
  (* keep *) wombat_pad_in u_pad_adc_clk (.pad (adc_clk), .core (core_adc_clk));
  (* keep *) wombat_pad_in u_pad_adc_strobe (.pad (adc_strobe), .core (core_adc_strobe));
  (* keep *) wombat_pad_in u_pad_adc_data_7 (.pad (adc_data[7]), .core (core_adc_data[7]));
  (* keep *) wombat_pad_in u_pad_adc_data_6 (.pad (adc_data[6]), .core (core_adc_data[6]));
  (* keep *) wombat_pad_in u_pad_adc_data_5 (.pad (adc_data[5]), .core (core_adc_data[5]));
  (* keep *) wombat_pad_in u_pad_adc_data_4 (.pad (adc_data[4]), .core (core_adc_data[4]));
  (* keep *) wombat_pad_in u_pad_adc_data_3 (.pad (adc_data[3]), .core (core_adc_data[3]));
  (* keep *) wombat_pad_in u_pad_adc_data_2 (.pad (adc_data[2]), .core (core_adc_data[2]));
  (* keep *) wombat_pad_in u_pad_adc_data_1 (.pad (adc_data[1]), .core (core_adc_data[1]));
  (* keep *) wombat_pad_in u_pad_adc_data_0 (.pad (adc_data[0]), .core (core_adc_data[0]));
  (* keep *) wombat_pad_supply_iovss u_pad_iovss_w0 ();

  // South pads, west to east
  (* keep *) wombat_pad_supply_vdd u_pad_vdd_s0 ();
  (* keep *) wombat_pad_supply_vss u_pad_vss_s0 ();
  (* keep *) wombat_pad_in u_pad_spi_sck (.pad (spi_sck), .core (core_spi_sck));
  (* keep *) wombat_pad_in u_pad_spi_cs_n (.pad (spi_cs_n), .core (core_spi_cs_n));
  (* keep *) wombat_pad_in u_pad_spi_mosi (.pad (spi_mosi), .core (core_spi_mosi));
  (* keep *) wombat_pad_out u_pad_spi_miso (.core (core_spi_miso), .pad (spi_miso));
  (* keep *) wombat_pad_supply_vdd u_pad_vdd_s1 ();
  (* keep *) wombat_pad_supply_vss u_pad_vss_s1 ();
  (* keep *) wombat_pad_supply_iovdd u_pad_iovdd_s0 ();
  (* keep *) wombat_pad_in u_pad_clk (.pad (clk), .core (core_clk));
  (* keep *) wombat_pad_in u_pad_rst_n (.pad (rst_n), .core (core_rst_n));
  (* keep *) wombat_pad_supply_iovss u_pad_iovss_s0 ();
  (* keep *) wombat_pad_supply_vdd u_pad_vdd_s2 ();
  (* keep *) wombat_pad_supply_vss u_pad_vss_s2 ();
  (* keep *) wombat_pad_out_fast u_pad_irq (.core (core_irq), .pad (irq));
  (* keep *) wombat_pad_out_fast u_pad_lock (.core (core_lock), .pad (lock));
  (* keep *) wombat_pad_out_fast u_pad_ovf_in (.core (core_ovf_in), .pad (ovf_in));
  (* keep *) wombat_pad_out_fast u_pad_ovf_out (.core (core_ovf_out), .pad (ovf_out));
  (* keep *) wombat_pad_supply_vdd u_pad_vdd_s3 ();
  (* keep *) wombat_pad_supply_vss u_pad_vss_s3 ();

  // East pads, south to north
  (* keep *) wombat_pad_out u_pad_out_data_0 (.core (core_out_data[0]), .pad (out_data[0]));
  (* keep *) wombat_pad_out u_pad_out_data_1 (.core (core_out_data[1]), .pad (out_data[1]));
  (* keep *) wombat_pad_out u_pad_out_data_2 (.core (core_out_data[2]), .pad (out_data[2]));
  (* keep *) wombat_pad_out u_pad_out_data_3 (.core (core_out_data[3]), .pad (out_data[3]));
  (* keep *) wombat_pad_out u_pad_out_data_4 (.core (core_out_data[4]), .pad (out_data[4]));
  (* keep *) wombat_pad_out u_pad_out_data_5 (.core (core_out_data[5]), .pad (out_data[5]));
  (* keep *) wombat_pad_out u_pad_out_data_6 (.core (core_out_data[6]), .pad (out_data[6]));
  (* keep *) wombat_pad_out u_pad_out_data_7 (.core (core_out_data[7]), .pad (out_data[7]));
  (* keep *) wombat_pad_out u_pad_out_clk (.core (core_out_clk), .pad (out_clk));
  (* keep *) wombat_pad_out u_pad_out_strobe (.core (core_out_strobe), .pad (out_strobe));
  (* keep *) wombat_pad_out u_pad_out_data_8 (.core (core_out_data[8]), .pad (out_data[8]));
  (* keep *) wombat_pad_out u_pad_out_data_9 (.core (core_out_data[9]), .pad (out_data[9]));
  (* keep *) wombat_pad_out u_pad_out_data_10 (.core (core_out_data[10]), .pad (out_data[10]));
  (* keep *) wombat_pad_out u_pad_out_data_11 (.core (core_out_data[11]), .pad (out_data[11]));
  (* keep *) wombat_pad_out u_pad_out_data_12 (.core (core_out_data[12]), .pad (out_data[12]));
  (* keep *) wombat_pad_out u_pad_out_data_13 (.core (core_out_data[13]), .pad (out_data[13]));
  (* keep *) wombat_pad_out u_pad_out_data_14 (.core (core_out_data[14]), .pad (out_data[14]));
  (* keep *) wombat_pad_out u_pad_out_data_15 (.core (core_out_data[15]), .pad (out_data[15]));
  (* keep *) wombat_pad_supply_iovss u_pad_iovss_e0 ();
  (* keep *) wombat_pad_supply_iovdd u_pad_iovdd_e0 ();

  // North pads, west to east
  (* keep *) wombat_pad_supply_vdd u_pad_vdd_n0 ();
  (* keep *) wombat_pad_supply_vss u_pad_vss_n0 ();
  (* keep *) wombat_pad_in u_pad_scan_in_0 (.pad (scan_in[0]), .core (core_scan_in[0]));
  (* keep *) wombat_pad_in u_pad_scan_in_1 (.pad (scan_in[1]), .core (core_scan_in[1]));
  (* keep *) wombat_pad_in u_pad_scan_in_2 (.pad (scan_in[2]), .core (core_scan_in[2]));
  (* keep *) wombat_pad_in u_pad_scan_in_3 (.pad (scan_in[3]), .core (core_scan_in[3]));
  (* keep *) wombat_pad_supply_vdd u_pad_vdd_n1 ();
  (* keep *) wombat_pad_supply_vss u_pad_vss_n1 ();
  (* keep *) wombat_pad_supply_iovdd u_pad_iovdd_n0 ();
  (* keep *) wombat_pad_in u_pad_test_mode (.pad (test_mode), .core (core_test_mode));
  (* keep *) wombat_pad_in u_pad_scan_en (.pad (scan_en), .core (core_scan_en));
  (* keep *) wombat_pad_supply_iovss u_pad_iovss_n0 ();
  (* keep *) wombat_pad_out u_pad_scan_out_0 (.core (core_scan_out[0]), .pad (scan_out[0]));
  (* keep *) wombat_pad_out u_pad_scan_out_1 (.core (core_scan_out[1]), .pad (scan_out[1]));
  (* keep *) wombat_pad_out u_pad_scan_out_2 (.core (core_scan_out[2]), .pad (scan_out[2]));
  (* keep *) wombat_pad_out u_pad_scan_out_3 (.core (core_scan_out[3]), .pad (scan_out[3]));
  (* keep *) wombat_pad_supply_vdd u_pad_vdd_n2 ();
  (* keep *) wombat_pad_supply_vss u_pad_vss_n2 ();
  (* keep *) wombat_pad_supply_vdd u_pad_vdd_n3 ();
  (* keep *) wombat_pad_supply_vss u_pad_vss_n3 ();

  wombat_core u_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .adc_clk    (core_adc_clk),
    .adc_data   (core_adc_data),
    .adc_strobe (core_adc_strobe),
    .out_clk    (core_out_clk),
    .out_data   (core_out_data),
    .out_strobe (core_out_strobe),
    .spi_sck    (core_spi_sck),
    .spi_cs_n   (core_spi_cs_n),
    .spi_mosi   (core_spi_mosi),
    .spi_miso   (core_spi_miso),
    .irq        (core_irq),
    .lock       (core_lock),
    .ovf_in     (core_ovf_in),
    .ovf_out    (core_ovf_out),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .scan_in    (core_scan_in),
    .scan_out   (core_scan_out)
  );

endmodule
