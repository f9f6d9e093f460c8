// Scale sequencer

module wombat_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst,
  input  logic        scan_en,

  input  logic        cmd_arm,
  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic        cmd_snap_stream,

  input  logic [31:0] cfg_scale_init,
  input  logic [15:0] cfg_coarse_gain,
  input  logic [15:0] cfg_fine_gain,
  input  logic [15:0] cfg_sep_nominal,
  input  logic [15:0] cfg_det_threshold,
  input  logic [15:0] cfg_settle,

  input  logic        cap_tail_ready,

  output logic        pass_start,
  output logic        stream_start,
  output logic        snapshot_start,
  output logic        run_stop,
  output logic [31:0] run_scale,
  output logic [45:0] run_position,
  input  logic        run_done,

  input  logic        peak_done,
  input  logic [5:0]  up_index,
  input  logic [31:0] up_peak,
  input  logic [39:0] up_mag,
  input  logic [5:0]  down_index,
  input  logic [31:0] down_peak,
  input  logic [39:0] down_mag,

  output logic [2:0]  seq_state,
  output logic        seq_busy,
  output logic        seq_tail_intact,
  output logic        seq_lock,
  output logic        seq_no_preamble,
  output logic        seq_not_settled,
  output logic [2:0]  seq_passes,
  output logic        seq_done,
  output logic [31:0] seq_scale,
  output logic [31:0] seq_offset,
  output logic [31:0] seq_up_peak,
  output logic [31:0] seq_down_peak,
  output logic [15:0] seq_up_mag,
  output logic [15:0] seq_down_mag,
  output logic [19:0] seq_pass_cycles
);

  localparam int MAX_PASSES = 6;

  localparam logic [31:0] SCALE_MIN = 32'h3E14_7AE2;
  localparam logic [31:0] SCALE_MAX = 32'h41EB_851E;
  localparam logic [31:0] SCALE_ONE = 32'h4000_0000;

  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_WAIT = 4'd1;
  localparam logic [3:0] PHASE_RUN = 4'd2;
  localparam logic [3:0] PHASE_JUDGE = 4'd3;
  localparam logic [3:0] PHASE_CORRECT = 4'd4;
  localparam logic [3:0] PHASE_SCALE = 4'd5;
  localparam logic [3:0] PHASE_APPLY = 4'd6;
  localparam logic [3:0] PHASE_POSITION = 4'd7;
  localparam logic [3:0] PHASE_STREAM = 4'd8;
  localparam logic [3:0] PHASE_SNAPSHOT = 4'd9;

  localparam int MUL_WIDTH = 34;

  logic gated_clk;
  logic clock_enable;

  logic [3:0]  phase;
  logic [19:0] pass_count;
  logic        pass_counted;
  logic signed [24:0] error;
  logic signed [33:0] scale_sum;
  logic [31:0] scale_clamped;
  logic [31:0] init_clamped;
  logic        peaks_inner;
  logic        peaks_strong;
  logic [55:0] threshold;
  logic signed [31:0] offset_next;
  logic signed [24:0] error_next;
  logic [24:0] error_magnitude;

  logic                        settled;
  logic                        mul_load;
  logic signed [MUL_WIDTH-1:0] mul_a;
  logic signed [MUL_WIDTH-1:0] mul_b;
  logic signed [MUL_WIDTH:0]   multiplicand;
  logic signed [MUL_WIDTH+1:0] accumulator;
  logic signed [MUL_WIDTH+1:0] partial;
  logic [MUL_WIDTH-1:0]        multiplier;
  logic [5:0]                  mul_count;
  logic                        mul_busy;
  logic                        mul_done;
  logic signed [2*MUL_WIDTH-1:0] product;

  // Gate the clock while idle, and run it in reset
  assign clock_enable = (phase != PHASE_IDLE) | seq_done | pass_start | stream_start | snapshot_start | run_stop | mul_done
                      | cmd_arm | cmd_start | cmd_stop | cmd_snap_stream | dp_rst | ~rst_n;

  wombat_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Decode the status
  always_comb begin
    case (phase)
      PHASE_IDLE: seq_state = 3'd0;
      PHASE_WAIT: seq_state = 3'd1;
      PHASE_STREAM: seq_state = 3'd3;
      PHASE_SNAPSHOT: seq_state = 3'd4;
      default: seq_state = 3'd2;
    endcase
  end

  assign seq_busy = phase != PHASE_IDLE;
  assign run_scale = seq_scale;
  assign run_position = 46'(product >>> 16);

  // Judge the pass from the peak unit's figures
  assign threshold = {24'd0, cfg_det_threshold, 16'd0};
  assign peaks_inner = (up_index != 6'd0) & (up_index != 6'd63) & (down_index != 6'd0) & (down_index != 6'd63);
  assign peaks_strong = ({16'd0, up_mag} > threshold) & ({16'd0, down_mag} > threshold);
  assign offset_next = 32'((33'($signed(up_peak)) + 33'($signed(down_peak))) >>> 1);
  assign error_next = 25'(down_peak) - 25'(up_peak) - 25'({{1{cfg_sep_nominal[15]}}, cfg_sep_nominal, 8'd0});
  assign error_magnitude = error[24] ? 25'(-error) : 25'(error);
  assign settled = error_magnitude < 25'(cfg_settle);

  // Clamp the scale to its range
  assign init_clamped = (cfg_scale_init < SCALE_MIN) ? SCALE_MIN : (cfg_scale_init > SCALE_MAX) ? SCALE_MAX : cfg_scale_init;
  assign scale_sum = 34'(seq_scale) + 34'(product >>> 30);
  assign scale_clamped = (scale_sum < 34'(SCALE_MIN)) ? SCALE_MIN : (scale_sum > 34'(SCALE_MAX)) ? SCALE_MAX : scale_sum[31:0];

  // Run the refinement passes and the streams
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      pass_start <= 1'b0;
      stream_start <= 1'b0;
      snapshot_start <= 1'b0;
      run_stop <= 1'b0;
      pass_count <= '0;
      pass_counted <= 1'b0;
      error <= '0;
      seq_tail_intact <= 1'b0;
      seq_lock <= 1'b0;
      seq_no_preamble <= 1'b0;
      seq_not_settled <= 1'b0;
      seq_passes <= '0;
      seq_done <= 1'b0;
      seq_scale <= SCALE_ONE;
      seq_offset <= '0;
      seq_up_peak <= '0;
      seq_down_peak <= '0;
      seq_up_mag <= '0;
      seq_down_mag <= '0;
      seq_pass_cycles <= '0;
    end else if (dp_rst) begin
      phase <= PHASE_IDLE;
      pass_start <= 1'b0;
      stream_start <= 1'b0;
      snapshot_start <= 1'b0;
      run_stop <= 1'b0;
      seq_lock <= 1'b0;
      seq_done <= 1'b0;
      if (cmd_arm) begin
        seq_tail_intact <= 1'b1;
      end
    end else begin
      pass_start <= 1'b0;
      stream_start <= 1'b0;
      snapshot_start <= 1'b0;
      run_stop <= 1'b0;
      seq_done <= 1'b0;

      if ((phase != PHASE_IDLE) & (phase != PHASE_WAIT) & (phase != PHASE_STREAM) & (phase != PHASE_SNAPSHOT)) begin
        if (pass_count != 20'hFFFFF) begin
          pass_count <= pass_count + 20'd1;
        end
      end

      if (cmd_arm) begin
        seq_tail_intact <= 1'b1;
        seq_lock <= 1'b0;
      end

      if (cmd_stop & (phase != PHASE_IDLE)) begin
        phase <= PHASE_IDLE;
        run_stop <= 1'b1;
        seq_lock <= 1'b0;
      end else begin
        case (phase)
          PHASE_IDLE: begin
            if (cmd_start) begin
              phase <= PHASE_WAIT;
              seq_scale <= init_clamped;
              seq_lock <= 1'b0;
              seq_no_preamble <= 1'b0;
              seq_not_settled <= 1'b0;
              seq_passes <= '0;
              seq_pass_cycles <= '0;
            end else if (cmd_snap_stream) begin
              phase <= PHASE_SNAPSHOT;
              snapshot_start <= 1'b1;
            end
          end

          PHASE_WAIT: begin
            if (cap_tail_ready) begin
              phase <= PHASE_RUN;
              pass_start <= 1'b1;
              pass_count <= 20'd1;
              seq_passes <= seq_passes + 3'd1;
            end
          end

          PHASE_RUN: begin
            if (peak_done) begin
              phase <= PHASE_JUDGE;
              seq_up_peak <= up_peak;
              seq_down_peak <= down_peak;
              seq_up_mag <= up_mag[39:24];
              seq_down_mag <= down_mag[39:24];
              seq_offset <= offset_next;
              error <= error_next;
              pass_counted <= peaks_inner & peaks_strong;
            end
          end

          PHASE_JUDGE: begin
            if (!pass_counted) begin
              phase <= PHASE_IDLE;
              seq_no_preamble <= 1'b1;
              seq_done <= 1'b1;
            end else if (settled) begin
              phase <= PHASE_POSITION;
            end else begin
              phase <= PHASE_CORRECT;
            end
          end

          PHASE_CORRECT: begin
            if (mul_done) begin
              phase <= PHASE_SCALE;
            end
          end

          PHASE_SCALE: begin
            if (mul_done) begin
              phase <= PHASE_APPLY;
            end
          end

          PHASE_APPLY: begin
            seq_scale <= scale_clamped;
            if (seq_passes == 3'(MAX_PASSES)) begin
              phase <= PHASE_IDLE;
              seq_not_settled <= 1'b1;
              seq_done <= 1'b1;
            end else begin
              phase <= PHASE_RUN;
              pass_start <= 1'b1;
              pass_count <= 20'd1;
              seq_passes <= seq_passes + 3'd1;
            end
          end

          PHASE_POSITION: begin
            if (mul_done) begin
              phase <= PHASE_STREAM;
              stream_start <= 1'b1;
              seq_tail_intact <= 1'b0;
              seq_lock <= 1'b1;
              seq_done <= 1'b1;
            end
          end

          PHASE_SNAPSHOT: begin
            if (run_done) begin
              phase <= PHASE_IDLE;
            end
          end

          default: begin
          end
        endcase
      end

      // Keep the longest pass, from its start to its outcome
      if ((phase == PHASE_JUDGE) & ~pass_counted) begin
        seq_pass_cycles <= (pass_count > seq_pass_cycles) ? pass_count : seq_pass_cycles;
      end
      if ((phase == PHASE_APPLY) | ((phase == PHASE_POSITION) & mul_done)) begin
        seq_pass_cycles <= (pass_count > seq_pass_cycles) ? pass_count : seq_pass_cycles;
      end
    end
  end

  // Load the multiplier for the stream start, the correction or the scale step
  always_comb begin
    mul_load = 1'b0;
    mul_a = 34'(error);
    mul_b = (seq_passes == 3'd1) ? 34'($signed(cfg_coarse_gain)) : 34'($signed(cfg_fine_gain));
    if ((phase == PHASE_JUDGE) & pass_counted) begin
      mul_load = 1'b1;
      if (settled) begin
        mul_a = 34'($signed(seq_offset)) + 34'sh0_0800_0000;
        mul_b = 34'(seq_scale);
      end
    end else if ((phase == PHASE_CORRECT) & mul_done) begin
      mul_load = 1'b1;
      mul_a = 34'(product >>> 10);
      mul_b = 34'(seq_scale);
    end
  end

  // Multiply serially, one bit of the multiplier per cycle
  assign partial = accumulator + (multiplier[0] ? (MUL_WIDTH+2)'(multiplicand) : '0);
  assign product = {accumulator[MUL_WIDTH-1:0], multiplier};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_busy <= 1'b0;
      mul_done <= 1'b0;
      mul_count <= '0;
    end else if (dp_rst | cmd_stop) begin
      mul_busy <= 1'b0;
      mul_done <= 1'b0;
    end else begin
      mul_done <= 1'b0;
      if (mul_load) begin
        mul_busy <= 1'b1;
        mul_count <= 6'(MUL_WIDTH - 1);
      end else if (mul_busy) begin
        mul_count <= mul_count - 6'd1;
        if (mul_count == 6'd0) begin
          mul_busy <= 1'b0;
          mul_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (mul_load) begin
      accumulator <= '0;
      if (mul_b[MUL_WIDTH-1]) begin
        multiplicand <= -(MUL_WIDTH+1)'(mul_a);
        multiplier <= MUL_WIDTH'(-mul_b);
      end else begin
        multiplicand <= (MUL_WIDTH+1)'(mul_a);
        multiplier <= mul_b;
      end
    end else if (mul_busy) begin
      accumulator <= partial >>> 1;
      multiplier <= {partial[0], multiplier[MUL_WIDTH-1:1]};
    end
  end

endmodule
