// Datapath testbench on the generated cases

`timescale 1ns/1ps

module wombat_datapath_tb;

  parameter int TAPS = 4;

  localparam int MAX_SAMPLES = 131072;
  localparam int MAX_STREAM = 131072;
  localparam int FIFO_DEPTH = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_rst = 1'b0;
  logic scan_en = 1'b0;

  logic        cmd_arm = 1'b0;
  logic        cmd_start = 1'b0;
  logic        cmd_stop = 1'b0;
  logic        cmd_snap_stream = 1'b0;
  logic [31:0] cfg_scale_init;
  logic [15:0] cfg_coarse_gain;
  logic [15:0] cfg_fine_gain;
  logic [15:0] cfg_sep_nominal;
  logic [15:0] cfg_det_threshold;
  logic [15:0] cfg_settle;

  logic        ref_wr = 1'b0;
  logic [10:0] ref_addr = '0;
  logic [15:0] ref_tap = '0;

  logic         pass_start;
  logic         stream_start;
  logic         snapshot_start;
  logic         run_stop;
  logic [31:0]  run_scale;
  logic [45:0]  run_position;
  logic         run_done;
  logic         win_req;
  logic [47:0]  win_slot;
  logic         win_zero;
  logic [127:0] win_data;
  logic [15:0]  cap_count;
  logic         cap_tail_ready;
  logic [15:0]  release_ptr;
  logic         res_valid;
  logic [31:0]  res_sample;
  logic         out_valid;
  logic [31:0]  out_sample;
  logic         out_pop;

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

  logic [2:0]  seq_state;
  logic        seq_busy;
  logic        seq_tail_intact;
  logic        seq_lock;
  logic        seq_no_preamble;
  logic        seq_not_settled;
  logic [2:0]  seq_passes;
  logic        seq_done;
  logic [31:0] seq_scale;
  logic [31:0] seq_offset;
  logic [31:0] seq_up_peak;
  logic [31:0] seq_down_peak;
  logic [15:0] seq_up_mag;
  logic [15:0] seq_down_mag;
  logic [15:0] seq_pass_cycles;

  logic [31:0] params [32];
  logic [31:0] samples [MAX_SAMPLES];
  logic [15:0] reference [2048];
  logic [31:0] expected_stream [MAX_STREAM];
  logic [31:0] expected_passes [30];
  logic [31:0] expected_snapshot [2048];
  logic [31:0] pool [4096];

  string case_dir;
  string interrupt;
  int    interrupt_at = 20000;
  int    drain_percent = 100;
  int    stream_reset = -1;
  int    failures = 0;
  int    checks = 0;
  bit    have_snapshot;

  always #4.1665 clk = ~clk;

  // Datapath under test
  wombat_resampler #(.TAPS(TAPS)) u_resampler (
    .clk, .rst_n, .dp_rst, .scan_en,
    .cmd_arm, .pass_start, .stream_start, .snapshot_start, .run_stop, .run_scale, .run_position, .run_done,
    .win_req, .win_slot, .win_zero, .win_data, .cap_count, .cap_armed (armed), .release_ptr,
    .res_valid, .res_sample, .out_valid, .out_sample, .out_pop
  );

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

  wombat_sequencer u_sequencer (
    .clk, .rst_n, .dp_rst, .scan_en,
    .cmd_arm, .cmd_start, .cmd_stop, .cmd_snap_stream,
    .cfg_scale_init, .cfg_coarse_gain, .cfg_fine_gain, .cfg_sep_nominal, .cfg_det_threshold, .cfg_settle,
    .cap_tail_ready,
    .pass_start, .stream_start, .snapshot_start, .run_stop, .run_scale, .run_position, .run_done,
    .peak_done, .up_index, .up_peak, .up_mag, .down_index, .down_peak, .down_mag,
    .seq_state, .seq_busy, .seq_tail_intact, .seq_lock, .seq_no_preamble, .seq_not_settled, .seq_passes,
    .seq_done, .seq_scale, .seq_offset, .seq_up_peak, .seq_down_peak, .seq_up_mag, .seq_down_mag,
    .seq_pass_cycles
  );

  task automatic check(string what, longint got, longint want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("FAIL %s: got 0x%0h, expected 0x%0h", what, got, want);
    end
  endtask

  // Capture samples at the case's rate under the ring's hold rule
  int   capture_period;
  int   next_input = 0;
  int   written = 0;
  int   dropped = 0;
  bit   armed = 1'b0;
  int   capture_timer = 0;

  assign cap_count = 16'(written);
  assign cap_tail_ready = written > 2180;

  always @(posedge clk) begin
    if (armed & (next_input < int'(params[2]))) begin
      capture_timer <= capture_timer + 1;
      if (capture_timer >= capture_period) begin
        capture_timer <= 0;
        if ((written < 2048) || (16'(written - int'(release_ptr)) < 16'd2048)) begin
          pool[(written < 2048) ? written : 2048 + (written % 2048)] <= samples[next_input];
          written <= written + 1;
        end else begin
          dropped <= dropped + 1;
        end
        next_input <= next_input + 1;
      end
    end
  end

  // Return window data four cycles after the request, as the crossbar does
  logic [127:0] read_pipe [4];

  always @(posedge clk) begin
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

  // Model the 16-sample output FIFO, which sends at most one sample every four cycles
  logic [31:0] fifo [$];
  logic [31:0] received [$];
  int          pop_timer = 0;

  always @(posedge clk) begin
    out_pop <= 1'b0;
    if (dp_rst) begin
      fifo.delete();
    end else if (out_valid) begin
      fifo.push_back(out_sample);
      if (fifo.size() > FIFO_DEPTH) begin
        failures++;
        $display("FAIL output FIFO overflow at %0t", $time);
      end
    end
    if (pop_timer != 0) begin
      pop_timer <= pop_timer - 1;
    end else if ((fifo.size() != 0) && !dp_rst && ($urandom_range(99) < drain_percent)) begin
      received.push_back(fifo.pop_front());
      out_pop <= 1'b1;
      pop_timer <= 3;
    end
  end

  // Check each pass against the model
  int pass_number = 0;

  bit counting = 1'b1;
  int pass_cycle = 0;

  always @(posedge clk) begin
    pass_cycle <= pass_start ? 1 : pass_cycle + 1;
    if (pass_start & counting) begin
      if (pass_number < 6) begin
        check($sformatf("pass %0d scale", pass_number + 1), run_scale, expected_passes[5*pass_number]);
      end
    end
    if (peak_done & counting) begin
      if (pass_number < 6) begin
        check($sformatf("pass %0d up peak", pass_number + 1), up_peak, expected_passes[5*pass_number+1]);
        check($sformatf("pass %0d down peak", pass_number + 1), down_peak, expected_passes[5*pass_number+2]);
        check($sformatf("pass %0d up mag", pass_number + 1), up_mag[39:24], expected_passes[5*pass_number+3]);
        check($sformatf("pass %0d down mag", pass_number + 1), down_mag[39:24], expected_passes[5*pass_number+4]);
      end
      $display("pass %0d: up peak %0d/65536 (lag %0d), down peak %0d/65536 (lag %0d), %0d cycles from start to peaks",
               pass_number + 1, $signed(up_peak), up_index, $signed(down_peak), down_index, pass_cycle);
      pass_number++;
    end
  end

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic datapath_reset();
    @(negedge clk);
    dp_rst = 1'b1;
    repeat (8) @(negedge clk);
    dp_rst = 1'b0;
  endtask

  // Stop or reset the first pass part way, then start again on the same snapshot
  task automatic interrupt_pass();
    int seen_done;
    repeat (interrupt_at) @(negedge clk);
    counting = 1'b0;
    if (interrupt == "stop") begin
      pulse(cmd_stop);
    end else begin
      datapath_reset();
    end
    seen_done = 0;
    repeat (100) begin
      @(posedge clk);
      seen_done += int'(seq_done);
    end
    @(negedge clk);
    $display("%s after %0d cycles: state %0d, passes %0d", interrupt, interrupt_at, seq_state, seq_passes);
    check("idle after the interruption", seq_state, 0);
    check("no DONE after the interruption", seen_done, 0);
    check("tail intact after the interruption", seq_tail_intact, 1);
    pass_number = 0;
    counting = 1'b1;
    pulse(cmd_start);
  endtask

  initial begin
    int outcome;
    int stream_count;
    int timeout;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL no +case given");
      $finish;
    end
    void'($value$plusargs("interrupt=%s", interrupt));
    void'($value$plusargs("interrupt_at=%d", interrupt_at));
    void'($value$plusargs("drain=%d", drain_percent));
    void'($value$plusargs("stream_reset=%d", stream_reset));
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/reference.hex"}, reference);
    $readmemh({case_dir, "/passes.hex"}, expected_passes);
    stream_count = int'(params[17]);
    if (stream_count > 0) begin
      $readmemh({case_dir, "/stream.hex"}, expected_stream);
    end
    have_snapshot = 1'b0;
    begin
      int fd;
      fd = $fopen({case_dir, "/snapshot.hex"}, "r");
      if (fd != 0) begin
        $fclose(fd);
        have_snapshot = 1'b1;
        $readmemh({case_dir, "/snapshot.hex"}, expected_snapshot);
      end
    end

    capture_period = int'($rtoi(real'(params[1]) * 81.380 / 8.333 + 0.5));
    cfg_scale_init = params[3];
    cfg_coarse_gain = params[4][15:0];
    cfg_fine_gain = params[5][15:0];
    cfg_sep_nominal = params[6][15:0];
    cfg_det_threshold = params[7][15:0];
    cfg_settle = params[8][15:0];
    outcome = int'(params[9]);
    $display("case %s: TAPS %0d, %0d samples, one every %0d cycles, expecting outcome %0d after %0d passes",
             case_dir, TAPS, params[2], capture_period, outcome, params[10]);

    for (int s = 0; s < 4096; s++) begin
      pool[s] = 32'hDEAD_0000 | 32'(s);
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Check that every control output is known after reset
    check("control outputs known after reset", $isunknown({win_req, win_zero, release_ptr, res_valid, out_valid, run_done,
          tap_ready, tap_valid, corr_valid, peak_done, pass_start, stream_start, snapshot_start, run_stop, seq_state,
          seq_busy, seq_tail_intact, seq_lock, seq_no_preamble, seq_not_settled, seq_passes, seq_done, seq_scale,
          seq_offset, seq_up_peak, seq_down_peak, seq_up_mag, seq_down_mag, seq_pass_cycles}), 0);

    // Load the reference
    for (int t = 0; t < 2048; t++) begin
      @(negedge clk);
      ref_wr = 1'b1;
      ref_addr = 11'(t);
      ref_tap = reference[t];
    end
    @(negedge clk);
    ref_wr = 1'b0;
    $display("reference loaded");

    // Arm, start and wait for the outcome
    pulse(cmd_arm);
    armed = 1'b1;
    check("tail intact after ARM", seq_tail_intact, 1);
    pulse(cmd_start);
    if (interrupt != "") begin
      interrupt_pass();
    end
    timeout = 0;
    while (!seq_done && timeout < 6000000) begin
      @(posedge clk);
      timeout++;
    end
    @(negedge clk);
    check("refinement finished", seq_done | (timeout < 6000000), 1);
    $display("refinement done: state %0d, lock %0d, no preamble %0d, not settled %0d, passes %0d, pass cycles %0d",
             seq_state, seq_lock, seq_no_preamble, seq_not_settled, seq_passes, seq_pass_cycles);
    $display("FIGURE pass_cycles %0d", seq_pass_cycles);
    check("LOCK", seq_lock, outcome == 0);
    check("NO_PREAMBLE", seq_no_preamble, outcome == 1);
    check("NOT_SETTLED", seq_not_settled, outcome == 2);
    check("PASSES", seq_passes, params[10]);
    check("SCALE", seq_scale, params[11]);
    check("OFFSET", seq_offset, params[12]);
    check("UP_PEAK", seq_up_peak, params[13]);
    check("DOWN_PEAK", seq_down_peak, params[14]);
    check("UP_MAG", seq_up_mag, params[15]);
    check("DOWN_MAG", seq_down_mag, params[16]);
    check("pass time inside the budget", seq_pass_cycles <= 35000 * 4 / TAPS, 1);
    check("STATE", seq_state, (outcome == 0) ? 3 : 0);

    // Reset the datapath part way through the stream, then check the words before it
    if ((outcome == 0) && (stream_reset >= 0)) begin
      timeout = 0;
      while ((received.size() < stream_reset) && (timeout < 2000000)) begin
        @(posedge clk);
        timeout++;
      end
      datapath_reset();
      repeat (200) @(negedge clk);
      $display("datapath reset after %0d stream words", received.size());
      check("idle after the datapath reset", seq_state, 0);
      check("LOCK after the datapath reset", seq_lock, 0);
      check("stream words after the datapath reset", received.size() < stream_count, 1);
      for (int k = 0; k < received.size() && k < stream_count; k++) begin
        if (received[k] !== expected_stream[k]) begin
          check($sformatf("stream word %0d", k), received[k], expected_stream[k]);
        end
      end
    end

    // Stream until the model's stream runs out of samples
    if ((outcome == 0) && (stream_reset < 0)) begin
      timeout = 0;
      while ((received.size() < stream_count) && (timeout < 20000000)) begin
        @(posedge clk);
        timeout++;
      end
      repeat (2000) @(posedge clk);
      check("stream length", received.size(), stream_count);
      for (int k = 0; k < stream_count && k < received.size(); k++) begin
        if (received[k] !== expected_stream[k]) begin
          check($sformatf("stream word %0d", k), received[k], expected_stream[k]);
        end
      end
      $display("stream: %0d words received, release pointer %0d, %0d samples written", received.size(),
               release_ptr, written);
      check("tail intact after a stream", seq_tail_intact, 0);
      pulse(cmd_stop);
      repeat (40) @(negedge clk);
      check("idle after STOP", seq_state, 0);
      check("LOCK after STOP", seq_lock, 0);
    end

    // Stream the raw snapshot
    if (have_snapshot) begin
      received.delete();
      pulse(cmd_snap_stream);
      check("snapshot state", seq_state, 4);
      timeout = 0;
      while ((received.size() < 2048) && (timeout < 100000)) begin
        @(posedge clk);
        timeout++;
      end
      repeat (200) @(posedge clk);
      check("snapshot length", received.size(), 2048);
      for (int k = 0; k < 2048 && k < received.size(); k++) begin
        if (received[k] !== expected_snapshot[k]) begin
          check($sformatf("snapshot word %0d", k), received[k], expected_snapshot[k]);
        end
      end
      check("idle after the snapshot stream", seq_state, 0);
      $display("snapshot stream: %0d words", received.size());
    end

    check("no input sample dropped", dropped, 0);
    check("longest bank claim of the window", longest_claim <= 5, 1);
    $display("longest bank claim of the window: %0d cycles", longest_claim);
    if (failures == 0) begin
      $display("PASS %s: %0d checks", case_dir, checks);
    end else begin
      $display("FAIL %s: %0d of %0d checks failed", case_dir, failures, checks);
    end
    $finish;
  end

endmodule
