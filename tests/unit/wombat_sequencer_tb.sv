// Sequencer testbench on the model's pass outcomes

`timescale 1ns/1ps

module wombat_sequencer_tb;

  localparam int RUNS = 400;
  localparam int WORDS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_rst = 1'b0;
  logic scan_en = 1'b0;

  logic        cmd_arm = 1'b0;
  logic        cmd_start = 1'b0;
  logic        cmd_stop = 1'b0;
  logic        cmd_snap_stream = 1'b0;
  logic [31:0] cfg_scale_init = '0;
  logic [15:0] cfg_coarse_gain = '0;
  logic [15:0] cfg_fine_gain = '0;
  logic [15:0] cfg_sep_nominal = '0;
  logic [15:0] cfg_det_threshold = '0;
  logic [15:0] cfg_settle = '0;
  logic        cap_tail_ready = 1'b1;

  logic        pass_start;
  logic        stream_start;
  logic        snapshot_start;
  logic        run_stop;
  logic [31:0] run_scale;
  logic [45:0] run_position;
  logic        run_done = 1'b0;

  logic        peak_done = 1'b0;
  logic [5:0]  up_index = '0;
  logic [31:0] up_peak = '0;
  logic [39:0] up_mag = '0;
  logic [5:0]  down_index = '0;
  logic [31:0] down_peak = '0;
  logic [39:0] down_mag = '0;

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

  logic [47:0] vectors [RUNS * WORDS];

  string path;
  int    failures = 0;
  int    checks = 0;
  int    outcomes [3] = '{0, 0, 0};

  always #4.1665 clk = ~clk;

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

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic wait_for(ref logic signal, input int limit, output int waited);
    waited = 0;
    while (!signal && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
  endtask

  // Answer a pass with the run's peaks after a fixed time
  task automatic answer_pass(int base);
    int waited;
    wait_for(pass_start, 100, waited);
    repeat (200) @(negedge clk);
    up_index = vectors[base + 6][5:0];
    up_peak = vectors[base + 7][31:0];
    up_mag = vectors[base + 8][39:0];
    down_index = vectors[base + 9][5:0];
    down_peak = vectors[base + 10][31:0];
    down_mag = vectors[base + 11][39:0];
    pulse(peak_done);
  endtask

  initial begin
    int base;
    int outcome;
    int waited;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors given");
      $finish;
    end
    $readmemh({path, "/sequencer.hex"}, vectors);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check("SCALE after reset", seq_scale, 32'h4000_0000);
    pulse(cmd_arm);
    check("TAIL_INTACT after ARM", seq_tail_intact, 1);

    for (int run = 0; run < RUNS; run++) begin
      base = run * WORDS;
      outcome = int'(vectors[base + 12]);
      outcomes[outcome]++;
      cfg_scale_init = vectors[base][31:0];
      cfg_coarse_gain = vectors[base + 1][15:0];
      cfg_fine_gain = vectors[base + 2][15:0];
      cfg_sep_nominal = vectors[base + 3][15:0];
      cfg_det_threshold = vectors[base + 4][15:0];
      cfg_settle = vectors[base + 5][15:0];
      pulse(cmd_start);
      answer_pass(base);

      case (outcome)
        0: begin
          wait_for(stream_start, 200, waited);
          check($sformatf("run %0d stream start", run), run_position, vectors[base + 14][45:0]);
          check($sformatf("run %0d LOCK", run), seq_lock, 1);
          check($sformatf("run %0d OFFSET", run), seq_offset, vectors[base + 13][31:0]);
          check($sformatf("run %0d streaming", run), seq_state, 3);
          pulse(cmd_stop);
          check($sformatf("run %0d LOCK after STOP", run), seq_lock, 0);
        end
        1: begin
          wait_for(seq_done, 200, waited);
          check($sformatf("run %0d NO_PREAMBLE", run), seq_no_preamble, 1);
          check($sformatf("run %0d OFFSET", run), seq_offset, vectors[base + 13][31:0]);
          check($sformatf("run %0d SCALE", run), seq_scale, vectors[base + 14][31:0]);
          check($sformatf("run %0d idle", run), seq_state, 0);
        end
        default: begin
          fork
            answer_pass(base);
            begin
              wait_for(pass_start, 300, waited);
              check($sformatf("run %0d scale after pass 1", run), run_scale, vectors[base + 14][31:0]);
            end
          join
          wait_for(pass_start, 300, waited);
          check($sformatf("run %0d scale after pass 2", run), run_scale, vectors[base + 15][31:0]);
          check($sformatf("run %0d PASSES", run), seq_passes, 3);
          pulse(cmd_stop);
          check($sformatf("run %0d idle after STOP", run), seq_state, 0);
        end
      endcase
      check($sformatf("run %0d UP_PEAK", run), seq_up_peak, vectors[base + 7][31:0]);
      check($sformatf("run %0d DOWN_MAG", run), seq_down_mag, vectors[base + 11][39:24]);
      repeat (3) @(negedge clk);
    end
    $display("%0d runs: %0d locked, %0d without a preamble, %0d corrected", RUNS, outcomes[0], outcomes[1],
             outcomes[2]);

    // Run six passes without settling, each 200 cycles plus the arithmetic
    cfg_scale_init = 32'h4000_0000;
    cfg_settle = 16'd0;
    cfg_det_threshold = 16'd0;
    cfg_coarse_gain = 16'd1;
    cfg_fine_gain = 16'd1;
    pulse(cmd_start);
    for (int p = 0; p < 6; p++) begin
      answer_pass(16);
    end
    wait_for(seq_done, 300, waited);
    check("NOT_SETTLED after six passes", seq_not_settled, 1);
    check("PASSES after six passes", seq_passes, 6);
    check("PASS_CYCLES inside the pass", (seq_pass_cycles > 200) & (seq_pass_cycles < 400), 1);
    $display("six passes: PASS_CYCLES %0d", seq_pass_cycles);

    // Check that a datapath reset keeps the results
    pulse(cmd_start);
    repeat (50) @(negedge clk);
    dp_rst = 1'b1;
    repeat (8) @(negedge clk);
    dp_rst = 1'b0;
    check("idle after a datapath reset", seq_state, 0);
    check("PASSES kept by a datapath reset", seq_passes, 1);

    if (failures == 0) begin
      $display("PASS sequencer: %0d checks", checks);
    end else begin
      $display("FAIL sequencer: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
