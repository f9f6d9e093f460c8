// Bank crossbar

module wombat_crossbar (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         win_req,
  input  logic [47:0]  win_slot,
  input  logic         win_zero,
  output logic [127:0] win_data,

  input  logic         snap_req,
  input  logic [11:0]  snap_slot,
  output logic         snap_valid,
  output logic [31:0]  snap_data,

  input  logic         cap_valid,
  input  logic [31:0]  cap_sample,
  output logic         cap_pop,

  input  logic         cmd_arm,
  input  logic         cap_busy,
  input  logic [15:0]  release_ptr,
  input  logic [2:0]   seq_state,
  output logic [15:0]  cap_count,
  output logic         cap_armed,
  output logic         cap_snapshot_full,
  output logic         cap_tail_ready,
  output logic         cap_drop,

  output logic [7:0]   bank_enable,
  output logic [7:0]   bank_write,
  output logic [71:0]  bank_address,
  output logic [31:0]  bank_write_data,
  input  logic [255:0] bank_data
);

  localparam logic [15:0] SNAPSHOT_LAST  = 16'd2047;
  localparam logic [15:0] TAIL_SAMPLE    = 16'd2180;
  localparam logic [2:0]  STATE_REFINING = 3'd2;
  localparam logic [2:0]  STATE_STREAM   = 3'd3;
  localparam logic [2:0]  STATE_SNAPSHOT = 3'd4;

  // Stages from the address issue to the select register
  localparam int SELECT_STAGES = 3;

  logic [11:0] window_slot [4];
  logic [2:0]  window_bank [4];
  logic [3:0]  window_read;
  logic [7:0]  window_claim;
  logic [1:0]  window_word [8];

  logic        snap_pending;
  logic [11:0] snap_pending_slot;
  logic        snap_go;
  logic [2:0]  snap_bank;

  logic        cap_staged;
  logic [31:0] cap_stage;
  logic        cap_take;
  logic [11:0] cap_slot;
  logic [2:0]  cap_bank;
  logic [15:0] ring_distance;
  logic        ring_open_same;
  logic        ring_open_after;
  logic        cap_wrote;
  logic        ring_open;
  logic        cap_present;
  logic        cap_discard;
  logic        cap_ring_full;
  logic        cap_try;
  logic        cap_go;
  logic        cap_blocked;
  logic        waiting_in_pass;
  logic        waiting_in_stream;

  logic [SELECT_STAGES-1:0] window_stage_valid;
  logic [SELECT_STAGES-1:0] window_stage_zero;
  logic [2:0]               window_stage_bank [SELECT_STAGES][4];
  logic [SELECT_STAGES-1:0] snap_stage_valid;
  logic [2:0]               snap_stage_bank [SELECT_STAGES];

  logic        window_select_clock;
  logic        snap_select_clock;
  logic [31:0] bank_word [8];

  // Decode the window banks
  always_comb begin
    window_claim = 8'd0;
    for (int bank = 0; bank < 8; bank++) begin
      window_word[bank] = 2'd0;
    end
    for (int word = 0; word < 4; word++) begin
      window_slot[word] = win_slot[12*word +: 12];
      window_bank[word] = window_slot[word][2:0];
      window_read[word] = win_req & ~(win_zero & (word == 0));
      if (window_read[word]) begin
        window_claim[window_bank[word]] = 1'b1;
        window_word[window_bank[word]] = 2'(word);
      end
    end
  end

  // Hold a snapshot read until its bank is free
  assign snap_bank = snap_pending_slot[2:0];
  assign snap_go = snap_pending & ~window_claim[snap_bank];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      snap_pending <= 1'b0;
    end else if (snap_req) begin
      snap_pending <= 1'b1;
    end else if (snap_go) begin
      snap_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_req) begin
      snap_pending_slot <= snap_slot;
    end
  end

  // Stage the FIFO head beside the arbiter and return the pop registered
  assign cap_take = cap_valid & ~cap_staged & ~cap_pop & ~cap_busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cap_staged <= 1'b0;
      cap_pop <= 1'b0;
    end else begin
      cap_pop <= cap_take;
      if (cap_busy) begin
        cap_staged <= 1'b0;
      end else if (cap_take) begin
        cap_staged <= 1'b1;
      end else if (cap_discard | cap_ring_full | cap_go) begin
        cap_staged <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cap_take) begin
      cap_stage <= cap_sample;
    end
  end

  // Judge the ring a cycle ahead, for the count as it is and as it will be after a write
  // The release pointer only moves forward between ARMs, so a pointer one cycle old errs on the safe side.
  assign ring_distance = cap_count - release_ptr;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_open_same <= 1'b0;
      ring_open_after <= 1'b0;
      cap_wrote <= 1'b0;
    end else begin
      ring_open_same <= ring_distance[15:11] == 5'd0;
      ring_open_after <= (ring_distance[15:11] == 5'd0) & (ring_distance[10:0] != 11'h7FF);
      cap_wrote <= cap_go;
    end
  end

  assign ring_open = ~cap_snapshot_full | (cap_wrote ? ring_open_after : ring_open_same);

  // Place the next capture write
  assign cap_slot = {cap_snapshot_full, cap_count[10:0]};
  assign cap_bank = cap_slot[2:0];

  // Nothing is taken in the cycle of ARM, so the staged sample becomes sample 0
  assign cap_present = cap_staged & ~cap_busy & ~cmd_arm;
  assign cap_discard = cap_present & ~cap_armed;
  assign cap_ring_full = cap_present & cap_armed & ~ring_open;
  assign cap_try = cap_present & cap_armed & ring_open;
  assign cap_go = cap_try & ~window_claim[cap_bank] & ~(snap_go & (snap_bank == cap_bank));
  assign cap_blocked = cap_try & ~cap_go;

  // Issue the bank addresses
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_enable <= 8'd0;
      bank_write <= 8'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_enable[bank] <= window_claim[bank] | (snap_go & (snap_bank == 3'(bank))) | (cap_go & (cap_bank == 3'(bank)));
        bank_write[bank] <= ~window_claim[bank] & ~(snap_go & (snap_bank == 3'(bank))) & cap_go & (cap_bank == 3'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (window_claim[bank]) begin
        bank_address[9*bank +: 9] <= window_slot[window_word[bank]][11:3];
      end else if (snap_go & (snap_bank == 3'(bank))) begin
        bank_address[9*bank +: 9] <= snap_pending_slot[11:3];
      end else if (cap_go & (cap_bank == 3'(bank))) begin
        bank_address[9*bank +: 9] <= cap_slot[11:3];
      end
    end
    if (cap_go) begin
      bank_write_data <= cap_stage;
    end
  end

  // Count captured samples since ARM
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cap_count <= 16'd0;
      cap_armed <= 1'b0;
      cap_snapshot_full <= 1'b0;
      cap_tail_ready <= 1'b0;
      cap_drop <= 1'b0;
    end else begin
      cap_drop <= cap_ring_full;
      if (cap_busy) begin
        cap_count <= 16'd0;
        cap_armed <= 1'b0;
        cap_snapshot_full <= 1'b0;
        cap_tail_ready <= 1'b0;
      end else if (cmd_arm) begin
        cap_count <= 16'd0;
        cap_armed <= 1'b1;
        cap_snapshot_full <= 1'b0;
        cap_tail_ready <= 1'b0;
      end else if (cap_go) begin
        cap_count <= cap_count + 16'd1;
        if (cap_count == SNAPSHOT_LAST) begin
          cap_snapshot_full <= 1'b1;
        end
        if (cap_count == TAIL_SAMPLE) begin
          cap_tail_ready <= 1'b1;
        end
      end
    end
  end

  // Carry each read's banks to the select stage
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_stage_valid <= '0;
      snap_stage_valid <= '0;
    end else begin
      window_stage_valid <= {window_stage_valid[SELECT_STAGES-2:0], win_req};
      snap_stage_valid <= {snap_stage_valid[SELECT_STAGES-2:0], snap_go};
    end
  end

  always_ff @(posedge clk) begin
    window_stage_zero[0] <= win_zero;
    for (int word = 0; word < 4; word++) begin
      window_stage_bank[0][word] <= window_bank[word];
    end
    snap_stage_bank[0] <= snap_bank;
    for (int stage = 1; stage < SELECT_STAGES; stage++) begin
      window_stage_zero[stage] <= window_stage_zero[stage-1];
      for (int word = 0; word < 4; word++) begin
        window_stage_bank[stage][word] <= window_stage_bank[stage-1][word];
      end
      snap_stage_bank[stage] <= snap_stage_bank[stage-1];
    end
  end

  // Select the bank outputs
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_word
    assign bank_word[bank] = bank_data[32*bank +: 32];
  end

  wombat_clock_gate u_window_gate (
    .clock       (clk),
    .enable      (window_stage_valid[SELECT_STAGES-1]),
    .test_enable (scan_en),
    .gated_clock (window_select_clock)
  );

  always_ff @(posedge window_select_clock) begin
    for (int word = 0; word < 4; word++) begin
      if (window_stage_zero[SELECT_STAGES-1] & (word == 0)) begin
        win_data[32*word +: 32] <= 32'd0;
      end else begin
        win_data[32*word +: 32] <= bank_word[window_stage_bank[SELECT_STAGES-1][word]];
      end
    end
  end

  wombat_clock_gate u_snap_gate (
    .clock       (clk),
    .enable      (snap_stage_valid[SELECT_STAGES-1]),
    .test_enable (scan_en),
    .gated_clock (snap_select_clock)
  );

  always_ff @(posedge snap_select_clock) begin
    snap_data <= bank_word[snap_stage_bank[SELECT_STAGES-1]];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= snap_stage_valid[SELECT_STAGES-1];
    end
  end

  // A capture write waits at most 5 cycles in a pass and 1 cycle in a stream
  assign waiting_in_pass = cap_blocked & (seq_state == STATE_REFINING);
  assign waiting_in_stream = cap_blocked & ((seq_state == STATE_STREAM) | (seq_state == STATE_SNAPSHOT));

  property write_wait_in_pass;
    @(posedge clk) disable iff (!reset_n)
      waiting_in_pass & $past(waiting_in_pass, 1) & $past(waiting_in_pass, 2) & $past(waiting_in_pass, 3)
        & $past(waiting_in_pass, 4) |=> ~waiting_in_pass;
  endproperty

  property write_wait_in_stream;
    @(posedge clk) disable iff (!reset_n)
      waiting_in_stream |=> ~waiting_in_stream;
  endproperty

  // A window never reads one bank twice
  property window_banks_distinct;
    @(posedge clk) disable iff (!reset_n)
      win_req |-> (window_bank[1] != window_bank[2]) & (window_bank[1] != window_bank[3]) & (window_bank[2] != window_bank[3])
                & (win_zero | ((window_bank[0] != window_bank[1]) & (window_bank[0] != window_bank[2]) & (window_bank[0] != window_bank[3])));
  endproperty

  assert_write_wait_in_pass: assert property (write_wait_in_pass);
  assert_write_wait_in_stream: assert property (write_wait_in_stream);
  assert_window_banks_distinct: assert property (window_banks_distinct);

endmodule
