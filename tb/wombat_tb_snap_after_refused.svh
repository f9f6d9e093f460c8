// Snapshot reads across the end of busy

  // Time at which a read frame asks for a word, in ns after spi_cs_n falls.
  // Word 0 is asked for at the last edge of the command byte, and every later
  // word at the first edge of the word before it.
  function automatic realtime read_request_time(input int word);
    return word == 0 ? 750.0 : 1600.0 * word + 50.0;
  endfunction

  // Pool word at a SNAP_ADDR value inside the snapshot, from the samples fed since ARM
  function automatic logic [15:0] snapshot_word(input int address);
    logic [31:0] sample;
    sample = adc.samples[(address / 2) % SNAPSHOT];
    return address % 2 == 0 ? sample[15:0] : sample[31:16];
  endfunction

  // Start a read frame at an exact time
  task automatic read_frame_at(input realtime start, input bit [6:0] address, input int words);
    if (start < $realtime || start < spi.high_until) begin
      fail($sformatf("no time left for a read frame of %s at %0.1f ns", reg_name(address), start));
      return;
    end
    wait_ns(start - $realtime);
    spi.exact_start = 1;
    spi.frame(1, address, words);
    check(spi.frame_start > start - 0.01 && spi.frame_start < start + 0.01, "a timed read frame started late");
  endtask

  // STATUS.STATE as the core sees it at a given time
  task automatic state_at(input realtime moment, output int state);
    read_frame_at(moment - read_request_time(0), REG_STATUS, 1);
    state = int'(spi.rx[0][2:0]);
  endtask

  // Issue SNAP_STREAM with the monitor set for the snapshot; returns the last spi_sck edge of the write
  task automatic snapshot_stream_start(output realtime issued);
    for (int k = 0; k < SNAPSHOT; k++)
      monitor.expected[k] = adc.samples[k];
    monitor.expect_stream("snapshot stream", SNAPSHOT, MODE_STRICT);
    command(CTRL_SNAP_STREAM);
    issued = spi.last_rise;
  endtask

  task automatic snapshot_stream_finish();
    wait_state(STATE_IDLE, 400.0, "after the snapshot stream");
    wait_us(2.0);
    check_equal("snapshot stream samples received", monitor.next_index, SNAPSHOT);
    monitor.expect_nothing("after the snapshot stream");
  endtask

  // Issue START on the held snapshot; returns the last spi_sck edge of the write
  task automatic refinement_start(output realtime issued);
    check_pin("irq before START", irq, 0);
    command(CTRL_START);
    issued = spi.last_rise;
  endtask

  task automatic refinement_finish();
    await_done(60000.0);
    expect_status_bits(STATUS_NO_PREAMBLE | STATUS_TAIL_INTACT | 16'h0007, STATUS_NO_PREAMBLE | STATUS_TAIL_INTACT,
                       "after a refinement of the held snapshot");
    clear_flags(FLAG_DONE);
  endtask

  // Time from the START write to DONE, seen on irq
  task automatic measure_refinement_end(output realtime delay);
    realtime issued;
    refinement_start(issued);
    refinement_finish();
    delay = irq_rise - issued;
    say($sformatf("snap after refused: a refinement ends %0.1f ns after the START write", delay));
  endtask

  // Time from the SNAP_STREAM write to STATE 0. STATUS is polled once a frame,
  // and the span is then halved on repeated streams, which run edge for edge
  // alike apart from the phase of the write against clk.
  task automatic measure_snapshot_end(output realtime delay);
    realtime issued;
    realtime early;
    realtime late;
    realtime middle;
    int state;

    snapshot_stream_start(issued);
    late = 2000.0;
    state_at(issued + late, state);
    check_equal("STATUS.STATE 2 us into the snapshot stream", state, STATE_SNAPSHOT);
    early = late;
    while (state == STATE_SNAPSHOT && late < 400000.0) begin
      early = late;
      late += 3500.0;
      state_at(issued + late, state);
    end
    check_equal("STATUS.STATE after the snapshot stream", state, STATE_IDLE);
    snapshot_stream_finish();

    while (late - early > 40.0) begin
      middle = (early + late) / 2.0;
      snapshot_stream_start(issued);
      state_at(issued + middle, state);
      check(state == STATE_SNAPSHOT || state == STATE_IDLE,
            $sformatf("STATUS.STATE %0d at the end of a snapshot stream", state));
      if (state == STATE_SNAPSHOT)
        early = middle;
      else
        late = middle;
      snapshot_stream_finish();
    end
    delay = (early + late) / 2.0;
    say($sformatf("snap after refused: a snapshot stream ends %0.1f to %0.1f ns after the SNAP_STREAM write", early,
                  late));
  endtask

  // One SNAP_DATA frame of a few words, timed so that busy ends between the
  // requests of word refused - 1 and word refused. The refused words must read
  // 0xDEAD, and the rest the pool words from SNAP_ADDR on, which then has moved
  // by the fetched words only.
  task automatic read_across_end(input bit stream, input realtime delay, input int refused, input int words,
                                 input int address, input string what);
    realtime issued;
    realtime start;
    logic [15:0] sent [0:15];
    string list;
    int seen;
    int fetched;

    say($sformatf("snap after refused: %0d words from SNAP_ADDR %04h across the end of %s, %0d of them refused",
                  words, address, what, refused));
    for (int k = 0; k < words; k++)
      check(snapshot_word(address + k) !== snapshot_word(address + k + 1) && snapshot_word(address + k) !== 16'hDEAD,
            $sformatf("pool words at %04h and %04h cannot be told apart", address + k, address + k + 1));
    reg_write(REG_SNAP_ADDR, 16'(address));
    expect_flags(FLAG_REFUSED | FLAG_DONE, 16'h0000, $sformatf("before the frame across the end of %s", what));

    // Aim the end of busy at the middle of the span between two requests
    if (stream)
      snapshot_stream_start(issued);
    else
      refinement_start(issued);
    start = issued + delay - (read_request_time(refused - 1) + read_request_time(refused)) / 2.0;
    read_frame_at(start, REG_SNAP_DATA, words);
    for (int k = 0; k < words; k++)
      sent[k] = spi.rx[k];
    if (stream)
      snapshot_stream_finish();
    else
      refinement_finish();

    // Refused words lead the frame
    seen = 0;
    while (seen < words && sent[seen] === 16'hDEAD)
      seen++;
    list = "";
    for (int k = 0; k < words; k++)
      list = {list, $sformatf(" %04h", sent[k])};
    say($sformatf("snap after refused: the frame read%s", list));
    if (seen == 0 || seen == words) begin
      fail($sformatf("the frame across the end of %s missed it: %0d of %0d words refused", what, seen, words));
      return;
    end
    if (seen != refused)
      say($sformatf("snap after refused: %0d words refused where %0d were aimed for", seen, refused));
    fetched = words - seen;

    // SNAP_ADDR moves by the fetched words only
    expect_reg(REG_SNAP_ADDR, 16'(address + fetched), $sformatf("after %0d refused and %0d fetched words across the end of %s",
                                                                seen, fetched, what));
    expect_refused($sformatf("SNAP_DATA words before the end of %s", what));

    // Fetched words follow from SNAP_ADDR, as a frame while idle reads them
    reg_write(REG_SNAP_ADDR, 16'(address));
    spi.read_burst(REG_SNAP_DATA, fetched);
    for (int k = 0; k < fetched; k++) begin
      check_equal($sformatf("pool word at %04h read while idle", address + k), spi.rx[k], snapshot_word(address + k));
      check_equal($sformatf("word %0d of the frame across the end of %s, after %0d refused (pool word at %04h)", seen + k,
                            what, seen, address + k), sent[seen + k], spi.rx[k]);
    end
    expect_reg(REG_SNAP_ADDR, 16'(address + fetched), "after the frame while idle");
  endtask

  task automatic run_snap_after_refused();
    realtime delay;

    // Hold a snapshot that refines to NO_PREAMBLE in one pass
    load_case("noise_only");
    load_reference();
    write_settings();
    arm_and_start(1);
    await_done(60000.0);
    check_outcome();
    adc.wait_fed();
    check_equal("passes of the refinement", params[10], 1);

    say("snap after refused: frames across the end of a refinement (STATE 2 to 0)");
    measure_refinement_end(delay);
    read_across_end(0, delay, 1, 2, 'h04D4, "a refinement");
    read_across_end(0, delay, 2, 4, 'h0A31, "a refinement");
    read_across_end(0, delay, 1, 3, 'h0333, "a refinement");

    say("snap after refused: frames across the end of a snapshot stream (STATE 4 to 0)");
    measure_snapshot_end(delay);
    read_across_end(1, delay, 2, 4, 'h04D4, "a snapshot stream");
    read_across_end(1, delay, 1, 2, 'h0A31, "a snapshot stream");
    read_across_end(1, delay, 3, 5, 'h0777, "a snapshot stream");
    expect_flags(FLAG_OVF_IN | FLAG_OVF_OUT | FLAG_REFUSED, 16'h0000, "after the frames across the end of busy");
  endtask
