// Pool read check of the window reuse

`timescale 1ns/1ps

module wombat_lp_read_check (
  input logic         clk,
  input logic         core_reset_n,
  input logic         dp_rst,
  input logic         cmd_arm,
  input logic         pass_start,
  input logic         stream_start,
  input logic         snapshot_start,
  input logic         run_stop,

  input logic [15:0]  position_sample,
  input logic         win_req,
  input logic [47:0]  win_slot,
  input logic         win_zero,
  input logic [127:0] win_data,
  input logic         res_valid,
  input logic         out_valid,

  input logic         snap_issue,
  input logic [2:0]   snap_issue_bank,

  input logic [7:0]   sram_men,
  input logic [7:0]   sram_wen,
  input logic [7:0]   sram_ren,
  input logic [71:0]  sram_address,
  input logic [255:0] sram_din
);

  localparam realtime POWER_FROM = 7597565.0;
  localparam realtime POWER_TO   = 9245550.0;
  localparam int      RING_BASE  = 2048;

  // Window reads arrive at the banks one cycle after win_req, and in win_data four cycles after it
  localparam int PIN_DELAY  = 1;
  localparam int DATA_DELAY = 4;

  // Reasons for the reads of a window
  localparam int REASON_SHIFT    = 0;
  localparam int REASON_RESET    = 1;
  localparam int REASON_DP_RST   = 2;
  localparam int REASON_ARM      = 3;
  localparam int REASON_STOP     = 4;
  localparam int REASON_PASS     = 5;
  localparam int REASON_STREAM   = 6;
  localparam int REASON_SNAPSHOT = 7;
  localparam int REASON_MOVE     = 8;

  typedef struct {
    bit          valid;
    bit [7:0]    banks;
    bit [8:0]    address [8];
    bit [11:0]   slot [4];
    bit [3:0]    compared;
    logic [31:0] expected [4];
    logic [15:0] sample;
    int          move;
    int          reason;
  } window_t;

  bit          all_banks;
  bit          power_run;
  string       test_name;
  string       case_name;

  logic [31:0] shadow [4096];
  bit          known [4096];

  window_t     flight [8];
  longint      cycle;

  // Issue tracking
  logic [15:0] position_before;
  logic [15:0] last_sample;
  bit          have_last;
  bit          snapshot_mode;
  bit          stream_mode;
  bit          ring_lap;
  bit          after_reset;
  bit          after_dp_rst;
  bit          after_arm;
  bit          after_stop;
  bit          after_pass;
  bit          after_stream;
  bit          after_snapshot;
  bit          seen_reset;
  bit          seen_dp_rst;
  bit          seen_stop;
  bit          seen_arm;
  bit          seen_pass;
  bit          seen_stream;
  bit          seen_snapshot;

  // Counts
  longint issues;
  longint full_loads;
  longint shifts [3];
  longint bank_reads;
  longint zero_issues;
  longint first_reset;
  longint first_dp_rst;
  longint first_arm;
  longint first_stop;
  longint first_pass;
  longint first_stream;
  longint first_snapshot;
  longint group_starts;
  longint snapshot_issues;
  longint snapshot_reads;
  longint words_compared;
  longint window_issues;
  longint window_reads;
  longint window_outputs;
  longint reuse_reads;
  longint window_reuse_reads;

  initial begin
    string mode;
    all_banks = $value$plusargs("pool_reads=%s", mode) && mode == "full";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    power_run = test_name == "case" && case_name == "not_settled_steady_input";
    foreach (known[slot])
      known[slot] = 0;
    foreach (flight[k])
      flight[k].valid = 0;
  end

  function automatic void fail(input string reason);
    $display("[%11.1f ns] BENCH FAIL pool read check: %s", $realtime, reason);
    $error("%s", reason);
  endfunction

  // Map a sample to its pool slot, as the resampler addresses it
  function automatic bit [11:0] slot_of(input logic [15:0] sample, input bit lap);
    if (sample < 16'(RING_BASE) && !lap)
      return sample[11:0];
    return {1'b1, sample[10:0]};
  endfunction

  function automatic string reason_text(input int reason, input int move);
    string text;
    case (reason)
      REASON_SHIFT:    text = $sformatf("shift %0d", move);
      REASON_RESET:    text = "first after a core reset";
      REASON_DP_RST:   text = "first after dp_rst";
      REASON_ARM:      text = "first after ARM";
      REASON_STOP:     text = "first after run_stop";
      REASON_PASS:     text = "pass start";
      REASON_STREAM:   text = "stream start";
      REASON_SNAPSHOT: text = "snapshot stream";
      default:         text = $sformatf("move of %0d", move > 32767 ? move - 65536 : move);
    endcase
    if (all_banks)
      text = {text, ", all banks"};
    return text;
  endfunction

  function automatic bit in_power_window();
    return power_run && $realtime >= POWER_FROM && $realtime < POWER_TO;
  endfunction

  // Forget every window in flight
  task automatic drop_flight();
    foreach (flight[k])
      flight[k].valid = 0;
  endtask

  always @(negedge clk) begin
    bit [7:0] reads;
    bit [7:0] window_banks;
    bit [7:0] writes;
    int       pin_index;
    int       data_index;
    int       index;

    // Forget the windows in flight at a core reset, which clears their stages
    if (core_reset_n !== 1'b1)
      drop_flight();

    cycle++;
    pin_index = int'((cycle - PIN_DELAY) % 8);
    data_index = int'((cycle - DATA_DELAY) % 8);
    index = int'(cycle % 8);

    // Sort the accesses at the bank pins
    for (int bank = 0; bank < 8; bank++) begin
      writes[bank] = sram_men[bank] === 1'b1 && sram_wen[bank] === 1'b1;
      reads[bank] = sram_men[bank] === 1'b1 && sram_wen[bank] === 1'b0 && sram_ren[bank] === 1'b1;
    end
    // A snapshot read from the SPI is the one bank that the crossbar's snap stage issues in this
    // cycle. Every other read is the window's, and capture writes have A_WEN high.
    window_banks = reads;
    if (core_reset_n === 1'b1 && snap_issue === 1'b1) begin
      if (!reads[snap_issue_bank])
        fail($sformatf("the snapshot read of bank %0d is not at its pins", snap_issue_bank));
      window_banks[snap_issue_bank] = 1'b0;
      snapshot_reads++;
    end

    // Compare the window reads with the reads of the window issued a cycle ago
    if (flight[pin_index].valid) begin
      if (window_banks != flight[pin_index].banks)
        fail($sformatf("window reads banks %08b, expected %08b for sample %0d (%s)", window_banks,
                       flight[pin_index].banks, flight[pin_index].sample,
                       reason_text(flight[pin_index].reason, flight[pin_index].move)));
      for (int bank = 0; bank < 8; bank++) begin
        if (flight[pin_index].banks[bank] && sram_address[9*bank +: 9] != flight[pin_index].address[bank])
          fail($sformatf("bank %0d reads address %0d, expected %0d", bank, sram_address[9*bank +: 9],
                         flight[pin_index].address[bank]));
      end
      for (int word = 0; word < 4; word++)
        flight[pin_index].expected[word] = shadow[flight[pin_index].slot[word]];
      for (int word = 0; word < 4; word++)
        flight[pin_index].compared[word] = flight[pin_index].compared[word] & known[flight[pin_index].slot[word]];
    end else if (window_banks != 8'd0 && core_reset_n === 1'b1) begin
      fail($sformatf("banks %08b read with no window issued", window_banks));
    end
    bank_reads += $countones(window_banks);
    if (in_power_window())
      window_reads += $countones(window_banks);

    // Keep the pool contents from the writes
    for (int bank = 0; bank < 8; bank++) begin
      if (writes[bank]) begin
        shadow[{sram_address[9*bank +: 9], 3'(bank)}] = sram_din[32*bank +: 32];
        known[{sram_address[9*bank +: 9], 3'(bank)}] = 1;
      end
    end

    // Compare the window that the resampler's window register takes at the next edge
    if (flight[data_index].valid) begin
      for (int word = 0; word < 4; word++) begin
        if (flight[data_index].compared[word]) begin
          words_compared++;
          if (win_data[32*word +: 32] !== flight[data_index].expected[word])
            fail($sformatf("window word %0d is %08h, expected %08h from slot %0d for sample %0d (%s)", word,
                           win_data[32*word +: 32], flight[data_index].expected[word], flight[data_index].slot[word],
                           flight[data_index].sample, reason_text(flight[data_index].reason, flight[data_index].move)));
        end
      end
    end
    flight[index].valid = 0;

    if (in_power_window() && (res_valid === 1'b1 || out_valid === 1'b1))
      window_outputs++;

    // Work out the reads of a new window request
    if (core_reset_n === 1'b1 && win_req === 1'b1) begin
      logic [15:0] sample;
      logic [15:0] word_sample;
      bit          zero;
      bit          forced;
      bit          full;
      int          move;
      int          first_word;
      int          reason;

      sample = position_before;
      zero = sample == 16'd0 && !ring_lap;
      move = int'(16'(sample - last_sample));
      forced = !have_last || after_reset || after_dp_rst || after_arm || after_stop || after_pass || after_stream
            || after_snapshot || snapshot_mode;
      full = forced || move > 2;

      issues++;
      if (in_power_window())
        window_issues++;
      if (zero)
        zero_issues++;
      if (win_zero !== zero)
        fail($sformatf("win_zero is %b at sample %0d, expected %b", win_zero, sample, zero));

      if (full) begin
        full_loads++;
        reuse_reads += zero ? 3 : 4;
        if (in_power_window())
          window_reuse_reads += zero ? 3 : 4;
        if (after_reset)
          first_reset++;
        if (after_dp_rst)
          first_dp_rst++;
        if (after_arm)
          first_arm++;
        if (after_stop)
          first_stop++;
        if (after_pass)
          first_pass++;
        if (after_stream)
          first_stream++;
        if (after_snapshot)
          first_snapshot++;
        if (snapshot_mode)
          snapshot_issues++;
        if (!forced)
          group_starts++;
      end else begin
        shifts[move]++;
        reuse_reads += move;
        if (in_power_window())
          window_reuse_reads += move;
      end
      first_word = full || all_banks ? (zero ? 1 : 0) : 4 - move;

      // Note the reason for the reads
      if (!full)
        reason = REASON_SHIFT;
      else if (!have_last || after_reset)
        reason = REASON_RESET;
      else if (after_dp_rst)
        reason = REASON_DP_RST;
      else if (after_arm)
        reason = REASON_ARM;
      else if (after_stop)
        reason = REASON_STOP;
      else if (after_pass)
        reason = REASON_PASS;
      else if (after_stream)
        reason = REASON_STREAM;
      else if (after_snapshot || snapshot_mode)
        reason = REASON_SNAPSHOT;
      else
        reason = REASON_MOVE;

      flight[index].valid = 1;
      flight[index].sample = sample;
      flight[index].move = move;
      flight[index].reason = reason;
      flight[index].banks = 8'd0;
      flight[index].compared = 4'd0;
      for (int word = 0; word < 4; word++) begin
        word_sample = sample + 16'(word) - 16'd1;
        flight[index].slot[word] = slot_of(word_sample, ring_lap);
        if (!(zero && word == 0)) begin
          flight[index].compared[word] = 1;
          if (win_slot[12*word +: 12] != flight[index].slot[word])
            fail($sformatf("window word %0d asks for slot %0d at sample %0d, expected slot %0d", word,
                           win_slot[12*word +: 12], sample, flight[index].slot[word]));
        end
        if (word >= first_word) begin
          flight[index].banks[word_sample[2:0]] = 1'b1;
          flight[index].address[word_sample[2:0]] = flight[index].slot[word][11:3];
        end
      end

      if (stream_mode && sample - 16'd1 >= 16'(RING_BASE))
        ring_lap = 1;
      last_sample = sample;
      have_last = 1;
      {after_reset, after_dp_rst, after_arm, after_stop, after_pass, after_stream, after_snapshot} = '0;
    end

    // Apply the events of the last cycle, which reach the request after the one issued with them
    if (seen_reset) begin
      after_reset = 1;
      {snapshot_mode, stream_mode, ring_lap} = '0;
    end else begin
      if (seen_dp_rst) begin
        after_dp_rst = 1;
        {snapshot_mode, stream_mode, ring_lap} = '0;
      end
      if (seen_stop) begin
        after_stop = 1;
        {snapshot_mode, stream_mode, ring_lap} = '0;
      end
      if (seen_arm)
        after_arm = 1;
      if (seen_pass) begin
        after_pass = 1;
        {snapshot_mode, stream_mode, ring_lap} = '0;
      end
      if (seen_stream) begin
        after_stream = 1;
        {snapshot_mode, ring_lap} = '0;
        stream_mode = 1;
      end
      if (seen_snapshot) begin
        after_snapshot = 1;
        {stream_mode, ring_lap} = '0;
        snapshot_mode = 1;
      end
    end

    // Sample the events of this cycle
    seen_reset = core_reset_n !== 1'b1;
    seen_dp_rst = dp_rst === 1'b1;
    seen_stop = run_stop === 1'b1;
    seen_arm = cmd_arm === 1'b1;
    seen_pass = pass_start === 1'b1;
    seen_stream = stream_start === 1'b1;
    seen_snapshot = snapshot_start === 1'b1;
    position_before = position_sample;
  end

  final begin
    string line;
    string mode;
    mode = all_banks ? "all banks" : "reuse";
    line = $sformatf("- pool read check (%s): issues %0d, full loads %0d, shift 0/1/2 %0d/%0d/%0d, bank reads %0d (%0.3f per issue)",
                     mode, issues, full_loads, shifts[0], shifts[1], shifts[2], bank_reads,
                     issues > 0 ? real'(bank_reads) / real'(issues) : 0.0);
    if (all_banks)
      line = {line, $sformatf(", %0d with reuse", reuse_reads)};
    line = {line, $sformatf("; full after reset %0d, dp_rst %0d, arm %0d, stop %0d, pass %0d, stream %0d, snapshot %0d, group %0d, in dump %0d, win_zero %0d; words compared %0d",
                            first_reset, first_dp_rst, first_arm, first_stop, first_pass, first_stream, first_snapshot,
                            group_starts, snapshot_issues, zero_issues, words_compared)};
    line = {line, $sformatf(", SPI reads %0d", snapshot_reads)};
    if (power_run)
      line = {line, $sformatf("; power window: issues %0d, outputs %0d, bank reads %0d (%0.3f per output)", window_issues,
                              window_outputs, window_reads,
                              window_outputs > 0 ? real'(window_reads) / real'(window_outputs) : 0.0)};
    if (power_run && all_banks)
      line = {line, $sformatf(", %0d with reuse (%0.3f per output)", window_reuse_reads,
                              window_outputs > 0 ? real'(window_reuse_reads) / real'(window_outputs) : 0.0)};
    $display("%s", line);
  end

endmodule

bind wombat_core wombat_lp_read_check u_lp_read_check (
  .clk             (clk),
  .core_reset_n    (core_reset_n),
  .dp_rst          (dp_rst),
  .cmd_arm         (cmd_arm),
  .pass_start      (pass_start),
  .stream_start    (stream_start),
  .snapshot_start  (snapshot_start),
  .run_stop        (run_stop),
  .position_sample (u_resampler.position[45:30]),
  .win_req         (win_req),
  .win_slot        (win_slot),
  .win_zero        (win_zero),
  .win_data        (win_data),
  .res_valid       (res_valid),
  .out_valid       (out_valid),
  .snap_issue      (u_crossbar.snap_stage_valid[0]),
  .snap_issue_bank (u_crossbar.snap_stage_bank[0]),
  .sram_men        ({u_pool.g_bank[7].u_bank.u_sram.A_MEN, u_pool.g_bank[6].u_bank.u_sram.A_MEN,
                     u_pool.g_bank[5].u_bank.u_sram.A_MEN, u_pool.g_bank[4].u_bank.u_sram.A_MEN,
                     u_pool.g_bank[3].u_bank.u_sram.A_MEN, u_pool.g_bank[2].u_bank.u_sram.A_MEN,
                     u_pool.g_bank[1].u_bank.u_sram.A_MEN, u_pool.g_bank[0].u_bank.u_sram.A_MEN}),
  .sram_wen        ({u_pool.g_bank[7].u_bank.u_sram.A_WEN, u_pool.g_bank[6].u_bank.u_sram.A_WEN,
                     u_pool.g_bank[5].u_bank.u_sram.A_WEN, u_pool.g_bank[4].u_bank.u_sram.A_WEN,
                     u_pool.g_bank[3].u_bank.u_sram.A_WEN, u_pool.g_bank[2].u_bank.u_sram.A_WEN,
                     u_pool.g_bank[1].u_bank.u_sram.A_WEN, u_pool.g_bank[0].u_bank.u_sram.A_WEN}),
  .sram_ren        ({u_pool.g_bank[7].u_bank.u_sram.A_REN, u_pool.g_bank[6].u_bank.u_sram.A_REN,
                     u_pool.g_bank[5].u_bank.u_sram.A_REN, u_pool.g_bank[4].u_bank.u_sram.A_REN,
                     u_pool.g_bank[3].u_bank.u_sram.A_REN, u_pool.g_bank[2].u_bank.u_sram.A_REN,
                     u_pool.g_bank[1].u_bank.u_sram.A_REN, u_pool.g_bank[0].u_bank.u_sram.A_REN}),
  .sram_address    ({u_pool.g_bank[7].u_bank.u_sram.A_ADDR, u_pool.g_bank[6].u_bank.u_sram.A_ADDR,
                     u_pool.g_bank[5].u_bank.u_sram.A_ADDR, u_pool.g_bank[4].u_bank.u_sram.A_ADDR,
                     u_pool.g_bank[3].u_bank.u_sram.A_ADDR, u_pool.g_bank[2].u_bank.u_sram.A_ADDR,
                     u_pool.g_bank[1].u_bank.u_sram.A_ADDR, u_pool.g_bank[0].u_bank.u_sram.A_ADDR}),
  .sram_din        ({u_pool.g_bank[7].u_bank.u_sram.A_DIN, u_pool.g_bank[6].u_bank.u_sram.A_DIN,
                     u_pool.g_bank[5].u_bank.u_sram.A_DIN, u_pool.g_bank[4].u_bank.u_sram.A_DIN,
                     u_pool.g_bank[3].u_bank.u_sram.A_DIN, u_pool.g_bank[2].u_bank.u_sram.A_DIN,
                     u_pool.g_bank[1].u_bank.u_sram.A_DIN, u_pool.g_bank[0].u_bank.u_sram.A_DIN})
);
