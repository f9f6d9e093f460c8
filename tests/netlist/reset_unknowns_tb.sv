// Outputs after reset, from an unknown start

`timescale 1ns / 1ps

module reset_unknowns_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real ADC_PERIOD = 81.38;
  localparam real SPI_PERIOD = 100.0;
  localparam real RESET_LENGTH = 326.0;
  localparam real IDLE_LENGTH = 1500.0;
  localparam int OUTPUTS = 27;

  // Inputs start unknown, as at power-up, until the board drives them
  logic        clk = 1'b0;
  logic        rst_n;
  logic        adc_clk = 1'b0;
  logic [15:0] adc_data;
  logic        adc_strobe;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire         spi_miso;
  wire         out_clk;
  wire  [15:0] out_data;
  wire         out_strobe;
  wire         irq;
  wire         lock;
  wire         ovf_in;
  wire         ovf_out;
  wire  [3:0]  scan_out;

  wombat dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_data   (adc_data),
    .adc_strobe (adc_strobe),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_strobe (out_strobe),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .lock       (lock),
    .ovf_in     (ovf_in),
    .ovf_out    (ovf_out),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(ADC_PERIOD / 2) adc_clk = ~adc_clk;

  // Every output port, and the level it must hold while the chip is idle
  // (out_clk runs, so only its value is checked, and spi_miso is held to
  // its level only while spi_cs_n is high)
  wire [OUTPUTS-1:0] watched = {scan_out, ovf_out, ovf_in, lock, irq, spi_miso, out_strobe, out_data, out_clk};
  string names [OUTPUTS];
  bit    levelled [OUTPUTS];

  bit   watching = 1'b0;
  bit   in_frame = 1'b0;
  int   unknown_count [OUTPUTS];
  int   wrong_count [OUTPUTS];
  real  first_unknown [OUTPUTS];
  int   samples = 0;

  // Note every unknown or wrong output at each edge of both clocks once reset has ended
  task automatic sample_outputs();
    samples++;
    for (int k = 0; k < OUTPUTS; k++) begin
      if ($isunknown(watched[k])) begin
        if (unknown_count[k] == 0) begin
          first_unknown[k] = $realtime;
        end
        unknown_count[k]++;
      end else if (levelled[k] && watched[k] !== 1'b0 && !(in_frame && names[k] == "spi_miso")) begin
        wrong_count[k]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      sample_outputs();
    end
  end

  always @(negedge adc_clk) begin
    if (watching) begin
      sample_outputs();
    end
  end

  // Read one register over SPI, mode 0
  task automatic spi_read(input logic [6:0] address, output logic [15:0] word);
    logic [7:0] command;
    command = {1'b1, address};
    spi_cs_n = 1'b0;
    in_frame = 1'b1;
    #(SPI_PERIOD);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      spi_mosi = bit_index < 8 ? command[7 - bit_index] : 1'b0;
      #(SPI_PERIOD / 2);
      spi_sck = 1'b1;
      if (bit_index >= 16) begin
        word[31 - bit_index] = spi_miso;
      end
      #(SPI_PERIOD / 2);
      spi_sck = 1'b0;
    end
    #(SPI_PERIOD);
    spi_cs_n = 1'b1;
    #(SPI_PERIOD / 2);
    in_frame = 1'b0;
    #(SPI_PERIOD / 2);
  endtask

  initial begin
    logic [15:0] id;
    logic [15:0] status;
    int failures;
    string listing;

    names[0] = "out_clk";
    for (int k = 0; k < 16; k++) begin
      names[1 + k] = $sformatf("out_data[%0d]", k);
    end
    names[17] = "out_strobe";
    names[18] = "spi_miso";
    names[19] = "irq";
    names[20] = "lock";
    names[21] = "ovf_in";
    names[22] = "ovf_out";
    for (int k = 0; k < 4; k++) begin
      names[23 + k] = $sformatf("scan_out[%0d]", k);
    end
    listing = "";
    for (int k = 0; k < OUTPUTS; k++) begin
      levelled[k] = names[k] != "out_clk";
      listing = {listing, " ", names[k]};
    end
    $display("reset_unknowns: watching%s", listing);

    // Assert rst_n from unknown with the inputs at their normal levels; no
    // spi_sck edge comes, since the SPI domain must be reset without one
    #1.0;
    rst_n = 1'b0;
    adc_data = 16'd0;
    adc_strobe = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    $display("reset_unknowns: rst_n low for %.0f ns from an unknown start", RESET_LENGTH);
    #(RESET_LENGTH);
    $display("reset_unknowns: as reset ends irq %b lock %b ovf_in %b ovf_out %b out_clk %b out_strobe %b out_data %h spi_miso %b scan_out %b",
             irq, lock, ovf_in, ovf_out, out_clk, out_strobe, out_data, spi_miso, scan_out);
    rst_n = 1'b1;
    watching = 1'b1;

    // Idle, two read frames, idle again
    #(IDLE_LENGTH);
    spi_read(7'h00, id);
    spi_read(7'h05, status);
    $display("reset_unknowns: ID reads %h, STATUS %h", id, status);
    #(IDLE_LENGTH);
    watching = 1'b0;

    failures = 0;
    for (int k = 0; k < OUTPUTS; k++) begin
      if (unknown_count[k] != 0) begin
        $display("reset_unknowns: %s unknown in %0d of %0d samples, first at %.1f ns", names[k], unknown_count[k], samples, first_unknown[k]);
        failures++;
      end
      if (wrong_count[k] != 0) begin
        $display("reset_unknowns: %s away from its idle level 0 in %0d of %0d samples", names[k], wrong_count[k], samples);
        failures++;
      end
    end
    if (id !== 16'h57DA || status !== 16'h0000) begin
      $display("reset_unknowns: ID and STATUS read %h and %h, not 57da and 0000", id, status);
      failures++;
    end
    $display("reset_unknowns: %0d outputs sampled at %0d clock edges over %.0f ns after reset, %0d faults",
             OUTPUTS, samples, $realtime - RESET_LENGTH - 1.0, failures);
    if (failures == 0) begin
      $display("reset_unknowns: result pass");
    end else begin
      $display("reset_unknowns: result fail");
    end
    $finish;
  end

endmodule
