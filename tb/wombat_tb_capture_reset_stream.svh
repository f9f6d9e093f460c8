// Capture reset in a payload stream

  localparam int      STREAM_WRAP        = 32768;
  localparam int      OUTPUTS_IN_FLIGHT  = 16;
  localparam realtime CAPTURE_RESET_WAIT = 400.0;

  // Input sample n. Past sample 32767 the converter sends the case again from its start.
  function automatic logic [31:0] fed_sample(input longint n);
    return adc.samples[n % SAMPLE_DEPTH];
  endfunction

  function automatic longint stream_start_position();
    return ((longint'($signed(params[12])) + (longint'(RING_BASE) <<< 16)) * longint'(params[11])) >>> 16;
  endfunction

  // Outputs that the first count input samples allow, each needing its four window samples
  function automatic int outputs_for(input int count);
    longint position;
    int index;
    position = stream_start_position();
    index = 0;
    while ((position >>> 30) + 3 <= count) begin
      index++;
      position += longint'(params[11]);
    end
    return index;
  endfunction

  // Fill the input past the case with random words, and extend the expected
  // stream over it with the bench's resampler, after checking that resampler
  // against the model's words. Returns the number of expected outputs.
  task automatic plan_long_stream(output int total);
    longint position;
    longint sample;
    logic [31:0] word;

    for (int n = params[2]; n < SAMPLE_DEPTH; n++)
      adc.samples[n] = next_random();
    position = stream_start_position();
    total = 0;
    while (total < SAMPLE_DEPTH) begin
      sample = position >>> 30;
      word = farrow_word(fed_sample(sample - 1), fed_sample(sample), fed_sample(sample + 1), fed_sample(sample + 2),
                         position);
      if (total < params[17])
        check_equal($sformatf("%s stream word %0d from the bench's resampler against the model", case_name, total), word,
                    monitor.expected[total]);
      else
        monitor.expected[total] = word;
      total++;
      position += longint'(params[11]);
    end
    say($sformatf("capture reset stream: %0d outputs planned, up to input sample %0d", total, position >>> 30));
  endtask

  function automatic int samples_sent(input bit wrapped);
    return wrapped ? STREAM_WRAP + adc.next_sample : adc.next_sample;
  endfunction

  // Refine and lock, stream until count samples have been captured, then
  // issue a capture reset. With the converter stopped the stream has caught
  // up and waits, so no output may follow the reset. With the converter going
  // on, only the outputs already in the output FIFO and the resampler may.
  task automatic capture_reset_round(input int count, input bit goes_on, input int total, input string what);
    logic [15:0] status;
    int waiting;
    int issued;
    bit wrapped;

    say($sformatf("capture reset stream: %s", what));
    arm_and_start(1);
    monitor.expect_stream(what, total, MODE_STRICT);
    await_done(60000.0);
    check_outcome();
    adc.wait_fed();

    // Feed on past the case, and from its start again past sample 32767
    wrapped = 0;
    if (count > STREAM_WRAP) begin
      adc.feed(params[2], STREAM_WRAP, 2);
      adc.wait_fed();
      wrapped = 1;
      adc.feed(0, goes_on ? STREAM_WRAP : count - STREAM_WRAP, 2);
    end else
      adc.feed(params[2], goes_on ? STREAM_WRAP : count, 2);
    if (goes_on)
      while (samples_sent(wrapped) < count)
        wait_us(1.0);
    else begin
      adc.wait_fed();
      wait_us(20.0);
      waiting = outputs_for(count);
      check_equal($sformatf("outputs of the stream waiting after %0d samples (%s)", count, what), monitor.next_index,
                  waiting);
    end
    expect_status_bits(STATUS_ARMED | STATUS_LOCK | 16'h0007, STATUS_ARMED | STATUS_LOCK | 16'(STATE_STREAM),
                       $sformatf("before the capture reset (%s)", what));

    // Capture reset with the stream running
    command(CTRL_CAP_RESET);
    issued = monitor.next_index;
    monitor.label = {what, ", after the capture reset"};
    say($sformatf("capture reset stream: capture reset at output %0d, %0d samples sent", issued, samples_sent(wrapped)));
    wait_us(CAPTURE_RESET_WAIT);
    say($sformatf("capture reset stream: %0d outputs in %0.0f us after the capture reset", monitor.next_index - issued,
                  CAPTURE_RESET_WAIT));
    check(monitor.next_index - issued <= OUTPUTS_IN_FLIGHT,
          $sformatf("%0d outputs followed a capture reset (%s), at most %0d were in flight", monitor.next_index - issued,
                    what, OUTPUTS_IN_FLIGHT));
    if (!goes_on)
      check_equal($sformatf("outputs after a capture reset with the stream waiting (%s)", what), monitor.next_index,
                  waiting);
    read_status(status);
    check_equal($sformatf("STATUS after the capture reset (%s)", what),
                status & (16'h0007 | STATUS_ARMED | STATUS_TAIL_READY | STATUS_CAP_RESET_BUSY | STATUS_LOCK),
                STATUS_LOCK | 16'(STATE_STREAM));
    if (goes_on)
      adc.halt();
    expect_flags(FLAG_OVF_IN | FLAG_OVF_OUT, 16'h0000, $sformatf("after the capture reset (%s)", what));

    // STOP ends the waiting stream
    command(CTRL_STOP);
    expect_accepted($sformatf("STOP after the capture reset (%s)", what));
    wait_state(STATE_IDLE, 20.0, $sformatf("after STOP (%s)", what));
    wait_us(2.0);
    monitor.expect_nothing($sformatf("after STOP (%s)", what));
    say($sformatf("capture reset stream: %0d outputs checked (%s)", monitor.next_index, what));
  endtask

  task automatic run_capture_reset_stream();
    int total;

    load_case("stream_start_1030");
    check_equal("passes of the case", params[10], 1);
    load_reference();
    write_settings();
    plan_long_stream(total);
    capture_reset_round(6000, 0, total, "capture reset at input sample 6000, converter stopped");
    capture_reset_round(34000, 0, total, "capture reset at input sample 34000, converter stopped");
    capture_reset_round(34000, 1, total, "capture reset at input sample 34000, converter going on");
  endtask
