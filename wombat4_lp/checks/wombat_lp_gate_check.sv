// Register-group clock gate check

`timescale 1ns/1ps

module wombat_lp_gate_check #(
  parameter int    GATES = 1,
  parameter string NAMES = "gate"
) (
  input logic             clk,
  input logic             core_reset_n,
  input logic             scan_en,
  input logic [GATES-1:0] gated_clock,
  input logic [GATES-1:0] load,
  input logic [GATES-1:0] waiting
);

  localparam realtime POWER_FROM = 7597565.0;
  localparam realtime POWER_TO   = 9245550.0;

  bit     power_run;
  string  test_name;
  string  case_name;
  string  names [GATES];

  // Values of the cycle before each edge
  bit               checked;
  bit [GATES-1:0]   load_before;
  bit [GATES-1:0]   waiting_before;
  bit [GATES-1:0]   opened;
  longint           cycles;
  longint           window_cycles;
  longint           edges [GATES];
  longint           window_open [GATES];

  initial begin
    string word;
    int    count;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    power_run = test_name == "case" && case_name == "not_settled_steady_input";

    // Split the gate names
    word = "";
    count = 0;
    for (int k = 0; k <= NAMES.len(); k++) begin
      if (k == NAMES.len() || NAMES[k] == " ") begin
        if (word.len() > 0 && count < GATES) begin
          names[count] = word;
          count++;
        end
        word = "";
      end else begin
        word = {word, NAMES.substr(k, k)};
      end
    end
    if (count != GATES)
      fail($sformatf("%0d names for %0d gates", count, GATES));
  end

  function automatic void fail(input string reason);
    $display("[%11.1f ns] BENCH FAIL clock gate check: %s", $realtime, reason);
    $error("%s", reason);
  endfunction

  // Check every rising edge of each gated clock against the cycle before it
  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    always @(posedge gated_clock[gate]) begin
      opened[gate] = 1'b1;
      if (checked && core_reset_n === 1'b1) begin
        edges[gate]++;
        if (waiting_before[gate])
          fail($sformatf("%s clock rises while its unit waits", names[gate]));
        else if (!load_before[gate])
          fail($sformatf("%s clock rises after a cycle that does not load its group", names[gate]));
      end
    end
  end

  // Sample the conditions in the middle of each cycle
  always @(negedge clk) begin
    bit in_window;
    in_window = power_run && $realtime >= POWER_FROM && $realtime < POWER_TO;
    cycles++;
    if (in_window)
      window_cycles++;
    for (int gate = 0; gate < GATES; gate++) begin
      if (checked && load_before[gate] && !opened[gate])
        fail($sformatf("%s clock stays low in a cycle that loads its group", names[gate]));
      if (in_window && opened[gate])
        window_open[gate]++;
    end
    opened = '0;

    // Judge edges only in functional operation, out of reset
    checked = core_reset_n === 1'b1 && scan_en === 1'b0;
    for (int gate = 0; gate < GATES; gate++) begin
      load_before[gate] = load[gate] === 1'b1;
      waiting_before[gate] = waiting[gate] === 1'b1;
    end
  end

  final begin
    string line;
    line = $sformatf("- clock gate check: %0d gates, %0d cycles", GATES, cycles);
    for (int gate = 0; gate < GATES; gate++) begin
      line = {line, $sformatf(", %s %0d edges", names[gate], edges[gate])};
      if (power_run)
        line = {line, $sformatf(" (%0.3f%% open in the power window)",
                                window_cycles > 0 ? 100.0 * real'(window_open[gate]) / real'(window_cycles) : 0.0)};
    end
    $display("%s", line);
  end

endmodule

bind wombat_core wombat_lp_gate_check #(
  .GATES (7),
  .NAMES ("magnitude candidate fit pass_state multiplier handover parameter")
) u_lp_gate_check (
  .clk          (clk),
  .core_reset_n (core_reset_n),
  .scan_en      (scan_en),
  .gated_clock  ({u_resampler.u_parameter_gate.gated_clock,
                  u_correlator.u_handover_gate.gated_clock,
                  u_sequencer.u_multiplier_gate.gated_clock,
                  u_sequencer.u_pass_state_gate.gated_clock,
                  u_peak.u_fit_gate.gated_clock,
                  u_peak.u_candidate_gate.gated_clock,
                  u_peak.u_magnitude_gate.gated_clock}),
  .load         ({pass_start | stream_start | snapshot_start
                    | (u_resampler.issue & (u_resampler.mode == 2'd1) & (u_resampler.step == 12'(TAPS - 1))),
                  (|(u_correlator.product_valid & u_correlator.product_last)) | (|u_correlator.sum_done)
                    | corr_down | (|corr_real) | (|corr_imag),
                  u_sequencer.mul_load | u_sequencer.mul_busy,
                  cmd_start | peak_done | u_sequencer.mul_done | (u_sequencer.phase == 4'd3) | (u_sequencer.phase == 4'd6),
                  u_peak.fit_state != 3'd0,
                  u_peak.mag_valid & (u_peak.count[u_peak.mag_down] < 7'd64),
                  corr_valid | u_peak.square_valid}),
  .waiting      ({(u_resampler.mode == 2'd1) & ~(u_resampler.issue & (u_resampler.step == 12'(TAPS - 1))) & ~pass_start,
                  ~(|(u_correlator.product_valid & u_correlator.product_last)) & ~(|u_correlator.sum_done)
                    & ~corr_down & ~(|corr_real) & ~(|corr_imag),
                  u_sequencer.phase == 4'd2,
                  (u_sequencer.phase == 4'd2) & ~peak_done & ~cmd_start,
                  u_peak.fit_state == 3'd0,
                  ~u_peak.mag_valid,
                  ~corr_valid & ~u_peak.square_valid})
);
