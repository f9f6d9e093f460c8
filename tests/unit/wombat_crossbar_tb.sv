// Crossbar and sample pool testbench

`timescale 1ns/1ps

module wombat_crossbar_tb;

  localparam realtime CLK_HALF = 4.1665;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  logic         win_req = 1'b0;
  logic [47:0]  win_slot = '0;
  logic         win_zero = 1'b0;
  logic [127:0] win_data;
  logic         snap_req = 1'b0;
  logic [11:0]  snap_slot = '0;
  logic         snap_valid;
  logic [31:0]  snap_data;
  logic         cap_valid = 1'b0;
  logic [31:0]  cap_sample = '0;
  logic         cap_pop;
  logic         cmd_arm = 1'b0;
  logic         cap_busy = 1'b0;
  logic [15:0]  release_ptr = 16'd2048;
  logic [2:0]   seq_state = 3'd0;
  logic [15:0]  cap_count;
  logic         cap_armed;
  logic         cap_snapshot_full;
  logic         cap_tail_ready;
  logic         cap_drop;

  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [71:0]  bank_address;
  logic [31:0]  bank_write_data;
  logic [255:0] bank_data;

  // Reference pool, filled from the writes seen at the bank pins
  logic [31:0] pool [4096];
  bit          written [4096];

  int errors = 0;
  int checks = 0;
  int fed = 0;
  int writes = 0;
  int drops = 0;
  int window_reads = 0;
  int snap_reads = 0;
  int seed = 1;
  bit hog = 1'b0;
  logic [31:0] last_written = '0;
  int feed_gap = 6;
  bit feeding = 1'b0;

  // Window requests in flight, by the cycle at which their data is due
  logic [47:0] due_slot [8];
  logic        due_zero [8];
  logic        due_valid [8];
  int          cycle = 0;

  always #(CLK_HALF) clk = ~clk;

  wombat_crossbar u_crossbar (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .win_req           (win_req),
    .win_slot          (win_slot),
    .win_zero          (win_zero),
    .win_data          (win_data),
    .snap_req          (snap_req),
    .snap_slot         (snap_slot),
    .snap_valid        (snap_valid),
    .snap_data         (snap_data),
    .cap_valid         (cap_valid),
    .cap_sample        (cap_sample),
    .cap_pop           (cap_pop),
    .cmd_arm           (cmd_arm),
    .cap_busy          (cap_busy),
    .release_ptr       (release_ptr),
    .seq_state         (seq_state),
    .cap_count         (cap_count),
    .cap_armed         (cap_armed),
    .cap_snapshot_full (cap_snapshot_full),
    .cap_tail_ready    (cap_tail_ready),
    .cap_drop          (cap_drop),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_data         (bank_data)
  );

  wombat_pool u_pool (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_data       (bank_data)
  );

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("[%0t] ERROR %s", $time, what);
    end
  endfunction

  function automatic logic [11:0] slot_of(input int sample);
    return (sample < 2048) ? 12'(sample) : 12'(2048 + sample % 2048);
  endfunction

  // Capture FIFO stand-in: a sample stays offered until the registered pop comes back
  always @(posedge clk) begin
    automatic int gap;
    if (cap_pop) begin
      cap_valid <= 1'b0;
    end else if (feeding && !cap_valid && ($urandom_range(0, feed_gap - 1) == 0)) begin
      cap_valid <= 1'b1;
      cap_sample <= 32'hC0DE_0000 + 32'(fed);
      fed++;
    end
  end

  // Record every bank access and check each capture write against the slot rule
  always @(posedge clk) begin
    cycle++;
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_enable[bank] && bank_write[bank]) begin
        automatic logic [11:0] slot = {bank_address[9*bank +: 9], 3'(bank)};
        check(slot == slot_of(writes), $sformatf("write %0d went to slot %0d", writes, slot));
        check(bank_write_data > last_written || writes == 0 || last_written == '0,
              $sformatf("written sample %08h follows %08h", bank_write_data, last_written));
        pool[slot] = bank_write_data;
        written[slot] = 1'b1;
        last_written = bank_write_data;
        writes++;
      end
    end
    if (cap_drop) begin
      drops++;
    end
  end

  // Window data is due at the crossbar output four cycles after the request
  always @(posedge clk) begin
    automatic int now = cycle % 8;
    automatic int due = (cycle + 4) % 8;
    if (due_valid[now]) begin
      for (int word = 0; word < 4; word++) begin
        automatic logic [11:0] slot = due_slot[now][12*word +: 12];
        automatic logic [31:0] expected = (word == 0 && due_zero[now]) ? 32'd0 : pool[slot];
        check(win_data[32*word +: 32] === expected,
              $sformatf("window word %0d of slot %0d is %08h, expected %08h", word, slot, win_data[32*word +: 32], expected));
      end
      window_reads++;
    end
    due_valid[due] = win_req;
    due_slot[due] = win_slot;
    due_zero[due] = win_zero;
  end

  // Hold a window for samples i - 1 .. i + 2 for the next cycle
  task automatic window(input int sample);
    @(posedge clk);
    #(0.5);
    win_req = 1'b1;
    win_zero = (sample == 0);
    for (int word = 0; word < 4; word++) begin
      win_slot[12*word +: 12] = slot_of((sample + word == 0) ? 0 : sample + word - 1);
    end
  endtask

  task automatic no_window();
    @(posedge clk);
    #(0.5);
    win_req = 1'b0;
  endtask

  task automatic arm();
    @(posedge clk);
    #(0.5);
    cmd_arm = 1'b1;
    @(posedge clk);
    #(0.5);
    cmd_arm = 1'b0;
    last_written = '0;
    writes = 0;
    for (int slot = 0; slot < 4096; slot++) begin
      written[slot] = 1'b0;
    end
  endtask

  task automatic wait_count(input int count);
    while (cap_count < 16'(count)) begin
      @(posedge clk);
    end
  endtask

  // A pass reads the window at a scale near 1, one output per cycle, behind the capture
  task automatic pass_windows(input int first, input int last);
    automatic int position = first << 8;
    automatic int step = 256 + $urandom_range(0, 16) - 8;
    while ((position >> 8) < last) begin
      automatic int sample = position >> 8;
      while (int'(cap_count) < sample + 8 && cap_count < 16'd4096) begin
        no_window();
      end
      window(sample);
      position += step;
    end
    no_window();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    hog = $test$plusargs("hog");
    void'($urandom(seed));
    for (int k = 0; k < 8; k++) begin
      due_valid[k] = 1'b0;
    end
    #(50.0);
    reset_n = 1'b1;
    repeat (4) @(posedge clk);

    $display("samples before ARM are discarded");
    feeding = 1'b1;
    repeat (200) @(posedge clk);
    check(writes == 0 && cap_count == 0, "a sample was written before ARM");

    $display("capture with a pass reading behind it");
    arm();
    seq_state = 3'd2;
    fork
      pass_windows(0, 2100);
    join
    wait_count(2048);
    check(cap_snapshot_full, "snapshot full after sample 2047");
    wait_count(2180);
    check(!cap_tail_ready, "TAIL_READY before sample 2180 is written");
    wait_count(2181);
    @(posedge clk);
    check(cap_tail_ready, "TAIL_READY after sample 2180");

    if (hog) begin
      $display("a window that holds the bank of the next write in a pass");
      while (!u_crossbar.cap_try) begin
        @(posedge clk);
      end
      repeat (12) begin
        window(int'(cap_count) - 1);
      end
      no_window();
    end

    $display("the ring fills and later samples are dropped");
    seq_state = 3'd0;
    wait_count(4096);
    repeat (300) @(posedge clk);
    check(cap_count == 16'd4096, $sformatf("count %0d with the ring full", cap_count));
    check(drops > 0, "no sample was dropped with the ring full");

    $display("a stream releases the ring and capture goes on");
    seq_state = 3'd3;
    for (int sample = 2050; sample < 5000; sample++) begin
      while (int'(cap_count) < sample + 8) begin
        no_window();
      end
      window(sample);
      release_ptr = 16'(sample - 1);
      repeat (3) no_window();
    end
    check(cap_count > 16'd5000, "capture stalled behind the stream");

    $display("snapshot reads");
    seq_state = 3'd0;
    feeding = 1'b0;
    repeat (40) @(posedge clk);
    for (int k = 0; k < 200; k++) begin
      automatic logic [11:0] slot = 12'($urandom_range(0, 4095));
      @(posedge clk);
      #(0.5);
      snap_req = 1'b1;
      snap_slot = slot;
      @(posedge clk);
      #(0.5);
      snap_req = 1'b0;
      while (!snap_valid) begin
        @(posedge clk);
      end
      #(0.5);
      check(snap_data === pool[slot], $sformatf("snapshot slot %0d reads %08h, expected %08h", slot, snap_data, pool[slot]));
      snap_reads++;
    end

    $display("capture reset clears the count and ARMED");
    feeding = 1'b1;
    arm();
    wait_count(100);
    cap_busy = 1'b1;
    repeat (20) @(posedge clk);
    check(cap_count == 0 && !cap_armed && !cap_snapshot_full, "capture state kept through a capture reset");
    cap_busy = 1'b0;
    repeat (200) @(posedge clk);
    check(cap_count == 0 && writes == 100, "a sample was written after a capture reset without ARM");

    $display("%0d window reads, %0d snapshot reads, %0d writes, %0d drops, %0d checks, %0d errors",
             window_reads, snap_reads, writes, drops, checks, errors);
    if (errors == 0) begin
      $display("PASS wombat_crossbar_tb");
    end else begin
      $display("FAIL wombat_crossbar_tb");
    end
    $finish;
  end

  initial begin
    #(10ms);
    $display("FAIL wombat_crossbar_tb: watchdog");
    $finish;
  end

endmodule
