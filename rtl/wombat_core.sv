// Wombat-DSA core

module wombat_core #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic [15:0] adc_data,
  input  logic        adc_strobe,
  output logic        out_clk,
  output logic [15:0] out_data,
  output logic        out_strobe,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  output logic        lock,
  output logic        ovf_in,
  output logic        ovf_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Clocks and resets
  logic adc_clock;
  logic spi_clock;
  logic core_reset_n;
  logic adc_reset_n;
  logic spi_frame_reset_n;
  logic cap_hold;
  logic cap_busy;
  logic cap_clear;
  logic dp_rst;
  logic cap_reset_request;
  logic dp_reset_request;

  // Capture
  logic        sample_valid;
  logic [31:0] sample;
  logic        cap_valid;
  logic [31:0] cap_sample;
  logic        cap_pop;
  logic        cap_overflow;
  logic [15:0] cap_count;
  logic        cap_armed;
  logic        cap_snapshot_full;
  logic        cap_tail_ready;
  logic        cap_drop;

  // Pool
  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [71:0]  bank_address;
  logic [31:0]  bank_write_data;
  logic [255:0] bank_data;

  // Window and snapshot reads
  logic         win_req;
  logic [47:0]  win_slot;
  logic         win_zero;
  logic [127:0] win_data;
  logic [15:0]  release_ptr;
  logic         snap_req;
  logic [11:0]  snap_slot;
  logic         snap_valid;
  logic [31:0]  snap_data;

  // SPI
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

  // Commands and settings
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

  // Sequencer status
  logic [2:0]  seq_state;
  logic        seq_busy;
  logic        seq_tail_intact;
  logic        seq_lock;
  logic        seq_no_preamble;
  logic        seq_not_settled;
  logic [2:0]  seq_passes;
  logic        seq_done;
  logic [31:0] seq_scale;
  logic [31:0] seq_offset;
  logic [31:0] seq_up_peak;
  logic [31:0] seq_down_peak;
  logic [15:0] seq_up_mag;
  logic [15:0] seq_down_mag;
  logic [19:0] seq_pass_cycles;

  // Runs
  logic        pass_start;
  logic        stream_start;
  logic        snapshot_start;
  logic        run_stop;
  logic [31:0] run_scale;
  logic [45:0] run_position;
  logic        run_done;

  // Correlation
  logic        res_valid;
  logic [31:0] res_sample;
  logic        tap_ready;
  logic [15:0] tap_data;
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic        tap_down;
  logic        tap_take;
  logic        corr_valid;
  logic        corr_down;
  logic [19:0] corr_real;
  logic [19:0] corr_imag;
  logic        peak_done;
  logic [5:0]  up_index;
  logic [31:0] up_peak;
  logic [39:0] up_mag;
  logic [5:0]  down_index;
  logic [31:0] down_peak;
  logic [39:0] down_mag;

  // Output
  logic        out_valid;
  logic [31:0] out_sample;
  logic        out_pop;
  logic        out_discard;

  wombat_test u_test (
    .clk       (clk),
    .adc_clk   (adc_clk),
    .spi_sck   (spi_sck),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .adc_clock (adc_clock),
    .spi_clock (spi_clock),
    .scan_out  (scan_out)
  );

  wombat_reset u_reset (
    .clk               (clk),
    .adc_clock         (adc_clock),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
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

  wombat_capture u_capture (
    .clock        (adc_clock),
    .reset_n      (adc_reset_n),
    .hold         (cap_hold),
    .adc_data     (adc_data),
    .adc_strobe   (adc_strobe),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  wombat_capture_fifo u_capture_fifo (
    .write_clock   (adc_clock),
    .write_reset_n (adc_reset_n),
    .write_hold    (cap_hold),
    .scan_en       (scan_en),
    .write_valid   (sample_valid),
    .write_data    (sample),
    .read_clock    (clk),
    .read_reset_n  (core_reset_n),
    .read_clear    (cap_clear),
    .read_hold     (cap_busy),
    .read_valid    (cap_valid),
    .read_data     (cap_sample),
    .read_pop      (cap_pop),
    .overflow      (cap_overflow)
  );

  wombat_crossbar u_crossbar (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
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
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_data       (bank_data)
  );

  wombat_spi u_spi (
    .spi_clock      (spi_clock),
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

  wombat_regs #(.TAPS(TAPS)) u_regs (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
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
    .cap_armed          (cap_armed),
    .cap_snapshot_full  (cap_snapshot_full),
    .cap_tail_ready     (cap_tail_ready),
    .cap_drop           (cap_drop),
    .cap_overflow       (cap_overflow),
    .out_discard        (out_discard),
    .seq_state          (seq_state),
    .seq_busy           (seq_busy),
    .seq_tail_intact    (seq_tail_intact),
    .seq_lock           (seq_lock),
    .seq_no_preamble    (seq_no_preamble),
    .seq_not_settled    (seq_not_settled),
    .seq_passes         (seq_passes),
    .seq_done           (seq_done),
    .seq_scale          (seq_scale),
    .seq_offset         (seq_offset),
    .seq_up_peak        (seq_up_peak),
    .seq_down_peak      (seq_down_peak),
    .seq_up_mag         (seq_up_mag),
    .seq_down_mag       (seq_down_mag),
    .seq_pass_cycles    (seq_pass_cycles),
    .irq                (irq),
    .lock               (lock),
    .ovf_in             (ovf_in),
    .ovf_out            (ovf_out)
  );

  wombat_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .dp_rst            (dp_rst),
    .scan_en           (scan_en),
    .cmd_arm           (cmd_arm),
    .cmd_start         (cmd_start),
    .cmd_stop          (cmd_stop),
    .cmd_snap_stream   (cmd_snap_stream),
    .cfg_scale_init    (cfg_scale_init),
    .cfg_coarse_gain   (cfg_coarse_gain),
    .cfg_fine_gain     (cfg_fine_gain),
    .cfg_sep_nominal   (cfg_sep_nominal),
    .cfg_det_threshold (cfg_det_threshold),
    .cfg_settle        (cfg_settle),
    .cap_tail_ready    (cap_tail_ready),
    .pass_start        (pass_start),
    .stream_start      (stream_start),
    .snapshot_start    (snapshot_start),
    .run_stop          (run_stop),
    .run_scale         (run_scale),
    .run_position      (run_position),
    .run_done          (run_done),
    .peak_done         (peak_done),
    .up_index          (up_index),
    .up_peak           (up_peak),
    .up_mag            (up_mag),
    .down_index        (down_index),
    .down_peak         (down_peak),
    .down_mag          (down_mag),
    .seq_state         (seq_state),
    .seq_busy          (seq_busy),
    .seq_tail_intact   (seq_tail_intact),
    .seq_lock          (seq_lock),
    .seq_no_preamble   (seq_no_preamble),
    .seq_not_settled   (seq_not_settled),
    .seq_passes        (seq_passes),
    .seq_done          (seq_done),
    .seq_scale         (seq_scale),
    .seq_offset        (seq_offset),
    .seq_up_peak       (seq_up_peak),
    .seq_down_peak     (seq_down_peak),
    .seq_up_mag        (seq_up_mag),
    .seq_down_mag      (seq_down_mag),
    .seq_pass_cycles   (seq_pass_cycles)
  );

  wombat_resampler #(.TAPS(TAPS)) u_resampler (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .dp_rst         (dp_rst),
    .scan_en        (scan_en),
    .cmd_arm        (cmd_arm),
    .pass_start     (pass_start),
    .stream_start   (stream_start),
    .snapshot_start (snapshot_start),
    .run_stop       (run_stop),
    .run_scale      (run_scale),
    .run_position   (run_position),
    .run_done       (run_done),
    .win_req        (win_req),
    .win_slot       (win_slot),
    .win_zero       (win_zero),
    .win_data       (win_data),
    .cap_count      (cap_count),
    .cap_armed      (cap_armed),
    .release_ptr    (release_ptr),
    .res_valid      (res_valid),
    .res_sample     (res_sample),
    .out_valid      (out_valid),
    .out_sample     (out_sample),
    .out_pop        (out_pop)
  );

  wombat_reference #(.TAPS(TAPS)) u_reference (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .dp_rst     (dp_rst),
    .scan_en    (scan_en),
    .ref_wr     (ref_wr),
    .ref_addr   (ref_addr),
    .ref_tap    (ref_tap),
    .pass_start (pass_start),
    .run_stop   (run_stop),
    .tap_ready  (tap_ready),
    .tap_data   (tap_data),
    .tap_valid  (tap_valid),
    .tap_first  (tap_first),
    .tap_last   (tap_last),
    .tap_down   (tap_down),
    .tap_take   (tap_take)
  );

  wombat_correlator #(.TAPS(TAPS)) u_correlator (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .dp_rst     (dp_rst),
    .scan_en    (scan_en),
    .pass_start (pass_start),
    .res_valid  (res_valid),
    .res_sample (res_sample),
    .tap_ready  (tap_ready),
    .tap_data   (tap_data),
    .tap_valid  (tap_valid),
    .tap_first  (tap_first),
    .tap_last   (tap_last),
    .tap_down   (tap_down),
    .tap_take   (tap_take),
    .corr_valid (corr_valid),
    .corr_down  (corr_down),
    .corr_real  (corr_real),
    .corr_imag  (corr_imag)
  );

  wombat_peak u_peak (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .dp_rst     (dp_rst),
    .scan_en    (scan_en),
    .pass_start (pass_start),
    .run_stop   (run_stop),
    .corr_valid (corr_valid),
    .corr_down  (corr_down),
    .corr_real  (corr_real),
    .corr_imag  (corr_imag),
    .peak_done  (peak_done),
    .up_index   (up_index),
    .up_peak    (up_peak),
    .up_mag     (up_mag),
    .down_index (down_index),
    .down_peak  (down_peak),
    .down_mag   (down_mag)
  );

  wombat_output u_output (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .dp_rst      (dp_rst),
    .out_enable  (cfg_out_enable),
    .out_valid   (out_valid),
    .out_sample  (out_sample),
    .out_pop     (out_pop),
    .out_discard (out_discard),
    .out_clk     (out_clk),
    .out_data    (out_data),
    .out_strobe  (out_strobe)
  );

endmodule
