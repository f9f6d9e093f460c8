// Multi-lag correlator

module wombat_correlator #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst,
  input  logic        scan_en,

  input  logic        pass_start,

  input  logic        res_valid,
  input  logic [31:0] res_sample,

  input  logic        tap_ready,
  input  logic [15:0] tap_data,
  input  logic        tap_valid,
  input  logic        tap_first,
  input  logic        tap_last,
  input  logic        tap_down,
  output logic        tap_take,

  output logic        corr_valid,
  output logic        corr_down,
  output logic [19:0] corr_real,
  output logic [19:0] corr_imag
);

  logic gated_clk;
  logic clock_enable;

  logic               step_valid;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  logic signed [7:0] line_i [TAPS];
  logic signed [7:0] line_q [TAPS];
  logic [TAPS-1:0]   line_valid;
  logic [TAPS-1:0]   line_first;
  logic [TAPS-1:0]   line_last;
  logic [TAPS-1:0]   line_down;

  logic signed [24:0] product_real [TAPS];
  logic signed [24:0] product_imag [TAPS];
  logic [TAPS-1:0]    product_valid;
  logic [TAPS-1:0]    product_first;
  logic [TAPS-1:0]    product_last;
  logic [TAPS-1:0]    product_down;

  logic signed [35:0] sum_real [TAPS];
  logic signed [35:0] sum_imag [TAPS];
  logic [TAPS-1:0]    sum_done;
  logic [TAPS-1:0]    sum_down;

  logic [19:0] select_real;
  logic [19:0] select_imag;
  logic        select_down;

  // Gate the clock between passes, and run it in reset
  assign clock_enable = res_valid | step_valid | (|product_valid) | (|sum_done) | corr_valid | pass_start | dp_rst | ~rst_n;

  wombat_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Take one tap with every resampled output
  assign tap_take = res_valid;

  // Shift the tap line with each output
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      line_valid <= '0;
      line_first <= '0;
      line_last <= '0;
      line_down <= '0;
    end else if (dp_rst | pass_start) begin
      step_valid <= 1'b0;
      line_valid <= '0;
    end else begin
      step_valid <= res_valid;
      if (res_valid) begin
        line_valid[0] <= tap_valid;
        line_first[0] <= tap_first;
        line_last[0] <= tap_last;
        line_down[0] <= tap_down;
        for (int j = 1; j < TAPS; j++) begin
          line_valid[j] <= line_valid[j-1];
          line_first[j] <= line_first[j-1];
          line_last[j] <= line_last[j-1];
          line_down[j] <= line_down[j-1];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (res_valid) begin
      sample_i <= $signed(res_sample[15:0]);
      sample_q <= $signed(res_sample[31:16]);
      line_i[0] <= $signed(tap_data[15:8]);
      line_q[0] <= $signed(tap_data[7:0]);
      for (int j = 1; j < TAPS; j++) begin
        line_i[j] <= line_i[j-1];
        line_q[j] <= line_q[j-1];
      end
    end
  end

  // Multiply by the conjugate tap
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_first <= '0;
      product_last <= '0;
      product_down <= '0;
    end else if (dp_rst | pass_start) begin
      product_valid <= '0;
    end else begin
      product_valid <= step_valid ? line_valid : '0;
      product_first <= line_first;
      product_last <= line_last;
      product_down <= line_down;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < TAPS; j++) begin
      if (step_valid) begin
        product_real[j] <= 25'(sample_i) * 25'(line_i[j]) + 25'(sample_q) * 25'(line_q[j]);
        product_imag[j] <= 25'(sample_q) * 25'(line_i[j]) - 25'(sample_i) * 25'(line_q[j]);
      end
    end
  end

  // Accumulate each lane's up or down sum
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= '0;
      sum_down <= '0;
    end else if (dp_rst | pass_start) begin
      sum_done <= '0;
    end else begin
      sum_done <= product_valid & product_last;
      sum_down <= product_down;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < TAPS; j++) begin
      if (product_valid[j]) begin
        if (product_first[j]) begin
          sum_real[j] <= 36'(product_real[j]);
          sum_imag[j] <= 36'(product_imag[j]);
        end else begin
          sum_real[j] <= sum_real[j] + 36'(product_real[j]);
          sum_imag[j] <= sum_imag[j] + 36'(product_imag[j]);
        end
      end
    end
  end

  // Pick the lane that finished, at most one per cycle
  always_comb begin
    select_real = '0;
    select_imag = '0;
    select_down = 1'b0;
    for (int j = 0; j < TAPS; j++) begin
      if (sum_done[j]) begin
        select_real = select_real | sum_real[j][35:16];
        select_imag = select_imag | sum_imag[j][35:16];
        select_down = select_down | sum_down[j];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_down <= 1'b0;
      corr_real <= '0;
      corr_imag <= '0;
    end else if (dp_rst | pass_start) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= |sum_done;
      corr_down <= select_down;
      corr_real <= select_real;
      corr_imag <= select_imag;
    end
  end

  // Check that one lane finishes at a time and that a tap is ready with every output
  assert_one_lane_done: assert property (@(posedge clk) disable iff (!rst_n || dp_rst) (sum_done & (sum_done - 1'b1)) == '0);
  assert_tap_ready_on_output: assert property (@(posedge clk) disable iff (!rst_n || dp_rst) res_valid |-> tap_ready);

endmodule
