// SPI port and register file testbench

`timescale 1ns/1ps

module wombat_spi_tb;

  localparam realtime CLK_HALF = 4.1665;
  localparam realtime ADC_HALF = 40.69;
  localparam realtime SCK_HALF = 50.0;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic core_reset_n;
  logic adc_reset_n;
  logic spi_frame_reset_n;
  logic cap_hold;
  logic cap_busy;
  logic cap_clear;
  logic dp_rst;
  logic cap_reset_request;
  logic dp_reset_request;

  logic        spi_write_toggle;
  logic [6:0]  spi_write_address;
  logic [15:0] spi_write_data;
  logic        spi_read_toggle;
  logic [6:0]  spi_read_address;
  logic        spi_read_next;
  logic        spi_read_ack;
  logic [15:0] spi_read_data;
  logic        spi_read_advance;
  logic        spi_advance_toggle;

  logic        cmd_arm;
  logic        cmd_start;
  logic        cmd_stop;
  logic        cmd_snap_stream;
  logic [31:0] cfg_scale_init;
  logic [15:0] cfg_coarse_gain;
  logic [15:0] cfg_fine_gain;
  logic [15:0] cfg_sep_nominal;
  logic [15:0] cfg_det_threshold;
  logic [15:0] cfg_settle;
  logic        cfg_out_enable;
  logic        ref_wr;
  logic [10:0] ref_addr;
  logic [15:0] ref_tap;
  logic        snap_req;
  logic [11:0] snap_slot;
  logic        snap_valid = 1'b0;
  logic [31:0] snap_data = 32'd0;
  logic        irq;
  logic        lock;
  logic        ovf_in;
  logic        ovf_out;

  // Stand-ins for the capture and sequencer status
  logic        busy = 1'b0;
  logic        armed = 1'b0;
  logic        intact = 1'b0;
  logic        snapshot_full = 1'b0;
  logic        cap_drop = 1'b0;
  logic        seq_done = 1'b0;

  int errors = 0;
  int checks = 0;
  realtime last_rise = -1000.0;
  logic [15:0] tx [64];
  logic [15:0] rx [64];
  int arm_count = 0;
  int start_count = 0;
  int stop_count = 0;
  int snap_stream_count = 0;
  int ref_count = 0;
  logic [10:0] ref_seen_addr [64];
  logic [15:0] ref_seen_tap [64];

  always #(CLK_HALF) clk = ~clk;
  always #(ADC_HALF) adc_clk = ~adc_clk;

  wombat_reset u_reset (
    .clk               (clk),
    .adc_clock         (adc_clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .spi_cs_n          (spi_cs_n),
    .cap_reset_request (cap_reset_request),
    .dp_reset_request  (dp_reset_request),
    .core_reset_n      (core_reset_n),
    .adc_reset_n       (adc_reset_n),
    .spi_frame_reset_n (spi_frame_reset_n),
    .cap_hold          (cap_hold),
    .cap_busy          (cap_busy),
    .cap_clear         (cap_clear),
    .dp_rst            (dp_rst)
  );

  wombat_spi u_spi (
    .spi_clock      (spi_sck),
    .reset_n        (core_reset_n),
    .frame_reset_n  (spi_frame_reset_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .write_toggle   (spi_write_toggle),
    .write_address  (spi_write_address),
    .write_data     (spi_write_data),
    .read_toggle    (spi_read_toggle),
    .read_address   (spi_read_address),
    .read_next      (spi_read_next),
    .read_ack       (spi_read_ack),
    .read_data      (spi_read_data),
    .read_advance   (spi_read_advance),
    .advance_toggle (spi_advance_toggle)
  );

  wombat_regs #(.TAPS(4)) u_regs (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (1'b0),
    .spi_write_toggle   (spi_write_toggle),
    .spi_write_address  (spi_write_address),
    .spi_write_data     (spi_write_data),
    .spi_read_toggle    (spi_read_toggle),
    .spi_read_address   (spi_read_address),
    .spi_read_next      (spi_read_next),
    .spi_read_ack       (spi_read_ack),
    .spi_read_data      (spi_read_data),
    .spi_read_advance   (spi_read_advance),
    .spi_advance_toggle (spi_advance_toggle),
    .cap_reset_request  (cap_reset_request),
    .dp_reset_request   (dp_reset_request),
    .cap_busy           (cap_busy),
    .dp_rst             (dp_rst),
    .cmd_arm            (cmd_arm),
    .cmd_start          (cmd_start),
    .cmd_stop           (cmd_stop),
    .cmd_snap_stream    (cmd_snap_stream),
    .cfg_scale_init     (cfg_scale_init),
    .cfg_coarse_gain    (cfg_coarse_gain),
    .cfg_fine_gain      (cfg_fine_gain),
    .cfg_sep_nominal    (cfg_sep_nominal),
    .cfg_det_threshold  (cfg_det_threshold),
    .cfg_settle         (cfg_settle),
    .cfg_out_enable     (cfg_out_enable),
    .ref_wr             (ref_wr),
    .ref_addr           (ref_addr),
    .ref_tap            (ref_tap),
    .snap_req           (snap_req),
    .snap_slot          (snap_slot),
    .snap_valid         (snap_valid),
    .snap_data          (snap_data),
    .cap_armed          (armed),
    .cap_snapshot_full  (snapshot_full),
    .cap_tail_ready     (1'b0),
    .cap_drop           (cap_drop),
    .cap_overflow       (1'b0),
    .out_discard        (1'b0),
    .seq_state          (busy ? 3'd2 : 3'd0),
    .seq_busy           (busy),
    .seq_tail_intact    (intact),
    .seq_lock           (1'b0),
    .seq_no_preamble    (1'b0),
    .seq_not_settled    (1'b0),
    .seq_passes         (3'd0),
    .seq_done           (seq_done),
    .seq_scale          (32'h4001_2345),
    .seq_offset         (32'hFFFF_8001),
    .seq_up_peak        (32'h0012_3456),
    .seq_down_peak      (32'h0034_5678),
    .seq_up_mag         (16'hA5A5),
    .seq_down_mag       (16'h5A5A),
    .seq_pass_cycles    (20'd66210),
    .irq                (irq),
    .lock               (lock),
    .ovf_in             (ovf_in),
    .ovf_out            (ovf_out)
  );

  // Answer snapshot reads a few cycles later, as the crossbar does
  always @(posedge clk) begin
    if (snap_req) begin
      automatic logic [11:0] slot = snap_slot;
      repeat (4 + (slot % 3)) @(posedge clk);
      snap_data <= {4'h5, slot, 4'h1, slot};
      snap_valid <= 1'b1;
      @(posedge clk);
      snap_valid <= 1'b0;
    end
  end

  // Count commands and tap writes
  always @(posedge clk) begin
    if (cmd_arm) begin
      arm_count++;
      armed <= 1'b1;
      intact <= 1'b1;
    end
    if (cmd_start) begin
      start_count++;
    end
    if (cmd_stop) begin
      stop_count++;
    end
    if (cmd_snap_stream) begin
      snap_stream_count++;
    end
    if (ref_wr) begin
      ref_seen_addr[ref_count % 64] = ref_addr;
      ref_seen_tap[ref_count % 64] = ref_tap;
      ref_count++;
    end
  end

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("[%0t] ERROR %s", $time, what);
    end
  endfunction

  // spi_miso may change only shortly after a rising spi_sck edge, and is 0 outside read data
  always @(spi_miso) begin
    if (rst_n && !spi_cs_n && $realtime > 0.0) begin
      check($realtime - last_rise <= 45.0, $sformatf("spi_miso changed %0.1f ns after the rising edge", $realtime - last_rise));
    end
  end

  // Run one frame; partial adds that many bits of a word cut short
  task automatic frame(input bit read, input logic [6:0] address, input int words, input int partial = 0);
    automatic int data_start = read ? 16 : 8;
    automatic int total = data_start + 16 * words + partial;
    automatic logic [7:0] command = {read, address};
    automatic int word;
    automatic int index;
    spi_cs_n = 1'b0;
    #(60.0);
    for (int b = 0; b < total; b++) begin
      if (b < 8) begin
        spi_mosi = command[7 - b];
      end else if (!read && b >= data_start) begin
        word = (b - data_start) / 16;
        index = 15 - (b - data_start) % 16;
        spi_mosi = tx[word][index];
      end else begin
        spi_mosi = 1'b0;
      end
      #(SCK_HALF - 2.0);
      if (read && b >= data_start) begin
        word = (b - data_start) / 16;
        index = 15 - (b - data_start) % 16;
        rx[word][index] = spi_miso;
      end else begin
        check(spi_miso === 1'b0, $sformatf("spi_miso is %b at bit %0d outside read data", spi_miso, b));
      end
      #(2.0);
      spi_sck = 1'b1;
      last_rise = $realtime;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(60.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(110.0);
    check(spi_miso === 1'b0, "spi_miso is not 0 while spi_cs_n is high");
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    tx[0] = value;
    frame(1'b0, address, 1);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    frame(1'b1, address, 1);
    value = rx[0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
  endtask

  // Cut a frame with rst_n at one bit; nothing after the reset may reach the core
  task automatic reset_in_frame(input int at_bit);
    automatic logic [7:0] command = {1'b0, 7'h0C};
    automatic logic [2:0] requests;
    automatic bit quiet = 1'b1;
    spi_cs_n = 1'b0;
    #(60.0);
    for (int b = 0; b < 72; b++) begin
      spi_mosi = (b < 8) ? command[7 - b] : 1'(b % 3 == 0);
      if (b == at_bit) begin
        rst_n = 1'b0;
        #(330.0);
        rst_n = 1'b1;
        requests = {spi_write_toggle, spi_read_toggle, spi_advance_toggle};
      end
      #(SCK_HALF);
      spi_sck = 1'b1;
      last_rise = $realtime;
      #(SCK_HALF);
      spi_sck = 1'b0;
      if (b > at_bit && {spi_write_toggle, spi_read_toggle, spi_advance_toggle} !== requests) begin
        quiet = 1'b0;
      end
    end
    check(quiet, $sformatf("a request left the SPI domain after rst_n at bit %0d", at_bit));
    #(60.0);
    spi_cs_n = 1'b1;
    #(200.0);
  endtask

  logic [15:0] value;

  logic [15:0] version;

  initial begin
    #(400.0);
    rst_n = 1'b1;
    #(200.0);

    $display("reset values and identity");
    expect_register(7'h00, 16'h57DA, "ID");
    // Take the VERSION of a revised copy of the RTL from +version
    if (!$value$plusargs("version=%h", version))
      version = 16'h0104;
    expect_register(7'h01, version, "VERSION");
    expect_register(7'h03, 16'h0001, "CONFIG");
    expect_register(7'h08, 16'h4000, "SCALE_INIT_HI");
    expect_register(7'h0D, 16'hFFFF, "DET_THRESHOLD");
    expect_register(7'h05, 16'h0000, "STATUS");
    expect_register(7'h12, 16'hFFFF, "OFFSET_HI");
    expect_register(7'h13, 16'h8001, "OFFSET_LO");
    expect_register(7'h1A, 16'h0001, "PASS_CYCLES_HI");
    expect_register(7'h1B, 16'h02A2, "PASS_CYCLES_LO");
    expect_register(7'h07, 16'h0000, "unlisted");

    $display("single and burst writes");
    write_register(7'h04, 16'h000F);
    expect_register(7'h04, 16'h000F, "IRQ_ENABLE");
    for (int k = 0; k < 7; k++) begin
      tx[k] = 16'h1111 * (k + 1);
    end
    frame(1'b0, 7'h08, 7);
    check(cfg_scale_init === 32'h1111_2222, "burst write of SCALE_INIT");
    check(cfg_settle === 16'h7777, "burst write of SETTLE");
    frame(1'b1, 7'h08, 7);
    for (int k = 0; k < 7; k++) begin
      check(rx[k] === 16'h1111 * (k + 1), $sformatf("burst read word %0d is 0x%04h", k, rx[k]));
    end

    $display("a word cut short is not written");
    tx[0] = 16'h0123;
    tx[1] = 16'hBEEF;
    frame(1'b0, 7'h0A, 1, 15);
    expect_register(7'h0A, 16'h0123, "COARSE_GAIN after a cut word");
    expect_register(7'h0B, 16'h4444, "FINE_GAIN untouched by a cut word");

    $display("reference taps");
    write_register(7'h20, 16'd2046);
    for (int k = 0; k < 4; k++) begin
      tx[k] = 16'hA000 + 16'(k);
    end
    frame(1'b0, 7'h21, 4);
    repeat (10) @(posedge clk);
    check(ref_count == 4, $sformatf("%0d tap writes, expected 4", ref_count));
    for (int k = 0; k < 4; k++) begin
      check(ref_seen_addr[k] === 11'(2046 + k), $sformatf("tap %0d written at %0d", k, ref_seen_addr[k]));
      check(ref_seen_tap[k] === 16'hA000 + 16'(k), $sformatf("tap %0d is 0x%04h", k, ref_seen_tap[k]));
    end
    expect_register(7'h20, 16'd2, "REF_ADDR after four taps across the wrap");

    $display("snapshot reads");
    write_register(7'h22, 16'd200);
    frame(1'b1, 7'h23, 6);
    for (int k = 0; k < 6; k++) begin
      automatic int pointer = 200 + k;
      automatic logic [11:0] slot = 12'(pointer >> 1);
      automatic logic [15:0] expected = (pointer % 2) ? {4'h5, slot} : {4'h1, slot};
      check(rx[k] === expected, $sformatf("snapshot word %0d is 0x%04h, expected 0x%04h", k, rx[k], expected));
    end
    expect_register(7'h22, 16'd206, "SNAP_ADDR after six words");
    frame(1'b1, 7'h23, 2, 9);
    check(rx[0] === {4'h1, 12'd103}, "snapshot word after a cut frame");
    expect_register(7'h22, 16'd208, "SNAP_ADDR counts only whole words");
    write_register(7'h22, 16'd300);
    frame(1'b1, 7'h22, 4);
    check(rx[0] === 16'd300, "SNAP_ADDR opens a burst into SNAP_DATA");
    check(rx[1] === {4'h1, 12'd150}, $sformatf("first SNAP_DATA word of the burst is 0x%04h", rx[1]));
    check(rx[2] === {4'h5, 12'd150}, $sformatf("second SNAP_DATA word of the burst is 0x%04h", rx[2]));
    check(rx[3] === {4'h1, 12'd151}, $sformatf("third SNAP_DATA word of the burst is 0x%04h", rx[3]));
    expect_register(7'h22, 16'd303, "SNAP_ADDR after a burst from SNAP_ADDR");

    $display("refusals while busy");
    write_register(7'h06, 16'h000F);
    expect_register(7'h06, 16'h0000, "FLAGS clear");
    busy = 1'b1;
    write_register(7'h0C, 16'h6789);
    expect_register(7'h0C, 16'h5555, "SEP_NOMINAL refused while busy");
    expect_register(7'h06, 16'h0008, "REFUSED after a settings write");
    check(irq === 1'b1, "irq follows REFUSED");
    write_register(7'h06, 16'h0008);
    expect_register(7'h06, 16'h0000, "FLAGS cleared by W1C");
    check(irq === 1'b0, "irq falls with the flag");
    frame(1'b1, 7'h23, 1);
    check(rx[0] === 16'hDEAD, $sformatf("refused snapshot read gives 0x%04h", rx[0]));
    expect_register(7'h22, 16'd303, "SNAP_ADDR unchanged by a refused read");
    expect_register(7'h06, 16'h0008, "REFUSED after a snapshot read");
    tx[0] = 16'h1234;
    frame(1'b0, 7'h21, 1);
    check(ref_count == 4, "tap write refused while busy");
    write_register(7'h06, 16'h0008);

    $display("commands");
    write_register(7'h02, 16'h0002);
    expect_register(7'h06, 16'h0008, "START while busy is refused");
    busy = 1'b0;
    write_register(7'h06, 16'h0008);
    write_register(7'h02, 16'h0002);
    check(start_count == 0, "START without ARM is refused");
    write_register(7'h02, 16'h0004);
    check(stop_count == 1, "STOP while idle is passed on");
    expect_register(7'h06, 16'h0008, "REFUSED from START without ARM only");
    write_register(7'h06, 16'h0008);
    write_register(7'h02, 16'h0003);
    check(arm_count == 1 && start_count == 1, "ARM then START in one write");
    write_register(7'h02, 16'h0020);
    check(snap_stream_count == 0, "SNAP_STREAM before the snapshot is full is refused");
    snapshot_full = 1'b1;
    write_register(7'h06, 16'h0008);
    write_register(7'h02, 16'h0020);
    check(snap_stream_count == 1, "SNAP_STREAM with a full snapshot");
    write_register(7'h02, 16'h0019);
    repeat (4) @(posedge clk);
    check(arm_count == 1, "ARM during a capture reset is refused");
    expect_register(7'h05, 16'h0088, "both resets are over");
    write_register(7'h06, 16'h0008);
    write_register(7'h02, 16'h0012);
    check(start_count == 1, "START during a datapath reset is refused");
    expect_register(7'h06, 16'h0008, "REFUSED from START in a datapath reset");

    $display("flag set and cleared in one cycle");
    @(posedge clk);
    #(0.1) seq_done = 1'b1;
    @(posedge clk);
    #(0.1) seq_done = 1'b0;
    write_register(7'h06, 16'h0009);
    expect_register(7'h06, 16'h0000, "DONE cleared");
    fork
      write_register(7'h06, 16'h0001);
      begin
        wait (u_regs.write_event);
        #(0.1) seq_done = 1'b1;
        @(posedge clk);
        #(0.1) seq_done = 1'b0;
      end
    join
    expect_register(7'h06, 16'h0001, "DONE set in the cycle of its W1C stays set");

    $display("rst_n inside a frame");
    for (int at_bit = 0; at_bit < 40; at_bit += 3) begin
      reset_in_frame(at_bit);
      expect_register(7'h03, 16'h0001, $sformatf("CONFIG after rst_n at bit %0d", at_bit));
      write_register(7'h0C, 16'h00C3 + 16'(at_bit));
      expect_register(7'h0C, 16'h00C3 + 16'(at_bit), $sformatf("a frame after rst_n at bit %0d", at_bit));
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS wombat_spi_tb");
    end else begin
      $display("FAIL wombat_spi_tb");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL wombat_spi_tb: watchdog");
    $finish;
  end

endmodule
