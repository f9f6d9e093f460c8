// Whole-chip smoke testbench

`timescale 1ns/1ps

module wombat_smoke_tb;

  localparam realtime CLK_HALF = 4.1665;
  localparam realtime ADC_HALF = 40.69;
  localparam realtime SCK_HALF = 50.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        adc_clk = 1'b0;
  logic [15:0] adc_data = 16'd0;
  logic        adc_strobe = 1'b0;
  logic        out_clk;
  logic [15:0] out_data;
  logic        out_strobe;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        irq;
  logic        lock;
  logic        ovf_in;
  logic        ovf_out;
  logic [3:0]  scan_out;

  int errors = 0;
  int checks = 0;
  logic [15:0] tx [64];
  logic [15:0] rx [64];
  logic [15:0] value;
  int out_samples = 0;
  int out_errors = 0;
  logic [15:0] i_word;
  bit expect_q = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(ADC_HALF) adc_clk = ~adc_clk;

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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out)
  );

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("[%0t] ERROR %s", $time, what);
    end
  endfunction

  function automatic logic [31:0] sample_word(input int n);
    return {16'h5000 + 16'(n), 16'h1000 + 16'(n)};
  endfunction

  task automatic frame(input bit read, input logic [6:0] address, input int words);
    automatic int data_start = read ? 16 : 8;
    automatic int total = data_start + 16 * words;
    automatic logic [7:0] command = {read, address};
    spi_cs_n = 1'b0;
    #(60.0);
    for (int b = 0; b < total; b++) begin
      if (b < 8) begin
        spi_mosi = command[7 - b];
      end else if (!read && b >= data_start) begin
        spi_mosi = tx[(b - data_start) / 16][15 - (b - data_start) % 16];
      end else begin
        spi_mosi = 1'b0;
      end
      #(SCK_HALF - 2.0);
      if (read && b >= data_start) begin
        rx[(b - data_start) / 16][15 - (b - data_start) % 16] = spi_miso;
      end
      #(2.0);
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(60.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(110.0);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    tx[0] = data;
    frame(1'b0, address, 1);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    frame(1'b1, address, 1);
    check(rx[0] === expected, $sformatf("%s: 0x%02h reads 0x%04h, expected 0x%04h", what, address, rx[0], expected));
  endtask

  // Send samples 0 .. count - 1, one every fourth adc_clk cycle
  task automatic feed(input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge adc_clk);
      #(20.0);
      adc_data = sample_word(n)[15:0];
      adc_strobe = 1'b1;
      @(posedge adc_clk);
      #(20.0);
      adc_data = sample_word(n)[31:16];
      adc_strobe = 1'b0;
      repeat (2) begin
        @(posedge adc_clk);
        #(20.0);
        adc_data = 16'hFFFF;
      end
    end
  endtask

  // Receive the output stream in the middle of each out_clk period
  always @(negedge out_clk) begin
    if (rst_n) begin
      if (out_strobe) begin
        i_word = out_data;
        expect_q = 1'b1;
      end else if (expect_q) begin
        expect_q = 1'b0;
        if ({out_data, i_word} !== sample_word(out_samples)) begin
          out_errors++;
          if (out_errors < 5) begin
            $display("[%0t] ERROR stream sample %0d is %04h%04h", $time, out_samples, out_data, i_word);
          end
        end
        out_samples++;
      end
    end
  end

  logic [15:0] version;

  initial begin
    #(400.0);
    rst_n = 1'b1;
    #(300.0);

    $display("registers");
    expect_register(7'h00, 16'h57DA, "ID");
    // Take the VERSION of a revised copy of the RTL from +version
    if (!$value$plusargs("version=%h", version))
      version = 16'h0102;
    expect_register(7'h01, version, "VERSION");
    write_register(7'h0E, 16'h0123);
    expect_register(7'h0E, 16'h0123, "SETTLE");
    expect_register(7'h05, 16'h0000, "STATUS after reset");
    check(!irq && !lock && !ovf_in && !ovf_out && scan_out == 4'b0000, "status pins after reset");

    $display("reference load");
    write_register(7'h20, 16'd0);
    for (int k = 0; k < 32; k++) begin
      tx[k] = 16'h0101 * 16'(k);
    end
    frame(1'b0, 7'h21, 32);
    expect_register(7'h20, 16'd32, "REF_ADDR after 32 taps");

    $display("capture");
    write_register(7'h02, 16'h0001);
    expect_register(7'h05, 16'h0088, "STATUS after ARM");
    feed(2200);
    repeat (10) @(posedge adc_clk);
    expect_register(7'h05, 16'h0098, "STATUS with the tail captured");
    check(!ovf_in, "ovf_in during capture");

    $display("snapshot read");
    write_register(7'h22, 16'd4000);
    frame(1'b1, 7'h23, 8);
    for (int k = 0; k < 8; k++) begin
      automatic int pointer = 4000 + k;
      automatic logic [31:0] word = sample_word(pointer / 2);
      check(rx[k] === ((pointer % 2) ? word[31:16] : word[15:0]), $sformatf("SNAP_DATA word %0d is 0x%04h", k, rx[k]));
    end
    expect_register(7'h22, 16'd4008, "SNAP_ADDR after eight words");

    $display("snapshot stream");
    write_register(7'h02, 16'h0020);
    expect_register(7'h05, 16'h009C, "STATUS in the snapshot stream");
    wait (out_samples == 2048 || $time > 2ms);
    repeat (200) @(posedge clk);
    check(out_samples == 2048 && out_errors == 0, $sformatf("%0d stream samples, %0d wrong", out_samples, out_errors));
    expect_register(7'h05, 16'h0098, "STATUS after the snapshot stream");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS wombat_smoke_tb");
    end else begin
      $display("FAIL wombat_smoke_tb");
    end
    $finish;
  end

  initial begin
    #(10ms);
    $display("FAIL wombat_smoke_tb: watchdog");
    $finish;
  end

endmodule
