--- a/tb/wombat_tb.sv
+++ b/tb/wombat_tb.sv
@@ -91,6 +91,8 @@
   bit      pins_checked;
   realtime last_clk_rise;
   realtime irq_rise;
+  realtime status_delay_min;
+  realtime status_delay_max;
   realtime rst_rise;
   int      taps;
 
@@ -134,6 +136,14 @@
   always @(posedge clk)
     last_clk_rise = $realtime;
 
+  // The clk edge that launched a status pin change seen at a given time. A
+  // timed netlist gives the pins' delay window through +status_delay_min and
+  // +status_delay_max (ns), and the change is taken from the last edge at
+  // least the shorter delay before it.
+  function automatic realtime launch_edge(input realtime seen);
+    return last_clk_rise + $floor((seen - status_delay_min - last_clk_rise) / period_ns + 1.0e-6) * period_ns;
+  endfunction
+
   always @(posedge irq)
     irq_rise = $realtime;
 
@@ -146,8 +156,9 @@
       checks++;
       if ($isunknown({irq, lock, ovf_in, ovf_out}))
         fail($sformatf("status pins unknown: irq %b lock %b ovf_in %b ovf_out %b", irq, lock, ovf_in, ovf_out));
-      else if (changed - last_clk_rise > 0.5)
-        fail($sformatf("a status pin changed %0.3f ns after the rising edge of clk", changed - last_clk_rise));
+      else if (changed - launch_edge(changed) > status_delay_max + 0.5)
+        fail($sformatf("a status pin changed %0.3f ns after the rising edge of clk",
+                       changed - launch_edge(changed)));
     end
   end
 
@@ -203,9 +214,11 @@
   task automatic pulse_reset(input realtime length);
     clear_of_edges();
     rst_n = 0;
+    say("rst_n low");
     #(length);
     clear_of_edges();
     rst_n = 1;
+    say("rst_n high");
     rst_rise = $realtime;
     if (spi.high_until < rst_rise + 100.0)
       spi.high_until = rst_rise + 100.0;
@@ -1964,6 +1977,422 @@
     check_equal("Q word of sample 4095", spi.rx[1], 16'h5000 + 16'd4095);
   endtask
 
