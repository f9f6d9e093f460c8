// Resampler testbench against the model's vectors

`timescale 1ns/1ps

module wombat_resampler_tb;

  parameter int TAPS = 4;

  localparam int GROUPS = (64 + TAPS - 1) / TAPS;
  localparam int GROUP_LENGTH = 2047 + TAPS;
  localparam int PASS_SCALES = 5;
  localparam int PASS_OUTPUTS = 2113;
  localparam int FIFO_DEPTH = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_rst = 1'b0;
  logic scan_en = 1'b0;

  logic         cmd_arm = 1'b0;
  logic         pass_start = 1'b0;
  logic         stream_start = 1'b0;
  logic         snapshot_start = 1'b0;
  logic         run_stop = 1'b0;
  logic [31:0]  run_scale = '0;
  logic [45:0]  run_position = '0;
  logic         run_done;
  logic         win_req;
  logic [47:0]  win_slot;
  logic         win_zero;
  logic [127:0] win_data;
  logic [15:0]  cap_count = '0;
  logic         cap_armed = 1'b0;
  logic [15:0]  release_ptr;
  logic         res_valid;
  logic [31:0]  res_sample;
  logic         out_valid;
  logic [31:0]  out_sample;
  logic         out_pop = 1'b0;

  logic [31:0] pool [4096];
  logic [31:0] pass_scales [PASS_SCALES];
  logic [31:0] expected_pass [PASS_OUTPUTS];
  logic [31:0] stream_params [4];
  logic [31:0] expected_stream [1500];

  string vectors;
  int    failures = 0;
  int    checks = 0;

  always #4.1665 clk = ~clk;

  wombat_resampler #(.TAPS(TAPS)) u_resampler (
    .clk, .rst_n, .dp_rst, .scan_en,
    .cmd_arm, .pass_start, .stream_start, .snapshot_start, .run_stop, .run_scale, .run_position, .run_done,
    .win_req, .win_slot, .win_zero, .win_data, .cap_count, .cap_armed, .release_ptr,
    .res_valid, .res_sample, .out_valid, .out_sample, .out_pop
  );

  task automatic check(string what, longint got, longint want);
    checks++;
    if (got !== want) begin
      failures++;
      if (failures < 20) begin
        $display("FAIL %s: got 0x%0h, expected 0x%0h at %0t", what, got, want, $time);
      end
    end
  endtask

  // Return window data four cycles after the request, as the crossbar does
  logic [127:0] read_pipe [4];
  int           last_request = -100;
  int           cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (win_req) begin
      for (int k = 0; k < 4; k++) begin
        read_pipe[0][32*k +: 32] <= pool[win_slot[12*k +: 12]];
      end
    end else begin
      read_pipe[0] <= 'x;
    end
    for (int s = 1; s < 4; s++) begin
      read_pipe[s] <= read_pipe[s-1];
    end
  end

  assign win_data = read_pipe[3];

  // Measure the window's bank claims, which bound a capture write's wait to 5 cycles in a pass
  int claimed [8] = '{default: 0};
  int longest_claim = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bit busy;
      busy = 1'b0;
      for (int k = 0; k < 4; k++) begin
        busy |= win_req & (win_slot[12*k +: 3] == 3'(bank)) & ~((k == 0) & win_zero);
      end
      claimed[bank] <= busy ? claimed[bank] + 1 : 0;
      if (busy && (claimed[bank] + 1 > longest_claim)) begin
        longest_claim <= claimed[bank] + 1;
      end
    end
  end

  // Model the output FIFO, drained at random
  logic [31:0] fifo [$];
  logic [31:0] received [$];
  int          drain_percent = 25;

  always @(posedge clk) begin
    out_pop <= 1'b0;
    if (out_valid) begin
      fifo.push_back(out_sample);
      check("output FIFO within its depth", fifo.size() <= FIFO_DEPTH, 1);
    end
    if (dp_rst) begin
      fifo.delete();
    end else if ((fifo.size() != 0) && ($urandom_range(99) < drain_percent)) begin
      received.push_back(fifo.pop_front());
      out_pop <= 1'b1;
    end
  end

  // Check the stream rules at every request; a request may follow the fall of
  // cap_armed by at most two cycles (ready is registered)
  bit streaming = 1'b0;
  int disarmed_cycles = 0;

  always @(posedge clk) begin
    disarmed_cycles <= cap_armed ? 0 : disarmed_cycles + 1;
    if (win_req & streaming) begin
      check("sample i + 2 captured", 16'(cap_count - win_slot[47:36] - 16'd1) < 16'h8000, 1);
      check("no request once capture is disarmed", disarmed_cycles <= 2, 1);
      check("requests four cycles apart", cycle - last_request >= 4, 1);
      last_request <= cycle;
    end
    if (streaming) begin
      check("release pointer in the ring", release_ptr >= 16'd2048, 1);
    end
  end

  // Collect pass outputs in order
  logic [31:0] pass_received [$];

  always @(posedge clk) begin
    if (res_valid) begin
      pass_received.push_back(res_sample);
    end
  end

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic run_pass(int index);
    int timeout;
    int m;
    $readmemh($sformatf("%s/pass_%0d.hex", vectors, index), expected_pass);
    pass_received.delete();
    run_scale = pass_scales[index];
    pulse(pass_start);
    timeout = 0;
    while (!run_done && timeout < 80000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (30) @(posedge clk);
    check($sformatf("pass %0d outputs", index), pass_received.size(), GROUPS * GROUP_LENGTH);
    for (int g = 0; g < GROUPS; g++) begin
      for (int n = 0; n < GROUP_LENGTH; n++) begin
        m = g * TAPS + n;
        if (g * GROUP_LENGTH + n < pass_received.size()) begin
          if (pass_received[g * GROUP_LENGTH + n] !== expected_pass[m]) begin
            check($sformatf("pass %0d output m = %0d", index, m), pass_received[g * GROUP_LENGTH + n], expected_pass[m]);
          end
        end
      end
    end
    $display("pass %0d at scale 0x%08h: %0d outputs checked", index, pass_scales[index], pass_received.size());
  endtask

  initial begin
    logic [45:0] start;
    int          count;
    int          resume;
    int          timeout;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL no +vectors given");
      $finish;
    end
    $readmemh({vectors, "/pool.hex"}, pool);
    $readmemh({vectors, "/pass_scales.hex"}, pass_scales);
    $readmemh({vectors, "/stream_params.hex"}, stream_params);
    $readmemh({vectors, "/stream.hex"}, expected_stream);
    start = {stream_params[1][13:0], stream_params[2]};
    count = int'(stream_params[3]);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check("release pointer after reset", release_ptr, 2048);

    // Run a pass at every scale, with slot 4095 of the pool standing in for sample -1
    for (int index = 0; index < PASS_SCALES; index++) begin
      run_pass(index);
    end

    // Stop a pass half way and check that nothing is left behind
    run_scale = pass_scales[0];
    pulse(pass_start);
    repeat (5000) @(negedge clk);
    pulse(run_stop);
    repeat (20) @(negedge clk);
    pass_received.delete();
    repeat (20) @(negedge clk);
    check("no output after a stopped pass", pass_received.size(), 0);
    run_pass(1);

    // Stream behind a slow capture, disarm it for a while, reset half way and resume
    pulse(cmd_arm);
    cap_armed = 1'b1;
    check("release pointer after ARM", release_ptr, 2048);
    cap_count = 16'(start[45:30] - 16'd20);
    streaming = 1'b1;
    run_scale = stream_params[0];
    run_position = start;
    pulse(stream_start);
    fork
      begin
        while (streaming) begin
          repeat (30) @(negedge clk);
          if (cap_count < 16'd4096) begin
            cap_count = cap_count + 16'd1;
          end
        end
      end
      begin
        timeout = 0;
        while ((received.size() < 300) && (timeout < 200000)) begin
          @(posedge clk);
          timeout++;
        end
        @(negedge clk);
        cap_armed = 1'b0;
        repeat (600) @(negedge clk);
        cap_armed = 1'b1;
        timeout = 0;
        while ((received.size() < 700) && (timeout < 200000)) begin
          @(posedge clk);
          timeout++;
        end
        @(negedge clk);
        dp_rst = 1'b1;
        repeat (8) @(negedge clk);
        dp_rst = 1'b0;
        resume = received.size();
        $display("datapath reset after %0d stream outputs", resume);
        run_position = start + 46'(resume) * 46'(stream_params[0]);
        pulse(stream_start);
        timeout = 0;
        while ((received.size() < count - 20) && (timeout < 400000)) begin
          @(posedge clk);
          timeout++;
        end
        pulse(run_stop);
        drain_percent = 100;
        repeat (200) @(negedge clk);
        streaming = 1'b0;
      end
    join
    check("stream outputs after STOP", received.size() <= count, 1);
    for (int k = 0; k < received.size() && k < count; k++) begin
      if (received[k] !== expected_stream[k]) begin
        check($sformatf("stream output %0d", k), received[k], expected_stream[k]);
      end
    end
    $display("stream: %0d outputs checked, release pointer %0d", received.size(), release_ptr);
    check("release pointer trails the stream", (release_ptr > 16'd2048) & (release_ptr < cap_count), 1);

    // Stream the raw snapshot, whose last windows reach ring slots 2048 and 2049
    received.delete();
    drain_percent = 25;
    pulse(snapshot_start);
    timeout = 0;
    while ((received.size() < 2048) && (timeout < 100000)) begin
      @(posedge clk);
      timeout++;
    end
    repeat (100) @(posedge clk);
    check("snapshot outputs", received.size(), 2048);
    for (int k = 0; k < 2048 && k < received.size(); k++) begin
      if (received[k] !== pool[k]) begin
        check($sformatf("snapshot output %0d", k), received[k], pool[k]);
      end
    end
    check("release pointer kept by the snapshot", release_ptr > 16'd2048, 1);
    pulse(cmd_arm);
    check("release pointer after a second ARM", release_ptr, 2048);

    check("longest bank claim of the window", longest_claim <= 5, 1);
    $display("longest bank claim of the window: %0d cycles", longest_claim);

    if (failures == 0) begin
      $display("PASS resampler at TAPS %0d: %0d checks", TAPS, checks);
    end else begin
      $display("FAIL resampler at TAPS %0d: %0d of %0d checks failed", TAPS, failures, checks);
    end
    $finish;
  end

endmodule
