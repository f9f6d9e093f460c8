// Register file and host commands

module wombat_regs #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        spi_write_toggle,
  input  logic [6:0]  spi_write_address,
  input  logic [15:0] spi_write_data,
  input  logic        spi_read_toggle,
  input  logic [6:0]  spi_read_address,
  input  logic        spi_read_next,
  output logic        spi_read_ack,
  output logic [15:0] spi_read_data,
  output logic        spi_read_advance,
  input  logic        spi_advance_toggle,

  output logic        cap_reset_request,
  output logic        dp_reset_request,
  input  logic        cap_busy,
  input  logic        dp_rst,

  output logic        cmd_arm,
  output logic        cmd_start,
  output logic        cmd_stop,
  output logic        cmd_snap_stream,

  output logic [31:0] cfg_scale_init,
  output logic [15:0] cfg_coarse_gain,
  output logic [15:0] cfg_fine_gain,
  output logic [15:0] cfg_sep_nominal,
  output logic [15:0] cfg_det_threshold,
  output logic [15:0] cfg_settle,
  output logic        cfg_out_enable,

  output logic        ref_wr,
  output logic [10:0] ref_addr,
  output logic [15:0] ref_tap,

  output logic        snap_req,
  output logic [11:0] snap_slot,
  input  logic        snap_valid,
  input  logic [31:0] snap_data,

  input  logic        cap_armed,
  input  logic        cap_snapshot_full,
  input  logic        cap_tail_ready,
  input  logic        cap_drop,
  input  logic        cap_overflow,
  input  logic        out_discard,

  input  logic [2:0]  seq_state,
  input  logic        seq_busy,
  input  logic        seq_tail_intact,
  input  logic        seq_lock,
  input  logic        seq_no_preamble,
  input  logic        seq_not_settled,
  input  logic [2:0]  seq_passes,
  input  logic        seq_done,
  input  logic [31:0] seq_scale,
  input  logic [31:0] seq_offset,
  input  logic [31:0] seq_up_peak,
  input  logic [31:0] seq_down_peak,
  input  logic [15:0] seq_up_mag,
  input  logic [15:0] seq_down_mag,
  input  logic [19:0] seq_pass_cycles,

  output logic        irq,
  output logic        lock,
  output logic        ovf_in,
  output logic        ovf_out
);

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_VERSION       = 7'h01;
  localparam logic [6:0] ADDR_CTRL          = 7'h02;
  localparam logic [6:0] ADDR_CONFIG        = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE    = 7'h04;
  localparam logic [6:0] ADDR_STATUS        = 7'h05;
  localparam logic [6:0] ADDR_FLAGS         = 7'h06;
  localparam logic [6:0] ADDR_SCALE_INIT_HI = 7'h08;
  localparam logic [6:0] ADDR_SCALE_INIT_LO = 7'h09;
  localparam logic [6:0] ADDR_COARSE_GAIN   = 7'h0A;
  localparam logic [6:0] ADDR_FINE_GAIN     = 7'h0B;
  localparam logic [6:0] ADDR_SEP_NOMINAL   = 7'h0C;
  localparam logic [6:0] ADDR_DET_THRESHOLD = 7'h0D;
  localparam logic [6:0] ADDR_SETTLE        = 7'h0E;
  localparam logic [6:0] ADDR_SCALE_HI      = 7'h10;
  localparam logic [6:0] ADDR_SCALE_LO      = 7'h11;
  localparam logic [6:0] ADDR_OFFSET_HI     = 7'h12;
  localparam logic [6:0] ADDR_OFFSET_LO     = 7'h13;
  localparam logic [6:0] ADDR_UP_PEAK_HI    = 7'h14;
  localparam logic [6:0] ADDR_UP_PEAK_LO    = 7'h15;
  localparam logic [6:0] ADDR_DOWN_PEAK_HI  = 7'h16;
  localparam logic [6:0] ADDR_DOWN_PEAK_LO  = 7'h17;
  localparam logic [6:0] ADDR_UP_MAG        = 7'h18;
  localparam logic [6:0] ADDR_DOWN_MAG      = 7'h19;
  localparam logic [6:0] ADDR_PASS_CYCLES_HI = 7'h1A;
  localparam logic [6:0] ADDR_PASS_CYCLES_LO = 7'h1B;
  localparam logic [6:0] ADDR_REF_ADDR      = 7'h20;
  localparam logic [6:0] ADDR_REF_DATA      = 7'h21;
  localparam logic [6:0] ADDR_SNAP_ADDR     = 7'h22;
  localparam logic [6:0] ADDR_SNAP_DATA     = 7'h23;

  localparam logic [15:0] CHIP_ID      = 16'h57DA;
  localparam logic [15:0] REFUSED_WORD = 16'hDEAD;

  localparam int FLAG_OVF_IN  = 1;
  localparam int FLAG_OVF_OUT = 2;

  localparam int CTRL_ARM         = 0;
  localparam int CTRL_START       = 1;
  localparam int CTRL_STOP        = 2;
  localparam int CTRL_CAP_RESET   = 3;
  localparam int CTRL_DP_RESET    = 4;
  localparam int CTRL_SNAP_STREAM = 5;

  logic        write_synced;
  logic        write_seen;
  logic        write_event;
  logic        read_synced;
  logic        read_seen;
  logic        read_event;
  logic        advance_synced;
  logic        advance_seen;
  logic        advance_event;

  logic        settings_write;
  logic        settings_enable;
  logic        settings_clock;

  logic [3:0]  irq_enable;
  logic [3:0]  irq_enable_next;
  logic [3:0]  flags;
  logic [3:0]  flags_next;
  logic [3:0]  flags_set;
  logic [3:0]  flags_clear;
  logic [10:0] ref_pointer;
  logic [12:0] snap_addr;
  logic [12:0] snap_pointer;
  logic        snap_fetch;
  logic        snap_half;

  logic [15:0] status;
  logic [15:0] read_value;

  logic        ctrl_write;
  logic [15:0] command;
  logic        cap_busy_now;
  logic        dp_busy_now;
  logic        seq_busy_now;
  logic        arm_ok;
  logic        armed_now;
  logic        intact_now;
  logic        start_ok;
  logic        snapshot_now;
  logic        snap_stream_ok;
  logic        stop_ok;
  logic        command_refused;
  logic        settings_refused;
  logic        ref_refused;
  logic        snap_refused;
  logic        refused;

  logic        start_staged;
  logic        snap_stream_staged;
  logic        stop_staged;
  logic        stop_staged_again;

  // Bring the SPI requests into the core
  wombat_sync #(.WIDTH(3)) u_spi_sync (
    .clock    (clk),
    .reset_n  (reset_n),
    .async_in ({spi_write_toggle, spi_read_toggle, spi_advance_toggle}),
    .sync_out ({write_synced, read_synced, advance_synced})
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      advance_seen <= 1'b0;
    end else begin
      write_seen <= write_synced;
      read_seen <= read_synced;
      advance_seen <= advance_synced;
    end
  end

  assign write_event = write_synced ^ write_seen;
  assign read_event = read_synced ^ read_seen;
  assign advance_event = advance_synced ^ advance_seen;

  // Check CTRL bits in their documented order, each against the effect of those before it
  assign ctrl_write = write_event & (spi_write_address == ADDR_CTRL);
  assign command = ctrl_write ? spi_write_data : 16'd0;

  assign cap_busy_now = cap_busy | command[CTRL_CAP_RESET];
  assign dp_busy_now = dp_rst | command[CTRL_DP_RESET];
  assign seq_busy_now = seq_busy & ~dp_busy_now;
  assign arm_ok = command[CTRL_ARM] & ~seq_busy_now & ~cap_busy_now;
  assign armed_now = (cap_armed & ~cap_busy_now) | arm_ok;
  assign intact_now = seq_tail_intact | arm_ok;
  assign start_ok = command[CTRL_START] & ~seq_busy_now & ~dp_busy_now & armed_now & intact_now;
  assign snapshot_now = cap_snapshot_full & ~cap_busy_now & ~arm_ok;
  assign snap_stream_ok = command[CTRL_SNAP_STREAM] & ~seq_busy_now & ~dp_busy_now & ~start_ok & snapshot_now;
  assign stop_ok = command[CTRL_STOP] & ~dp_busy_now;

  assign command_refused = (command[CTRL_ARM] & ~arm_ok) | (command[CTRL_START] & ~start_ok)
                         | (command[CTRL_SNAP_STREAM] & ~snap_stream_ok) | (command[CTRL_STOP] & ~stop_ok);

  // Issue resets and ARM first, then START or SNAP_STREAM, then STOP
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cap_reset_request <= 1'b0;
      dp_reset_request <= 1'b0;
      cmd_arm <= 1'b0;
      start_staged <= 1'b0;
      snap_stream_staged <= 1'b0;
      stop_staged <= 1'b0;
      cmd_start <= 1'b0;
      cmd_snap_stream <= 1'b0;
      stop_staged_again <= 1'b0;
      cmd_stop <= 1'b0;
    end else begin
      cap_reset_request <= command[CTRL_CAP_RESET];
      dp_reset_request <= command[CTRL_DP_RESET];
      cmd_arm <= arm_ok;
      start_staged <= start_ok;
      snap_stream_staged <= snap_stream_ok;
      stop_staged <= stop_ok;
      cmd_start <= start_staged;
      cmd_snap_stream <= snap_stream_staged;
      stop_staged_again <= stop_staged;
      cmd_stop <= stop_staged_again;
    end
  end

  // Write settings only while the sequencer is idle
  assign settings_write = write_event & (spi_write_address >= ADDR_SCALE_INIT_HI) & (spi_write_address <= ADDR_SETTLE);
  assign settings_refused = settings_write & seq_busy;

  // Open the gate during reset too. A simulator sees no edge on a reset that is low from time 0, and
  // these registers would then miss their reset values.
  assign settings_enable = write_event | ~reset_n;

  wombat_clock_gate u_settings_gate (
    .clock       (clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clock (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_out_enable <= 1'b1;
      irq_enable <= 4'd0;
      cfg_scale_init <= 32'h4000_0000;
      cfg_coarse_gain <= 16'd0;
      cfg_fine_gain <= 16'd0;
      cfg_sep_nominal <= 16'd0;
      cfg_det_threshold <= 16'hFFFF;
      cfg_settle <= 16'd0;
    end else begin
      cfg_out_enable <= (spi_write_address == ADDR_CONFIG) ? spi_write_data[0] : cfg_out_enable;
      irq_enable <= irq_enable_next;
      if (settings_write & ~seq_busy) begin
        case (spi_write_address)
          ADDR_SCALE_INIT_HI: cfg_scale_init[31:16] <= spi_write_data;
          ADDR_SCALE_INIT_LO: cfg_scale_init[15:0] <= spi_write_data;
          ADDR_COARSE_GAIN: cfg_coarse_gain <= spi_write_data;
          ADDR_FINE_GAIN: cfg_fine_gain <= spi_write_data;
          ADDR_SEP_NOMINAL: cfg_sep_nominal <= spi_write_data;
          ADDR_DET_THRESHOLD: cfg_det_threshold <= spi_write_data;
          default: cfg_settle <= spi_write_data;
        endcase
      end
    end
  end

  assign irq_enable_next = (write_event & (spi_write_address == ADDR_IRQ_ENABLE)) ? spi_write_data[3:0] : irq_enable;

  // Write reference taps
  assign ref_refused = write_event & (spi_write_address == ADDR_REF_DATA) & seq_busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ref_wr <= 1'b0;
      ref_pointer <= 11'd0;
    end else begin
      ref_wr <= 1'b0;
      if (write_event & (spi_write_address == ADDR_REF_ADDR)) begin
        ref_pointer <= spi_write_data[10:0];
      end else if (write_event & (spi_write_address == ADDR_REF_DATA) & ~seq_busy) begin
        ref_wr <= 1'b1;
        ref_pointer <= ref_pointer + 11'd1;
      end
    end
  end

  // The tap goes out with the address it was written at
  always_ff @(posedge clk) begin
    if (write_event & (spi_write_address == ADDR_REF_DATA)) begin
      ref_addr <= ref_pointer;
      ref_tap <= spi_write_data;
    end
  end

  // Move the snapshot pointer on for each word sent in full
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      snap_addr <= 13'd0;
    end else if (write_event & (spi_write_address == ADDR_SNAP_ADDR)) begin
      snap_addr <= spi_write_data[12:0];
    end else if (advance_event) begin
      snap_addr <= snap_addr + 13'd1;
    end
  end

  // Answer reads
  // SNAP_DATA goes to the pool. When the word in flight was fetched from the pool, the next word is
  // fetched from SNAP_ADDR + 1, because SNAP_ADDR moves only once that word has been sent in full;
  // after a refused word it is fetched from SNAP_ADDR. The SPI port tells the two apart (read_next).
  assign snap_pointer = snap_addr + {12'd0, spi_read_next};
  assign snap_refused = read_event & (spi_read_address == ADDR_SNAP_DATA) & seq_busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      spi_read_ack <= 1'b0;
      spi_read_advance <= 1'b0;
      snap_req <= 1'b0;
      snap_fetch <= 1'b0;
    end else begin
      snap_req <= 1'b0;
      if (read_event) begin
        if (spi_read_address != ADDR_SNAP_DATA) begin
          spi_read_ack <= ~spi_read_ack;
          spi_read_advance <= 1'b0;
        end else if (seq_busy) begin
          spi_read_ack <= ~spi_read_ack;
          spi_read_advance <= 1'b0;
        end else begin
          snap_req <= 1'b1;
          snap_fetch <= 1'b1;
        end
      end else if (snap_fetch & snap_valid) begin
        spi_read_ack <= ~spi_read_ack;
        spi_read_advance <= 1'b1;
        snap_fetch <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_event) begin
      spi_read_data <= (spi_read_address == ADDR_SNAP_DATA) ? REFUSED_WORD : read_value;
      snap_slot <= snap_pointer[12:1];
      snap_half <= snap_pointer[0];
    end else if (snap_fetch & snap_valid) begin
      spi_read_data <= snap_half ? snap_data[31:16] : snap_data[15:0];
    end
  end

  // Read view of the registers
  assign status = {1'b0, seq_passes, 1'b0, seq_not_settled, seq_no_preamble, seq_lock, seq_tail_intact,
                   dp_rst, cap_busy, cap_tail_ready, cap_armed, seq_state};

  always_comb begin
    case (spi_read_address)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_VERSION: read_value = {8'h01, 8'(TAPS)};
      ADDR_CONFIG: read_value = {15'd0, cfg_out_enable};
      ADDR_IRQ_ENABLE: read_value = {12'd0, irq_enable};
      ADDR_STATUS: read_value = status;
      ADDR_FLAGS: read_value = {12'd0, flags};
      ADDR_SCALE_INIT_HI: read_value = cfg_scale_init[31:16];
      ADDR_SCALE_INIT_LO: read_value = cfg_scale_init[15:0];
      ADDR_COARSE_GAIN: read_value = cfg_coarse_gain;
      ADDR_FINE_GAIN: read_value = cfg_fine_gain;
      ADDR_SEP_NOMINAL: read_value = cfg_sep_nominal;
      ADDR_DET_THRESHOLD: read_value = cfg_det_threshold;
      ADDR_SETTLE: read_value = cfg_settle;
      ADDR_SCALE_HI: read_value = seq_scale[31:16];
      ADDR_SCALE_LO: read_value = seq_scale[15:0];
      ADDR_OFFSET_HI: read_value = seq_offset[31:16];
      ADDR_OFFSET_LO: read_value = seq_offset[15:0];
      ADDR_UP_PEAK_HI: read_value = seq_up_peak[31:16];
      ADDR_UP_PEAK_LO: read_value = seq_up_peak[15:0];
      ADDR_DOWN_PEAK_HI: read_value = seq_down_peak[31:16];
      ADDR_DOWN_PEAK_LO: read_value = seq_down_peak[15:0];
      ADDR_UP_MAG: read_value = seq_up_mag;
      ADDR_DOWN_MAG: read_value = seq_down_mag;
      ADDR_PASS_CYCLES_HI: read_value = {12'd0, seq_pass_cycles[19:16]};
      ADDR_PASS_CYCLES_LO: read_value = seq_pass_cycles[15:0];
      ADDR_REF_ADDR: read_value = {5'd0, ref_pointer};
      ADDR_SNAP_ADDR: read_value = {3'd0, snap_addr};
      default: read_value = 16'd0;
    endcase
  end

  // Set and clear flags
  // A flag that is set in the cycle of its W1C write stays set.
  assign refused = command_refused | settings_refused | ref_refused | snap_refused;
  assign flags_set = {refused, out_discard, cap_drop | cap_overflow, seq_done};
  assign flags_clear = (write_event & (spi_write_address == ADDR_FLAGS)) ? spi_write_data[3:0] : 4'd0;
  assign flags_next = (flags & ~flags_clear) | flags_set;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flags <= 4'd0;
      irq <= 1'b0;
      lock <= 1'b0;
    end else begin
      flags <= flags_next;
      irq <= |(flags_next & irq_enable_next);
      lock <= seq_lock;
    end
  end

  assign ovf_in = flags[FLAG_OVF_IN];
  assign ovf_out = flags[FLAG_OVF_OUT];

endmodule
