// Reset generation

module wombat_reset (
  input  logic clk,
  input  logic adc_clock,
  input  logic rst_n,
  input  logic test_mode,
  input  logic spi_cs_n,

  input  logic cap_reset_request,
  input  logic dp_reset_request,

  output logic core_reset_n,
  output logic adc_reset_n,
  output logic spi_frame_reset_n,

  output logic cap_hold,
  output logic cap_busy,
  output logic cap_clear,
  output logic dp_rst
);

  localparam logic [1:0] CAP_IDLE    = 2'd0;
  localparam logic [1:0] CAP_REQUEST = 2'd1;
  localparam logic [1:0] CAP_CLEAR   = 2'd2;
  localparam logic [1:0] CAP_RELEASE = 2'd3;

  localparam logic [3:0] DP_CYCLES = 4'd8;

  logic core_release;
  logic adc_release;
  logic cs_high;
  logic spi_enable;
  logic frame_enable_n;

  logic [1:0] cap_state;
  logic       cap_request;
  logic       cap_ack;

  logic [3:0] dp_count;
  logic [3:0] dp_count_next;

  // Release rst_n in each domain
  wombat_sync u_core_sync (
    .clock    (clk),
    .reset_n  (rst_n),
    .async_in (1'b1),
    .sync_out (core_release)
  );

  wombat_sync u_adc_sync (
    .clock    (adc_clock),
    .reset_n  (rst_n),
    .async_in (1'b1),
    .sync_out (adc_release)
  );

  // Bypass the synchronizers in test mode
  wombat_reset_mux u_core_mux (
    .functional_reset_n (core_release),
    .test_reset_n       (rst_n),
    .test_mode          (test_mode),
    .reset_n            (core_reset_n)
  );

  wombat_reset_mux u_adc_mux (
    .functional_reset_n (adc_release),
    .test_reset_n       (rst_n),
    .test_mode          (test_mode),
    .reset_n            (adc_reset_n)
  );

  // Enable the SPI framing once spi_cs_n has been seen high
  wombat_sync u_cs_sync (
    .clock    (clk),
    .reset_n  (core_reset_n),
    .async_in (spi_cs_n),
    .sync_out (cs_high)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      spi_enable <= 1'b0;
    end else if (cs_high) begin
      spi_enable <= 1'b1;
    end
  end

  // The enable only rises while spi_cs_n is high, so the framing leaves reset on a falling spi_cs_n
  assign frame_enable_n = spi_enable & ~spi_cs_n;

  wombat_reset_mux u_frame_mux (
    .functional_reset_n (frame_enable_n),
    .test_reset_n       (rst_n),
    .test_mode          (test_mode),
    .reset_n            (spi_frame_reset_n)
  );

  // Hold the converter side while the request is seen there
  wombat_sync u_cap_request_sync (
    .clock    (adc_clock),
    .reset_n  (adc_reset_n),
    .async_in (cap_request),
    .sync_out (cap_hold)
  );

  wombat_sync u_cap_ack_sync (
    .clock    (clk),
    .reset_n  (core_reset_n),
    .async_in (cap_hold),
    .sync_out (cap_ack)
  );

  // Run the capture reset handshake
  // The read side is cleared one cycle before the request drops, so the converter side never
  // leaves its hold with a stale read pointer.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cap_state <= CAP_IDLE;
      cap_request <= 1'b0;
      cap_clear <= 1'b0;
    end else begin
      cap_clear <= 1'b0;
      case (cap_state)
        CAP_IDLE: begin
          if (cap_reset_request) begin
            cap_state <= CAP_REQUEST;
            cap_request <= 1'b1;
          end
        end
        CAP_REQUEST: begin
          if (cap_ack) begin
            cap_state <= CAP_CLEAR;
            cap_clear <= 1'b1;
          end
        end
        CAP_CLEAR: begin
          cap_state <= CAP_RELEASE;
        end
        default: begin
          cap_request <= 1'b0;
          if (~cap_ack) begin
            cap_state <= CAP_IDLE;
          end
        end
      endcase
    end
  end

  assign cap_busy = cap_state != CAP_IDLE;

  // Hold the datapath reset for eight cycles
  always_comb begin
    if (dp_reset_request) begin
      dp_count_next = DP_CYCLES;
    end else if (dp_count != 4'd0) begin
      dp_count_next = dp_count - 4'd1;
    end else begin
      dp_count_next = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      dp_count <= 4'd0;
      dp_rst <= 1'b0;
    end else begin
      dp_count <= dp_count_next;
      dp_rst <= dp_count_next != 4'd0;
    end
  end

endmodule
