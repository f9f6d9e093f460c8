// Output stream receiver and checker

`timescale 1ns/1ps

module wombat_out_monitor (
  input logic        rst_n,
  input logic        clk,
  input logic        out_clk,
  input logic [15:0] out_data,
  input logic        out_strobe
);

  import wombat_tb_pkg::*;

  localparam int WINDOWS = 256;

  logic [31:0] expected [0:SAMPLE_DEPTH-1];
  int      expected_count;
  int      mode;
  string   label;
  bit      armed;

  int      next_index;
  int      received;
  int      skipped;
  realtime last_sample_time;
  realtime previous_sample_time;

  // Spans in which the host may have the output held off
  realtime off_start [0:WINDOWS-1];
  realtime off_end   [0:WINDOWS-1];
  int      off_count;
  bit      off_open;
  int      window_skips [0:WINDOWS-1];

  realtime last_clk_rise;
  realtime clk_period;
  realtime last_out_rise;
  bit      expect_q;
  logic [15:0] i_word;

  initial begin
    mode = MODE_NONE;
    armed = 0;
    expected_count = 0;
    next_index = 0;
    received = 0;
    skipped = 0;
    off_count = 0;
    off_open = 0;
    expect_q = 0;
    clk_period = 8.333;
    last_clk_rise = -100.0;
    last_out_rise = -100.0;
    last_sample_time = 0.0;
    label = "";
  end

  task automatic load(input string path);
    foreach (expected[n])
      expected[n] = 0;
    $readmemh(path, expected);
  endtask

  // Start a new expected stream
  task automatic expect_stream(input string name, input int count, input int how);
    label = name;
    expected_count = count;
    mode = how;
    next_index = 0;
    received = 0;
    skipped = 0;
    off_count = 0;
    off_open = 0;
  endtask

  task automatic expect_nothing(input string name);
    label = name;
    mode = MODE_NONE;
  endtask

  // Mark a span in which the output may be held off
  task automatic hold_off(input realtime from_time);
    off_start[off_count] = from_time;
    off_end[off_count] = 1.0e12;
    window_skips[off_count] = 0;
    off_open = 1;
  endtask

  task automatic hold_on(input realtime until_time);
    off_end[off_count] = until_time;
    off_open = 0;
    if (off_count < WINDOWS - 1)
      off_count++;
  endtask

  function automatic int window_of(realtime from_time, realtime to_time);
    int last;
    last = off_open ? off_count : off_count - 1;
    for (int w = 0; w <= last; w++)
      if (off_start[w] <= to_time && off_end[w] >= from_time)
        return w;
    return -1;
  endfunction

  function automatic void take_sample(logic [31:0] word);
    int found;
    int window;
    received++;
    previous_sample_time = last_sample_time;
    last_sample_time = $realtime;
    case (mode)
      MODE_NONE:
        fail($sformatf("output sample %s while no stream is expected (%s)", hex_word(word), label));
      MODE_STRICT: begin
        checks++;
        if (next_index >= expected_count)
          fail($sformatf("%s: extra output sample %s after all %0d expected", label, hex_word(word),
                         expected_count));
        else if (word !== expected[next_index])
          fail($sformatf("%s: output sample %0d is %s, expected %s", label, next_index, hex_word(word),
                         hex_word(expected[next_index])));
        next_index++;
      end
      default: begin
        checks++;
        found = -1;
        for (int k = next_index; k < expected_count; k++)
          if (word === expected[k]) begin
            found = k;
            break;
          end
        if (found < 0)
          fail($sformatf("%s: output sample %s matches no expected sample from %0d on (expected %s)",
                         label, hex_word(word), next_index, hex_word(expected[next_index])));
        else if (found > next_index) begin
          window = window_of(previous_sample_time, $realtime);
          if (window < 0)
            fail($sformatf("%s: samples %0d to %0d lost while the output was enabled", label, next_index,
                           found - 1));
          else
            window_skips[window] += found - next_index;
          skipped += found - next_index;
        end
        next_index = found + 1;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (last_clk_rise > 0.0)
      clk_period = $realtime - last_clk_rise;
    last_clk_rise = $realtime;
  end

  always @(posedge out_clk)
    last_out_rise = $realtime;

  always @(negedge rst_n)
    expect_q = 0;

  // Check that the outputs change only right after a rising edge of out_clk
  always @(out_data or out_strobe) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (armed && rst_n === 1'b1) begin
      checks++;
      if (!(changed >= last_out_rise && changed - last_out_rise < clk_period / 2.0))
        fail($sformatf("out_data or out_strobe changed %0.3f ns after the last rising edge of out_clk",
                       changed - last_out_rise));
    end
  end

  // Receive words in the middle of their out_clk period
  always @(negedge out_clk) begin
    if (armed && rst_n === 1'b1) begin
      checks++;
      if ($isunknown({out_data, out_strobe}))
        fail($sformatf("out_data %h or out_strobe %b unknown", out_data, out_strobe));
      else if (out_strobe) begin
        if (expect_q)
          fail($sformatf("I word %h with out_strobe high where the Q word of the last sample was due",
                         out_data));
        i_word = out_data;
        expect_q = 1;
      end else if (expect_q) begin
        expect_q = 0;
        take_sample({out_data, i_word});
      end else if (out_data !== 16'h0000)
        fail($sformatf("out_data is %h between samples, expected 0", out_data));
    end else
      expect_q = 0;
  end

endmodule
