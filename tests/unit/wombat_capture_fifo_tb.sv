// Capture path and capture reset testbench

`timescale 1ns/1ps

module wombat_capture_fifo_tb;

  localparam realtime CLK_HALF = 4.1665;
  localparam realtime ADC_HALF = 40.69;
  localparam int SAMPLES = 4000;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] adc_data = 16'd0;
  logic adc_strobe = 1'b0;

  logic core_reset_n;
  logic adc_reset_n;
  logic spi_frame_reset_n;
  logic cap_hold;
  logic cap_busy;
  logic cap_clear;
  logic dp_rst;
  logic cap_reset_request = 1'b0;

  logic        sample_valid;
  logic [31:0] sample;
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_pop = 1'b0;
  logic        overflow;

  logic [31:0] sent [SAMPLES];
  realtime     sent_time [SAMPLES];
  int sent_count = 0;
  int received = 0;
  int expected_next = 0;
  int drops = 0;
  int errors = 0;
  int checks = 0;
  int seed = 1;
  bit stall = 1'b0;
  bit q_noise = 1'b1;
  bit staged = 1'b0;
  bit after_reset = 1'b0;
  realtime reset_issued;
  realtime busy_cleared;
  int first_after_clear;
  int first_after_issue;
  realtime longest_busy = 0.0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(1.7);
    forever begin
      adc_clk = 1'b1;
      #(ADC_HALF);
      adc_clk = 1'b0;
      #(ADC_HALF);
    end
  end

  wombat_reset u_reset (
    .clk               (clk),
    .adc_clock         (adc_clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .spi_cs_n          (1'b1),
    .cap_reset_request (cap_reset_request),
    .dp_reset_request  (1'b0),
    .core_reset_n      (core_reset_n),
    .adc_reset_n       (adc_reset_n),
    .spi_frame_reset_n (spi_frame_reset_n),
    .cap_hold          (cap_hold),
    .cap_busy          (cap_busy),
    .cap_clear         (cap_clear),
    .dp_rst            (dp_rst)
  );

  wombat_capture u_capture (
    .clock        (adc_clk),
    .reset_n      (adc_reset_n),
    .hold         (cap_hold),
    .adc_data     (adc_data),
    .adc_strobe   (adc_strobe),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  wombat_capture_fifo u_fifo (
    .write_clock   (adc_clk),
    .write_reset_n (adc_reset_n),
    .write_hold    (cap_hold),
    .scan_en       (1'b0),
    .write_valid   (sample_valid),
    .write_data    (sample),
    .read_clock    (clk),
    .read_reset_n  (core_reset_n),
    .read_clear    (cap_clear),
    .read_hold     (cap_busy),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_pop      (read_pop),
    .overflow      (overflow)
  );

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("[%0t] ERROR %s", $time, what);
    end
  endfunction

  // Send samples as the converter does: I with the strobe, Q next, junk between
  task automatic send(input int count, input int spacing_low, input int spacing_high);
    for (int n = 0; n < count && sent_count < SAMPLES; n++) begin
      automatic logic [31:0] word = {$urandom(), $urandom()};
      @(posedge adc_clk);
      #(20.0);
      adc_data = word[15:0];
      adc_strobe = 1'b1;
      sent[sent_count] = word;
      sent_time[sent_count] = $realtime;
      sent_count++;
      @(posedge adc_clk);
      #(20.0);
      adc_data = word[31:16];
      adc_strobe = q_noise ? 1'($urandom_range(0, 1)) : 1'b0;
      repeat ($urandom_range(spacing_low, spacing_high) - 1) begin
        @(posedge adc_clk);
        #(20.0);
        adc_data = 16'($urandom());
        adc_strobe = 1'b0;
      end
    end
  endtask

  // Take samples with a registered pop, as the crossbar does
  always @(posedge clk) begin
    automatic bit take = read_valid & ~staged & ~read_pop & ~cap_busy & ~stall;
    if (take) begin
      received++;
      if (after_reset && expected_next < 0) begin
        expected_next = first_after_issue;
        while (expected_next < sent_count && sent[expected_next] !== read_data) begin
          expected_next++;
        end
        check(expected_next < sent_count && sent_time[expected_next] > reset_issued,
              "the first sample after a capture reset is one sent after the reset began");
        check(expected_next <= first_after_clear + 1, "a sample sent after CAP_RESET_BUSY cleared was lost");
      end
      while (drops > 0 && expected_next < sent_count && sent[expected_next] !== read_data) begin
        expected_next++;
        drops--;
      end
      check(expected_next < sent_count && read_data === sent[expected_next],
            $sformatf("sample %0d is %08h, expected %08h", expected_next, read_data, sent[expected_next]));
      expected_next++;
    end
    read_pop <= take;
    check(!(read_valid && cap_busy && take), "a sample was taken during a capture reset");
    if (overflow) begin
      drops++;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #(400.0);
    rst_n = 1'b1;
    repeat (3) @(posedge adc_clk);

    $display("samples at the fastest rate");
    send(600, 2, 2);
    repeat (20) @(posedge adc_clk);
    check(expected_next == sent_count, $sformatf("%0d of %0d samples arrived", expected_next, sent_count));

    $display("samples at random spacing with Q strobe noise");
    send(600, 2, 9);
    repeat (20) @(posedge adc_clk);
    check(expected_next == sent_count, $sformatf("%0d of %0d samples arrived", expected_next, sent_count));

    $display("overflow while the core side stalls");
    stall = 1'b1;
    send(40, 2, 3);
    stall = 1'b0;
    send(100, 2, 4);
    repeat (20) @(posedge adc_clk);
    check(expected_next == sent_count, $sformatf("%0d of %0d samples accounted for", expected_next, sent_count));
    check(drops == 0, $sformatf("%0d overflow flags without a dropped sample", drops));

    // A strobe on a Q word is taken as an I word once pairing restarts, so keep Q words clean here
    $display("capture reset in mid-traffic");
    q_noise = 1'b0;
    for (int round = 0; round < 12; round++) begin
      fork
        send(60, 2, 3);
        begin
          repeat ($urandom_range(40, 400)) @(posedge clk);
          @(posedge clk);
          cap_reset_request <= 1'b1;
          reset_issued = $realtime;
          first_after_issue = sent_count;
          @(posedge clk);
          cap_reset_request <= 1'b0;
          // Samples taken before CAP_RESET_BUSY rises still belong to the traffic before the reset
          wait (cap_busy);
          after_reset = 1'b1;
          expected_next = -1;
          drops = 0;
          wait (!cap_busy);
          busy_cleared = $realtime;
          first_after_clear = sent_count;
          if (busy_cleared - reset_issued > longest_busy) begin
            longest_busy = busy_cleared - reset_issued;
          end
          check(busy_cleared - reset_issued <= 5 * 2 * ADC_HALF + 8 * 2 * CLK_HALF,
                $sformatf("CAP_RESET_BUSY lasted %0.1f ns", busy_cleared - reset_issued));
        end
      join
      repeat (20) @(posedge adc_clk);
      check(expected_next == sent_count, $sformatf("round %0d: %0d of %0d samples arrived", round, expected_next, sent_count));
      after_reset = 1'b0;
      if (sent_count > SAMPLES - 100) begin
        break;
      end
    end

    $display("longest capture reset %0.1f ns from the request", longest_busy);
    $display("%0d samples received, %0d checks, %0d errors", received, checks, errors);
    if (errors == 0) begin
      $display("PASS wombat_capture_fifo_tb");
    end else begin
      $display("FAIL wombat_capture_fifo_tb");
    end
    $finish;
  end

  initial begin
    #(50ms);
    $display("FAIL wombat_capture_fifo_tb: watchdog");
    $finish;
  end

endmodule
