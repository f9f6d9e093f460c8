// Reference tap store

module wombat_reference #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst,
  input  logic        scan_en,

  input  logic        ref_wr,
  input  logic [10:0] ref_addr,
  input  logic [15:0] ref_tap,

  input  logic        pass_start,
  input  logic        run_stop,

  output logic        tap_ready,
  output logic [15:0] tap_data,
  output logic        tap_valid,
  output logic        tap_first,
  output logic        tap_last,
  output logic        tap_down,
  input  logic        tap_take
);

  localparam int GROUPS = (64 + TAPS - 1) / TAPS;
  localparam int GROUP_LAST = 2046 + TAPS;

  logic gated_clk;
  logic clock_enable;

  logic        active;
  logic [11:0] step;
  logic [11:0] step_next;
  logic [4:0]  group;
  logic [8:0]  read_word;
  logic        word_loaded;
  logic [63:0] word;
  logic        fetched;
  logic [63:0] fetch;
  logic        capture;
  logic        capture_bank;
  logic        load_word;
  logic        read_issue;

  logic [1:0]  bank_enable;
  logic        bank_write;
  logic        bank_read;
  logic [7:0]  bank_address;
  logic [15:0] write_tap;
  logic [1:0]  write_lane;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data [2];

  // Gate the clock while no pass or write is under way, and run it in reset
  assign clock_enable = active | ref_wr | (|bank_enable) | capture | pass_start | run_stop | dp_rst | ~rst_n;

  wombat_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Place even words in bank 0 and odd words in bank 1
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_data[16*lane +: 16] = write_tap;
      write_mask[16*lane +: 16] = (write_lane == 2'(lane)) ? 16'hFFFF : 16'h0000;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    wombat_reference_bank u_bank (
      .clock      (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write),
      .read       (bank_read),
      .address    (bank_address),
      .write_data (write_data),
      .write_mask (write_mask),
      .read_data  (read_data[b])
    );
  end

  // Describe the current tap for the correlator
  assign tap_data = word[15:0];
  assign tap_valid = step < 12'd2048;
  assign tap_first = (step == 12'd0) | (step == 12'd1024);
  assign tap_last = (step == 12'd1023) | (step == 12'd2047);
  assign tap_down = step[10];
  assign tap_ready = active & word_loaded;

  // Load a word at the first tap of each word, or to prime the pass
  assign step_next = (step == 12'(GROUP_LAST)) ? 12'd0 : step + 12'd1;
  assign load_word = active & ((tap_take & (step_next[1:0] == 2'd0) & (step_next < 12'd2048)) | ~word_loaded);

  // Fetch the next word once the fetch register is free or being emptied
  assign read_issue = active & ~bank_read & ~capture & (~fetched | load_word) & ~dp_rst & ~run_stop;

  // Step through the taps of each lag group
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      group <= '0;
      read_word <= '0;
      word_loaded <= 1'b0;
      fetched <= 1'b0;
      capture <= 1'b0;
      capture_bank <= 1'b0;
    end else if (dp_rst | run_stop) begin
      active <= 1'b0;
      word_loaded <= 1'b0;
      fetched <= 1'b0;
      capture <= 1'b0;
    end else if (pass_start) begin
      active <= 1'b1;
      step <= '0;
      group <= '0;
      read_word <= '0;
      word_loaded <= 1'b0;
      fetched <= 1'b0;
      capture <= 1'b0;
    end else begin
      capture <= bank_read;
      capture_bank <= bank_enable[1];

      if (active & tap_take) begin
        step <= step_next;
        if (step == 12'(GROUP_LAST)) begin
          group <= group + 5'd1;
          if (group == 5'(GROUPS - 1)) begin
            active <= 1'b0;
          end
        end
      end

      if (read_issue) begin
        read_word <= read_word + 9'd1;
      end

      if (capture) begin
        fetched <= 1'b1;
      end else if (load_word & fetched) begin
        fetched <= 1'b0;
      end

      if (load_word & fetched) begin
        word_loaded <= 1'b1;
      end
    end
  end

  // Shift out one tap per take
  always_ff @(posedge gated_clk) begin
    if (capture) begin
      fetch <= capture_bank ? read_data[1] : read_data[0];
    end
    if (load_word & fetched) begin
      word <= fetch;
    end else if (tap_take) begin
      word <= {16'd0, word[63:16]};
    end
  end

  // Drive the bank ports from registers, a pass read ahead of a host write
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      bank_read <= 1'b0;
      bank_address <= '0;
      write_tap <= '0;
      write_lane <= '0;
    end else if (read_issue) begin
      bank_enable <= read_word[0] ? 2'b10 : 2'b01;
      bank_write <= 1'b0;
      bank_read <= 1'b1;
      bank_address <= read_word[8:1];
    end else if (ref_wr & ~active) begin
      bank_enable <= ref_addr[2] ? 2'b10 : 2'b01;
      bank_write <= 1'b1;
      bank_read <= 1'b0;
      bank_address <= ref_addr[10:3];
      write_tap <= ref_tap;
      write_lane <= ref_addr[1:0];
    end else begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      bank_read <= 1'b0;
    end
  end

  // Check that no host write meets a pass and that every take finds a tap
  assert_no_write_in_pass: assert property (@(posedge clk) disable iff (!rst_n || dp_rst) ~(ref_wr & active));
  assert_tap_ready_on_take: assert property (@(posedge clk) disable iff (!rst_n || dp_rst) tap_take |-> tap_ready);
  assert_word_fetched_on_load: assert property (@(posedge clk) disable iff (!rst_n || dp_rst) load_word & word_loaded |-> fetched);

endmodule
