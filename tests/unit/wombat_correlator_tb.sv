// Reference, correlator and peak testbench against the model's vectors

`timescale 1ns/1ps

module wombat_correlator_tb;

  parameter int TAPS = 4;

  localparam int GROUPS = (64 + TAPS - 1) / TAPS;
  localparam int GROUP_LENGTH = 2047 + TAPS;
  localparam int PASS_OUTPUTS = 2113;
  localparam int RUNS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_rst = 1'b0;
  logic scan_en = 1'b0;

  logic        ref_wr = 1'b0;
  logic [10:0] ref_addr = '0;
  logic [15:0] ref_tap = '0;
  logic        pass_start = 1'b0;
  logic        run_stop = 1'b0;
  logic        res_valid = 1'b0;
  logic [31:0] res_sample = '0;

  logic        tap_ready;
  logic [15:0] tap_data;
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic        tap_down;
  logic        tap_take;
  logic        corr_valid;
  logic        corr_down;
  logic [19:0] corr_real;
  logic [19:0] corr_imag;
  logic        peak_done;
  logic [5:0]  up_index;
  logic [31:0] up_peak;
  logic [39:0] up_mag;
  logic [5:0]  down_index;
  logic [31:0] down_peak;
  logic [39:0] down_mag;

  logic [31:0] outputs [PASS_OUTPUTS];
  logic [15:0] taps [2048];
  logic [39:0] expected [6];

  string vectors;
  int    failures = 0;
  int    checks = 0;

  always #4.1665 clk = ~clk;

  wombat_reference #(.TAPS(TAPS)) u_reference (
    .clk, .rst_n, .dp_rst, .scan_en,
    .ref_wr, .ref_addr, .ref_tap, .pass_start, .run_stop,
    .tap_ready, .tap_data, .tap_valid, .tap_first, .tap_last, .tap_down, .tap_take
  );

  wombat_correlator #(.TAPS(TAPS)) u_correlator (
    .clk, .rst_n, .dp_rst, .scan_en, .pass_start,
    .res_valid, .res_sample,
    .tap_ready, .tap_data, .tap_valid, .tap_first, .tap_last, .tap_down, .tap_take,
    .corr_valid, .corr_down, .corr_real, .corr_imag
  );

  wombat_peak u_peak (
    .clk, .rst_n, .dp_rst, .scan_en, .pass_start, .run_stop,
    .corr_valid, .corr_down, .corr_real, .corr_imag,
    .peak_done, .up_index, .up_peak, .up_mag, .down_index, .down_peak, .down_mag
  );

  task automatic check(string what, longint got, longint want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("FAIL %s: got 0x%0h, expected 0x%0h", what, got, want);
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic load(int index);
    $readmemh($sformatf("%s/corr_outputs_%0d.hex", vectors, index), outputs);
    $readmemh($sformatf("%s/corr_taps_%0d.hex", vectors, index), taps);
    $readmemh($sformatf("%s/corr_peaks_%0d.hex", vectors, index), expected);
    for (int t = 0; t < 2048; t++) begin
      @(negedge clk);
      ref_wr = 1'b1;
      ref_addr = 11'(t);
      ref_tap = taps[t];
    end
    @(negedge clk);
    ref_wr = 1'b0;
  endtask

  // Feed the pass schedule one output per cycle, as the resampler does
  task automatic feed(int stop_after);
    int fed;
    fed = 0;
    pulse(pass_start);
    repeat (14) @(negedge clk);
    for (int g = 0; g < GROUPS; g++) begin
      for (int n = 0; n < GROUP_LENGTH; n++) begin
        if (fed == stop_after) begin
          res_valid = 1'b0;
          return;
        end
        res_valid = 1'b1;
        res_sample = outputs[g * TAPS + n];
        fed++;
        @(negedge clk);
      end
    end
    res_valid = 1'b0;
  endtask

  task automatic run(int index);
    int timeout;
    feed(-1);
    timeout = 0;
    while (!peak_done && timeout < 1000) begin
      @(posedge clk);
      timeout++;
    end
    @(negedge clk);
    check($sformatf("run %0d peak done", index), timeout < 1000, 1);
    check($sformatf("run %0d up lag", index), up_index, expected[0]);
    check($sformatf("run %0d up peak", index), up_peak, expected[1]);
    check($sformatf("run %0d up magnitude", index), up_mag, expected[2]);
    check($sformatf("run %0d down lag", index), down_index, expected[3]);
    check($sformatf("run %0d down peak", index), down_peak, expected[4]);
    check($sformatf("run %0d down magnitude", index), down_mag, expected[5]);
    $display("run %0d: up lag %0d peak 0x%08h, down lag %0d peak 0x%08h, %0d cycles after the last output",
             index, up_index, up_peak, down_index, down_peak, timeout);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL no +vectors given");
      $finish;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int index = 0; index < RUNS; index++) begin
      load(index);
      run(index);
    end

    // Stop a pass half way, then run it again in full
    feed(9000);
    pulse(run_stop);
    repeat (50) @(negedge clk);
    check("no result from a stopped pass", peak_done, 0);
    run(RUNS - 1);

    if (failures == 0) begin
      $display("PASS correlator at TAPS %0d: %0d checks", TAPS, checks);
    end else begin
      $display("FAIL correlator at TAPS %0d: %0d of %0d checks failed", TAPS, failures, checks);
    end
    $finish;
  end

endmodule
