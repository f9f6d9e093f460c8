// Output stream

module wombat_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        dp_rst,

  input  logic        out_enable,
  input  logic        out_valid,
  input  logic [31:0] out_sample,
  output logic        out_pop,
  output logic        out_discard,

  output logic        out_clk,
  output logic [15:0] out_data,
  output logic        out_strobe
);

  localparam int DEPTH = 16;

  logic [31:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0] entry_write;

  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        empty;
  logic        full;
  logic        push;
  logic [31:0] head;

  logic        load_edge;
  logic        q_pending;
  logic [15:0] q_word;
  logic        send;
  logic        discard;

  // Divide the core clock by two
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_clk <= 1'b0;
    end else begin
      out_clk <= ~out_clk;
    end
  end

  // The output registers load only where out_clk rises
  assign load_edge = ~out_clk;

  // Sample FIFO
  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == {~read_pointer[4], read_pointer[3:0]};
  assign push = out_valid & ~full & ~dp_rst;
  assign head = entry[read_pointer[3:0]];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    assign entry_write[index] = push & (write_pointer[3:0] == 4'(index));

    wombat_clock_gate u_entry_gate (
      .clock       (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[index])
    );

    logic [31:0] word;

    always_ff @(posedge entry_clock[index]) begin
      word <= out_sample;
    end

    assign entry[index] = word;
  end

  // Send the head sample, or drop it while the output is off
  assign send = load_edge & ~q_pending & ~empty & out_enable & ~dp_rst;
  assign discard = ~empty & ~out_enable & ~dp_rst;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      out_pop <= 1'b0;
      out_discard <= 1'b0;
    end else begin
      out_pop <= send | discard;
      out_discard <= discard;
      if (dp_rst) begin
        write_pointer <= 5'd0;
        read_pointer <= 5'd0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 5'd1;
        end
        if (send | discard) begin
          read_pointer <= read_pointer + 5'd1;
        end
      end
    end
  end

  // Serialize I then Q
  // A sample whose I word has left always sends its Q word, even across a datapath reset.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= 16'd0;
      out_strobe <= 1'b0;
      q_pending <= 1'b0;
    end else if (load_edge) begin
      if (q_pending) begin
        out_data <= q_word;
        out_strobe <= 1'b0;
        q_pending <= 1'b0;
      end else if (send) begin
        out_data <= head[15:0];
        out_strobe <= 1'b1;
        q_pending <= 1'b1;
      end else begin
        out_data <= 16'd0;
        out_strobe <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      q_word <= head[31:16];
    end
  end

  // The resampler issues only against credits, so a push never meets a full FIFO
  assert_no_overflow: assert property (@(posedge clk) disable iff (!reset_n) out_valid & ~dp_rst |-> ~full);

endmodule
