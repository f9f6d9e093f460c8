// Cubic Farrow resampler

module wombat_resampler #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst,
  input  logic         scan_en,

  input  logic         cmd_arm,
  input  logic         pass_start,
  input  logic         stream_start,
  input  logic         snapshot_start,
  input  logic         run_stop,
  input  logic [31:0]  run_scale,
  input  logic [45:0]  run_position,
  output logic         run_done,

  output logic         win_req,
  output logic [47:0]  win_slot,
  output logic         win_zero,
  input  logic [127:0] win_data,
  input  logic [15:0]  cap_count,
  input  logic         cap_armed,
  output logic [15:0]  release_ptr,

  output logic         res_valid,
  output logic [31:0]  res_sample,

  output logic         out_valid,
  output logic [31:0]  out_sample,
  input  logic         out_pop
);

  localparam int GROUPS = (64 + TAPS - 1) / TAPS;
  localparam int GROUP_LAST = 2046 + TAPS;
  localparam int CREDITS = 16;

  // Window data reaches the window register five edges after the request
  localparam int READ_STAGES = 5;

  // Stages from the window register to the last Farrow stage
  localparam int FARROW_STAGES = 6;

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_PASS = 2'd1;
  localparam logic [1:0] MODE_STREAM = 2'd2;
  localparam logic [1:0] MODE_SNAPSHOT = 2'd3;

  localparam logic [15:0] RING_BASE = 16'd2048;
  localparam logic [45:0] SNAPSHOT_STEP = 46'd1 << 30;

  logic gated_clk;
  logic clock_enable;

  logic [1:0]  mode;
  logic [45:0] position;
  logic [45:0] position_next;
  logic [41:0] group_base;
  logic [31:0] scale;
  logic [11:0] step;
  logic [4:0]  group;
  logic [1:0]  spacing;
  logic        ready;
  logic        ring_lap;
  logic [4:0]  credits;

  logic        issue;
  logic        issue_output;
  logic [15:0] sample;
  logic [15:0] first_sample;
  logic [15:0] window_sample [4];
  logic [47:0] slots;
  logic        before_snapshot_end [4];
  logic        at_sample_zero;
  logic [15:0] ready_margin;

  logic [READ_STAGES-1:0] read_valid;
  logic [READ_STAGES-1:0] read_output;
  logic [READ_STAGES-1:0] read_zero_first;
  logic [READ_STAGES-1:0] read_zero_outer;
  logic [15:0]            read_phase [READ_STAGES];

  logic [FARROW_STAGES-1:0] farrow_valid;
  logic [FARROW_STAGES-1:0] farrow_output;
  logic [15:0]              farrow_phase [4];
  logic signed [15:0]       sample_b [2][FARROW_STAGES-1];
  logic signed [19:0]       k1_delayed [2];
  logic                     pipeline_busy;

  logic signed [15:0] window_a [2];
  logic signed [15:0] window_b [2];
  logic signed [15:0] window_c [2];
  logic signed [15:0] window_d [2];

  logic signed [18:0] k3 [2];
  logic signed [19:0] k2 [2];
  logic signed [19:0] k1 [2];
  logic signed [20:0] h2 [2];
  logic signed [21:0] h1 [2];
  logic signed [21:0] h0 [2];
  logic signed [19:0] rounded [2];
  logic signed [15:0] y [2];

  logic signed [18:0] k3_next [2];
  logic signed [19:0] k2_next [2];
  logic signed [19:0] k1_next [2];
  logic signed [20:0] h2_next [2];
  logic signed [21:0] h1_next [2];
  logic signed [21:0] h0_next [2];
  logic signed [19:0] rounded_next [2];
  logic signed [15:0] y_next [2];

  // Gate the clock while idle, and run it in reset so that a reset that is low from time zero
  // still reaches these flops in simulation
  assign pipeline_busy = (|read_valid) | (|farrow_valid) | res_valid | out_valid;
  assign clock_enable = (mode != MODE_IDLE) | pipeline_busy | win_req | run_done
                      | pass_start | stream_start | snapshot_start | run_stop
                      | cmd_arm | out_pop | dp_rst | ~rst_n;

  wombat_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Decide the issue of one output
  always_comb begin
    case (mode)
      MODE_PASS: issue = (spacing == 2'd0) & ~run_stop & ~dp_rst;
      MODE_STREAM: issue = ready & (credits != 5'd0) & (spacing == 2'd0) & ~run_stop & ~dp_rst;
      MODE_SNAPSHOT: issue = (credits != 5'd0) & (spacing == 2'd0) & ~run_stop & ~dp_rst;
      default: issue = 1'b0;
    endcase
  end

  assign issue_output = issue & (mode != MODE_PASS);

  assign position_next = position + {14'd0, scale};
  assign sample = position[45:30];
  assign first_sample = sample - 16'd1;
  assign at_sample_zero = (sample == 16'd0) & ~ring_lap;

  // Map window samples to pool slots
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_sample[k] = sample + 16'(k) - 16'd1;
      before_snapshot_end[k] = (window_sample[k] < RING_BASE) & ~ring_lap;
      if (before_snapshot_end[k]) begin
        slots[12*k +: 12] = window_sample[k][11:0];
      end else begin
        slots[12*k +: 12] = {1'b1, window_sample[k][10:0]};
      end
    end
  end

  // Check that sample i + 2 has been captured since ARM. cap_count grows only while capture is
  // armed: a capture reset clears it and ARMED together, and no sample is captured after that until
  // the next ARM, so a stream that meets a capture reset waits from then on. The check is registered,
  // which is safe because the count never falls while armed and the stream spacing lets it follow a
  // new position.
  assign ready_margin = cap_count - sample - 16'd3;

  // Step the position, the pass schedule and the credits
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      position <= '0;
      group_base <= '0;
      scale <= '0;
      step <= '0;
      group <= '0;
      spacing <= '0;
      ready <= 1'b0;
      ring_lap <= 1'b0;
      credits <= 5'(CREDITS);
      run_done <= 1'b0;
    end else if (dp_rst) begin
      mode <= MODE_IDLE;
      spacing <= '0;
      ready <= 1'b0;
      ring_lap <= 1'b0;
      credits <= 5'(CREDITS);
      run_done <= 1'b0;
    end else begin
      ready <= cap_armed & (ready_margin < 16'h8000);
      run_done <= 1'b0;

      if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end

      if (issue_output & ~out_pop) begin
        credits <= credits - 5'd1;
      end else if (~issue_output & out_pop) begin
        credits <= credits + 5'd1;
      end

      if (run_stop) begin
        mode <= MODE_IDLE;
      end else if (pass_start) begin
        mode <= MODE_PASS;
        position <= '0;
        group_base <= '0;
        scale <= run_scale;
        spacing <= '0;
        step <= '0;
        group <= '0;
        ring_lap <= 1'b0;
      end else if (stream_start) begin
        mode <= MODE_STREAM;
        position <= run_position;
        scale <= run_scale;
        spacing <= 2'd3;
        ring_lap <= 1'b0;
      end else if (snapshot_start) begin
        mode <= MODE_SNAPSHOT;
        position <= '0;
        scale <= SNAPSHOT_STEP[31:0];
        spacing <= 2'd3;
        ring_lap <= 1'b0;
      end else if (issue) begin
        case (mode)
          MODE_PASS: begin
            if (step == 12'(TAPS - 1)) begin
              group_base <= position_next[41:0];
            end
            if (step == 12'(GROUP_LAST)) begin
              step <= '0;
              position <= {4'd0, group_base};
              group <= group + 5'd1;
              // Leave one cycle free between lag groups. The window jumps back there, and the free
              // cycle keeps a capture write from waiting through the end of one group and the start
              // of the next.
              spacing <= 2'd1;
              if (group == 5'(GROUPS - 1)) begin
                mode <= MODE_IDLE;
                run_done <= 1'b1;
              end
            end else begin
              step <= step + 12'd1;
              position <= position_next;
            end
          end
          MODE_STREAM: begin
            position <= position_next;
            // Space stream requests four cycles apart, which bounds the wait of a capture write to
            // one cycle
            spacing <= 2'd3;
            if (first_sample >= RING_BASE) begin
              ring_lap <= 1'b1;
            end
          end
          default: begin
            position <= position_next;
            spacing <= 2'd3;
            if (sample == 16'd2047) begin
              mode <= MODE_IDLE;
              run_done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Release ring slots behind the stream
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_ptr <= RING_BASE;
    end else if (cmd_arm) begin
      release_ptr <= RING_BASE;
    end else if (issue & (mode == MODE_STREAM)) begin
      if (ring_lap | (first_sample >= RING_BASE)) begin
        release_ptr <= first_sample;
      end
    end
  end

  // Issue the window request
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_req <= 1'b0;
      win_slot <= '0;
      win_zero <= 1'b0;
    end else begin
      win_req <= issue;
      if (issue) begin
        win_slot <= slots;
        win_zero <= at_sample_zero;
      end
    end
  end

  // Track the request until its data arrives
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_output <= '0;
    end else if (dp_rst) begin
      read_valid <= '0;
    end else begin
      read_valid[0] <= issue;
      read_output[0] <= mode != MODE_PASS;
      for (int s = 1; s < READ_STAGES; s++) begin
        read_valid[s] <= read_valid[s-1] & ~(run_stop & ~read_output[s-1]);
        read_output[s] <= read_output[s-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      read_phase[0] <= position[29:14];
      read_zero_first[0] <= at_sample_zero | (mode == MODE_SNAPSHOT);
      read_zero_outer[0] <= mode == MODE_SNAPSHOT;
    end
    for (int s = 1; s < READ_STAGES; s++) begin
      read_phase[s] <= read_phase[s-1];
      read_zero_first[s] <= read_zero_first[s-1];
      read_zero_outer[s] <= read_zero_outer[s-1];
    end
  end

  // Track valid outputs through the Farrow stages
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      farrow_valid <= '0;
      farrow_output <= '0;
      res_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (dp_rst) begin
      farrow_valid <= '0;
      res_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      farrow_valid[0] <= read_valid[READ_STAGES-1] & ~(run_stop & ~read_output[READ_STAGES-1]);
      farrow_output[0] <= read_output[READ_STAGES-1];
      for (int s = 1; s < FARROW_STAGES; s++) begin
        farrow_valid[s] <= farrow_valid[s-1] & ~(run_stop & ~farrow_output[s-1]);
        farrow_output[s] <= farrow_output[s-1];
      end
      res_valid <= farrow_valid[FARROW_STAGES-1] & ~farrow_output[FARROW_STAGES-1] & ~run_stop;
      out_valid <= farrow_valid[FARROW_STAGES-1] & farrow_output[FARROW_STAGES-1];
    end
  end

  // Compute the Farrow terms for I and Q
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      k3_next[part] = 19'(window_d[part]) - 19'(window_a[part]) + 19'sd3 * (19'(window_b[part]) - 19'(window_c[part]));
      k2_next[part] = 20'sd3 * (20'(window_a[part]) + 20'(window_c[part]) - 20'sd2 * 20'(window_b[part]));
      k1_next[part] = 20'sd3 * (20'sd2 * 20'(window_c[part]) - 20'(window_b[part]))
                    - 20'sd2 * 20'(window_a[part]) - 20'(window_d[part]);
      h2_next[part] = 21'(k2[part]) + 21'((37'(k3[part]) * $signed({21'd0, farrow_phase[1]})) >>> 16);
      h1_next[part] = 22'(k1_delayed[part]) + 22'((39'(h2[part]) * $signed({23'd0, farrow_phase[2]})) >>> 16);
      h0_next[part] = 22'((40'(h1[part]) * $signed({24'd0, farrow_phase[3]})) >>> 16);
      rounded_next[part] = 20'((38'(h0[part]) * 38'sd10923 + 38'sd32768) >>> 16);
      if (21'(sample_b[part][FARROW_STAGES-2]) + 21'(rounded[part]) > 21'sd32767) begin
        y_next[part] = 16'sh7FFF;
      end else if (21'(sample_b[part][FARROW_STAGES-2]) + 21'(rounded[part]) < -21'sd32768) begin
        y_next[part] = 16'sh8000;
      end else begin
        y_next[part] = sample_b[part][FARROW_STAGES-2] + 16'(rounded[part]);
      end
    end
  end

  // Register the window and each Farrow stage. The snapshot stream runs at phase 0, so only sample
  // b counts, and a, c and d are zeroed to keep unwritten ring slots past sample 2047 out of it.
  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      window_a[part] <= read_zero_first[READ_STAGES-1] ? 16'sd0 : $signed(win_data[16*part +: 16]);
      window_b[part] <= $signed(win_data[32 + 16*part +: 16]);
      window_c[part] <= read_zero_outer[READ_STAGES-1] ? 16'sd0 : $signed(win_data[64 + 16*part +: 16]);
      window_d[part] <= read_zero_outer[READ_STAGES-1] ? 16'sd0 : $signed(win_data[96 + 16*part +: 16]);

      k3[part] <= k3_next[part];
      k2[part] <= k2_next[part];
      k1[part] <= k1_next[part];
      sample_b[part][0] <= window_b[part];
      k1_delayed[part] <= k1[part];

      h2[part] <= h2_next[part];
      h1[part] <= h1_next[part];
      h0[part] <= h0_next[part];
      rounded[part] <= rounded_next[part];
      y[part] <= y_next[part];

      for (int s = 1; s < FARROW_STAGES - 1; s++) begin
        sample_b[part][s] <= sample_b[part][s-1];
      end
    end

    farrow_phase[0] <= read_phase[READ_STAGES-1];
    for (int s = 1; s < 4; s++) begin
      farrow_phase[s] <= farrow_phase[s-1];
    end
  end

  // Hand the output to the correlator or the output unit
  assign res_sample = {y[1], y[0]};
  assign out_sample = {y[1], y[0]};

  // Check that the credits never exceed the output FIFO and that a pass never waits
  assert_credits_bounded: assert property (@(posedge clk) disable iff (!rst_n || dp_rst) credits <= 5'(CREDITS));
  assert_pass_without_wait: assert property (@(posedge clk) disable iff (!rst_n || dp_rst) (mode == MODE_PASS) & (spacing == 2'd0) & ~run_stop |-> issue);

endmodule
