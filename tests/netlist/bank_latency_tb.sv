// Pool read latency through the window path

`timescale 1ns / 1ps

module bank_latency_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real ADC_PERIOD = 81.38;
  localparam real SPI_PERIOD = 100.0;
  localparam int SAMPLES = 2200;
  localparam int ISSUES_TO_CHECK = 2500;
  localparam int LATENCY = 4;
  localparam int FOLLOW = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(ADC_PERIOD / 2) adc_clk = ~adc_clk;

  // Registers of the read path, by name in the RTL or the netlist
  wire [7:0]   probe_enable;
  wire [7:0]   probe_write;
  wire [71:0]  probe_address;
  wire [31:0]  probe_output [8];
  wire [127:0] probe_select;
  wire [31:0]  probe_window [4];

  `include "probes.svh"

  // Each slot holds its own sample, distinct from every other
  function automatic logic [31:0] sample_word(int number);
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    in_phase = 16'(number * 7 + 3);
    quadrature = 16'(number * 40503) ^ 16'h5A5A;
    return {quadrature, in_phase};
  endfunction

  // Write one register over SPI, mode 0
  task automatic spi_write(input logic [6:0] address, input logic [15:0] word);
    logic [23:0] frame;
    frame = {1'b0, address, word};
    spi_cs_n = 1'b0;
    #(SPI_PERIOD);
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      #(SPI_PERIOD / 2);
      spi_sck = 1'b1;
      #(SPI_PERIOD / 2);
      spi_sck = 1'b0;
    end
    #(SPI_PERIOD);
    spi_cs_n = 1'b1;
    #(2 * SPI_PERIOD);
  endtask

  // Send the samples at the highest rate, a strobe every second adc_clk cycle
  task automatic send_samples(int count);
    for (int number = 0; number < count; number++) begin
      @(negedge adc_clk);
      adc_data = sample_word(number)[15:0];
      adc_strobe = 1'b1;
      @(negedge adc_clk);
      adc_data = sample_word(number)[31:16];
      adc_strobe = 1'b0;
      if (number % 500 == 499) begin
        $display("bank_latency: %0d samples sent", number + 1);
      end
    end
    @(negedge adc_clk);
    adc_data = 16'd0;
  endtask

  typedef struct {
    int          issued;
    int          bank;
    int          slot;
    int          word;
    logic [31:0] expected;
    int          at_output;
    int          at_select;
    int          at_window;
  } read_t;

  read_t pending [$];
  int    cycle = 0;
  int    issues = 0;
  int    checked = 0;
  int    failures = 0;
  int    reads [8][4];
  int    window_min [8];
  int    window_max [8];
  int    output_max [8];
  int    select_max [8];
  bit    done = 1'b0;

  // Follow each window read from the address issue to the window register
  always @(negedge clk) begin
    if (rst_n && !done) begin
      read_t issue [$];
      read_t read;
      int age;
      int bank;

      issue.delete();
      cycle++;

      for (int index = 0; index < pending.size(); index++) begin
        age = cycle - pending[index].issued;
        if (pending[index].at_output < 0 && probe_output[pending[index].bank] == pending[index].expected) begin
          pending[index].at_output = age;
        end
        if (pending[index].at_select < 0 && probe_select[32 * pending[index].word +: 32] == pending[index].expected) begin
          pending[index].at_select = age;
        end
        if (pending[index].at_window < 0 && probe_window[pending[index].word] == pending[index].expected) begin
          pending[index].at_window = age;
        end
      end

      while (pending.size() > 0 && cycle - pending[0].issued >= FOLLOW) begin
        read = pending.pop_front();
        bank = read.bank;
        checked++;
        reads[bank][read.word]++;
        window_min[bank] = read.at_window < window_min[bank] ? read.at_window : window_min[bank];
        window_max[bank] = read.at_window > window_max[bank] ? read.at_window : window_max[bank];
        output_max[bank] = read.at_output > output_max[bank] ? read.at_output : output_max[bank];
        select_max[bank] = read.at_select > select_max[bank] ? read.at_select : select_max[bank];
        if (read.at_window != LATENCY) begin
          failures++;
          if (failures <= 10 && read.at_window < 0) begin
            $display("bank_latency: bank %0d slot %0d word %0d issued in cycle %0d never reached the window register (output register %0d, select %0d, -1 for never)",
                     bank, read.slot, read.word, read.issued, read.at_output, read.at_select);
          end else if (failures <= 10) begin
            $display("bank_latency: bank %0d slot %0d word %0d issued in cycle %0d reached the window register after %0d cycles (output register %0d, select %0d)",
                     bank, read.slot, read.word, read.issued, read.at_window, read.at_output, read.at_select);
          end
        end
      end

      // Reads that the address registers issued at the last edge
      for (int index = 0; index < 8; index++) begin
        if (probe_enable[index] && !probe_write[index]) begin
          read.issued = cycle;
          read.bank = index;
          read.slot = 8 * probe_address[9 * index +: 9] + index;
          read.expected = sample_word(read.slot);
          read.at_output = -1;
          read.at_select = -1;
          read.at_window = -1;
          issue.push_back(read);
        end
      end

      // A window reads consecutive slots; only its first word can be left out
      if (issue.size() > 0) begin
        issue.sort with (item.slot);
        foreach (issue[rank]) begin
          issue[rank].word = 4 - issue.size() + rank;
          pending.push_back(issue[rank]);
        end
        issues++;
        if (issues == 1) begin
          $display("bank_latency: first window read in cycle %0d, slots %0d to %0d", cycle, issue[0].slot, issue[issue.size() - 1].slot);
        end
        if (issues % 500 == 0) begin
          $display("bank_latency: %0d window reads issued", issues);
        end
      end
    end
  end

  initial begin
    int total;

    for (int bank = 0; bank < 8; bank++) begin
      window_min[bank] = 1000;
      window_max[bank] = -1000;
      output_max[bank] = -1000;
      select_max[bank] = -1000;
    end

    // Reset, arm capture and start a refinement that waits for the samples
    #(500.0);
    rst_n = 1'b1;
    #(1000.0);
    spi_write(7'h02, 16'h0001);
    #(2000.0);
    spi_write(7'h02, 16'h0002);
    #(1000.0);
    $display("bank_latency: armed and started, sending %0d samples", SAMPLES);
    send_samples(SAMPLES);

    // Follow the pass's window reads
    fork
      wait (issues >= ISSUES_TO_CHECK);
      #(200000.0);
    join_any
    repeat (FOLLOW + 1) @(negedge clk);
    done = 1'b1;

    $display("bank_latency: %0d reads in %0d window issues checked, %0d late or early", checked, issues, failures);
    $display("bank_latency: bank  reads  word 0..3            output  select  window");
    for (int bank = 0; bank < 8; bank++) begin
      total = reads[bank][0] + reads[bank][1] + reads[bank][2] + reads[bank][3];
      $display("bank_latency: %4d  %5d  %4d %4d %4d %4d   %6d  %6d  %0d..%0d",
               bank, total, reads[bank][0], reads[bank][1], reads[bank][2], reads[bank][3],
               output_max[bank], select_max[bank], window_min[bank], window_max[bank]);
      for (int word = 0; word < 4; word++) begin
        if (reads[bank][word] == 0) begin
          $display("bank_latency: bank %0d never read as window word %0d", bank, word);
          failures++;
        end
      end
    end
    if (issues < ISSUES_TO_CHECK) begin
      $display("bank_latency: only %0d window issues before the time limit", issues);
      failures++;
    end
    if (failures == 0) begin
      $display("bank_latency: result pass");
    end else begin
      $display("bank_latency: result fail");
    end
    $finish;
  end

endmodule
