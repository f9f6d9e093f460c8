// Peak search and fit

module wombat_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst,
  input  logic        scan_en,

  input  logic        pass_start,
  input  logic        run_stop,

  input  logic        corr_valid,
  input  logic        corr_down,
  input  logic [19:0] corr_real,
  input  logic [19:0] corr_imag,

  output logic        peak_done,
  output logic [5:0]  up_index,
  output logic [31:0] up_peak,
  output logic [39:0] up_mag,
  output logic [5:0]  down_index,
  output logic [31:0] down_peak,
  output logic [39:0] down_mag
);

  localparam int LAGS = 64;

  localparam logic [2:0] FIT_IDLE = 3'd0;
  localparam logic [2:0] FIT_TERMS = 3'd1;
  localparam logic [2:0] FIT_LOAD = 3'd2;
  localparam logic [2:0] FIT_DIVIDE = 3'd3;
  localparam logic [2:0] FIT_STORE = 3'd4;

  logic gated_clk;
  logic clock_enable;

  logic        collecting;
  logic        square_valid;
  logic        square_down;
  logic [38:0] square_real;
  logic [38:0] square_imag;
  logic        mag_valid;
  logic        mag_down;
  logic [39:0] mag;

  logic [6:0]  count [2];
  logic [5:0]  best_index [2];
  logic [39:0] best_mag [2];
  logic [39:0] prev_mag [2];
  logic [39:0] next_mag [2];
  logic [39:0] last_mag [2];
  logic [1:0]  need_next;
  logic [1:0]  take;
  logic [1:0]  new_best;

  logic [2:0]         fit_state;
  logic               fit_side;
  logic               fit_inner;
  logic signed [43:0] remainder;
  logic signed [43:0] doubled;
  logic signed [42:0] denominator;
  logic               negative;
  logic [15:0]        quotient;
  logic [3:0]         bit_count;
  logic signed [31:0] delta;
  logic signed [31:0] peak_next;

  // Gate the clock outside a pass, and run it in reset
  assign clock_enable = collecting | (fit_state != FIT_IDLE) | peak_done | pass_start | run_stop | dp_rst | ~rst_n;

  wombat_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Square and add each lag sum
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      mag_valid <= 1'b0;
    end else if (dp_rst | run_stop | pass_start) begin
      square_valid <= 1'b0;
      mag_valid <= 1'b0;
    end else begin
      square_valid <= corr_valid & collecting;
      mag_valid <= square_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    square_down <= corr_down;
    square_real <= 39'($signed(40'(signed'(corr_real))) * $signed(40'(signed'(corr_real))));
    square_imag <= 39'($signed(40'(signed'(corr_imag))) * $signed(40'(signed'(corr_imag))));
    mag_down <= square_down;
    mag <= 40'(square_real) + 40'(square_imag);
  end

  // Keep the lowest lag of the largest magnitude with its neighbours
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      take[side] = mag_valid & (mag_down == side[0]) & (count[side] < 7'(LAGS));
      new_best[side] = (count[side] == 7'd0) | (mag > best_mag[side]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      need_next <= '0;
      for (int side = 0; side < 2; side++) begin
        count[side] <= '0;
        best_index[side] <= '0;
      end
    end else if (dp_rst | run_stop) begin
      collecting <= 1'b0;
    end else if (pass_start) begin
      collecting <= 1'b1;
      need_next <= '0;
      for (int side = 0; side < 2; side++) begin
        count[side] <= '0;
      end
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (take[side]) begin
          count[side] <= count[side] + 7'd1;
          if (new_best[side]) begin
            best_index[side] <= count[side][5:0];
            need_next[side] <= 1'b1;
          end else begin
            need_next[side] <= 1'b0;
          end
        end
      end
      if (take[1] & (count[1] == 7'(LAGS - 1))) begin
        collecting <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (take[side]) begin
        last_mag[side] <= mag;
        if (new_best[side]) begin
          best_mag[side] <= mag;
          prev_mag[side] <= (count[side] == 7'd0) ? 40'd0 : last_mag[side];
          next_mag[side] <= 40'd0;
        end else if (need_next[side]) begin
          next_mag[side] <= mag;
        end
      end
    end
  end

  // Hold the search results for the sequencer
  assign up_index = best_index[0];
  assign up_mag = best_mag[0];
  assign down_index = best_index[1];
  assign down_mag = best_mag[1];

  // Fit a parabola through each peak with a serial divider
  assign fit_inner = (best_index[fit_side] != 6'd0) & (best_index[fit_side] != 6'd63);
  assign delta = negative ? -$signed({16'd0, quotient}) : $signed({16'd0, quotient});
  assign peak_next = $signed({10'd0, best_index[fit_side], 16'd0}) + delta;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_state <= FIT_IDLE;
      fit_side <= 1'b0;
      bit_count <= '0;
      peak_done <= 1'b0;
      up_peak <= '0;
      down_peak <= '0;
    end else if (dp_rst | run_stop | pass_start) begin
      fit_state <= FIT_IDLE;
      peak_done <= 1'b0;
    end else begin
      peak_done <= 1'b0;
      case (fit_state)
        FIT_IDLE: begin
          if (take[1] & (count[1] == 7'(LAGS - 1))) begin
            fit_state <= FIT_TERMS;
            fit_side <= 1'b0;
          end
        end
        FIT_TERMS: begin
          fit_state <= FIT_LOAD;
        end
        FIT_LOAD: begin
          fit_state <= fit_inner ? FIT_DIVIDE : FIT_STORE;
          bit_count <= 4'd15;
        end
        FIT_DIVIDE: begin
          bit_count <= bit_count - 4'd1;
          if (bit_count == 4'd0) begin
            fit_state <= FIT_STORE;
          end
        end
        default: begin
          if (fit_side) begin
            down_peak <= peak_next;
            fit_state <= FIT_IDLE;
            peak_done <= 1'b1;
          end else begin
            up_peak <= peak_next;
            fit_side <= 1'b1;
            fit_state <= FIT_TERMS;
          end
        end
      endcase
    end
  end

  // Divide by shifting the remainder, which starts below the denominator
  assign doubled = {remainder[42:0], 1'b0};

  always_ff @(posedge gated_clk) begin
    case (fit_state)
      FIT_TERMS: begin
        remainder <= 44'(next_mag[fit_side]) - 44'(prev_mag[fit_side]);
        denominator <= 43'({best_mag[fit_side], 2'b00}) - 43'({prev_mag[fit_side], 1'b0}) - 43'({next_mag[fit_side], 1'b0});
      end
      FIT_LOAD: begin
        negative <= remainder[43];
        remainder <= remainder[43] ? -remainder : remainder;
        quotient <= '0;
      end
      FIT_DIVIDE: begin
        if (doubled >= 44'(denominator)) begin
          remainder <= doubled - 44'(denominator);
          quotient <= {quotient[14:0], 1'b1};
        end else begin
          remainder <= doubled;
          quotient <= {quotient[14:0], 1'b0};
        end
      end
      default: begin
      end
    endcase
  end

  // Check that an inner peak has a positive denominator and that the remainder stays below it
  assert_denominator_positive: assert property (@(posedge clk) disable iff (!rst_n || dp_rst)
    (fit_state == FIT_LOAD) & fit_inner |-> ~denominator[42] & (denominator != '0));
  assert_remainder_below_denominator: assert property (@(posedge clk) disable iff (!rst_n || dp_rst)
    (fit_state == FIT_DIVIDE) |-> remainder < 44'(denominator));

endmodule
