// Wombat-DSA top-level testbench

`timescale 1ns/1ps

module wombat_tb;

  import wombat_tb_pkg::*;

  localparam realtime ADC_PERIOD = 81.38;
  localparam realtime ADC_HIGH   = 40.69;
  localparam realtime RESET_MIN  = 326.0;

  // Pins
  logic        clk;
  logic        rst_n;
  logic        adc_clk;
  logic [15:0] adc_data;
  logic        adc_strobe;
  logic        out_clk;
  logic [15:0] out_data;
  logic        out_strobe;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        irq;
  logic        lock;
  logic        ovf_in;
  logic        ovf_out;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  wombat dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_data   (adc_data),
    .adc_strobe (adc_strobe),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_strobe (out_strobe),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .lock       (lock),
    .ovf_in     (ovf_in),
    .ovf_out    (ovf_out),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  wombat_spi_master spi (
    .rst_n    (rst_n),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  wombat_adc_source adc (
    .adc_clk    (adc_clk),
    .adc_data   (adc_data),
    .adc_strobe (adc_strobe)
  );

  wombat_out_monitor monitor (
    .rst_n      (rst_n),
    .clk        (clk),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_strobe (out_strobe)
  );

  // Run settings
  string   test_name;
  string   case_root;
  int unsigned seed;
  real     period_ns;
  realtime clk_high;
  realtime clk_origin;
  realtime adc_origin;
  realtime watchdog_ns;
  bit      clocks_ready;
  bit      adc_clock_on;
  bit      pins_checked;
  realtime last_clk_rise;
  realtime irq_rise;
  realtime rst_rise;
  int      taps;

  // Case under test
  string       case_name;
  logic [31:0] params [0:31];
  logic [15:0] reference [0:REF_TAPS-1];
  logic [15:0] loaded_reference [0:REF_TAPS-1];
  logic [31:0] pass_table [0:29];
  bit          reference_loaded;
  int          pass_cycles_figure;
  int          longest_pass;

  // Clocks start once the phases are set, which a random start state cannot fake
  initial begin
    clk = 0;
    #0.5;
    wait (clocks_ready);
    #(clk_origin - 0.5);
    forever begin
      clk = 1;
      #(clk_high);
      clk = 0;
      #(period_ns - clk_high);
    end
  end

  initial begin
    adc_clk = 0;
    #0.5;
    wait (clocks_ready);
    #(adc_origin - 0.5);
    forever begin
      adc_clk = adc_clock_on;
      #(ADC_HIGH);
      adc_clk = 0;
      #(ADC_PERIOD - ADC_HIGH);
    end
  end

  always @(posedge clk)
    last_clk_rise = $realtime;

  always @(posedge irq)
    irq_rise = $realtime;

  // Check that the status pins change only at a rising edge of clk
  always @(irq or lock or ovf_in or ovf_out) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (pins_checked && rst_n === 1'b1) begin
      checks++;
      if ($isunknown({irq, lock, ovf_in, ovf_out}))
        fail($sformatf("status pins unknown: irq %b lock %b ovf_in %b ovf_out %b", irq, lock, ovf_in, ovf_out));
      else if (changed - last_clk_rise > 0.5)
        fail($sformatf("a status pin changed %0.3f ns after the rising edge of clk", changed - last_clk_rise));
    end
  end

  always @(scan_out) begin
    if (pins_checked && test_mode === 1'b0) begin
      checks++;
      if (scan_out !== 4'b0000)
        fail($sformatf("scan_out is %b with test_mode low", scan_out));
    end
  end

  // Watchdog
  initial begin
    #0.5;
    wait (clocks_ready);
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    fail($sformatf("watchdog: test %s still running after %0.1f ms", test_name, watchdog_ns / 1.0e6));
    $finish;
  end

  // Helpers for time

  task automatic wait_ns(input realtime span);
    if (span > 0.0)
      #(span);
  endtask

  task automatic wait_us(input realtime span);
    #(span * 1000.0);
  endtask

  // Wait until the time is at least 1 ns from every edge of clk and adc_clk
  task automatic clear_of_edges();
    realtime clk_phase;
    realtime adc_phase;
    for (int tries = 0; tries < 200; tries++) begin
      clk_phase = $realtime - clk_origin;
      clk_phase = clk_phase - $floor(clk_phase / period_ns) * period_ns;
      adc_phase = $realtime - adc_origin;
      adc_phase = adc_phase - $floor(adc_phase / ADC_PERIOD) * ADC_PERIOD;
      if (clk_phase > 1.0 && clk_phase < clk_high - 1.0 ||
          clk_phase > clk_high + 1.0 && clk_phase < period_ns - 1.0)
        if (adc_phase > 1.0 && adc_phase < ADC_HIGH - 1.0 ||
            adc_phase > ADC_HIGH + 1.0 && adc_phase < ADC_PERIOD - 1.0)
          return;
      #0.25;
    end
  endtask

  // Chip reset

  task automatic pulse_reset(input realtime length);
    clear_of_edges();
    rst_n = 0;
    #(length);
    clear_of_edges();
    rst_n = 1;
    rst_rise = $realtime;
    if (spi.high_until < rst_rise + 100.0)
      spi.high_until = rst_rise + 100.0;
  endtask

  // Registers

  string       names [0:127];
  logic [15:0] reset_values [0:127];
  logic [15:0] writable [0:127];

  // Fill the register tables
  task automatic set_register_map();
    for (int a = 0; a < 128; a++) begin
      names[a] = $sformatf("address 0x%02h", a);
      reset_values[a] = 16'h0000;
      writable[a] = 16'h0000;
    end
    names[REG_ID] = "ID";
    names[REG_VERSION] = "VERSION";
    names[REG_CTRL] = "CTRL";
    names[REG_CONFIG] = "CONFIG";
    names[REG_IRQ_ENABLE] = "IRQ_ENABLE";
    names[REG_STATUS] = "STATUS";
    names[REG_FLAGS] = "FLAGS";
    names[REG_SCALE_INIT_HI] = "SCALE_INIT_HI";
    names[REG_SCALE_INIT_LO] = "SCALE_INIT_LO";
    names[REG_COARSE_GAIN] = "COARSE_GAIN";
    names[REG_FINE_GAIN] = "FINE_GAIN";
    names[REG_SEP_NOMINAL] = "SEP_NOMINAL";
    names[REG_DET_THRESHOLD] = "DET_THRESHOLD";
    names[REG_SETTLE] = "SETTLE";
    names[REG_SCALE_HI] = "SCALE_HI";
    names[REG_SCALE_LO] = "SCALE_LO";
    names[REG_OFFSET_HI] = "OFFSET_HI";
    names[REG_OFFSET_LO] = "OFFSET_LO";
    names[REG_UP_PEAK_HI] = "UP_PEAK_HI";
    names[REG_UP_PEAK_LO] = "UP_PEAK_LO";
    names[REG_DOWN_PEAK_HI] = "DOWN_PEAK_HI";
    names[REG_DOWN_PEAK_LO] = "DOWN_PEAK_LO";
    names[REG_UP_MAG] = "UP_MAG";
    names[REG_DOWN_MAG] = "DOWN_MAG";
    names[REG_PASS_CYCLES_HI] = "PASS_CYCLES_HI";
    names[REG_PASS_CYCLES_LO] = "PASS_CYCLES_LO";
    names[REG_REF_ADDR] = "REF_ADDR";
    names[REG_REF_DATA] = "REF_DATA";
    names[REG_SNAP_ADDR] = "SNAP_ADDR";
    names[REG_SNAP_DATA] = "SNAP_DATA";

    reset_values[REG_ID] = 16'h57DA;
    reset_values[REG_VERSION] = {8'h01, 8'(taps)};
    reset_values[REG_CONFIG] = 16'h0001;
    reset_values[REG_SCALE_INIT_HI] = 16'h4000;
    reset_values[REG_DET_THRESHOLD] = 16'hFFFF;
    reset_values[REG_SCALE_HI] = 16'h4000;

    writable[REG_CONFIG] = 16'h0001;
    writable[REG_IRQ_ENABLE] = 16'h000F;
    for (int a = REG_SCALE_INIT_HI; a <= REG_SETTLE; a++)
      writable[a] = 16'hFFFF;
    writable[REG_REF_ADDR] = 16'h07FF;
    writable[REG_SNAP_ADDR] = 16'h1FFF;
  endtask

  function automatic string reg_name(input bit [6:0] address);
    return names[address];
  endfunction

  function automatic logic [15:0] reset_value(input bit [6:0] address);
    return reset_values[address];
  endfunction

  function automatic logic [15:0] writable_bits(input bit [6:0] address);
    return writable[address];
  endfunction

  // Register accesses are served by one process, which keeps the bench small to build
  localparam int OP_WRITE   = 1;
  localparam int OP_READ    = 2;
  localparam int OP_EXPECT  = 3;
  localparam int OP_REFUSED = 4;

  int          op;
  bit [6:0]    op_address;
  logic [15:0] op_data;
  logic [15:0] op_mask;
  string       op_label;
  string       op_when;
  logic [15:0] op_result;

  task automatic access(input int code, input bit [6:0] address, input logic [15:0] data, input logic [15:0] mask,
                        input string label, input string when);
    op_address = address;
    op_data = data;
    op_mask = mask;
    op_label = label;
    op_when = when;
    op = code;
    wait (op == 0);
  endtask

  initial begin
    op = 0;
    forever begin
      wait (op != 0);
      case (op)
        OP_WRITE:
          spi.write(op_address, op_data);
        OP_READ:
          spi.read(op_address, op_result);
        OP_EXPECT: begin
          spi.read(op_address, op_result);
          check_equal({op_label, " ", op_when}, op_result & op_mask, op_data);
        end
        default: begin
          spi.read(REG_FLAGS, op_result);
          check_equal({"FLAGS.REFUSED after ", op_when, " (refused)"}, op_result & FLAG_REFUSED, FLAG_REFUSED);
          spi.write(REG_FLAGS, FLAG_REFUSED);
          spi.read(REG_FLAGS, op_result);
          check_equal({"FLAGS.REFUSED after clearing it for ", op_when}, op_result & FLAG_REFUSED, 16'h0000);
        end
      endcase
      op = 0;
    end
  end

  task automatic reg_write(input bit [6:0] address, input logic [15:0] data);
    access(OP_WRITE, address, data, 16'hFFFF, "", "");
  endtask

  task automatic reg_read(input bit [6:0] address, output logic [15:0] data);
    access(OP_READ, address, 16'h0000, 16'hFFFF, "", "");
    data = op_result;
  endtask

  task automatic expect_reg(input bit [6:0] address, input logic [15:0] expected, input string when);
    access(OP_EXPECT, address, expected, 16'hFFFF, reg_name(address), when);
  endtask

  task automatic command(input logic [15:0] bits);
    access(OP_WRITE, REG_CTRL, bits, 16'hFFFF, "", "");
  endtask

  task automatic read_status(output logic [15:0] status);
    access(OP_READ, REG_STATUS, 16'h0000, 16'hFFFF, "", "");
    status = op_result;
  endtask

  task automatic expect_state(input int state, input string when);
    access(OP_EXPECT, REG_STATUS, 16'(state), 16'h0007, "STATUS.STATE", when);
  endtask

  task automatic expect_status_bits(input logic [15:0] mask, input logic [15:0] expected, input string when);
    access(OP_EXPECT, REG_STATUS, expected, mask, "STATUS bits", when);
  endtask

  // Poll STATUS until STATE reads the given value
  task automatic wait_state(input int state, input realtime limit_us, input string when);
    logic [15:0] status;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    read_status(status);
    while (status[2:0] !== 3'(state) && $realtime < deadline) begin
      wait_us(2.0);
      read_status(status);
    end
    check_equal({"STATUS.STATE ", when}, status[2:0], state);
  endtask

  task automatic clear_flags(input logic [15:0] bits);
    access(OP_WRITE, REG_FLAGS, bits, 16'hFFFF, "", "");
  endtask

  task automatic expect_flags(input logic [15:0] mask, input logic [15:0] expected, input string when);
    access(OP_EXPECT, REG_FLAGS, expected, mask, "FLAGS bits", when);
  endtask

  // Check that the last access was refused, then clear the flag
  task automatic expect_refused(input string what);
    access(OP_REFUSED, REG_FLAGS, 16'h0000, 16'hFFFF, "", what);
  endtask

  task automatic expect_accepted(input string what);
    access(OP_EXPECT, REG_FLAGS, 16'h0000, FLAG_REFUSED, "FLAGS.REFUSED", {"after ", what, " (accepted)"});
  endtask

  task automatic check_pin(input string name, input logic value, input logic expected);
    checks++;
    if (value !== expected)
      fail($sformatf("pin %s is %b, expected %b", name, value, expected));
  endtask

  // Every register at its reset value, by single reads and by one burst
  task automatic serve_check_reset_values(input string when);
    bit [6:0] address;
    for (int a = 0; a <= 'h20; a++) begin
      address = 7'(a);
      if (address != REG_SNAP_DATA)
        expect_reg(address, reset_value(address), when);
    end
    expect_reg(REG_SNAP_ADDR, 16'h0000, when);
    spi.read_burst(REG_ID, 34);
    for (int a = 0; a < 34; a++) begin
      address = 7'(a);
      check_equal($sformatf("%s in a burst read %s", reg_name(address), when), spi.rx[a],
                  a == 'h21 ? 16'h0000 : reset_value(address));
    end
    check_pin("irq", irq, 0);
    check_pin("lock", lock, 0);
    check_pin("ovf_in", ovf_in, 0);
    check_pin("ovf_out", ovf_out, 0);
  endtask

  // Read and check every writable register against values the test keeps
  task automatic check_settings(input logic [15:0] values [0:6], input string when);
    spi.read_burst(REG_SCALE_INIT_HI, 7);
    for (int k = 0; k < 7; k++)
      check_equal($sformatf("%s %s", reg_name(7'(REG_SCALE_INIT_HI + k)), when), spi.rx[k], values[k]);
  endtask

  // Test cases

  task automatic open_case_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    else
      $fclose(handle);
  endtask

  task automatic serve_load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    open_case_file({folder, "params.hex"});
    open_case_file({folder, "samples.hex"});
    open_case_file({folder, "reference.hex"});
    open_case_file({folder, "stream.hex"});
    open_case_file({folder, "passes.hex"});
    foreach (params[k])
      params[k] = 0;
    foreach (pass_table[k])
      pass_table[k] = 0;
    $readmemh({folder, "params.hex"}, params);
    check_equal($sformatf("format version of case %s", name), params[0], 1);
    if (params[2] > SAMPLE_DEPTH || params[17] > SAMPLE_DEPTH)
      fail($sformatf("case %s holds %0d samples and %0d stream samples, more than the bench takes",
                     name, params[2], params[17]));
    adc.load({folder, "samples.hex"});
    $readmemh({folder, "reference.hex"}, reference);
    if (params[17] > 0)
      monitor.load({folder, "stream.hex"});
    $readmemh({folder, "passes.hex"}, pass_table);
    say($sformatf("case %s: %0d samples at spacing %0d, expect %s after %0d passes, %0d stream samples",
                  name, params[2], params[1], outcome_name(params[9]), params[10], params[17]));
  endtask

  function automatic string outcome_name(input logic [31:0] outcome);
    case (outcome)
      OUTCOME_LOCK:        return "LOCK";
      OUTCOME_NO_PREAMBLE: return "NO_PREAMBLE";
      OUTCOME_NOT_SETTLED: return "NOT_SETTLED";
      default:             return "an unknown outcome";
    endcase
  endfunction

  // Load the reference over SPI in one burst, unless it is already in place
  task automatic serve_load_reference();
    bit same;
    same = reference_loaded;
    for (int k = 0; k < REF_TAPS; k++)
      if (loaded_reference[k] !== reference[k])
        same = 0;
    if (same)
      return;
    say("load the reference: 2048 taps in one REF_DATA burst");
    reg_write(REG_REF_ADDR, 16'h0000);
    for (int k = 0; k < REF_TAPS; k++)
      spi.tx[k] = reference[k];
    spi.write_burst(REG_REF_DATA, REF_TAPS);
    expect_reg(REG_REF_ADDR, 16'h0000, "after 2048 taps (the pointer wraps)");
    for (int k = 0; k < REF_TAPS; k++)
      loaded_reference[k] = reference[k];
    reference_loaded = 1;
  endtask

  function automatic void case_settings(output logic [15:0] values [0:6]);
    values[0] = params[3][31:16];
    values[1] = params[3][15:0];
    values[2] = params[4][15:0];
    values[3] = params[5][15:0];
    values[4] = params[6][15:0];
    values[5] = params[7][15:0];
    values[6] = params[8][15:0];
  endfunction

  task automatic serve_write_settings();
    logic [15:0] values [0:6];
    case_settings(values);
    for (int k = 0; k < 7; k++)
      spi.tx[k] = values[k];
    spi.write_burst(REG_SCALE_INIT_HI, 7);
    check_settings(values, $sformatf("after the settings of %s", case_name));
  endtask

  // Arm capture, issue START before the first sample and feed the case
  task automatic serve_arm_and_start(input bit start_now);
    clear_flags(16'h000F);
    reg_write(REG_IRQ_ENABLE, FLAG_DONE);
    command(CTRL_ARM);
    expect_accepted("ARM");
    expect_status_bits(16'h00FF, STATUS_ARMED | STATUS_TAIL_INTACT | 16'(STATE_IDLE), "after ARM");
    if (params[9] == OUTCOME_LOCK)
      monitor.expect_stream(case_name, params[17], MODE_STRICT);
    else
      monitor.expect_nothing(case_name);
    adc.mark_sample = TAIL_SAMPLE;
    if (start_now) begin
      command(CTRL_START);
      expect_accepted("START before the first sample");
      expect_state(STATE_WAITING, "after START, before sample 2180");
      check_pin("irq", irq, 0);
    end
    say($sformatf("feed %0d samples, one every %0d adc_clk cycles", params[2], params[1]));
    adc.feed(0, params[2], params[1]);
  endtask

  task automatic serve_await_done(input realtime limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (irq !== 1'b1 && $realtime < deadline)
      wait_ns(100.0);
    checks++;
    if (irq !== 1'b1)
      fail($sformatf("%s: no DONE interrupt within %0.0f us of START", case_name, limit_us));
    say($sformatf("%s: DONE", case_name));
  endtask

  function automatic void show_passes();
    for (int p = 0; p < 6; p++)
      if (pass_table[5 * p] != 0)
        $display("    model pass %0d: scale %08h up %08h down %08h up_mag %04h down_mag %04h", p + 1,
                 pass_table[5 * p], pass_table[5 * p + 1], pass_table[5 * p + 2], pass_table[5 * p + 3],
                 pass_table[5 * p + 4]);
  endfunction

  // Compare STATUS, the pins and the result registers with the case
  task automatic serve_check_outcome();
    logic [15:0] status;
    logic [15:0] flags;
    logic [31:0] got [0:5];
    logic [31:0] want [0:5];
    string names [0:5];
    int wrong;
    int outcome;

    outcome = params[9];
    read_status(status);
    spi.read_burst(REG_SCALE_HI, 12);
    got[0] = {spi.rx[0], spi.rx[1]};
    got[1] = {spi.rx[2], spi.rx[3]};
    got[2] = {spi.rx[4], spi.rx[5]};
    got[3] = {spi.rx[6], spi.rx[7]};
    got[4] = {16'h0000, spi.rx[8]};
    got[5] = {16'h0000, spi.rx[9]};
    longest_pass = {spi.rx[10][3:0], spi.rx[11]};
    for (int k = 0; k < 6; k++)
      want[k] = params[11 + k];
    names = '{"SCALE", "OFFSET", "UP_PEAK", "DOWN_PEAK", "UP_MAG", "DOWN_MAG"};

    say($sformatf("%s: STATUS %04h, SCALE %08h OFFSET %08h UP_PEAK %08h DOWN_PEAK %08h UP_MAG %04h DOWN_MAG %04h",
                  case_name, status, got[0], got[1], got[2], got[3], got[4][15:0], got[5][15:0]));
    wrong = 0;
    for (int k = 0; k < 6; k++)
      if (got[k] !== want[k]) begin
        $display("    %s is %08h, the model gives %08h", names[k], got[k], want[k]);
        wrong++;
      end
    if (status[14:12] !== 3'(params[10])) begin
      $display("    STATUS.PASSES is %0d, the model runs %0d", status[14:12], params[10]);
      wrong++;
    end
    if (status[10:8] !== (outcome == OUTCOME_LOCK ? 3'b001 : outcome == OUTCOME_NO_PREAMBLE ? 3'b010 : 3'b100)) begin
      $display("    STATUS shows LOCK %b NO_PREAMBLE %b NOT_SETTLED %b, the model gives %s", status[8], status[9],
               status[10], outcome_name(outcome));
      wrong++;
    end
    if (wrong > 0)
      show_passes();
    check(wrong == 0, $sformatf("%s: %0d refinement results differ from the model", case_name, wrong));
    check_equal($sformatf("%s STATUS.STATE after DONE", case_name), status[2:0],
                outcome == OUTCOME_LOCK ? STATE_STREAM : STATE_IDLE);
    check_pin("lock", lock, outcome == OUTCOME_LOCK);
    check(longest_pass > 0, $sformatf("%s: PASS_CYCLES is 0 after a refinement", case_name));

    // No sample up to 4095 may be dropped, so OVF_IN must be 0 while none later has come
    spi.read(REG_FLAGS, flags);
    check_equal($sformatf("%s FLAGS.DONE and REFUSED after DONE", case_name), flags & (FLAG_DONE | FLAG_REFUSED),
                FLAG_DONE);
    if (params[2] <= 4096 || adc.next_sample <= 4096)
      check_equal($sformatf("%s FLAGS.OVF_IN with %0d samples sent, which the ring holds", case_name,
                            adc.next_sample), flags & FLAG_OVF_IN, 16'h0000);

    // Clear DONE and see irq fall
    clear_flags(FLAG_DONE);
    expect_flags(FLAG_DONE, 16'h0000, "after clearing DONE");
    check_pin("irq", irq, 0);
  endtask

  // Wait for the expected stream, optionally holding the output off at random
  task automatic serve_finish_stream(input bit toggle);
    realtime deadline;
    realtime back_on;
    int window;
    int count;
    int remaining;
    logic [15:0] flags;

    count = monitor.expected_count;
    if (toggle)
      monitor.mode = MODE_GAPS;
    remaining = adc.feeding ? adc.last_sample - adc.next_sample : 0;
    deadline = $realtime + (remaining + 64) * adc.spacing * ADC_PERIOD + count * 4 * period_ns + 400000.0;
    while (monitor.next_index < count && $realtime < deadline) begin
      if (toggle && adc.feeding && params[2] - adc.next_sample > 400) begin
        wait_us(random_range(20, 120));

        // Hold the output off only while input follows it, so that a sample after the span shows the gap
        if (!adc.feeding || params[2] - adc.next_sample <= 400)
          continue;
        check_pin("ovf_out while the output is enabled", ovf_out, 0);
        monitor.hold_off($realtime);
        reg_write(REG_CONFIG, 16'h0000);
        wait_us(random_range(2, 40));
        reg_write(REG_CONFIG, 16'h0001);
        back_on = spi.last_rise + 1000.0;
        monitor.hold_on(back_on);
        window = monitor.off_count - 1;
        while (monitor.last_sample_time < back_on && monitor.next_index < count && $realtime < deadline)
          wait_us(1.0);
        spi.read(REG_FLAGS, flags);
        checks++;
        if (flags[2] !== (monitor.window_skips[window] > 0))
          fail($sformatf("%s: FLAGS.OVF_OUT is %b after %0d samples were discarded with the output held off",
                         case_name, flags[2], monitor.window_skips[window]));
        say($sformatf("%s: output held off for a while, %0d samples discarded, %0d received so far",
                      case_name, monitor.window_skips[window], monitor.received));
        clear_flags(FLAG_OVF_OUT);
      end else
        wait_us(2.0);
    end
    checks++;
    if (monitor.next_index < count)
      fail($sformatf("%s: %0d of %0d stream samples arrived", case_name, monitor.next_index, count));

    // Let the tail settle, then see that nothing more comes
    adc.wait_fed();
    wait_us(10.0);
    check_equal($sformatf("%s stream samples after the last expected one", case_name), monitor.next_index, count);
    say($sformatf("%s: all %0d stream samples checked, %0d received, %0d discarded", case_name, count,
                  monitor.received, monitor.skipped));
    expect_flags(FLAG_OVF_IN, 16'h0000, "after a stream that drains the ring");
    check_pin("ovf_in after the stream", ovf_in, 0);
  endtask

  // Stop the stream and check that the chip returns to idle
  task automatic serve_stop_stream();
    command(CTRL_STOP);
    expect_accepted("STOP of a stream");
    wait_state(STATE_IDLE, 20.0, "after STOP");
    expect_status_bits(STATUS_LOCK | STATUS_TAIL_INTACT, 16'h0000, "after STOP of a stream");
    check_pin("lock", lock, 0);
    wait_us(2.0);
    monitor.expect_nothing("after STOP");
  endtask

  // One whole case: settings, ARM, START, refinement, stream
  task automatic run_case(input string name, input int options);
    load_case(name);
    load_reference();
    write_settings();
    adc.fast_until = (options & OPTION_FAST_HEAD) != 0 ? FAST_HEAD : 0;
    if (adc.fast_until > 0)
      say($sformatf("samples 0 to %0d come every 2 adc_clk cycles, the rest at the case's spacing", FAST_HEAD - 1));
    arm_and_start(1);
    await_done(60000.0);
    if ((options & OPTION_FAST_TAIL) != 0) begin
      adc.spacing = 2;
      say("samples after DONE come every 2 adc_clk cycles");
    end
    check_outcome();
    if (params[9] == OUTCOME_LOCK) begin
      finish_stream((options & OPTION_TOGGLE) != 0);
      stop_stream();
    end else begin
      adc.halt();
      wait_us(5.0);
    end
    if (params[17] > 0 && params[9] != OUTCOME_LOCK)
      fail($sformatf("case %s lists stream samples without LOCK", name));
  endtask

  // Wait until count more samples have been sent
  task automatic wait_samples(input int count);
    int target;
    target = adc.sent + count;
    while (adc.sent < target)
      wait_us(1.0);
  endtask

  // Snapshot words

  // Read count samples from slot first through SNAP_DATA
  task automatic dump_slots(input int first, input int count);
    reg_write(REG_SNAP_ADDR, 16'(2 * first));
    spi.read_burst(REG_SNAP_DATA, 2 * count);
  endtask

  // Check that the first slots hold consecutive pattern samples, each I paired with its own Q
  task automatic serve_check_pairing(input int count, input string when, input int expected_first);
    int first;
    int index;
    logic [15:0] i_word;
    logic [15:0] q_word;
    dump_slots(0, count);
    first = int'(spi.rx[0]) - 'h1000;
    if (expected_first >= 0)
      check_equal($sformatf("sample in slot 0 %s (the first after ARM)", when), first, expected_first);
    for (int k = 0; k < count; k++) begin
      i_word = spi.rx[2 * k];
      q_word = spi.rx[2 * k + 1];
      index = int'(i_word) - 'h1000;
      checks++;
      if ($isunknown({i_word, q_word}) || index != first + k || int'(q_word) - 'h5000 != index)
        fail($sformatf("slot %0d holds {Q %04h, I %04h} %s, expected sample %0d of the pattern", k, q_word, i_word,
                       when, first + k));
    end
    say($sformatf("snapshot slots 0 to %0d hold pattern samples %0d on, paired %s", count - 1, first, when));
  endtask

  // Longer steps are served by one process as well
  localparam int STEP_RESET_VALUES  = 1;
  localparam int STEP_LOAD_CASE     = 2;
  localparam int STEP_REFERENCE     = 3;
  localparam int STEP_SETTINGS      = 4;
  localparam int STEP_ARM           = 5;
  localparam int STEP_DONE          = 6;
  localparam int STEP_OUTCOME       = 7;
  localparam int STEP_STREAM        = 8;
  localparam int STEP_STOP          = 9;
  localparam int STEP_PAIRING       = 10;

  int      step;
  string   step_text;
  int      step_number;
  realtime step_value;

  task automatic run_step(input int code, input string text, input int number, input realtime value);
    step_text = text;
    step_number = number;
    step_value = value;
    step = code;
    wait (step == 0);
  endtask

  initial begin
    step = 0;
    forever begin
      wait (step != 0);
      case (step)
        STEP_RESET_VALUES: serve_check_reset_values(step_text);
        STEP_LOAD_CASE:    serve_load_case(step_text);
        STEP_REFERENCE:    serve_load_reference();
        STEP_SETTINGS:     serve_write_settings();
        STEP_ARM:          serve_arm_and_start(step_number != 0);
        STEP_DONE:         serve_await_done(step_value);
        STEP_OUTCOME:      serve_check_outcome();
        STEP_STREAM:       serve_finish_stream(step_number != 0);
        STEP_STOP:         serve_stop_stream();
        default:           serve_check_pairing(step_number, step_text, int'(step_value));
      endcase
      step = 0;
    end
  end

  task automatic check_reset_values(input string when);
    run_step(STEP_RESET_VALUES, when, 0, 0.0);
  endtask

  task automatic load_case(input string name);
    run_step(STEP_LOAD_CASE, name, 0, 0.0);
  endtask

  task automatic load_reference();
    run_step(STEP_REFERENCE, "", 0, 0.0);
  endtask

  task automatic write_settings();
    run_step(STEP_SETTINGS, "", 0, 0.0);
  endtask

  task automatic arm_and_start(input bit start_now);
    run_step(STEP_ARM, "", start_now, 0.0);
  endtask

  task automatic await_done(input realtime limit_us);
    run_step(STEP_DONE, "", 0, limit_us);
  endtask

  task automatic check_outcome();
    run_step(STEP_OUTCOME, "", 0, 0.0);
  endtask

  task automatic finish_stream(input bit toggle);
    run_step(STEP_STREAM, "", toggle, 0.0);
  endtask

  task automatic stop_stream();
    run_step(STEP_STOP, "", 0, 0.0);
  endtask

  task automatic check_pairing(input int count, input string when, input int expected_first = -1);
    run_step(STEP_PAIRING, when, count, realtime'(expected_first));
  endtask

  // Run: sustained workload
  task automatic run_workload();
    realtime measured;
    realtime tail_time;
    int passes;

    load_case("workload");
    load_reference();
    write_settings();
    arm_and_start(1);
    await_done(20000.0);
    check_outcome();
    passes = params[10];
    tail_time = adc.mark_time;
    measured = (irq_rise - tail_time) / period_ns / passes;
    pass_cycles_figure = longest_pass;
    say($sformatf("refinement of %0d passes: %0.0f cycles a pass measured from sample %0d to DONE, PASS_CYCLES %0d",
                  passes, measured, TAIL_SAMPLE, longest_pass));
    check(measured > 0.97 * longest_pass && measured < 1.03 * longest_pass,
          $sformatf("PASS_CYCLES %0d and the measured %0.0f cycles a pass differ by more than 3%%", longest_pass,
                    measured));
    finish_stream(0);
    stop_stream();
    $display("FIGURE pass_cycles %0d", pass_cycles_figure);
    $display("FIGURE taps_per_cycle %0d", taps);
  endtask

  // Run: every register, the data ports, flags, irq, overflow and the snapshot
  task automatic run_registers();
    logic [15:0] value;
    logic [15:0] patterns [0:3];
    logic [15:0] written [0:6];
    bit [6:0] address;
    bit [6:0] read_only [0:15];
    bit [6:0] settings [0:10];

    say("registers: reset values");
    check_reset_values("after reset");

    say("registers: read and write");
    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    settings = '{REG_CONFIG, REG_IRQ_ENABLE, REG_SCALE_INIT_HI, REG_SCALE_INIT_LO, REG_COARSE_GAIN, REG_FINE_GAIN,
                 REG_SEP_NOMINAL, REG_DET_THRESHOLD, REG_SETTLE, REG_REF_ADDR, REG_SNAP_ADDR};
    foreach (settings[w]) begin
      address = settings[w];
      foreach (patterns[p]) begin
        reg_write(address, patterns[p]);
        expect_reg(address, patterns[p] & writable_bits(address), $sformatf("after writing %04h", patterns[p]));
      end
      reg_write(address, reset_value(address));
    end

    say("registers: read-only registers ignore writes");
    read_only = '{REG_ID, REG_VERSION, REG_STATUS, REG_SCALE_HI, REG_SCALE_LO, REG_OFFSET_HI, REG_OFFSET_LO,
                  REG_UP_PEAK_HI, REG_UP_PEAK_LO, REG_DOWN_PEAK_HI, REG_DOWN_PEAK_LO, REG_UP_MAG, REG_DOWN_MAG,
                  REG_PASS_CYCLES_HI, REG_PASS_CYCLES_LO, REG_FLAGS};
    foreach (read_only[r]) begin
      reg_write(read_only[r], 16'hFFFF);
      expect_reg(read_only[r], reset_value(read_only[r]), "after writing FFFF");
    end
    expect_reg(REG_CTRL, 16'h0000, "read back");
    reg_write(REG_REF_DATA, 16'h1234);
    expect_reg(REG_REF_DATA, 16'h0000, "read back after a tap write");
    expect_reg(REG_REF_ADDR, 16'h0001, "after one tap write");
    reg_write(REG_REF_ADDR, 16'h0000);

    say("registers: unmapped addresses read 0 and ignore writes");
    reg_write(7'h07, 16'hFFFF);
    reg_write(7'h0F, 16'hFFFF);
    for (int k = 0; k < 4; k++)
      spi.tx[k] = 16'hFFFF;
    spi.write_burst(7'h1C, 4);
    for (int k = 0; k < 92; k++)
      spi.tx[k] = 16'hFFFF;
    spi.write_burst(7'h24, 92);
    spi.read_burst(7'h24, 92);
    for (int k = 0; k < 92; k++)
      check_equal($sformatf("unmapped address 0x%02h", 'h24 + k), spi.rx[k], 16'h0000);
    check_reset_values("after writes to unmapped addresses");

    say("registers: bursts across registers");
    written = '{16'h3F00, 16'h1111, 16'h2222, 16'hF333, 16'h0444, 16'h5555, 16'h0666};
    for (int k = 0; k < 7; k++)
      spi.tx[k] = written[k];
    spi.write_burst(REG_SCALE_INIT_HI, 7);
    check_settings(written, "after a burst write");
    spi.read_burst(REG_CONFIG, 12);
    check_equal("CONFIG in a burst from 0x03", spi.rx[0], 16'h0001);
    check_equal("address 0x07 in a burst from 0x03", spi.rx[4], 16'h0000);
    for (int k = 0; k < 7; k++)
      check_equal($sformatf("%s in a burst from 0x03", reg_name(7'(REG_SCALE_INIT_HI + k))), spi.rx[5 + k],
                  written[k]);

    // A burst from CONFIG writes through STATUS, FLAGS and 0x07 into the settings
    spi.tx[0] = 16'h0001;
    spi.tx[1] = 16'h0005;
    spi.tx[2] = 16'hFFFF;
    spi.tx[3] = 16'h0000;
    spi.tx[4] = 16'hFFFF;
    spi.tx[5] = 16'h4000;
    spi.tx[6] = 16'h0000;
    spi.write_burst(REG_CONFIG, 7);
    expect_reg(REG_IRQ_ENABLE, 16'h0005, "after a burst from 0x03");
    expect_reg(REG_SCALE_INIT_HI, 16'h4000, "after a burst from 0x03");
    expect_reg(REG_SCALE_INIT_LO, 16'h0000, "after a burst from 0x03");
    expect_reg(REG_STATUS, 16'h0000, "after a burst from 0x03");
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    for (int k = 0; k < 7; k++)
      spi.tx[k] = reset_value(7'(REG_SCALE_INIT_HI + k));
    spi.write_burst(REG_SCALE_INIT_HI, 7);

    say("registers: the reference port");
    reg_write(REG_REF_ADDR, 16'd5);
    for (int k = 0; k < 7; k++)
      spi.tx[k] = 16'(k * 'h0101);
    spi.write_burst(REG_REF_DATA, 7);
    expect_reg(REG_REF_ADDR, 16'd12, "after a burst of 7 taps from 5");
    spi.tx[0] = 16'h07FE;
    spi.tx[1] = 16'h0102;
    spi.tx[2] = 16'h0304;
    spi.tx[3] = 16'h0506;
    spi.write_burst(REG_REF_ADDR, 4);
    expect_reg(REG_REF_ADDR, 16'h0001, "after a burst from REF_ADDR 0x7FE with 3 taps");
    spi.read_burst(REG_REF_ADDR, 4);
    check_equal("REF_ADDR first in a read burst", spi.rx[0], 16'h0001);
    for (int k = 1; k < 4; k++)
      check_equal("REF_DATA in a read burst", spi.rx[k], 16'h0000);
    expect_reg(REG_REF_ADDR, 16'h0001, "after reading REF_DATA");
    spi.tx[0] = 16'h0000;
    spi.frame(0, REG_REF_DATA, 2, 9);
    expect_reg(REG_REF_ADDR, 16'h0003, "after two taps and a cut word");
    reg_write(REG_REF_ADDR, 16'h0000);

    say("registers: commands refused or ignored while idle");
    command(CTRL_START);
    expect_refused("START with ARMED low");
    expect_state(STATE_IDLE, "after a refused START");
    command(CTRL_STOP);
    expect_accepted("STOP while idle");
    expect_state(STATE_IDLE, "after STOP while idle");
    command(CTRL_ARM);
    expect_accepted("ARM");
    expect_status_bits(16'h00FF, STATUS_ARMED | STATUS_TAIL_INTACT, "after ARM");
    command(CTRL_SNAP_STREAM);
    expect_refused("SNAP_STREAM before sample 2047");

    say("registers: capture 4200 samples, so the ring fills and overflows");
    adc.fill_pattern(SAMPLE_DEPTH);
    adc.q_strobe_noise = 1;
    adc.feed(0, 4200, 2);
    while (adc.sent < 2000)
      wait_us(10.0);
    expect_status_bits(STATUS_TAIL_READY, 16'h0000, "before sample 2180");
    expect_flags(FLAG_OVF_IN, 16'h0000, "before the ring is full");
    adc.wait_fed();
    wait_us(1.0);
    adc.q_strobe_noise = 0;
    expect_status_bits(16'h00FF, STATUS_ARMED | STATUS_TAIL_READY | STATUS_TAIL_INTACT, "after 4200 samples");
    expect_flags(16'h000F, FLAG_OVF_IN, "after 4200 samples into 4096 slots");
    check_pin("ovf_in", ovf_in, 1);

    say("registers: snapshot dump through SNAP_ADDR and SNAP_DATA");
    check_pairing(20, "from ARM on");
    check_equal("first slot after ARM", spi.rx[0], 16'h1000);
    expect_reg(REG_SNAP_ADDR, 16'd40, "after reading 40 words");
    reg_write(REG_SNAP_ADDR, 16'(2 * 1000 + 1));
    spi.read_burst(REG_SNAP_DATA, 5);
    check_equal("Q word of slot 1000", spi.rx[0], 16'h5000 + 16'd1000);
    check_equal("I word of slot 1001", spi.rx[1], 16'h1000 + 16'd1001);
    check_equal("Q word of slot 1001", spi.rx[2], 16'h5000 + 16'd1001);
    check_equal("I word of slot 1002", spi.rx[3], 16'h1000 + 16'd1002);
    dump_slots(2048, 2);
    check_equal("I word of sample 2048 in ring slot 2048", spi.rx[0], 16'h1000 + 16'd2048);
    check_equal("Q word of sample 2049 in ring slot 2049", spi.rx[3], 16'h5000 + 16'd2049);
    dump_slots(4094, 3);
    check_equal("I word of sample 4094", spi.rx[0], 16'h1000 + 16'd4094);
    check_equal("Q word of sample 4095 in the last slot", spi.rx[3], 16'h5000 + 16'd4095);
    check_equal("I word of slot 0 after SNAP_ADDR wraps", spi.rx[4], 16'h1000);
    expect_reg(REG_SNAP_ADDR, 16'h0002, "after wrapping");

    // A word cut short does not advance SNAP_ADDR
    reg_write(REG_SNAP_ADDR, 16'd100);
    spi.frame(1, REG_SNAP_DATA, 3, 9);
    check_equal("I word of slot 50", spi.rx[0], 16'h1000 + 16'd50);
    check_equal("I word of slot 51", spi.rx[2], 16'h1000 + 16'd51);
    expect_reg(REG_SNAP_ADDR, 16'd103, "after three words and a cut word");
    spi.frame(1, REG_SNAP_DATA, 0, 0);
    expect_reg(REG_SNAP_ADDR, 16'd103, "after a frame that ends with the turnaround");
    spi.frame(1, REG_SNAP_DATA, 0, 15);
    expect_reg(REG_SNAP_ADDR, 16'd103, "after a word cut at bit 15");
    reg_write(REG_SNAP_ADDR, 16'd300);
    spi.read_burst(REG_SNAP_ADDR, 4);
    check_equal("SNAP_ADDR first in a read burst", spi.rx[0], 16'd300);
    check_equal("I word of slot 150 in a burst from SNAP_ADDR", spi.rx[1], 16'h1000 + 16'd150);
    check_equal("Q word of slot 150 in a burst from SNAP_ADDR", spi.rx[2], 16'h5000 + 16'd150);
    check_equal("I word of slot 151 in a burst from SNAP_ADDR", spi.rx[3], 16'h1000 + 16'd151);
    expect_reg(REG_SNAP_ADDR, 16'd303, "after a burst from SNAP_ADDR");

    say("registers: raw snapshot stream");
    for (int k = 0; k < SNAPSHOT; k++)
      monitor.expected[k] = adc.samples[k];
    monitor.expect_stream("snapshot stream", SNAPSHOT, MODE_STRICT);
    command(CTRL_SNAP_STREAM);
    expect_accepted("SNAP_STREAM");
    read_status(value);
    check_equal("STATUS.STATE during the snapshot stream", value[2:0], STATE_SNAPSHOT);

    // Refused accesses while the snapshot stream runs
    reg_write(REG_SNAP_ADDR, 16'd8);
    expect_reg(REG_SNAP_DATA, 16'hDEAD, "while busy");
    expect_refused("SNAP_DATA read during the snapshot stream");
    expect_reg(REG_SNAP_ADDR, 16'd8, "after a refused SNAP_DATA read");
    reg_write(REG_REF_DATA, 16'h7F7F);
    expect_refused("REF_DATA write during the snapshot stream");
    expect_reg(REG_REF_ADDR, 16'h0000, "after a refused tap write");
    wait_state(STATE_IDLE, 400.0, "after the snapshot stream");
    wait_us(2.0);
    check_equal("snapshot stream samples received", monitor.next_index, SNAPSHOT);
    monitor.expect_nothing("after the snapshot stream");
    expect_flags(FLAG_OVF_OUT | FLAG_DONE, 16'h0000, "after the snapshot stream with the output enabled");

    say("registers: snapshot stream with OUT_ENABLE 0 overflows the output");
    reg_write(REG_CONFIG, 16'h0000);
    command(CTRL_SNAP_STREAM);
    expect_accepted("SNAP_STREAM with the output disabled");
    wait_state(STATE_IDLE, 400.0, "after the discarded snapshot stream");
    expect_flags(FLAG_OVF_OUT, FLAG_OVF_OUT, "after discarding the snapshot stream");
    check_pin("ovf_out", ovf_out, 1);
    reg_write(REG_CONFIG, 16'h0001);

    say("registers: FLAGS, IRQ_ENABLE and irq");
    monitor.expect_stream("snapshot stream", SNAPSHOT, MODE_STRICT);
    command(CTRL_SNAP_STREAM);
    expect_reg(REG_SNAP_DATA, 16'hDEAD, "while busy");
    wait_state(STATE_IDLE, 400.0, "after the snapshot stream");
    wait_us(2.0);
    monitor.expect_nothing("after the snapshot stream");
    expect_flags(16'h000F, FLAG_OVF_IN | FLAG_OVF_OUT | FLAG_REFUSED, "with three flags set");
    for (int b = 0; b < 4; b++) begin
      reg_write(REG_IRQ_ENABLE, 16'(1 << b));
      wait_ns(50.0);
      check_pin($sformatf("irq with IRQ_ENABLE bit %0d", b), irq, b != 0);
    end
    reg_write(REG_IRQ_ENABLE, 16'h000F);
    wait_ns(50.0);
    check_pin("irq with every flag enabled", irq, 1);
    clear_flags(FLAG_OVF_OUT);
    expect_flags(16'h000F, FLAG_OVF_IN | FLAG_REFUSED, "after clearing OVF_OUT");
    check_pin("ovf_out after clearing OVF_OUT", ovf_out, 0);
    clear_flags(FLAG_OVF_IN | FLAG_DONE);
    expect_flags(16'h000F, FLAG_REFUSED, "after clearing OVF_IN");
    check_pin("ovf_in after clearing OVF_IN", ovf_in, 0);
    check_pin("irq with REFUSED enabled", irq, 1);
    reg_write(REG_IRQ_ENABLE, 16'h0007);
    wait_ns(50.0);
    check_pin("irq with REFUSED masked", irq, 0);
    clear_flags(FLAG_REFUSED);
    expect_flags(16'h000F, 16'h0000, "after clearing REFUSED");
    reg_write(REG_IRQ_ENABLE, 16'h0000);
  endtask

  // Run: the resets
  task automatic run_resets();
    logic [15:0] value;
    int first;

    say("resets: the first frame 100 ns after rst_n rises");
    expect_reg(REG_SCALE_INIT_LO, 16'h1234, "written by the first frame after rst_n");
    check_reset_values_except_init();

    say("resets: frames 100 ns apart");
    for (int k = 0; k < 8; k++) begin
      reg_write(REG_SETTLE, 16'(k * 'h1111));
      expect_reg(REG_SETTLE, 16'(k * 'h1111), "read 100 ns after its write");
    end

    say("resets: rst_n in mid-traffic, with capture and a read frame running");
    move_registers_from_reset();
    adc.fill_pattern(SAMPLE_DEPTH);
    command(CTRL_ARM);
    adc.feed(0, 30000, 2);
    wait_samples(600);
    fork
      spi.read_burst(REG_SCALE_INIT_HI, 6);
      begin
        wait_us(3.0);
        pulse_reset(RESET_MIN);
      end
    join
    check_reset_values("after rst_n in mid-traffic");
    command(CTRL_ARM);
    wait_samples(64);
    check_pairing(24, "after rst_n in mid-traffic");

    say("resets: rst_n during a snapshot stream");
    wait_samples(2100);
    dump_slots(0, 1);
    first = int'(spi.rx[0]) - 'h1000;
    for (int k = 0; k < SNAPSHOT; k++)
      monitor.expected[k] = adc.samples[first + k];
    monitor.expect_stream("snapshot stream", SNAPSHOT, MODE_STRICT);
    command(CTRL_SNAP_STREAM);
    expect_accepted("SNAP_STREAM");
    while (monitor.received < 200)
      wait_ns(100.0);
    pulse_reset(RESET_MIN);
    monitor.expect_nothing("after rst_n during the snapshot stream");
    check(monitor.next_index < SNAPSHOT, "snapshot stream went on through rst_n");
    wait_us(1.0);
    check_reset_values("after rst_n during a snapshot stream");

    say("resets: capture reset in mid-traffic");
    command(CTRL_ARM);
    wait_samples(500);
    dump_slots(0, 1);
    value = spi.rx[0];
    command(CTRL_CAP_RESET);
    expect_status_bits(16'h007F, 16'h0000, "after a capture reset");
    dump_slots(0, 1);
    check_equal("slot 0 after a capture reset (the pool is kept)", spi.rx[0], value);
    command(CTRL_ARM);
    expect_accepted("ARM after a capture reset");
    wait_samples(40);
    check_pairing(24, "after a capture reset in mid-traffic");

    say("resets: capture reset held busy with adc_clk stopped");
    adc.halt();
    adc_clock_on = 0;
    wait_us(1.0);
    command(CTRL_CAP_RESET);
    expect_status_bits(STATUS_CAP_RESET_BUSY | STATUS_ARMED, STATUS_CAP_RESET_BUSY, "with adc_clk stopped");
    command(CTRL_ARM);
    expect_refused("ARM during a capture reset");
    expect_status_bits(STATUS_ARMED, 16'h0000, "after a refused ARM");
    adc_clock_on = 1;
    wait_ns(6 * ADC_PERIOD + 12 * period_ns);
    expect_status_bits(STATUS_CAP_RESET_BUSY | STATUS_ARMED, 16'h0000, "once adc_clk runs again");
    command(CTRL_ARM);
    expect_accepted("ARM after the capture reset ends");
    first = adc.next_sample;
    adc.feed(first, 30000, 2);
    wait_samples(40);
    check_pairing(24, "after a capture reset with adc_clk stopped", first);

    say("resets: ARM in the same write as a capture reset");
    command(CTRL_CAP_RESET | CTRL_ARM);
    expect_refused("ARM during a capture reset (one write)");
    expect_status_bits(16'h007F, 16'h0000, "after CAP_RESET and ARM in one write");

    // A few samples through the FIFO move both of its pointers. The capture reset must clear both
    // sides, or the converter side can see a full FIFO as it is released, where samples arrive.
    say("resets: capture resets after one to eight samples, with samples arriving as each ends, in two phases");
    clear_flags(FLAG_OVF_IN);
    for (int round = 0; round < 16; round++) begin
      adc.halt();
      command(CTRL_CAP_RESET);
      wait_us(1.0);
      first = adc.next_sample;
      adc.feed(first, first + 1 + round % 8, 2);
      adc.wait_fed();
      wait_us(1.0);
      command(CTRL_CAP_RESET);
      wait_ns(round / 8 * ADC_PERIOD);
      adc.feed(first + 1 + round % 8, 30000, 2);
      wait_us(2.0);
    end
    expect_flags(FLAG_OVF_IN, 16'h0000, "after capture resets with samples arriving as they end");
    check_pin("ovf_in after capture resets", ovf_in, 0);
    command(CTRL_ARM);
    expect_accepted("ARM after the capture resets");
    wait_samples(40);
    check_pairing(16, "after capture resets with samples arriving");
    expect_flags(FLAG_OVF_IN, 16'h0000, "with capture armed after the capture resets");

    say("resets: datapath reset");
    command(CTRL_ARM);
    wait_samples(2200);
    command(CTRL_DP_RESET);
    expect_accepted("DP_RESET while idle");
    expect_status_bits(16'h00FF, STATUS_ARMED | STATUS_TAIL_READY | STATUS_TAIL_INTACT,
                       "after a datapath reset while idle");
    command(CTRL_DP_RESET | CTRL_SNAP_STREAM);
    expect_refused("SNAP_STREAM during a datapath reset (one write)");
    expect_state(STATE_IDLE, "after a refused SNAP_STREAM");
    command(CTRL_DP_RESET | CTRL_STOP);
    expect_refused("STOP during a datapath reset (one write)");
    command(CTRL_DP_RESET | CTRL_START);
    expect_refused("START during a datapath reset (one write)");
    expect_state(STATE_IDLE, "after a refused START");
    command(CTRL_DP_RESET | CTRL_ARM);
    expect_accepted("ARM during a datapath reset (one write)");
    expect_status_bits(STATUS_ARMED | STATUS_TAIL_READY, STATUS_ARMED, "after ARM in the write of a datapath reset");
    wait_samples(2200);

    dump_slots(0, 1);
    first = int'(spi.rx[0]) - 'h1000;
    for (int k = 0; k < SNAPSHOT; k++)
      monitor.expected[k] = adc.samples[first + k];
    monitor.expect_stream("snapshot stream", SNAPSHOT, MODE_STRICT);
    command(CTRL_SNAP_STREAM);
    expect_accepted("SNAP_STREAM");
    while (monitor.received < 300)
      wait_ns(100.0);
    command(CTRL_DP_RESET);
    expect_status_bits(16'h00FF & ~(STATUS_TAIL_INTACT), STATUS_ARMED | STATUS_TAIL_READY,
                       "after a datapath reset during the snapshot stream");
    wait_us(2.0);
    check(monitor.next_index < SNAPSHOT, "snapshot stream went on through a datapath reset");
    say($sformatf("snapshot stream stopped after %0d samples", monitor.next_index));
    monitor.expect_stream("snapshot stream after a datapath reset", SNAPSHOT, MODE_STRICT);
    command(CTRL_SNAP_STREAM);
    expect_accepted("SNAP_STREAM after a datapath reset");
    wait_state(STATE_IDLE, 400.0, "after the snapshot stream");
    wait_us(2.0);
    check_equal("snapshot stream samples after a datapath reset", monitor.next_index, SNAPSHOT);
    monitor.expect_nothing("after the snapshot stream");
    expect_flags(FLAG_DONE, 16'h0000, "after datapath resets");

    say("resets: capture and datapath reset in one write");
    command(CTRL_CAP_RESET | CTRL_DP_RESET);
    expect_status_bits(16'h007F, 16'h0000, "after both domain resets");
    command(CTRL_ARM);
    wait_samples(40);
    check_pairing(16, "after both domain resets");

    say("resets: rst_n during a capture reset");
    adc.halt();
    adc_clock_on = 0;
    wait_us(1.0);
    command(CTRL_CAP_RESET);
    expect_status_bits(STATUS_CAP_RESET_BUSY, STATUS_CAP_RESET_BUSY, "with adc_clk stopped");
    adc_clock_on = 1;
    pulse_reset(RESET_MIN);
    check_reset_values("after rst_n during a capture reset");
    command(CTRL_ARM);
    expect_accepted("ARM after rst_n");
    first = adc.next_sample;
    adc.feed(first, 30000, 2);
    wait_samples(40);
    check_pairing(16, "after rst_n during a capture reset", first);

    reset_sweeps();
    adc.halt();
  endtask

  // Give every read-write register a value other than its reset value
  task automatic move_registers_from_reset();
    logic [15:0] values [0:6];
    values = '{16'h3F00, 16'h1357, 16'h0ACE, 16'hF0F0, 16'h8001, 16'h0123, 16'h7FFF};
    reg_write(REG_CONFIG, 16'h0000);
    expect_reg(REG_CONFIG, 16'h0000, "before rst_n");
    reg_write(REG_IRQ_ENABLE, 16'h000E);
    expect_reg(REG_IRQ_ENABLE, 16'h000E, "before rst_n");
    for (int k = 0; k < 7; k++)
      spi.tx[k] = values[k];
    spi.write_burst(REG_SCALE_INIT_HI, 7);
    check_settings(values, "before rst_n");
    reg_write(REG_REF_ADDR, 16'h05A5);
    expect_reg(REG_REF_ADDR, 16'h05A5, "before rst_n");
    reg_write(REG_SNAP_ADDR, 16'h1234);
    expect_reg(REG_SNAP_ADDR, 16'h1234, "before rst_n");
  endtask

  // Registers other than SCALE_INIT_LO at reset values
  task automatic check_reset_values_except_init();
    spi.read_burst(REG_ID, 34);
    for (int a = 0; a < 34; a++)
      if (a != REG_SCALE_INIT_LO)
        check_equal($sformatf("%s after reset", reg_name(7'(a))), spi.rx[a],
                    a == 'h21 ? 16'h0000 : reset_value(7'(a)));
  endtask

  // Pulse rst_n at a time after the last rising edge of spi_sck in the frame that starts next
  task automatic reset_after_frame(input int bits, input realtime offset);
    wait (spi.in_frame);
    wait (spi.bits_done == bits - 1);
    wait_ns(50.0 + offset);
    pulse_reset(RESET_MIN);
  endtask

  // rst_n at many points of each crossing between clocks
  task automatic reset_sweeps();
    logic [15:0] value;

    say("resets: rst_n at each point of the SPI write handshake");
    for (int k = 0; k < 16; k++) begin
      fork
        reg_write(REG_SCALE_INIT_LO, 16'hBEEF);
        reset_after_frame(24, 1.3 + k * 0.6 * period_ns);
      join
      expect_reg(REG_SCALE_INIT_LO, 16'h0000, $sformatf("after rst_n %0.1f ns after a write", 1.3 + k * 0.6 * period_ns));
      reg_write(REG_SCALE_INIT_LO, 16'h0F0F);
      expect_reg(REG_SCALE_INIT_LO, 16'h0F0F, "written after the reset");
    end

    say("resets: rst_n at each point of the SPI read handshake");
    for (int k = 0; k < 20; k++) begin
      fork
        spi.read(REG_ID, value);
        begin
          wait (spi.in_frame);
          wait_ns(800.0 + 2.1 + k * 43.3);
          pulse_reset(RESET_MIN);
        end
      join
      expect_reg(REG_ID, 16'h57DA, $sformatf("after rst_n %0.1f ns into a read", 800.0 + 2.1 + k * 43.3));
      expect_reg(REG_VERSION, reset_value(REG_VERSION), "after rst_n during a read");
    end

    say("resets: rst_n at each point of an adc_clk period while capturing");
    adc.feed(adc.next_sample, 30000, 2);
    for (int k = 0; k < 8; k++) begin
      command(CTRL_ARM);
      wait_us(3.0);
      @(posedge adc_clk);
      wait_ns(0.7 + k * ADC_PERIOD * 2.0 / 8.0);
      pulse_reset(RESET_MIN);
      command(CTRL_ARM);
      wait_samples(24);
      check_pairing(8, $sformatf("after rst_n at %0d/8 of a sample", k));
    end

    say("resets: rst_n at each point of the capture reset handshake");
    for (int k = 0; k < 12; k++) begin
      fork
        command(CTRL_CAP_RESET);
        reset_after_frame(24, 3.3 + k * 41.0);
      join
      expect_status_bits(16'hFFFF, 16'h0000, $sformatf("after rst_n %0.1f ns into a capture reset", 3.3 + k * 41.0));
      command(CTRL_ARM);
      expect_accepted("ARM after rst_n during a capture reset");
      wait_samples(24);
      check_pairing(8, "after rst_n during a capture reset");
    end

    say("resets: rst_n at each point of a datapath reset");
    for (int k = 0; k < 8; k++) begin
      fork
        command(CTRL_DP_RESET);
        reset_after_frame(24, 2.7 + k * 9.0);
      join
      expect_status_bits(16'hFFFF, 16'h0000, $sformatf("after rst_n %0.1f ns into a datapath reset", 2.7 + k * 9.0));
      expect_reg(REG_CONFIG, 16'h0001, "after rst_n during a datapath reset");
    end
  endtask

  // Run: SPI framing
  task automatic run_spi();
    logic [15:0] fill;
    realtime tails [0:11];
    int base;

    say("spi: rst_n at each bit of a write frame, then a normal frame");
    for (int b = 0; b < 56; b++) begin
      fill = b % 2 == 0 ? 16'h0808 : 16'h0C0C;
      for (int k = 0; k < 3; k++)
        spi.tx[k] = fill;
      fork
        spi.write_burst(REG_SCALE_INIT_HI, 3);
        begin
          wait (spi.in_frame);
          wait_ns(20.0 + 100.0 * b);
          pulse_reset(RESET_MIN);
        end
      join
      reg_write(REG_FINE_GAIN, 16'h1357 ^ 16'(b));
      spi.read_burst(REG_CONFIG, 12);
      for (int a = REG_CONFIG; a <= REG_SETTLE; a++)
        check_equal($sformatf("%s after rst_n at bit %0d of a frame", reg_name(7'(a)), b), spi.rx[a - REG_CONFIG],
                    a == REG_FINE_GAIN ? 16'h1357 ^ 16'(b) : reset_value(7'(a)));
      expect_reg(REG_REF_ADDR, 16'h0000, $sformatf("after rst_n at bit %0d of a frame", b));
      expect_reg(REG_SNAP_ADDR, 16'h0000, $sformatf("after rst_n at bit %0d of a frame", b));
    end

    say("spi: spi_cs_n raised at many times after the last bit of a write");
    tails = '{50.0, 50.4, 51.3, 53.9, 57.2, 61.7, 66.1, 74.6, 83.3, 99.9, 163.4, 455.5};
    foreach (tails[t]) begin
      for (int words = 1; words <= 3; words++) begin
        base = random_range(0, 2000);
        reg_write(REG_REF_ADDR, 16'(base));
        for (int k = 0; k < words; k++)
          spi.tx[k] = 16'(next_random());
        spi.frame(0, REG_REF_DATA, words, 0, tails[t]);
        expect_reg(REG_REF_ADDR, 16'(base + words), $sformatf("after %0d taps with spi_cs_n %0.1f ns after the last bit",
                                                              words, tails[t]));
        for (int k = 0; k < words; k++)
          spi.tx[k] = 16'(next_random());
        spi.frame(0, REG_COARSE_GAIN, words, 0, tails[t]);
        spi.read_burst(REG_COARSE_GAIN, 4);
        for (int k = 0; k < words; k++)
          check_equal($sformatf("%s written with spi_cs_n %0.1f ns after the last bit", reg_name(7'(REG_COARSE_GAIN + k)),
                                tails[t]), spi.rx[k], spi.tx[k]);
      end
    end

    say("spi: words cut short are discarded");
    reg_write(REG_REF_ADDR, 16'd100);
    spi.frame(0, REG_REF_DATA, 2, 9);
    expect_reg(REG_REF_ADDR, 16'd102, "after two taps and 9 bits of a third");
    spi.frame(0, REG_REF_DATA, 0, 15);
    expect_reg(REG_REF_ADDR, 16'd102, "after 15 bits of a tap");
    reg_write(REG_SETTLE, 16'h1111);
    spi.tx[0] = 16'h2222;
    spi.frame(0, REG_SETTLE, 0, 15);
    expect_reg(REG_SETTLE, 16'h1111, "after 15 bits of a write");
    reg_write(REG_DET_THRESHOLD, 16'hFFFF);
    spi.tx[0] = 16'h3333;
    spi.tx[1] = 16'h4444;
    spi.frame(0, REG_SEP_NOMINAL, 1, 8);
    expect_reg(REG_SEP_NOMINAL, 16'h3333, "after one word and 8 bits");
    expect_reg(REG_DET_THRESHOLD, 16'hFFFF, "after a cut word");
    spi.frame(0, REG_CTRL, 0, 0, 60.0, 5);
    expect_reg(REG_ID, 16'h57DA, "after a frame cut in its command byte");
    spi.frame(1, REG_ID, 0, 0, 60.0, 12);
    expect_reg(REG_ID, 16'h57DA, "after a read frame cut in its turnaround");
    expect_status_bits(16'hFFFF, 16'h0000, "after the cut frames");
  endtask

  // Refused accesses while the sequencer is busy
  task automatic refuse_while_busy(input int state, input string phase);
    logic [15:0] values [0:6];
    logic [15:0] status;
    logic [15:0] pointer;

    expect_state(state, $sformatf("before the accesses %s", phase));
    expect_flags(FLAG_REFUSED, 16'h0000, $sformatf("before the accesses %s", phase));
    command(CTRL_ARM);
    expect_refused($sformatf("ARM %s", phase));
    command(CTRL_START);
    expect_refused($sformatf("START %s", phase));
    command(CTRL_SNAP_STREAM);
    expect_refused($sformatf("SNAP_STREAM %s", phase));
    reg_read(REG_REF_ADDR, pointer);
    reg_write(REG_REF_DATA, 16'h7F80);
    expect_refused($sformatf("REF_DATA write %s", phase));
    expect_reg(REG_REF_ADDR, pointer, $sformatf("after a refused REF_DATA write %s", phase));
    reg_write(REG_SNAP_ADDR, 16'd77);
    expect_reg(REG_SNAP_DATA, 16'hDEAD, phase);
    expect_refused($sformatf("SNAP_DATA read %s", phase));
    expect_reg(REG_SNAP_ADDR, 16'd77, $sformatf("after a refused SNAP_DATA read %s", phase));
    for (int k = 0; k < 7; k++) begin
      reg_write(7'(REG_SCALE_INIT_HI + k), 16'h1DEA);
      expect_refused($sformatf("write of %s %s", reg_name(7'(REG_SCALE_INIT_HI + k)), phase));
    end
    for (int k = 0; k < 7; k++)
      spi.tx[k] = 16'h2BAD;
    spi.write_burst(REG_SCALE_INIT_HI, 7);
    expect_refused($sformatf("burst write of the settings %s", phase));
    case_settings(values);
    check_settings(values, $sformatf("after refused writes %s", phase));
    read_status(status);
    check_equal($sformatf("STATUS.ARMED and TAIL_READY after the refused accesses %s", phase),
                status & (STATUS_ARMED | STATUS_TAIL_READY), STATUS_ARMED | STATUS_TAIL_READY);
    check_equal($sformatf("STATUS.STATE after the refused accesses %s", phase), status[2:0], state);
  endtask

  // Refused accesses, and datapath resets in a pass and a stream
  task automatic run_busy();
    logic [15:0] status;

    say("busy: refused accesses during a pass");
    load_case("workload");
    load_reference();
    write_settings();
    arm_and_start(1);
    wait_state(STATE_REFINING, 2000.0, "once sample 2180 is in");
    adc.halt();
    refuse_while_busy(STATE_REFINING, "during a pass");
    await_done(20000.0);
    check_outcome();

    // Feed the rest slowly, so that the stream runs through the accesses
    say("busy: refused accesses during a stream");
    adc.feed(adc.next_sample, params[2], 12);
    while (monitor.next_index < 50)
      wait_us(1.0);
    refuse_while_busy(STATE_STREAM, "during a stream");
    check(monitor.next_index < params[17] - 50, "stream ran out before the accesses during it ended");
    finish_stream(0);
    stop_stream();
    command(CTRL_STOP);
    expect_accepted("STOP while idle");
    command(CTRL_START);
    expect_refused("START after a stream (TAIL_INTACT low)");

    say("busy: datapath reset during a pass, then START on the same snapshot");
    arm_and_start(1);
    wait_state(STATE_REFINING, 2000.0, "once sample 2180 is in");
    adc.halt();
    wait_us(20.0);
    command(CTRL_DP_RESET);
    read_status(status);
    check_equal("STATUS after a datapath reset in a pass",
                status & (16'h00FF | STATUS_LOCK), STATUS_ARMED | STATUS_TAIL_READY | STATUS_TAIL_INTACT);
    expect_flags(FLAG_DONE | FLAG_REFUSED, 16'h0000, "after a datapath reset in a pass");
    check_pin("irq", irq, 0);
    command(CTRL_START);
    expect_accepted("START after a datapath reset");
    await_done(20000.0);
    check_outcome();

    // Feed the rest slowly, so that the stream waits for input
    say("busy: datapath reset during a stream");
    adc.feed(adc.next_sample, params[2], 12);
    while (monitor.next_index < 200)
      wait_us(1.0);
    command(CTRL_DP_RESET);
    read_status(status);
    check_equal("STATUS.STATE and LOCK after a datapath reset in a stream", status & (16'h0007 | STATUS_LOCK),
                STATE_IDLE);
    check_pin("lock after a datapath reset", lock, 0);
    wait_us(2.0);
    say($sformatf("stream stopped after %0d samples", monitor.next_index));
    check(monitor.next_index < params[17], "stream went on through a datapath reset");
    monitor.expect_nothing("after a datapath reset");
    command(CTRL_START);
    expect_refused("START after a stream ended by a datapath reset");
    adc.halt();
  endtask

  // Run: a list of cases. A name ending in _retry refines the snapshot of
  // the case before it again, from that case's SCALE_INIT.
  task automatic run_cases(input string names [$], input int options [$]);
    foreach (names[c]) begin
      if (names[c].len() > 6 && names[c].substr(names[c].len() - 6, names[c].len() - 1) == "_retry")
        run_retry(names[c], options[c]);
      else
        run_case(names[c], options[c]);
    end
  endtask

  task automatic run_retry(input string name, input int options);
    logic [31:0] first [0:SAMPLE_DEPTH-1];
    string previous;
    int count;

    previous = case_name;
    count = params[2];
    for (int k = 0; k < count; k++)
      first[k] = adc.samples[k];
    say($sformatf("retry on the snapshot of %s: %s", previous, name));
    load_case(name);
    check_equal("retry case sample count", params[2], count);
    for (int k = 0; k < count; k++)
      if (adc.samples[k] !== first[k])
        fail($sformatf("case %s differs from %s at sample %0d", name, previous, k));
    load_reference();
    write_settings();
    expect_status_bits(STATUS_TAIL_INTACT | STATUS_ARMED | STATUS_NO_PREAMBLE | 16'h0007,
                       STATUS_TAIL_INTACT | STATUS_ARMED | STATUS_NO_PREAMBLE, "before the retry");
    if ((options & (OPTION_CLAMP_LOW | OPTION_CLAMP_HIGH)) != 0)
      probe_scale_clamp((options & OPTION_CLAMP_LOW) != 0);
    clear_flags(16'h000F);
    if ((options & OPTION_FILL_RING) != 0)
      extend_stream(count);
    else
      monitor.expect_stream(case_name, params[17], MODE_STRICT);
    command(CTRL_START);
    expect_accepted("START of the retry");
    if ((options & OPTION_FILL_RING) != 0)
      fill_ring_at_done(count);
    else
      adc.feed(adc.next_sample, count, params[1]);
    await_done(20000.0);
    check_outcome();
    if (params[9] == OUTCOME_LOCK) begin
      finish_stream(0);
      stop_stream();
    end else
      adc.halt();
  endtask

  // Refine the held snapshot with a coarse gain that drives the scale past one end of its range.
  // Once pass 2 has begun, SCALE must show the bound and the result registers pass 1's figures.
  task automatic probe_scale_clamp(input bit low);
    logic [15:0] status;
    logic [15:0] separation;
    logic [31:0] want [0:3];
    string labels [0:3];
    longint scale;
    longint up;
    longint down;
    longint error;
    longint gain;
    longint unclamped;
    realtime deadline;

    // Choose SEP_NOMINAL for a separation error of 40 lags, and the gain's sign for the bound
    scale = longint'(pass_table[0]);
    up = longint'($signed(pass_table[1]));
    down = longint'($signed(pass_table[2]));
    separation = 16'(((down - up) >>> 8) - 40 * 256);
    error = (down - up) - (longint'($signed(separation)) <<< 8);
    gain = low ? -32768 : 32767;
    unclamped = corrected_scale(scale, error, gain);
    want[0] = 32'(clamp_scale(unclamped));
    want[1] = 32'((up + down) >>> 1);
    want[2] = pass_table[1];
    want[3] = pass_table[2];
    check(low ? unclamped < SCALE_MIN : unclamped > SCALE_MAX,
          $sformatf("%s: a gain of %0d takes the scale only to %08h", case_name, gain, unclamped));
    say($sformatf("%s: pass 1 at %08h with COARSE_GAIN %0d and SEP_NOMINAL %04h corrects to %08h, clamped to %08h",
                  case_name, scale, gain, separation, unclamped, want[0]));

    reg_write(REG_SEP_NOMINAL, separation);
    reg_write(REG_COARSE_GAIN, 16'(gain));
    clear_flags(16'h000F);
    command(CTRL_START);
    expect_accepted("START of the clamp probe");
    deadline = $realtime + 2000000.0;
    read_status(status);
    while (status[14:12] < 3'd2 && status[2:0] != 3'(STATE_IDLE) && $realtime < deadline) begin
      wait_us(4.0);
      read_status(status);
    end
    check_equal($sformatf("%s STATUS.STATE and PASSES in the clamp probe", case_name), status & 16'h7007,
                16'h2000 | 16'(STATE_REFINING));
    spi.read_burst(REG_SCALE_HI, 8);
    labels = '{"SCALE", "OFFSET", "UP_PEAK", "DOWN_PEAK"};
    for (int k = 0; k < 4; k++)
      check_equal($sformatf("%s %s during pass 2 of the clamp probe", case_name, labels[k]),
                  {spi.rx[2 * k], spi.rx[2 * k + 1]}, want[k]);

    // Stop the refinement and put the case's settings back
    command(CTRL_STOP);
    expect_accepted("STOP of a refinement");
    expect_status_bits(STATUS_TAIL_INTACT | STATUS_LOCK | 16'h0007, STATUS_TAIL_INTACT, "after STOP of a refinement");
    expect_flags(FLAG_DONE, 16'h0000, "after STOP of a refinement");
    write_settings();
  endtask

  // Samples after the case's own, at full scale so that the resampler saturates both ways
  function automatic logic [15:0] full_scale_word();
    case (next_random() % 3)
      0:       return 16'h7FFF;
      1:       return 16'h8000;
      default: return 16'(next_random());
    endcase
  endfunction

  localparam int FILL_FIRST = 4090;
  localparam int FILL_END   = 4106;

  // Extend the case's input to FILL_END samples and its stream to every output that they allow,
  // computing the new words with the bench's own resampler after checking it against the model
  task automatic extend_stream(input int count);
    longint scale;
    longint offset;
    longint position;
    longint sample;
    int index;
    int in_case;
    logic [31:0] word;

    for (int n = count; n < FILL_END; n++)
      adc.samples[n] = {full_scale_word(), full_scale_word()};
    scale = longint'(params[11]);
    offset = longint'($signed(params[12]));
    position = ((offset + (longint'(RING_BASE) <<< 16)) * scale) >>> 16;
    index = 0;
    in_case = 0;
    while ((position >>> 30) + 3 <= FILL_END) begin
      sample = position >>> 30;
      word = farrow_word(adc.samples[sample - 1], adc.samples[sample], adc.samples[sample + 1], adc.samples[sample + 2],
                         position);
      if (sample + 3 <= count)
        in_case++;
      if (index < params[17])
        check_equal($sformatf("%s stream word %0d from the bench's resampler against the model", case_name, index),
                    word, monitor.expected[index]);
      else
        monitor.expected[index] = word;
      index++;
      position += scale;
    end
    check_equal($sformatf("%s stream words inside the case's samples", case_name), in_case, params[17]);
    say($sformatf("%s: input extended to %0d samples, stream to %0d words", case_name, FILL_END, index));
    monitor.expect_stream(case_name, index, MODE_STRICT);
  endtask

  // Fill the ring up to FILL_FIRST - 1 during the refinement, and send the rest as the stream starts.
  // The stream begins below sample 2048 here, and the ring slots stay held until it passes 2048.
  task automatic fill_ring_at_done(input int count);
    say($sformatf("feed samples %0d to %0d during the refinement, %0d to %0d as DONE rises", count, FILL_FIRST - 1,
                  FILL_FIRST, FILL_END - 1));
    adc.feed(count, FILL_FIRST, 2);
    fork
      begin
        @(posedge irq);
        checks++;
        if (adc.feeding || adc.next_sample != FILL_FIRST)
          fail($sformatf("%s: only %0d samples were sent before DONE", case_name, adc.next_sample));
        adc.feed(FILL_FIRST, FILL_END, 2);
      end
    join_none
  endtask

  // Refine the held snapshot once at scale 1.0 with full-scale first taps and DET_THRESHOLD at its
  // top. At that scale every resampled output is its input sample, so the bench correlates the
  // snapshot and fits the peaks itself.
  task automatic check_unity_pass();
    logic [15:0] values [0:6];
    logic [15:0] saved [0:3];
    logic [15:0] status;
    logic [31:0] word;
    logic [31:0] got [0:5];
    logic [31:0] want [0:5];
    string labels [0:5];
    longint mag [0:1][0:63];
    longint acc_real;
    longint acc_imag;
    longint tap_i;
    longint tap_q;
    longint sample_i;
    longint sample_q;
    longint numerator;
    longint denominator;
    longint delta;
    longint peak [0:1];
    int best [0:1];

    say("refinement: one pass at scale 1.0 with full-scale first taps");
    reg_write(REG_REF_ADDR, 16'h0000);
    for (int k = 0; k < 4; k++) begin
      saved[k] = loaded_reference[k];
      loaded_reference[k] = {8'(random_range(100, 127) * (next_random() % 2 == 0 ? 1 : -1)),
                             8'(random_range(100, 127) * (next_random() % 2 == 0 ? 1 : -1))};
      spi.tx[k] = loaded_reference[k];
    end
    say($sformatf("taps 0 to 3: %04h %04h %04h %04h", loaded_reference[0], loaded_reference[1], loaded_reference[2],
                  loaded_reference[3]));
    spi.write_burst(REG_REF_DATA, 4);
    expect_reg(REG_REF_ADDR, 16'h0004, "after four taps");
    case_settings(values);
    values[0] = 16'h4000;
    values[1] = 16'h0000;
    values[5] = 16'hFFFF;
    for (int k = 0; k < 7; k++)
      spi.tx[k] = values[k];
    spi.write_burst(REG_SCALE_INIT_HI, 7);
    check_settings(values, "for the pass at scale 1.0");

    // Correlate and fit as the specification's Datapath arithmetic gives it
    for (int side = 0; side < 2; side++) begin
      for (int lag = 0; lag < 64; lag++) begin
        acc_real = 0;
        acc_imag = 0;
        for (int t = 1024 * side; t < 1024 * side + 1024; t++) begin
          word = adc.samples[lag + t];
          sample_i = longint'($signed(word[15:0]));
          sample_q = longint'($signed(word[31:16]));
          tap_i = longint'($signed(loaded_reference[t][15:8]));
          tap_q = longint'($signed(loaded_reference[t][7:0]));
          acc_real += sample_i * tap_i + sample_q * tap_q;
          acc_imag += sample_q * tap_i - sample_i * tap_q;
        end
        mag[side][lag] = (acc_real >>> 16) * (acc_real >>> 16) + (acc_imag >>> 16) * (acc_imag >>> 16);
      end
      best[side] = 0;
      for (int lag = 1; lag < 64; lag++)
        if (mag[side][lag] > mag[side][best[side]])
          best[side] = lag;
      peak[side] = longint'(best[side]) <<< 16;
      if (best[side] > 0 && best[side] < 63) begin
        numerator = mag[side][best[side] + 1] - mag[side][best[side] - 1];
        denominator = 2 * (2 * mag[side][best[side]] - mag[side][best[side] - 1] - mag[side][best[side] + 1]);
        delta = ((numerator < 0 ? -numerator : numerator) <<< 16) / denominator;
        peak[side] += numerator < 0 ? -delta : delta;
      end
      check(!(best[side] > 0 && best[side] < 63 && mag[side][best[side]] > (64'hFFFF <<< 16)),
            "the pass at scale 1.0 would count with DET_THRESHOLD FFFF");
    end
    want[0] = 32'(SCALE_ONE);
    want[1] = 32'((peak[0] + peak[1]) >>> 1);
    want[2] = 32'(peak[0]);
    want[3] = 32'(peak[1]);
    want[4] = 32'(mag[0][best[0]] >>> 24) & 32'hFFFF;
    want[5] = 32'(mag[1][best[1]] >>> 24) & 32'hFFFF;
    say($sformatf("bench correlation: up peak %08h at lag %0d, down peak %08h at lag %0d", want[2], best[0], want[3],
                  best[1]));

    clear_flags(16'h000F);
    command(CTRL_START);
    expect_accepted("START of the pass at scale 1.0");
    await_done(2000.0);
    read_status(status);
    check_equal("STATUS after the pass at scale 1.0", status & 16'h77FF,
                16'h1000 | STATUS_NO_PREAMBLE | STATUS_TAIL_INTACT | STATUS_TAIL_READY | STATUS_ARMED);
    spi.read_burst(REG_SCALE_HI, 10);
    labels = '{"SCALE", "OFFSET", "UP_PEAK", "DOWN_PEAK", "UP_MAG", "DOWN_MAG"};
    for (int k = 0; k < 4; k++)
      got[k] = {spi.rx[2 * k], spi.rx[2 * k + 1]};
    got[4] = {16'h0000, spi.rx[8]};
    got[5] = {16'h0000, spi.rx[9]};
    for (int k = 0; k < 6; k++)
      check_equal({labels[k], " after the pass at scale 1.0"}, got[k], want[k]);

    // Put the taps and the case's settings back
    reg_write(REG_REF_ADDR, 16'h0000);
    for (int k = 0; k < 4; k++) begin
      loaded_reference[k] = saved[k];
      spi.tx[k] = saved[k];
    end
    spi.write_burst(REG_REF_DATA, 4);
    write_settings();
    clear_flags(FLAG_DONE);
  endtask

  // Test mode with scan_en low

  // Hold a word on the sample input only around the rising edge of clk, with
  // its complement and adc_strobe low in the other half of the period
  task automatic test_mode_word(input logic [15:0] word, input logic strobe);
    @(negedge clk);
    #1.0;
    adc.adc_data = word;
    adc.adc_strobe = strobe;
    @(posedge clk);
    #1.0;
    adc.adc_data = ~word;
    adc.adc_strobe = 0;
  endtask

  task automatic test_mode_feed(input int first, input int count);
    for (int n = first; n < first + count; n++) begin
      test_mode_word(adc.samples[n][15:0], 1);
      test_mode_word(adc.samples[n][31:16], 0);
    end
  endtask

  // Release rst_n and shift a write frame at clk, one bit a cycle from the
  // first rising edge on, with spi_cs_n high. Each bit is held only around its
  // rising edge, like the sample words.
  task automatic test_mode_write_frame(input bit [6:0] address, input int words);
    logic [7:0] command;
    logic value;

    command = {1'b0, address};
    @(negedge clk);
    #1.0;
    spi.spi_mosi = command[7];
    rst_n = 1;
    rst_rise = $realtime;
    for (int b = 1; b <= 8 + 16 * words; b++) begin
      @(posedge clk);
      #1.0;
      spi.spi_mosi = ~spi.spi_mosi;
      @(negedge clk);
      checks++;
      if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b at bit %0d of a write frame in test mode", spi_miso, b));
      #1.0;
      if (b < 8)
        value = command[7 - b];
      else if (b < 8 + 16 * words)
        value = spi.tx[(b - 8) / 16][15 - (b - 8) % 16];
      else
        value = 0;
      spi.spi_mosi = value;
    end
  endtask

  task automatic run_test_mode();
    int latency;

    say("test mode: enter with rst_n low, adc_clk and spi_sck stopped, spi_cs_n high");
    clear_of_edges();
    rst_n = 0;
    wait_ns(20.0);
    test_mode = 1;
    adc_clock_on = 0;
    wait_ns(RESET_MIN);

    // ARM, then the registers up to SETTLE at their reset values but IRQ_ENABLE
    say("test mode: a write frame from the first clk edge after rst_n: ARM, IRQ_ENABLE.OVF_IN");
    spi.tx[0] = CTRL_ARM;
    spi.tx[1] = 16'h0001;
    spi.tx[2] = FLAG_OVF_IN;
    for (int k = 3; k < 6; k++)
      spi.tx[k] = 16'h0000;
    for (int k = 0; k < 7; k++)
      spi.tx[6 + k] = reset_value(7'(REG_SCALE_INIT_HI + k));
    test_mode_write_frame(REG_CTRL, 13);

    // Fill the snapshot and the ring, one sample every two cycles
    say("test mode: 4096 samples, one every two clk cycles");
    adc.fill_pattern(SAMPLE_DEPTH);
    test_mode_feed(0, 4096);
    repeat (20) @(posedge clk);
    #1.0;
    check_pin("ovf_in with 4096 samples in 4096 slots", ovf_in, 0);
    check_pin("irq with 4096 samples in 4096 slots", irq, 0);
    test_mode_feed(4096, 1);
    latency = 0;
    while (ovf_in !== 1'b1 && latency < 20) begin
      @(posedge clk);
      #1.0;
      latency++;
    end
    check_pin("ovf_in 20 cycles after sample 4096 found the ring full", ovf_in, 1);
    check_pin("irq with OVF_IN set and enabled", irq, 1);
    say($sformatf("test mode: ovf_in and irq high %0d cycles after sample 4096", latency));

    // Leave under reset, and read what was captured in normal operation
    say("test mode: leave with rst_n low");
    clear_of_edges();
    rst_n = 0;
    #1.0;
    check_pin("ovf_in with rst_n low", ovf_in, 0);
    check_pin("irq with rst_n low", irq, 0);
    wait_ns(20.0);
    test_mode = 0;
    adc_clock_on = 1;
    adc.adc_data = 0;
    adc.adc_strobe = 0;
    spi.spi_mosi = 0;
    fork
      pulse_reset(RESET_MIN);
      spi.idle_clocks(2);
    join
    expect_reg(REG_ID, 16'h57DA, "after test mode");
    expect_status_bits(16'hFFFF, 16'h0000, "after test mode");
    expect_flags(16'h000F, 16'h0000, "after test mode");
    check_pairing(16, "as captured in test mode", 0);
    dump_slots(2048, 1);
    check_equal("I word of ring slot 2048 (sample 4096 dropped)", spi.rx[0], 16'h1000 + 16'd2048);
    check_equal("Q word of ring slot 2048 (sample 4096 dropped)", spi.rx[1], 16'h5000 + 16'd2048);
    dump_slots(4095, 1);
    check_equal("I word of sample 4095", spi.rx[0], 16'h1000 + 16'd4095);
    check_equal("Q word of sample 4095", spi.rx[1], 16'h5000 + 16'd4095);
  endtask

  // Startup
  initial begin
    int limit_ms;
    logic [15:0] version;

    checks = 0;
    failures = 0;

    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 4'b0000;
    pins_checked = 0;
    adc_clock_on = 1;
    clocks_ready = 0;
    reference_loaded = 0;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // Give each test its own clock phases unless a seed is given
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
      for (int k = 0; k < test_name.len(); k++)
        seed = seed * 31 + test_name[k];
    end
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_random(seed);

    // Set the clock phases from the seed
    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_origin = 0.6 + random_range(0, 3000) / 1000.0;
    adc_origin = 1.2 + random_range(0, 40000) / 1000.0;
    spi.origin = 3.1 + random_range(0, 20000) / 1000.0;
    case (test_name)
      "refinement": limit_ms = 40;
      "streams":    limit_ms = 60;
      "case":       limit_ms = 60;
      default:      limit_ms = 20;
    endcase
    watchdog_ns = limit_ms * 1.0e6;

    // Give rst_n a falling edge before the clocks start, so that every asynchronous reset acts
    #0.2;
    rst_n = 0;
    clocks_ready = 1;
    say($sformatf("test %s, seed %0d, clk period %0.3f ns, phases clk %0.3f adc_clk %0.3f spi_sck %0.3f ns", test_name,
                  seed, period_ns, clk_origin, adc_origin, spi.origin));

    // Hold rst_n low for the minimum with both clocks running. A few spi_sck
    // edges with spi_cs_n high let the SPI registers see the reset, which the
    // simulator otherwise applies only on an edge of the reset net.
    wait_ns(adc_origin > clk_origin ? adc_origin : clk_origin);
    fork
      pulse_reset(test_name == "resets" ? RESET_MIN : 400.0);
      spi.idle_clocks(2);
    join
    wait_ns(60.0);
    checks++;
    if ($isunknown({out_clk, out_data, out_strobe, spi_miso, irq, lock, ovf_in, ovf_out, scan_out}))
      fail($sformatf("outputs unknown after reset: out_clk %b out_data %h out_strobe %b spi_miso %b irq %b lock %b ovf_in %b ovf_out %b scan_out %b",
                     out_clk, out_data, out_strobe, spi_miso, irq, lock, ovf_in, ovf_out, scan_out));
    check_pin("out_strobe after reset", out_strobe, 0);
    check_equal("out_data after reset", out_data, 16'h0000);
    check_pin("irq after reset", irq, 0);
    check_pin("lock after reset", lock, 0);
    check_pin("ovf_in after reset", ovf_in, 0);
    check_pin("ovf_out after reset", ovf_out, 0);
    pins_checked = 1;
    monitor.armed = 1;

    if (test_name == "resets") begin
      spi.exact_start = 1;
      reg_write(REG_SCALE_INIT_LO, 16'h1234);
      check(spi.frame_start - rst_rise < 100.5,
            $sformatf("first frame starts %0.1f ns after rst_n rises", spi.frame_start - rst_rise));
    end
    expect_reg(REG_ID, 16'h57DA, "after reset");
    reg_read(REG_VERSION, version);
    taps = version[7:0];
    set_register_map();
    check_equal("VERSION bits 15:8", version[15:8], 8'h01);
    check(taps >= 2 && taps <= 8 && taps != 7, $sformatf("VERSION gives %0d taps per cycle, outside 2 to 8 or 7", taps));
    say($sformatf("ID 57DA, VERSION %04h: %0d correlator taps per cycle", version, taps));

    case (test_name)
      "workload":  run_workload();
      "registers": run_registers();
      "resets":    run_resets();
      "spi":       run_spi();
      "test_mode": run_test_mode();
      "refinement": begin
        run_cases('{"edge_lag_0", "edge_lag_63", "empty_snapshot", "noise_only", "not_settled_settle_0"},
                  '{0, 0, 0, 0, 0});
        check_unity_pass();
        run_busy();
      end
      "case": begin
        if (!$value$plusargs("case=%s", case_name))
          fail("test=case needs +case=NAME");
        run_cases('{case_name}, '{0});
      end
      "streams":
        run_cases('{"stream_start_0970", "stream_start_1000", "stream_start_1030", "doppler_1025_search",
                    "doppler_1025_retry", "doppler_0975_search", "doppler_0975_retry", "slow_rate_lag_62",
                    "ring_laps"}, '{0, 0, 0, 0, OPTION_CLAMP_HIGH, 0, OPTION_CLAMP_LOW | OPTION_FILL_RING,
                                    OPTION_FAST_HEAD, OPTION_TOGGLE | OPTION_FAST_TAIL});
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    // Close the run
    check_pin("scan_out", scan_out == 0, 1);
    if (failures == 0) begin
      $display("checks made: %0d, failed: 0", checks);
      $display("BENCH PASS");
    end else begin
      $display("checks made: %0d, failed: %0d", checks, failures);
      $display("BENCH FAIL %0d checks failed", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
