// Test clocks and scan outputs

module wombat_test (
  input  logic       clk,
  input  logic       adc_clk,
  input  logic       spi_sck,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  output logic       adc_clock,
  output logic       spi_clock,
  output logic [3:0] scan_out
);

  // Tied low here, and driven by the scan stitcher from the last flop of each chain
  logic [3:0] chain_tail;

  assign chain_tail = 4'b0000;

  // Run every domain on the core clock in test mode
  wombat_clock_mux u_adc_clock_mux (
    .functional_clock (adc_clk),
    .test_clock       (clk),
    .test_mode        (test_mode),
    .clock            (adc_clock)
  );

  wombat_clock_mux u_spi_clock_mux (
    .functional_clock (spi_sck),
    .test_clock       (clk),
    .test_mode        (test_mode),
    .clock            (spi_clock)
  );

  // Gate the chain outputs
  for (genvar chain = 0; chain < 4; chain++) begin : g_scan_out
    wombat_scan_out_gate u_scan_out_gate (
      .chain_tail (chain_tail[chain]),
      .test_mode  (test_mode),
      .scan_out   (scan_out[chain])
    );
  end

endmodule
