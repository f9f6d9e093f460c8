// Capture FIFO across adc_clk and clk

module wombat_capture_fifo (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        write_hold,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [31:0] write_data,

  input  logic        read_clock,
  input  logic        read_reset_n,
  input  logic        read_clear,
  input  logic        read_hold,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_pop,

  output logic        overflow
);

  localparam int DEPTH = 8;

  logic [31:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0] entry_write;

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       write_accept;
  logic       overflow_toggle;

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic       empty;
  logic       take;
  logic       overflow_synced;
  logic       overflow_seen;

  // Write side
  wombat_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_accept = write_valid & ~write_hold & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      overflow_toggle <= 1'b0;
    end else if (write_hold) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_valid) begin
      if (full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  // Clock each entry only when it is written
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    assign entry_write[index] = write_accept & (write_binary[2:0] == 3'(index));

    wombat_clock_gate u_entry_gate (
      .clock       (write_clock),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[index])
    );

    logic [31:0] word;

    always_ff @(posedge entry_clock[index]) begin
      word <= write_data;
    end

    assign entry[index] = word;
  end

  // Read side
  wombat_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign take = ~empty & ~read_hold & (~read_valid | read_pop);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      read_valid <= 1'b0;
    end else if (read_clear) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      read_valid <= 1'b0;
    end else if (take) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      read_valid <= 1'b1;
    end else if (read_pop) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clock) begin
    if (take) begin
      read_data <= entry[read_binary[2:0]];
    end
  end

  // Report converter-side drops in the core domain
  wombat_sync u_overflow_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .async_in (overflow_toggle),
    .sync_out (overflow_synced)
  );

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_synced;
      overflow <= overflow_synced ^ overflow_seen;
    end
  end

endmodule