+  // Revision 2: FLAGS.SNAP
+
+  // An SPI request passes a two-stage synchronizer and an edge detector, so
+  // the core acts on it at the third rising edge of clk after the spi_sck edge
+  // that completes it: a write takes effect there, and a read takes the value
+  // that the registers hold just before it.
+  localparam int SYNC_EDGES   = 3;
+  localparam int SNAP_SAMPLES = 2200;
+  localparam int SNAP_LEAD    = 40;
+  localparam int SNAP_TRIES   = 4;
+
+  // Clock edges from the FIFO write of sample 2180 to SNAP and irq rising, a
+  // first guess that each capture measures again
+  localparam int TAIL_EDGES = 6;
+
+  localparam int SNAP_NONE          = 0;
+  localparam int SNAP_STATUS_BEFORE = 1;
+  localparam int SNAP_STATUS_AT     = 2;
+  localparam int SNAP_FLAGS_AT      = 3;
+  localparam int SNAP_FLAGS_AFTER   = 4;
+  localparam int SNAP_CLEAR_AFTER   = 5;
+  localparam int SNAP_CLEAR_AT      = 6;
+
+  longint clk_ps;
+  longint adc_ps;
+  int     tail_edges;
+  int     irq_rises;
+  realtime irq_fall;
+
+  always @(posedge irq)
+    irq_rises++;
+
+  always @(negedge irq)
+    irq_fall = $realtime;
+
+  function automatic longint to_ps(input realtime value);
+    return longint'(value * 1000.0);
+  endfunction
+
+  // The n-th rising edge of clk after a time
+  function automatic longint edge_after(input longint time_ps, input int n);
+    longint base;
+    base = to_ps(last_clk_rise);
+    if (time_ps >= base)
+      return base + ((time_ps - base) / clk_ps + n) * clk_ps;
+    return base + (n - (base - time_ps + clk_ps - 1) / clk_ps) * clk_ps;
+  endfunction
+
+  // The clk edge that launched an irq change, in ps
+  function automatic longint launch_ps(input realtime seen);
+    return to_ps(launch_edge(seen));
+  endfunction
+
+  function automatic string edge_name(input longint edge_ps);
+    return $sformatf("the clk edge at %0.3f ns", edge_ps / 1000.0);
+  endfunction
+
+  // Phase of a time within the clk period, in ps
+  function automatic longint clk_phase(input longint time_ps);
+    longint offset;
+    offset = (time_ps - to_ps(last_clk_rise)) % clk_ps;
+    return offset < 0 ? offset + clk_ps : offset;
+  endfunction
+
+  // Send a one-word frame timed so that the core acts on it at a given clk
+  // edge. Its deciding spi_sck edge falls half a period between two clk edges:
+  // bit 7 of a read, 750 ns after spi_cs_n falls, or bit 23 of a write, 2350 ns.
+  task automatic timed_frame(input bit read, input bit [6:0] address, input logic [15:0] data, input longint edge_ps);
+    longint trigger;
+    longint start;
+    trigger = edge_ps - SYNC_EDGES * clk_ps + clk_ps / 2;
+    start = trigger - (read ? 750000 : 2350000);
+    if (start < to_ps($realtime) || start < to_ps(spi.high_until)) begin
+      fail($sformatf("no time left to send a frame for %s", edge_name(edge_ps)));
+      return;
+    end
+    #((start - to_ps($realtime)) / 1000.0);
+    spi.tx[0] = data;
+    spi.exact_start = 1;
+    spi.frame(read, address, 1);
+    check(to_ps(spi.frame_start) == start, "a timed frame started late");
+  endtask
+
+  // A write that takes effect a few microseconds from now; returns its edge
+  task automatic timed_write(input bit [6:0] address, input logic [15:0] data, output longint edge_ps);
+    edge_ps = edge_after(to_ps($realtime) + 3000000, 1);
+    timed_frame(0, address, data, edge_ps);
+    wait_ns(2 * period_ns);
+  endtask
+
+  // ARM over the last capture and feed a new one. For a phase of 0 or more,
+  // sample 0 waits for the adc_clk edge that puts the FIFO write of sample
+  // 2180 at that phase of clk. Returns the time of that write.
+  task automatic snap_start(input longint phase, output longint launch, output realtime arm_time);
+    longint write_edge;
+    int edges;
+    bit was_high;
+
+    // ARM clears a SNAP left by the capture before, at the edge of its write
+    was_high = irq;
+    timed_write(REG_CTRL, CTRL_ARM, write_edge);
+    arm_time = $realtime;
+    irq_rises = 0;
+    check_pin("irq after ARM", irq, 0);
+    if (was_high)
+      check_equal("irq fall after ARM, ps after the ARM edge", launch_ps(irq_fall) - write_edge, 0);
+    expect_accepted("ARM");
+    expect_flags(FLAG_SNAP, 16'h0000, "after ARM");
+
+    // Wait for the adc_clk edge of sample 0
+    if (phase >= 0) begin
+      edges = 0;
+      @(posedge adc_clk);
+      while (clk_phase(to_ps($realtime) + (2 * TAIL_SAMPLE + 3) * adc_ps) != phase) begin
+        edges++;
+        if (edges > clk_ps) begin
+          fail($sformatf("snap: no adc_clk edge puts sample 2180 at %0d ps after a clk edge", phase));
+          return;
+        end
+        @(posedge adc_clk);
+      end
+    end
+
+    // Feed the capture, and see SNAP stay clear up to sample 2180
+    adc.mark_sample = TAIL_SAMPLE - SNAP_LEAD;
+    adc.feed(0, SNAP_SAMPLES, 2);
+    while (adc.next_sample < 1000)
+      wait_us(5.0);
+    expect_flags(16'hFFFF, 16'h0000, "in mid-capture");
+    expect_status_bits(STATUS_TAIL_READY | STATUS_ARMED | 16'h0007, STATUS_ARMED, "in mid-capture");
+    wait (adc.next_sample > TAIL_SAMPLE - SNAP_LEAD + 1);
+
+    // The FIFO takes a sample one adc_clk edge after its Q word
+    launch = to_ps(adc.mark_time) + (2 * SNAP_LEAD + 1) * adc_ps;
+    if (phase >= 0)
+      check_equal("phase of the FIFO write of sample 2180 after clk, ps", clk_phase(launch), phase);
+  endtask
+
+  // ARM, feed a capture and meet the SNAP edge with one access. The edge is
+  // predicted from the time of sample 2180, and irq (SNAP enabled) shows
+  // where it was. A capture whose edge was missed is repeated.
+  task automatic snap_capture(input int access, input string what);
+    longint launch;
+    longint predicted;
+    longint observed;
+    realtime arm_time;
+    logic [15:0] value;
+    int measured;
+    bit hit;
+
+    hit = 0;
+    for (int attempt = 1; attempt <= SNAP_TRIES && !hit; attempt++) begin
+      say($sformatf("snap: capture for %s, try %0d", what, attempt));
+      snap_start(-1, launch, arm_time);
+      predicted = edge_after(launch, tail_edges);
+      case (access)
+        SNAP_STATUS_BEFORE: timed_frame(1, REG_STATUS, 16'h0000, predicted - clk_ps);
+        SNAP_STATUS_AT:     timed_frame(1, REG_STATUS, 16'h0000, predicted);
+        SNAP_FLAGS_AT:      timed_frame(1, REG_FLAGS, 16'h0000, predicted);
+        SNAP_FLAGS_AFTER:   timed_frame(1, REG_FLAGS, 16'h0000, predicted + clk_ps);
+        SNAP_CLEAR_AT:      timed_frame(0, REG_FLAGS, FLAG_SNAP, predicted);
+        SNAP_CLEAR_AFTER:   timed_frame(0, REG_FLAGS, FLAG_SNAP, predicted + clk_ps);
+        default: ;
+      endcase
+      value = spi.rx[0];
+      adc.wait_fed();
+      wait_us(1.0);
+
+      // Compare the predicted edge with irq
+      checks++;
+      if (irq_rises == 0) begin
+        fail($sformatf("snap: irq did not rise after sample 2180 (%s)", what));
+        return;
+      end
+      observed = launch_ps(irq_rise);
+      measured = int'((observed - edge_after(launch, 1)) / clk_ps) + 1;
+      check_equal("irq rises after ARM", irq_rises, 1);
+      if (observed != predicted) begin
+        say($sformatf("snap: missed, irq rose at %s, %0d edges after the FIFO write, not %0d", edge_name(observed),
+                      measured, tail_edges));
+        tail_edges = measured;
+        continue;
+      end
+      hit = 1;
+      say($sformatf("snap: hit, irq rose as predicted at %s, %0d edges after the FIFO write of sample 2180",
+                    edge_name(observed), measured));
+
+      // Judge the access
+      case (access)
+        SNAP_STATUS_BEFORE:
+          check_equal("STATUS one cycle before SNAP sets (TAIL_READY 0, idle)", value & 16'h00FF, STATUS_ARMED |
+                      STATUS_TAIL_INTACT);
+        SNAP_STATUS_AT:
+          check_equal("STATUS in the cycle before SNAP sets (TAIL_READY 1, idle)", value & 16'h00FF, STATUS_ARMED |
+                      STATUS_TAIL_READY | STATUS_TAIL_INTACT);
+        SNAP_FLAGS_AT:
+          check_equal("FLAGS in the cycle before SNAP sets", value, 16'h0000);
+        SNAP_FLAGS_AFTER:
+          check_equal("FLAGS in the cycle after SNAP sets", value, FLAG_SNAP);
+        SNAP_CLEAR_AT: begin
+          check_pin("irq after a W1C of SNAP in the cycle of its set", irq, 1);
+          check(irq_fall < arm_time, "irq fell after a W1C of SNAP in the cycle of its set");
+          expect_flags(16'hFFFF, FLAG_SNAP, "after a W1C in the cycle of the set");
+        end
+        SNAP_CLEAR_AFTER: begin
+          check_pin("irq after a W1C of SNAP one cycle after its set", irq, 0);
+          check_equal("irq fall after a W1C one cycle after the set, ps after the set",
+                      launch_ps(irq_fall) - observed, clk_ps);
+          expect_flags(16'hFFFF, 16'h0000, "after a W1C one cycle after the set");
+        end
+        default:
+          expect_flags(16'hFFFF, FLAG_SNAP, "after the capture");
+      endcase
+      expect_status_bits(16'h00FF, STATUS_ARMED | STATUS_TAIL_READY | STATUS_TAIL_INTACT, "after the capture");
+    end
+    check(hit, $sformatf("snap: the SNAP edge was missed %0d times for %s", SNAP_TRIES, what));
+  endtask
+
+  // A capture that SNAP completes. Returns the set edge, in ps after the FIFO
+  // write of sample 2180.
+  task automatic snap_reference(input longint phase, input string what, output longint launch, output longint offset);
+    realtime arm_time;
+    int measured;
+
+    snap_start(phase, launch, arm_time);
+    adc.wait_fed();
+    wait_us(1.0);
+    checks++;
+    if (irq_rises != 1) begin
+      fail($sformatf("snap: irq rose %0d times after sample 2180 in the %s, not once", irq_rises, what));
+      return;
+    end
+    offset = launch_ps(irq_rise) - launch;
+    measured = int'((launch + offset - edge_after(launch, 1)) / clk_ps) + 1;
+    say($sformatf("snap: %s, sample 2180 at %0d ps after clk, SNAP set at %s, %0d edges after its FIFO write",
+                  what, clk_phase(launch), edge_name(launch + offset), measured));
+    expect_flags(16'hFFFF, FLAG_SNAP, {"after the ", what});
+  endtask
+
+  // ARM for the SNAP set edge (edges_early 0), or for the TAIL_READY rise one
+  // edge before it (edges_early 1). An accepted ARM wins at either edge, so
+  // SNAP and irq stay low and the sample after 2180 becomes sample 0 of a
+  // capture that goes on.
+  //
+  // Neither irq nor the pool tells these two edges apart, so the ARM capture
+  // takes its set edge from a reference capture just before it. Both are fed
+  // at the same phase of clk, which repeats the crossing of sample 2180 edge
+  // for edge, and a second reference at that phase must find the set edge
+  // again. An ARM that irq or slot 0 shows early or late, or references that
+  // disagree, count as a miss, and the three captures are repeated.
+  task automatic snap_arm_capture(input int edges_early, input string what);
+    longint launch;
+    longint offset;
+    longint phase;
+    longint predicted;
+    longint target;
+    longint observed;
+    longint again_launch;
+    longint again_offset;
+    realtime arm_time;
+    bit hit;
+
+    hit = 0;
+    for (int attempt = 1; attempt <= SNAP_TRIES && !hit; attempt++) begin
+      say($sformatf("snap: captures for %s, try %0d", what, attempt));
+      snap_reference(-1, "reference capture", launch, offset);
+      phase = clk_phase(launch);
+
+      // Time the ARM from the reference
+      snap_start(phase, launch, arm_time);
+      predicted = launch + offset;
+      target = predicted - edges_early * clk_ps;
+      timed_frame(0, REG_CTRL, CTRL_ARM, target);
+      adc.wait_fed();
+      wait_us(1.0);
+      expect_accepted("the timed ARM");
+
+      // A set that the ARM then cleared means that the ARM came late
+      checks++;
+      if (irq_rises != 0) begin
+        observed = launch_ps(irq_rise);
+        if (irq === 1'b0 && observed < target && launch_ps(irq_fall) == target) begin
+          say($sformatf("snap: missed, SNAP set at %s and the ARM cleared it at %s", edge_name(observed),
+                        edge_name(target)));
+          continue;
+        end
+        fail($sformatf("snap: SNAP set at %s with the ARM taken at %s (%s, set predicted at %s), irq %b now",
+                       edge_name(observed), edge_name(target), what, edge_name(predicted), irq));
+        return;
+      end
+
+      // An ARM before the write of sample 2180 makes that sample sample 0
+      dump_slots(0, 1);
+      if (spi.rx[0] !== 16'h1000 + 16'(TAIL_SAMPLE + 1)) begin
+        say($sformatf("snap: missed, the ARM came before sample 2180 was written (slot 0 holds I word %h)",
+                      spi.rx[0]));
+        continue;
+      end
+
+      // Check the new capture, which is the same after either edge
+      check_pin({"irq after ", what}, irq, 0);
+      expect_flags(16'hFFFF, 16'h0000, {"after ", what});
+      expect_status_bits(16'h00FF, STATUS_ARMED | STATUS_TAIL_INTACT, {"after ", what});
+      serve_check_pairing(SNAP_SAMPLES - TAIL_SAMPLE - 1, {"after ", what}, TAIL_SAMPLE + 1);
+
+      // Find the set edge again at the same phase
+      snap_reference(phase, "second reference capture", again_launch, again_offset);
+      if (again_offset != offset) begin
+        say($sformatf("snap: missed, the references set SNAP %0d and %0d ps after sample 2180 at the same phase",
+                      offset, again_offset));
+        continue;
+      end
+      hit = 1;
+      say($sformatf("snap: hit, the ARM was taken at %s, and both references put the set edge at %s",
+                    edge_name(target), edge_name(predicted)));
+    end
+    check(hit, $sformatf("snap: the edge was missed %0d times for %s", SNAP_TRIES, what));
+  endtask
+
+  task automatic run_snap();
+    longint edge_ps;
+    logic [15:0] version;
+
+    clk_ps = to_ps(clk_high) + to_ps(period_ns - clk_high);
+    adc_ps = to_ps(ADC_HIGH) + to_ps(ADC_PERIOD - ADC_HIGH);
+    tail_edges = TAIL_EDGES;
+    irq_rises = 0;
+
+    say("snap: VERSION, and bits 15:5 of IRQ_ENABLE and FLAGS");
+    reg_read(REG_VERSION, version);
+    check_equal("VERSION", version, {8'h02, 8'(taps)});
+    reg_write(REG_IRQ_ENABLE, 16'hFFFF);
+    expect_reg(REG_IRQ_ENABLE, 16'h001F, "after writing FFFF");
+    reg_write(REG_IRQ_ENABLE, 16'hFFE0);
+    expect_reg(REG_IRQ_ENABLE, 16'h0000, "after writing FFE0");
+    reg_write(REG_FLAGS, 16'hFFFF);
+    expect_reg(REG_FLAGS, 16'h0000, "after writing FFFF");
+
+    // A refused START sets REFUSED, and irq follows the write that enables it at that write's edge
+    say("snap: the write edge seen on irq");
+    command(CTRL_START);
+    expect_flags(FLAG_REFUSED, FLAG_REFUSED, "after START with ARMED low");
+    check_pin("irq with REFUSED masked", irq, 0);
+    timed_write(REG_IRQ_ENABLE, FLAG_REFUSED, edge_ps);
+    check_pin("irq with REFUSED enabled", irq, 1);
+    check_equal("irq rise after the IRQ_ENABLE write, ps after its edge", launch_ps(irq_rise) - edge_ps, 0);
+    clear_flags(FLAG_REFUSED);
+    reg_write(REG_IRQ_ENABLE, FLAG_SNAP);
+    check_pin("irq with no flag set", irq, 0);
+
+    // Captures that meet the set edge in turn, each armed over the last one's SNAP
+    say("snap: the set edge, against TAIL_READY and irq");
+    adc.fill_pattern(SAMPLE_DEPTH);
+    snap_capture(SNAP_STATUS_BEFORE, "STATUS read one cycle before the set");
+    snap_capture(SNAP_STATUS_AT, "STATUS read in the cycle before the set");
+    snap_capture(SNAP_FLAGS_AT, "FLAGS read in the cycle before the set");
+    snap_capture(SNAP_FLAGS_AFTER, "FLAGS read in the cycle after the set");
+    snap_capture(SNAP_CLEAR_AFTER, "W1C one cycle after the set");
+    snap_arm_capture(0, "ARM in the cycle of the set");
+    snap_arm_capture(1, "ARM at the TAIL_READY rise, one edge before the set");
+    snap_capture(SNAP_CLEAR_AT, "W1C in the cycle of the set");
+
+    say("snap: ARM refused during a snapshot stream, and a datapath reset");
+    for (int k = 0; k < SNAPSHOT; k++)
+      monitor.expected[k] = adc.samples[k];
+    monitor.expect_stream("snapshot stream", SNAPSHOT, MODE_STRICT);
+    command(CTRL_SNAP_STREAM);
+    expect_accepted("SNAP_STREAM");
+    expect_state(STATE_SNAPSHOT, "during the snapshot stream");
+    command(CTRL_ARM);
+    expect_refused("ARM during the snapshot stream");
+    expect_flags(16'hFFFF, FLAG_SNAP, "after a refused ARM");
+    check_pin("irq after a refused ARM", irq, 1);
+    command(CTRL_DP_RESET);
+    expect_state(STATE_IDLE, "after a datapath reset in the snapshot stream");
+    expect_flags(16'hFFFF, FLAG_SNAP, "after a datapath reset");
+    check_pin("irq after a datapath reset", irq, 1);
+    wait_us(2.0);
+    check(monitor.next_index < SNAPSHOT, "snapshot stream went on through a datapath reset");
+    monitor.expect_nothing("after a datapath reset");
+
+    say("snap: capture reset, with ARM refused while it is held busy");
+    adc.halt();
+    adc_clock_on = 0;
+    wait_us(1.0);
+    command(CTRL_CAP_RESET);
+    expect_status_bits(STATUS_CAP_RESET_BUSY | STATUS_ARMED | STATUS_TAIL_READY, STATUS_CAP_RESET_BUSY,
+                       "with adc_clk stopped");
+    command(CTRL_ARM);
+    expect_refused("ARM during a capture reset");
+    expect_flags(16'hFFFF, FLAG_SNAP, "after ARM refused during a capture reset");
+    adc_clock_on = 1;
+    wait_ns(6 * ADC_PERIOD + 12 * period_ns);
+    expect_status_bits(16'h007F, 16'h0000, "after the capture reset");
+    expect_flags(16'hFFFF, FLAG_SNAP, "after a capture reset");
+    check_pin("irq after a capture reset", irq, 1);
+
+    say("snap: IRQ_ENABLE bit 4, and FLAGS writes that leave SNAP");
+    reg_write(REG_FLAGS, 16'hFFEF);
+    expect_reg(REG_FLAGS, FLAG_SNAP, "after writing FFEF");
+    reg_write(REG_IRQ_ENABLE, 16'hFFEF);
+    expect_reg(REG_IRQ_ENABLE, 16'h000F, "after writing FFEF");
+    check_pin("irq with SNAP set and IRQ_ENABLE 000F", irq, 0);
+    timed_write(REG_IRQ_ENABLE, 16'h0010, edge_ps);
+    check_pin("irq with SNAP set and enabled", irq, 1);
+    check_equal("irq rise after enabling SNAP, ps after the write edge", launch_ps(irq_rise) - edge_ps, 0);
+
+    say("snap: rst_n");
+    pulse_reset(RESET_MIN);
+    wait_ns(50.0);
+    check_pin("irq after rst_n", irq, 0);
+    expect_flags(16'hFFFF, 16'h0000, "after rst_n");
+    expect_reg(REG_IRQ_ENABLE, 16'h0000, "after rst_n");
+    expect_reg(REG_VERSION, {8'h02, 8'(taps)}, "after rst_n");
+  endtask
+
   // Startup
   initial begin
     int limit_ms;
@@ -1993,6 +2422,10 @@
       case_root = "tests/cases";
     period_ns = 8.333;
     void'($value$plusargs("period_ns=%f", period_ns));
+    status_delay_min = 0.0;
+    status_delay_max = 0.0;
+    void'($value$plusargs("status_delay_min=%f", status_delay_min));
+    void'($value$plusargs("status_delay_max=%f", status_delay_max));
     seed_random(seed);
 
     // Set the clock phases from the seed
@@ -2036,6 +2469,7 @@
     check_pin("ovf_out after reset", ovf_out, 0);
     pins_checked = 1;
     monitor.armed = 1;
+    say("reset done, outputs known");
 
     if (test_name == "resets") begin
       spi.exact_start = 1;
@@ -2057,6 +2491,7 @@
       "resets":    run_resets();
       "spi":       run_spi();
       "test_mode": run_test_mode();
+      "snap":      run_snap();
       "refinement": begin
         run_cases('{"edge_lag_0", "edge_lag_63", "empty_snapshot", "noise_only", "not_settled_settle_0"},
                   '{0, 0, 0, 0, 0});
--- a/tb/wombat_tb_pkg.sv
+++ b/tb/wombat_tb_pkg.sv
@@ -49,6 +49,7 @@
   localparam bit [15:0] FLAG_OVF_IN  = 16'h0002;
   localparam bit [15:0] FLAG_OVF_OUT = 16'h0004;
   localparam bit [15:0] FLAG_REFUSED = 16'h0008;
+  localparam bit [15:0] FLAG_SNAP    = 16'h0010;
 
   // STATUS fields
   localparam int STATE_IDLE     = 0;
--- a/tb/wombat_out_monitor.sv
+++ b/tb/wombat_out_monitor.sv
@@ -36,6 +36,7 @@
   realtime last_clk_rise;
   realtime clk_period;
   realtime last_out_rise;
+  realtime change_limit;
   bit      expect_q;
   logic [15:0] i_word;
 
@@ -54,6 +55,10 @@
     last_out_rise = -100.0;
     last_sample_time = 0.0;
     label = "";
+
+    // A timed netlist gives the latest change after out_clk that the receiver allows
+    change_limit = 0.0;
+    void'($value$plusargs("stream_change_max=%f", change_limit));
   end
 
   task automatic load(input string path);
@@ -166,7 +171,8 @@
     #0.001;
     if (armed && rst_n === 1'b1) begin
       checks++;
-      if (!(changed >= last_out_rise && changed - last_out_rise < clk_period / 2.0))
+      if (!(changed >= last_out_rise
+            && changed - last_out_rise < (change_limit > 0.0 ? change_limit : clk_period / 2.0)))
         fail($sformatf("out_data or out_strobe changed %0.3f ns after the last rising edge of out_clk",
                        changed - last_out_rise));
     end
