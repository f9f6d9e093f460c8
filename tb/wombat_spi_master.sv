// SPI host model

`timescale 1ns/1ps

module wombat_spi_master (
  input  logic rst_n,
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  import wombat_tb_pkg::*;

  localparam realtime HALF = 50.0;

  // Edges fall on a 50 ns grid of their own, offset from the core clock
  realtime origin = 3.0;

  logic [15:0] tx [0:4095];
  logic [15:0] rx [0:4095];

  realtime high_until;
  realtime frame_start;
  realtime last_rise;
  int      bits_done;
  bit      in_frame;
  bit      exact_start;

  initial begin
    spi_sck = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    high_until = 0.0;
    last_rise = -1000.0;
    bits_done = 0;
    in_frame = 0;
    exact_start = 0;
  end

  // Wait for the next point of the grid
  task automatic align();
    realtime steps;
    realtime target;
    steps = $ceil(($realtime - origin) / HALF);
    target = origin + steps * HALF;
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // Frame requests, served by one process so that the frame logic exists once
  bit         request;
  bit         request_read;
  logic [6:0] request_address;
  int         request_words;
  int         request_partial;
  int         request_cut;
  realtime    request_tail;

  // Run one frame. A read frame fills rx, a write frame sends tx. Partial
  // gives the bits of one more word that is cut short by spi_cs_n, and cut
  // ends the frame after that many bits in all.
  task automatic frame(input bit read, input bit [6:0] address, input int words,
                       input int partial = 0, input realtime tail = 60.0, input int cut = 0);
    request_read = read;
    request_address = address;
    request_words = words;
    request_partial = partial;
    request_tail = tail;
    request_cut = cut;
    request = 1;
    wait (!request);
  endtask

  initial begin
    request = 0;
    forever begin
      wait (request);
      run_frame();
      request = 0;
    end
  end

  task automatic run_frame();
    int total;
    int data_start;
    logic [7:0] command;
    logic sampled;
    int word;
    int bit_index;
    bit read;
    bit [6:0] address;

    read = request_read;
    address = request_address;
    command = {read, address};
    data_start = read ? 16 : 8;
    total = request_cut > 0 ? request_cut : data_start + 16 * request_words + request_partial;
    if ($realtime < high_until)
      #(high_until - $realtime);
    if (exact_start)
      exact_start = 0;
    else
      align();

    spi_cs_n = 0;
    in_frame = 1;
    frame_start = $realtime;
    bits_done = 0;
    for (int b = 0; b < total; b++) begin
      #5.0;
      if (b < 8)
        spi_mosi = command[7 - b];
      else if (read || b < data_start)
        spi_mosi = 0;
      else begin
        word = (b - data_start) / 16;
        bit_index = 15 - (b - data_start) % 16;
        spi_mosi = tx[word][bit_index];
      end

      // Sample miso just ahead of the edge at which the host takes it
      #43.0;
      sampled = spi_miso;
      if (read && b >= data_start) begin
        word = (b - data_start) / 16;
        bit_index = 15 - (b - data_start) % 16;
        rx[word][bit_index] = sampled;
      end else if (rst_n === 1'b1) begin
        checks++;
        if (sampled !== 1'b0)
          fail($sformatf("spi_miso is %b at bit %0d of a %s frame to 0x%02h, expected 0",
                         sampled, b, read ? "read" : "write", address));
      end

      #2.0;
      spi_sck = 1;
      last_rise = $realtime;
      #(HALF);
      spi_sck = 0;
      bits_done = b + 1;
    end

    // Close the frame
    if (request_tail > HALF)
      #(request_tail - HALF);
    spi_mosi = 0;
    spi_cs_n = 1;
    in_frame = 0;
    high_until = $realtime + 100.0;
  endtask

  // Toggle spi_sck with spi_cs_n high, as a shared bus does for another device
  task automatic idle_clocks(input int count);
    align();
    repeat (count) begin
      spi_sck = 1;
      #(HALF);
      spi_sck = 0;
      #(HALF);
    end
  endtask

  task automatic write(input bit [6:0] address, input logic [15:0] data);
    tx[0] = data;
    frame(0, address, 1);
  endtask

  task automatic read(input bit [6:0] address, output logic [15:0] data);
    frame(1, address, 1);
    data = rx[0];
  endtask

  task automatic write_burst(input bit [6:0] address, input int words);
    frame(0, address, words);
  endtask

  task automatic read_burst(input bit [6:0] address, input int words);
    frame(1, address, words);
  endtask

  // Check that miso changes only within 45% of a period after a rising edge of spi_sck
  always @(spi_miso) begin
    if (rst_n === 1'b1 && spi_cs_n === 1'b0 && $realtime > 0.0) begin
      checks++;
      if ($realtime - last_rise > 45.0)
        fail($sformatf("spi_miso changed %0.1f ns after a rising edge of spi_sck",
                       $realtime - last_rise));
    end
  end

  // Check that miso is 0 while spi_cs_n is high
  always @(negedge spi_cs_n) begin
    if (rst_n === 1'b1) begin
      checks++;
      if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
    end
  end

endmodule
