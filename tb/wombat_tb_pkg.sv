// Testbench definitions and checks

`timescale 1ns/1ps

package wombat_tb_pkg;

  // Register addresses
  localparam bit [6:0] REG_ID            = 7'h00;
  localparam bit [6:0] REG_VERSION       = 7'h01;
  localparam bit [6:0] REG_CTRL          = 7'h02;
  localparam bit [6:0] REG_CONFIG        = 7'h03;
  localparam bit [6:0] REG_IRQ_ENABLE    = 7'h04;
  localparam bit [6:0] REG_STATUS        = 7'h05;
  localparam bit [6:0] REG_FLAGS         = 7'h06;
  localparam bit [6:0] REG_SCALE_INIT_HI = 7'h08;
  localparam bit [6:0] REG_SCALE_INIT_LO = 7'h09;
  localparam bit [6:0] REG_COARSE_GAIN   = 7'h0A;
  localparam bit [6:0] REG_FINE_GAIN     = 7'h0B;
  localparam bit [6:0] REG_SEP_NOMINAL   = 7'h0C;
  localparam bit [6:0] REG_DET_THRESHOLD = 7'h0D;
  localparam bit [6:0] REG_SETTLE        = 7'h0E;
  localparam bit [6:0] REG_SCALE_HI      = 7'h10;
  localparam bit [6:0] REG_SCALE_LO      = 7'h11;
  localparam bit [6:0] REG_OFFSET_HI     = 7'h12;
  localparam bit [6:0] REG_OFFSET_LO     = 7'h13;
  localparam bit [6:0] REG_UP_PEAK_HI    = 7'h14;
  localparam bit [6:0] REG_UP_PEAK_LO    = 7'h15;
  localparam bit [6:0] REG_DOWN_PEAK_HI  = 7'h16;
  localparam bit [6:0] REG_DOWN_PEAK_LO  = 7'h17;
  localparam bit [6:0] REG_UP_MAG        = 7'h18;
  localparam bit [6:0] REG_DOWN_MAG      = 7'h19;
  localparam bit [6:0] REG_PASS_CYCLES_HI = 7'h1A;
  localparam bit [6:0] REG_PASS_CYCLES_LO = 7'h1B;
  localparam bit [6:0] REG_REF_ADDR      = 7'h20;
  localparam bit [6:0] REG_REF_DATA      = 7'h21;
  localparam bit [6:0] REG_SNAP_ADDR     = 7'h22;
  localparam bit [6:0] REG_SNAP_DATA     = 7'h23;

  // CTRL bits
  localparam bit [15:0] CTRL_ARM         = 16'h0001;
  localparam bit [15:0] CTRL_START       = 16'h0002;
  localparam bit [15:0] CTRL_STOP        = 16'h0004;
  localparam bit [15:0] CTRL_CAP_RESET   = 16'h0008;
  localparam bit [15:0] CTRL_DP_RESET    = 16'h0010;
  localparam bit [15:0] CTRL_SNAP_STREAM = 16'h0020;

  // FLAGS bits
  localparam bit [15:0] FLAG_DONE    = 16'h0001;
  localparam bit [15:0] FLAG_OVF_IN  = 16'h0002;
  localparam bit [15:0] FLAG_OVF_OUT = 16'h0004;
  localparam bit [15:0] FLAG_REFUSED = 16'h0008;

  // STATUS fields
  localparam int STATE_IDLE     = 0;
  localparam int STATE_WAITING  = 1;
  localparam int STATE_REFINING = 2;
  localparam int STATE_STREAM   = 3;
  localparam int STATE_SNAPSHOT = 4;
  localparam bit [15:0] STATUS_ARMED          = 16'h0008;
  localparam bit [15:0] STATUS_TAIL_READY     = 16'h0010;
  localparam bit [15:0] STATUS_CAP_RESET_BUSY = 16'h0020;
  localparam bit [15:0] STATUS_DP_RESET_BUSY  = 16'h0040;
  localparam bit [15:0] STATUS_TAIL_INTACT    = 16'h0080;
  localparam bit [15:0] STATUS_LOCK           = 16'h0100;
  localparam bit [15:0] STATUS_NO_PREAMBLE    = 16'h0200;
  localparam bit [15:0] STATUS_NOT_SETTLED    = 16'h0400;

  // Case outcomes
  localparam int OUTCOME_LOCK        = 0;
  localparam int OUTCOME_NO_PREAMBLE = 1;
  localparam int OUTCOME_NOT_SETTLED = 2;

  // Output monitor modes
  localparam int MODE_NONE   = 0;
  localparam int MODE_STRICT = 1;
  localparam int MODE_GAPS   = 2;

  // Case options
  localparam int OPTION_TOGGLE    = 1;
  localparam int OPTION_FAST_HEAD = 2;
  localparam int OPTION_FAST_TAIL = 4;
  localparam int OPTION_FILL_RING = 8;
  localparam int OPTION_CLAMP_LOW  = 16;
  localparam int OPTION_CLAMP_HIGH = 32;
  localparam int FAST_HEAD        = 2000;

  // Sizes
  localparam int SAMPLE_DEPTH = 32768;
  localparam int REF_TAPS     = 2048;
  localparam int SNAPSHOT     = 2048;
  localparam int TAIL_SAMPLE  = 2180;
  localparam int RING_BASE    = 2048;

  // Scale range
  localparam longint SCALE_MIN = 64'h3E14_7AE2;
  localparam longint SCALE_MAX = 64'h41EB_851E;
  localparam longint SCALE_ONE = 64'h4000_0000;

  int checks;
  int failures;
  bit keep_going;

  // Report a progress line
  function automatic void say(string text);
    $display("[%11.1f ns] %s", $realtime, text);
  endfunction

  // Report a failure, and stop unless +keep_going was given
  function automatic void fail(string reason);
    failures++;
    $display("[%11.1f ns] BENCH FAIL %s", $realtime, reason);
    if (!keep_going) begin
      $display("checks made: %0d, failed: %0d", checks, failures);
      $error("%s", reason);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  function automatic void check_equal(string what, logic [31:0] actual, logic [31:0] expected);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  // Deterministic random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic void seed_random(int unsigned seed);
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    repeat (8) void'(next_random());
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Uniform integer in low .. high
  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic string hex_word(logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  // Datapath arithmetic of the specification, for the checks that the bench computes itself

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // One part (I or Q) of the cubic Farrow resampler at phase mu
  function automatic logic [15:0] farrow_part(input longint a, input longint b, input longint c, input longint d,
                                              input longint mu);
    longint k3;
    longint k2;
    longint k1;
    longint h2;
    longint h1;
    longint h0;
    k3 = -a + 3 * b - 3 * c + d;
    k2 = 3 * a - 6 * b + 3 * c;
    k1 = -2 * a - 3 * b + 6 * c - d;
    h2 = k2 + ((k3 * mu) >>> 16);
    h1 = k1 + ((h2 * mu) >>> 16);
    h0 = (h1 * mu) >>> 16;
    return sat16(b + ((h0 * 10923 + 32768) >>> 16));
  endfunction

  // Resampled word {Q, I} from the four samples around a position
  function automatic logic [31:0] farrow_word(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                              input logic [31:0] d, input longint position);
    longint mu;
    mu = (position >>> 14) & 64'hFFFF;
    return {farrow_part(longint'($signed(a[31:16])), longint'($signed(b[31:16])), longint'($signed(c[31:16])),
                        longint'($signed(d[31:16])), mu),
            farrow_part(longint'($signed(a[15:0])), longint'($signed(b[15:0])), longint'($signed(c[15:0])),
                        longint'($signed(d[15:0])), mu)};
  endfunction

  // Scale after a counted pass, before and after the clamp
  function automatic longint corrected_scale(input longint scale, input longint error, input longint gain);
    longint correction;
    correction = (error * gain) >>> 10;
    return scale + ((scale * correction) >>> 30);
  endfunction

  function automatic longint clamp_scale(input longint scale);
    if (scale < SCALE_MIN)
      return SCALE_MIN;
    if (scale > SCALE_MAX)
      return SCALE_MAX;
    return scale;
  endfunction

endpackage
