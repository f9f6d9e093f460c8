// Converter model

`timescale 1ns/1ps

module wombat_adc_source (
  input  logic        adc_clk,
  output logic [15:0] adc_data,
  output logic        adc_strobe
);

  import wombat_tb_pkg::*;

  localparam realtime PERIOD = 81.38;

  realtime drive_delay = 20.0;

  logic [31:0] samples [0:SAMPLE_DEPTH-1];

  // Feed state
  bit feeding;
  int spacing = 2;
  int fast_until;
  int next_sample;
  int last_sample;
  int sent;
  int cycle;
  bit q_pending;
  logic [15:0] q_word;

  // Time at which the Q word of one chosen sample is taken
  int      mark_sample = -1;
  realtime mark_time;

  // Raise adc_strobe on some Q words and drive junk between samples
  bit q_strobe_noise;
  bit idle_noise = 1;
  int unsigned noise = 32'h1234_5679;

  initial begin
    adc_data = 0;
    adc_strobe = 0;
    feeding = 0;
    q_pending = 0;
    next_sample = 0;
    last_sample = 0;
    sent = 0;
    cycle = 0;
    mark_time = 0.0;
    mark_sample = -1;
    fast_until = 0;
    spacing = 2;
    q_strobe_noise = 0;
    idle_noise = 1;
  end

  task automatic load(input string path);
    foreach (samples[n])
      samples[n] = 0;
    $readmemh(path, samples);
  endtask

  // Start feeding samples first .. last - 1, one every spacing cycles
  task automatic feed(input int first, input int last, input int every);
    spacing = every;
    next_sample = first;
    last_sample = last;
    cycle = 0;
    feeding = 1;
  endtask

  // Stop after the sample in progress
  task automatic halt();
    feeding = 0;
    wait (!q_pending);
  endtask

  task automatic wait_fed();
    wait (!feeding || (next_sample >= last_sample && !q_pending));
  endtask

  // Fill the memory with numbered words, I = 0x1000 + n and Q = 0x5000 + n (wrapping)
  task automatic fill_pattern(input int count);
    for (int n = 0; n < count && n < SAMPLE_DEPTH; n++)
      samples[n] = {16'h5000 + 16'(n), 16'h1000 + 16'(n)};
  endtask

  always @(posedge adc_clk) begin
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    #(drive_delay);
    if (q_pending) begin
      adc_data = q_word;
      adc_strobe = q_strobe_noise ? noise[20] : 1'b0;
      q_pending = 0;
      if (next_sample - 1 == mark_sample)
        mark_time = $realtime + PERIOD - drive_delay;
      sent++;
    end else if (feeding && next_sample < last_sample && (cycle == 0 || next_sample < fast_until && cycle % 2 == 0)) begin
      adc_data = samples[next_sample][15:0];
      adc_strobe = 1;
      q_word = samples[next_sample][31:16];
      q_pending = 1;
      next_sample++;
    end else begin
      adc_data = idle_noise ? noise[15:0] : 16'h0000;
      adc_strobe = 0;
    end
    if (feeding) begin
      cycle = cycle + 1 >= spacing ? 0 : cycle + 1;
      if (next_sample >= last_sample && !q_pending)
        feeding = 0;
    end
  end

endmodule
