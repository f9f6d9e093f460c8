// Scan shift through the routed netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 4;
  localparam int FUNCTIONAL_CYCLES = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = 4'd0;
  wire  [3:0]  scan_out;
  logic        adc_clk = 1'b0;
  logic [15:0] adc_data = 16'd0;
  logic        adc_strobe = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         out_clk;
  wire  [15:0] out_data;
  wire         out_strobe;
  wire         irq;
  wire         lock;
  wire         ovf_in;
  wire         ovf_out;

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

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int longest;
  int shift_cycles;
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];
  int failures = 0;
  int seed = 1;
  int found;
  int mismatches;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain])) begin
        $display("scan_shift: no length given for chain %0d", chain);
        $display("scan_shift: result fail");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    void'($value$plusargs("seed=%d", seed));
    shift_cycles = 2 * longest + 256;

    // Shift mode: every domain on clk, resets released, enable held
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    repeat (4) @(posedge clk);
    $display("scan_shift: shifting %0d cycles at %.0f ns through chains of %0d, %0d, %0d and %0d flops",
             shift_cycles, SHIFT_PERIOD, length[0], length[1], length[2], length[3]);

    // Drive a random stream into each chain and record what comes out.
    // The output is strobed before the edge that shifts the next bit, as
    // a tester does, so a bit shows after exactly one edge per flop.
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = $urandom(seed + 7919 * cycle + 104729 * chain) & 1;
        sent[chain].push_back(scan_in[chain]);
      end
      if (cycle % 500 == 499) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // The stream must come out after exactly the chain length: find the
    // shortest delay at which the output repeats the input bit for bit
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = -1;
      for (int delay = 1; delay < shift_cycles / 2 && found < 0; delay++) begin
        mismatches = 0;
        for (int cycle = delay; cycle < shift_cycles; cycle++) begin
          mismatches += seen[chain][cycle] != sent[chain][cycle - delay];
        end
        if (mismatches == 0) begin
          found = delay;
        end
      end
      if (found == length[chain]) begin
        $display("scan_shift: chain %0d delays by %0d cycles, as stitched", chain, found);
      end else begin
        if (found < 0) begin
          $display("scan_shift: chain %0d repeats its input at no delay, stitched with %0d flops", chain, length[chain]);
        end else begin
          $display("scan_shift: chain %0d delays by %0d cycles, stitched with %0d flops", chain, found, length[chain]);
        end
        failures++;
      end
    end

    // Leave test mode: the outputs must stay low whatever the chains hold
    test_mode = 1'b0;
    scan_en = 1'b0;
    begin
      int high [CHAINS] = '{0, 0, 0, 0};
      for (int cycle = 0; cycle < FUNCTIONAL_CYCLES; cycle++) begin
        @(negedge clk);
        scan_in = 4'($urandom(seed + cycle));
        scan_en = cycle >= FUNCTIONAL_CYCLES / 2;
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          high[chain] += scan_out[chain] !== 1'b0;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (high[chain] != 0) begin
          $display("scan_shift: scan_out[%0d] not 0 in %0d of %0d cycles with test_mode 0", chain, high[chain], FUNCTIONAL_CYCLES);
          failures++;
        end else begin
          $display("scan_shift: scan_out[%0d] held at 0 for %0d cycles with test_mode 0", chain, FUNCTIONAL_CYCLES);
        end
      end
    end

    if (failures == 0) begin
      $display("scan_shift: result pass");
    end else begin
      $display("scan_shift: result fail");
    end
    $finish;
  end

endmodule
