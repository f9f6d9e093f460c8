// Capture write wait probe

module wombat_capture_wait_probe (
  input logic clk,
  input logic reset_n,
  input logic waiting_in_pass,
  input logic waiting_in_stream,
  input logic cap_go
);

  int unsigned pass_run;
  int unsigned stream_run;
  int unsigned pass_longest;
  int unsigned stream_longest;
  int unsigned pass_waits;
  int unsigned stream_waits;
  int unsigned writes;

  // Count each wait and the longest run of waiting cycles
  always_ff @(posedge clk) begin
    if (reset_n) begin
      pass_run <= waiting_in_pass ? pass_run + 1 : 0;
      stream_run <= waiting_in_stream ? stream_run + 1 : 0;
      if (waiting_in_pass) begin
        pass_waits <= pass_waits + 1;
        if (pass_run + 1 > pass_longest) pass_longest <= pass_run + 1;
      end
      if (waiting_in_stream) begin
        stream_waits <= stream_waits + 1;
        if (stream_run + 1 > stream_longest) stream_longest <= stream_run + 1;
      end
      if (cap_go) writes <= writes + 1;
    end
  end

  final begin
    $display("CAPTURE WAIT: writes %0d, waiting cycles in a pass %0d (longest %0d), in a stream %0d (longest %0d)",
             writes, pass_waits, pass_longest, stream_waits, stream_longest);
  end

endmodule

bind wombat_crossbar wombat_capture_wait_probe u_capture_wait_probe (
  .clk               (clk),
  .reset_n           (reset_n),
  .waiting_in_pass   (waiting_in_pass),
  .waiting_in_stream (waiting_in_stream),
  .cap_go            (cap_go)
);
