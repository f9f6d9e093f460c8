Unit ports
==========

Each unit of ``wombat_core`` is a module of its own. This page lists the
ports of every unit, with the timing and behaviour that the units rely on
between them. Every port is on ``clk`` unless stated, ``rst_n`` is the
core's synchronized reset and ``dp_rst`` the 8-cycle datapath reset. Units
with an idle state gate their clock through ``wombat_clock_gate``, with
``scan_en`` as its test enable.

wombat_resampler
----------------

The resampler keeps the input position (16 integer and 30 fraction bits),
issues the window request of each output and computes the cubic Farrow
interpolation for I and Q. A window request in cycle *c* finds its data in
the window register at edge *c* + 5. The output leaves on ``res_valid`` (a
pass) or ``out_valid`` (a stream) 11 cycles after the request.

A pass (``pass_start``) issues ceil(64 / ``TAPS``) groups of 2,047 +
``TAPS`` outputs, one output a cycle with one free cycle between groups,
and raises ``run_done`` with the last. The free cycle ends the window's
bank claims at the jump back to the next group's first position, so a
capture write waits at most 5 cycles in a pass.
A stream (``stream_start``) starts at ``run_position`` and issues at most
every fourth cycle, when capture is armed, ``cap_count`` shows sample
*i* + 2 written and a credit is held. The credits start at 16 after
``rst_n`` and ``dp_rst``, and each ``out_pop`` returns one. The snapshot
stream (``snapshot_start``) issues samples 0 to 2047 at phase 0 under the
same credit and spacing rule, without the capture check, and raises
``run_done`` with the last.

``release_ptr`` is 2048 after ``rst_n`` and ``cmd_arm``. Each stream output
sets it to *i* − 1 once that sample lies in the ring. The snapshot stream
and ``dp_rst`` leave it alone. ``run_stop`` ends any run and drops the pass
outputs still in the pipeline. Stream outputs in the pipeline are finished,
because they already hold their credits.

A capture reset clears ``cap_count`` and ``cap_armed`` together, so a stream
that meets one issues nothing more and waits until ``run_stop`` or
``dp_rst``, wherever its position lies.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clk``                  in     1    core clock
``rst_n``                in     1    reset, active low
``dp_rst``               in     1    datapath reset
``scan_en``              in     1    clock gate test enable
``cmd_arm``              in     1    ARM accepted, resets ``release_ptr``
``pass_start``           in     1    start a pass at ``run_scale``
``stream_start``         in     1    start a stream at ``run_position`` and ``run_scale``
``snapshot_start``       in     1    start the snapshot stream
``run_stop``             in     1    end the run
``run_scale``            in     32   scale, 2.30
``run_position``         in     46   stream start position, 30 fraction bits
``run_done``             out    1    last output of a pass or snapshot stream issued
``win_req``              out    1    window read in this cycle
``win_slot``             out    48   slots of samples *i* − 1 .. *i* + 2, 12 bits each, *i* − 1 lowest
``win_zero``             out    1    sample *i* − 1 is sample −1
``win_data``             in     128  window words {Q, I}, same order as ``win_slot``
``cap_count``            in     16   samples written since ARM
``cap_armed``            in     1    capture armed, needed for a stream output
``release_ptr``          out    16   oldest sample still held
``res_valid``            out    1    pass output for the correlator
``res_sample``           out    32   output {Q, I}
``out_valid``            out    1    stream output for the output FIFO
``out_sample``           out    32   output {Q, I}
``out_pop``              in     1    one sample left the output FIFO
======================== ====== ==== =====================================================

wombat_reference
----------------

The reference unit holds the 2,048 taps in two 256 x 64 macros through
``wombat_reference_bank``. Tap *t* lies in word *t* / 4, which is in bank
(*t* / 4) mod 2 at address *t* / 8, in bits 16 × (*t* mod 4) + 15 down to
16 × (*t* mod 4), as {I[7:0], Q[7:0]}. A host write replaces one tap with
the macro's bit mask. A host write during a pass is lost, because the
register unit refuses it.

After ``pass_start`` the unit reads one word every fourth tap, alternating
banks, and offers the taps of each lag group in order with ``tap_ready``.
Each ``tap_take`` moves to the next tap. The last ``TAPS`` − 1 entries of a
group carry ``tap_valid`` low. The flags mark the first and last tap of
each half: ``tap_first`` at taps 0 and 1024, ``tap_last`` at taps 1023 and
2047, and ``tap_down`` from tap 1024 on.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clk``                  in     1    core clock
``rst_n``                in     1    reset, active low
``dp_rst``               in     1    datapath reset, ends a pass
``scan_en``              in     1    clock gate test enable
``ref_wr``               in     1    host tap write
``ref_addr``             in     11   tap number
``ref_tap``              in     16   tap {I[7:0], Q[7:0]}
``pass_start``           in     1    start reading from tap 0
``run_stop``             in     1    end the pass
``tap_ready``            out    1    a tap entry is offered
``tap_data``             out    16   tap {I[7:0], Q[7:0]}
``tap_valid``            out    1    the entry is a tap of the group
``tap_first``            out    1    tap 0 or 1024
``tap_last``             out    1    tap 1023 or 2047
``tap_down``             out    1    tap 1024 or above
``tap_take``             in     1    the correlator took the entry
======================== ====== ==== =====================================================

wombat_reference_bank
---------------------

The bank wrapper holds one ``RM_IHPSG13_1P_256x64_c2_bm_bist``, with
``A_DLY`` tied high and the BIST port held off. Every input must come from
a register, and ``read_data`` must be registered beside the macro.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clock``                in     1    macro clock
``enable``               in     1    access in this cycle
``write``                in     1    write access
``read``                 in     1    read access
``address``              in     8    word address
``write_data``           in     64   write word
``write_mask``           in     64   bits to write
``read_data``            out    64   word read, held until the next read
======================== ====== ==== =====================================================

wombat_correlator
-----------------

The correlator has ``TAPS`` lanes. Each resampled output shifts one tap
entry into the tap line, so lane *j* works with tap *n* − *j* at step *n*
of a group. A lane multiplies the output by the conjugate tap in one stage
and accumulates in the next, loading its 36-bit sums at ``tap_first``. A
lane that has added its ``tap_last`` product hands its sums over for one
cycle. Lanes finish one after another, so at most one sum a cycle leaves
on ``corr_valid``, up-chirp sums and down-chirp sums each in rising lag
order. ``corr_real`` and ``corr_imag`` are bits 35 to 16 of the sums, which
is all that the magnitude uses.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clk``                  in     1    core clock
``rst_n``                in     1    reset, active low
``dp_rst``               in     1    datapath reset
``scan_en``              in     1    clock gate test enable
``pass_start``           in     1    clear the tap line
``res_valid``            in     1    resampled output
``res_sample``           in     32   output {Q, I}
``tap_ready``            in     1    tap entry offered
``tap_data``             in     16   tap {I[7:0], Q[7:0]}
``tap_valid``            in     1    tap of the group
``tap_first``            in     1    first tap of a half
``tap_last``             in     1    last tap of a half
``tap_down``             in     1    down-chirp half
``tap_take``             out    1    tap entry taken
``corr_valid``           out    1    one lag sum
``corr_down``            out    1    down-chirp sum
``corr_real``            out    20   real sum, bits 35:16
``corr_imag``            out    20   imaginary sum, bits 35:16
======================== ====== ==== =====================================================

wombat_peak
-----------

The peak unit forms the 40-bit magnitude of each lag sum in two stages and
keeps, for the up-chirp and the down-chirp, the lowest lag of the largest
magnitude with both neighbours. Sums beyond lag 63 are ignored. After the
down-chirp sum of lag 63 it fits both peaks with a 16-step divider and
raises ``peak_done`` about 40 cycles later. The index and magnitude
outputs hold from ``peak_done`` until the next ``pass_start``, the peak
outputs until the next ``peak_done``.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clk``                  in     1    core clock
``rst_n``                in     1    reset, active low
``dp_rst``               in     1    datapath reset
``scan_en``              in     1    clock gate test enable
``pass_start``           in     1    start a search
``run_stop``             in     1    drop the search
``corr_valid``           in     1    one lag sum
``corr_down``            in     1    down-chirp sum
``corr_real``            in     20   real sum, bits 35:16
``corr_imag``            in     20   imaginary sum, bits 35:16
``peak_done``            out    1    both peaks fitted
``up_index``             out    6    up-chirp peak lag *k*
``up_peak``              out    32   up-chirp peak, 16 fraction bits
``up_mag``               out    40   up-chirp magnitude at *k*
``down_index``           out    6    down-chirp peak lag *k*
``down_peak``            out    32   down-chirp peak, 16 fraction bits
``down_mag``             out    40   down-chirp magnitude at *k*
======================== ====== ==== =====================================================

wombat_sequencer
----------------

The sequencer runs the refinement, the payload stream and the snapshot
stream, and holds the status and result registers. START loads the clamped
SCALE_INIT into SCALE and clears LOCK, NO_PREAMBLE, NOT_SETTLED, PASSES
and PASS_CYCLES. The first pass starts once ``cap_tail_ready`` is high.
After each pass the sequencer judges the peaks and computes the separation
error, the correction and the stream start with one serial 34 x 34
multiplier, 34 cycles a product. The outcome is reported with a ``seq_done``
pulse. On LOCK the pulse comes with ``stream_start``, so STATE is 3 when
DONE is seen.

PASS_CYCLES counts a pass from the cycle of ``pass_start`` to the cycle in
which its outcome or its corrected scale is known, and keeps the longest
since START, up to 0xFFFFF. ``seq_tail_intact`` is set by ARM and cleared by
the start of a payload stream. STOP ends any run without DONE and clears
LOCK. ``dp_rst`` returns the sequencer to idle and clears LOCK, and keeps
SCALE, OFFSET, the peaks, the magnitudes, PASSES, NO_PREAMBLE, NOT_SETTLED,
PASS_CYCLES and TAIL_INTACT.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clk``                  in     1    core clock
``rst_n``                in     1    reset, active low
``dp_rst``               in     1    datapath reset
``scan_en``              in     1    clock gate test enable
``cmd_arm``              in     1    ARM accepted
``cmd_start``            in     1    START accepted
``cmd_stop``             in     1    STOP
``cmd_snap_stream``      in     1    SNAP_STREAM accepted
``cfg_scale_init``       in     32   SCALE_INIT
``cfg_coarse_gain``      in     16   COARSE_GAIN
``cfg_fine_gain``        in     16   FINE_GAIN
``cfg_sep_nominal``      in     16   SEP_NOMINAL
``cfg_det_threshold``    in     16   DET_THRESHOLD
``cfg_settle``           in     16   SETTLE
``cap_tail_ready``       in     1    sample 2180 written since ARM
``pass_start``           out    1    start a pass
``stream_start``         out    1    start the payload stream
``snapshot_start``       out    1    start the snapshot stream
``run_stop``             out    1    end the run
``run_scale``            out    32   current scale
``run_position``         out    46   stream start position
``run_done``             in     1    snapshot stream issued
``peak_done``            in     1    peaks ready
``up_index``             in     6    up-chirp peak lag
``up_peak``              in     32   up-chirp peak
``up_mag``               in     40   up-chirp magnitude
``down_index``           in     6    down-chirp peak lag
``down_peak``            in     32   down-chirp peak
``down_mag``             in     40   down-chirp magnitude
``seq_state``            out    3    STATUS.STATE
``seq_busy``             out    1    STATE is not 0
``seq_tail_intact``      out    1    STATUS.TAIL_INTACT
``seq_lock``             out    1    STATUS.LOCK
``seq_no_preamble``      out    1    STATUS.NO_PREAMBLE
``seq_not_settled``      out    1    STATUS.NOT_SETTLED
``seq_passes``           out    3    STATUS.PASSES
``seq_done``             out    1    refinement ended, sets FLAGS.DONE
``seq_scale``            out    32   SCALE
``seq_offset``           out    32   OFFSET
``seq_up_peak``          out    32   UP_PEAK
``seq_down_peak``        out    32   DOWN_PEAK
``seq_up_mag``           out    16   UP_MAG
``seq_down_mag``         out    16   DOWN_MAG
``seq_pass_cycles``      out    20   PASS_CYCLES
======================== ====== ==== =====================================================

wombat
------

The top holds one pad wrapper for every signal port, the 24 supply pads and
``wombat_core``. Inputs go through ``wombat_pad_in`` (``sg13g2_IOPadIn``),
outputs through ``wombat_pad_out`` (``sg13g2_IOPadOut16mA``), and each kind
of supply pad has its own wrapper. Every pad wrapper holds its kit cell as
``u_cell``, and every pad instance carries a keep attribute.

The floorplan finds the pads by instance name. A scalar port has
``u_pad_<port>`` and a bus bit ``u_pad_<port>_<bit>`` (for example
``u_pad_adc_data_15``). A supply pad has ``u_pad_<kind>_<side><index>``,
where the kind is ``vdd``, ``vss``, ``iovdd`` or ``iovss``, the side is
``n``, ``s``, ``e`` or ``w``, and the index counts the pads of that kind on
that side from 0 in bond order.

===== ========================================================================================
Side  Instances in bond order
===== ========================================================================================
West  ``iovdd_w0``, ``adc_data_15`` .. ``adc_data_8``, ``adc_clk``, ``adc_strobe``,
      ``adc_data_7`` .. ``adc_data_0``, ``iovss_w0``
South ``vdd_s0``, ``vss_s0``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``vdd_s1``,
      ``vss_s1``, ``iovdd_s0``, ``clk``, ``rst_n``, ``iovss_s0``, ``vdd_s2``, ``vss_s2``, ``irq``,
      ``lock``, ``ovf_in``, ``ovf_out``, ``vdd_s3``, ``vss_s3``
East  ``out_data_0`` .. ``out_data_7``, ``out_clk``, ``out_strobe``, ``out_data_8`` ..
      ``out_data_15``, ``iovss_e0``, ``iovdd_e0``
North ``vdd_n0``, ``vss_n0``, ``scan_in_0`` .. ``scan_in_3``, ``vdd_n1``, ``vss_n1``, ``iovdd_n0``,
      ``test_mode``, ``scan_en``, ``iovss_n0``, ``scan_out_0`` .. ``scan_out_3``, ``vdd_n2``,
      ``vss_n2``, ``vdd_n3``, ``vss_n3``
===== ========================================================================================

The ``u_pad_`` prefix is left out of the table. The ports of ``wombat`` are
those of the interface's port table. The pad wrappers have the ports
``pad`` and ``core``, and the supply wrappers have none. The supply pins of
the kit cells are left open in the RTL and joined by the flow.

wombat_core
-----------

The core instantiates every unit and wires them. Its ports are those of
``wombat`` and its one parameter is ``TAPS`` (default 4), which it passes
to the resampler, reference, correlator and register unit.

wombat_test
-----------

The test unit holds the two test clock muxes, which give the ``adc_clk``
and ``spi_sck`` domains the core clock while ``test_mode`` is 1, and the
four scan output gates. ``scan_out[k]`` is ``test_mode`` AND the tail of
chain *k*. The tails are tied low in the RTL, and the scan stitcher
connects them to the last flip-flop of each chain after placement. The
gate is a kit AND cell in ``wombat_scan_out_gate``, so synthesis keeps it.
``scan_in`` has no load in the RTL; the stitcher connects it too.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clk``                  in     1    core clock
``adc_clk``              in     1    converter clock from its pad
``spi_sck``              in     1    SPI clock from its pad
``test_mode``            in     1    selects ``clk`` for both domains
``scan_in``              in     4    chain inputs, connected by the stitcher
``adc_clock``            out    1    clock of the ``adc_clk`` domain
``spi_clock``            out    1    clock of the ``spi_sck`` domain
``scan_out``             out    4    gated chain outputs
======================== ====== ==== =====================================================

wombat_reset
------------

The reset unit releases ``rst_n`` through a two-stage synchronizer in
``clk`` (``core_reset_n``) and in the ``adc_clk`` domain
(``adc_reset_n``). Both assert asynchronously. While ``test_mode`` is 1 a
kit mux (``wombat_reset_mux``) passes ``rst_n`` straight to both, and to
the SPI framing reset.

The SPI framing reset is ``spi_cs_n`` high or the framing enable low. The
enable is a ``clk`` register that ``rst_n`` clears and that is set once
``spi_cs_n`` has been seen high through a synchronizer, so a frame that is
open when ``rst_n`` rises stays ignored to its end. The SPI request
toggles and holding registers take ``core_reset_n``, which asserts with
``rst_n``. Its release needs no ``spi_sck`` edge, because the framing
stays in reset until then.

The capture reset runs a four-phase handshake on ``cap_request``. The
``adc_clk`` domain synchronizes the request into ``cap_hold``, which clears
the capture unit and the FIFO's write side synchronously and also serves as
the acknowledge. Once the core sees the acknowledge, it raises
``cap_clear`` for one cycle to clear the FIFO's read side, drops the
request one cycle later, and waits for the acknowledge to fall.
``cap_busy`` (CAP_RESET_BUSY) is high from the cycle after the request
until then, at most 4 ``adc_clk`` periods and 10 ``clk`` cycles. The read
side is cleared before the request drops, so the write side never leaves
its hold while it still sees the old read pointer.

``dp_reset_request`` starts an 8-cycle ``dp_rst`` at the next edge.
``dp_rst`` is a registered synchronous reset and is also DP_RESET_BUSY. A
request during ``dp_rst`` starts the 8 cycles again.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clk``                  in     1    core clock
``adc_clock``            in     1    clock of the ``adc_clk`` domain
``rst_n``                in     1    chip reset from its pad
``test_mode``            in     1    bypasses the synchronizers
``spi_cs_n``             in     1    SPI chip select from its pad
``cap_reset_request``    in     1    start a capture reset
``dp_reset_request``     in     1    start a datapath reset
``core_reset_n``         out    1    ``clk`` domain reset
``adc_reset_n``          out    1    ``adc_clk`` domain reset
``spi_frame_reset_n``    out    1    SPI bit counter and frame state reset
``cap_hold``             out    1    ``adc_clk`` domain: capture and FIFO write side held
``cap_busy``             out    1    CAP_RESET_BUSY
``cap_clear``            out    1    one-cycle clear of the FIFO's read side
``dp_rst``               out    1    datapath reset, DP_RESET_BUSY
======================== ====== ==== =====================================================

wombat_capture
--------------

The capture unit registers ``adc_data`` and ``adc_strobe`` at every rising
edge of the ``adc_clk`` domain and pairs the words. A word with the strobe
high is an I word, unless it follows an I word, in which case it is the Q
word whatever the strobe shows. The pair leaves as one word {Q, I} on
``sample_valid`` in the cycle after the Q word was registered, so the
sample reaches the FIFO two edges after its Q word is on the pins.
``hold`` clears the pairing state. After ``rst_n`` rises the strobe is
taken from the third edge on.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clock``                in     1    ``adc_clk`` domain clock
``reset_n``              in     1    ``adc_clk`` domain reset
``hold``                 in     1    capture reset, synchronous
``adc_data``             in     16   converter word
``adc_strobe``           in     1    I word strobe
``sample_valid``         out    1    one sample this cycle
``sample``               out    32   sample {Q, I}
======================== ====== ==== =====================================================

wombat_capture_fifo
-------------------

The capture FIFO holds 8 samples in registers written in the ``adc_clk``
domain, with a 4-bit Gray pointer synchronized in two stages into each
domain. Each entry has its own clock gate, enabled by its write. A sample
that finds the FIFO full is dropped, and a toggle that is synchronized into
``clk`` turns into one ``overflow`` pulse per drop (FLAGS.OVF_IN). The read
side loads the head into an output register (``read_valid``,
``read_data``), and ``read_pop`` frees it. ``write_hold`` clears the write
pointer, ``read_clear`` the read pointer and the output register, and
``read_hold`` stops the read side from loading.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``write_clock``          in     1    ``adc_clk`` domain clock
``write_reset_n``        in     1    ``adc_clk`` domain reset
``write_hold``           in     1    capture reset of the write side
``scan_en``              in     1    clock gate test enable
``write_valid``          in     1    sample from the capture unit
``write_data``           in     32   sample {Q, I}
``read_clock``           in     1    core clock
``read_reset_n``         in     1    core reset
``read_clear``           in     1    capture reset of the read side
``read_hold``            in     1    no loads during a capture reset
``read_valid``           out    1    a sample is offered
``read_data``            out    32   the sample
``read_pop``             in     1    the sample was taken
``overflow``             out    1    one sample dropped at the write side
======================== ====== ==== =====================================================

wombat_pool
-----------

The pool holds the eight ``RM_IHPSG13_1P_512x32_c2_bm_bist`` banks through
``wombat_pool_bank``, clocked by ``clk`` without a gate. Slot *s* lies in
bank *s*\[2:0] at address *s*\[11:3]. The bank inputs come straight from
the crossbar's address registers. Beside the DOUT pins of each bank sits a
32-bit bank output register, which captures the read at the edge after the
bank took its address. Its clock is gated by a flag of the read, so the
register holds its word until the next read of that bank.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clk``                  in     1    core clock
``reset_n``              in     1    core reset
``scan_en``              in     1    clock gate test enable
``bank_enable``          in     8    access per bank
``bank_write``           in     8    write per bank
``bank_address``         in     72   9-bit address per bank, bank 0 lowest
``bank_write_data``      in     32   write word, shared by all banks
``bank_data``            out    256  bank output registers, bank 0 lowest
======================== ====== ==== =====================================================

wombat_pool_bank
----------------

The bank wrapper holds one ``RM_IHPSG13_1P_512x32_c2_bm_bist``. A read has
``A_REN`` high and ``A_WEN`` low, a write the opposite, so a write never
reads through. ``A_BM`` is all ones, ``A_DLY`` is tied to 1 and the BIST
inputs to 0. ``read_data`` holds the last word read.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clock``                in     1    macro clock
``enable``               in     1    access in this cycle
``write``                in     1    write access, else read
``address``              in     9    word address
``write_data``           in     32   write word
``read_data``            out    32   word read
======================== ====== ==== =====================================================

wombat_crossbar
---------------

The crossbar serves the window, the snapshot read and the capture write, in
that priority, and counts the captured samples. A window claims the banks
of its four slots in the cycle of ``win_req`` (word 0 not when
``win_zero``). A snapshot read waits in a pending register until its bank
is free of the window. A capture write goes ahead when its bank is free of
both, and else waits. Every access loads the bank's address registers at
the next edge (the address issue).

A read runs in fixed stages for every bank: ``win_req`` in cycle 0, the
address issue at edge 1, the bank at edge 2, the bank output register at
edge 3 and the eight-way select register at edge 4. ``win_data`` is
therefore valid in cycle 4, and the resampler's window register takes it at
edge 5. Word 0 reads as zero when ``win_zero`` was set. A snapshot read
takes the same stages from the cycle in which it is granted, and
``snap_data`` comes with a ``snap_valid`` pulse in cycle 4.

The FIFO head is copied into a staging register beside the arbiter, and
the pop goes back to the FIFO registered. The staged sample is discarded
while capture is not armed, dropped with a ``cap_drop`` pulse
(FLAGS.OVF_IN) when the ring has no room, and else written. Sample *n*
goes to slot *n* while the snapshot is not full and to slot 2048 +
(*n* mod 2048) after that. It has room when (*n* − ``release_ptr``) mod
2^16 is below 2048. The test is registered a cycle ahead for the count as
it is and as it will be after a write, with ``release_ptr`` one cycle old.
Because that pointer only moves forward between ARMs, the test errs on
the side of a full ring for that one cycle.

``cmd_arm`` clears the count, ``cap_snapshot_full`` and ``cap_tail_ready``
and sets ``cap_armed``, and nothing leaves the staging register in that
cycle, so the staged sample becomes sample 0. ``cap_busy`` holds all four
cleared. ``cap_snapshot_full`` rises when sample 2047 is written and
``cap_tail_ready`` when sample 2180 is written.

The crossbar carries three assertions: a capture write waits at most 5
cycles while STATE is 2 and at most 1 cycle while STATE is 3 or 4, and the
four words of a window never share a bank.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clk``                  in     1    core clock
``reset_n``              in     1    core reset
``scan_en``              in     1    clock gate test enable
``win_req``              in     1    window read in this cycle
``win_slot``             in     48   slots of samples *i* − 1 .. *i* + 2, *i* − 1 lowest
``win_zero``             in     1    word 0 reads as zero
``win_data``             out    128  window words, valid 4 cycles after ``win_req``
``snap_req``             in     1    snapshot read request
``snap_slot``            in     12   slot to read
``snap_valid``           out    1    ``snap_data`` holds the word read
``snap_data``            out    32   word {Q, I}
``cap_valid``            in     1    FIFO head offered
``cap_sample``           in     32   FIFO head
``cap_pop``              out    1    FIFO head taken, registered
``cmd_arm``              in     1    ARM accepted
``cap_busy``             in     1    capture reset in progress
``release_ptr``          in     16   oldest sample still held
``seq_state``            in     3    STATUS.STATE, for the assertions
``cap_count``            out    16   samples written since ARM, modulo 2^16
``cap_armed``            out    1    STATUS.ARMED
``cap_snapshot_full``    out    1    sample 2047 written since ARM
``cap_tail_ready``       out    1    sample 2180 written since ARM
``cap_drop``             out    1    a sample was dropped, ring full
``bank_enable``          out    8    address issue: access per bank
``bank_write``           out    8    address issue: write per bank
``bank_address``         out    72   address issue: 9-bit address per bank
``bank_write_data``      out    32   write word
``bank_data``            in     256  bank output registers
======================== ====== ==== =====================================================

wombat_output
-------------

The output unit divides ``clk`` by two in a register that drives the
``out_clk`` pad. ``out_data`` and ``out_strobe`` are registers that load
only at the ``clk`` edge at which ``out_clk`` rises. At such an edge the
unit sends the Q word of the sample in progress, or else the I word of the
FIFO head with ``out_strobe`` high, or else zeros. A sample therefore takes
four ``clk`` cycles.

The FIFO holds 16 samples, one clock gate per entry. ``out_pop`` pulses the
cycle after a sample leaves the FIFO, sent or discarded. While
``out_enable`` is 0 the head is discarded, one sample a cycle, and
``out_discard`` pulses (FLAGS.OVF_OUT). ``dp_rst`` empties the FIFO and
stops new samples, but a sample whose I word was sent still sends its Q
word. No sample is written during ``dp_rst``. An assertion checks that
``out_valid`` never meets a full FIFO.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clk``                  in     1    core clock
``reset_n``              in     1    core reset
``scan_en``              in     1    clock gate test enable
``dp_rst``               in     1    datapath reset
``out_enable``           in     1    CONFIG.OUT_ENABLE
``out_valid``            in     1    sample from the resampler
``out_sample``           in     32   sample {Q, I}
``out_pop``              out    1    one sample left the FIFO
``out_discard``          out    1    one sample was discarded
``out_clk``              out    1    ``clk`` divided by two
``out_data``             out    16   output word
``out_strobe``           out    1    I word marker
======================== ====== ==== =====================================================

wombat_spi
----------

The SPI unit runs on the rising edge of ``spi_sck`` (``clk`` in test mode).
Its bit counter, frame state and shift registers are held in reset by
``frame_reset_n``. The holding registers and the three toggles use
``reset_n`` (the core reset), so a word whose last bit has arrived reaches
the core however soon the frame ends.

Counting rising edges from 1 in a frame, the command completes at edge 8.
In a write frame each word completes at edge 8 + 16 *k*, where the word
and its address are copied into the holding registers and
``write_toggle`` flips. In a read frame ``read_toggle`` flips at edge 8
with the command's address, and again at the first edge of each data word
(edge 17 + 16 *k*) for the next word. The word is loaded into the shift
register at edges 16 + 16 *k*, provided the acknowledge, synchronized in
two stages, matches the request. Otherwise 0 is sent. ``spi_miso`` is the
top bit of that register, so it changes only on a rising edge. At each load
after the first, ``advance_toggle`` flips if the word just completed was a
snapshot word, which moves SNAP_ADDR on. The frame address advances after
each word except at REF_DATA and SNAP_DATA.

``read_next`` tells the core to fetch the requested word from
SNAP_ADDR + 1. It is set with a request at edge 17 + 16 *k* only when the
word in flight is a SNAP_DATA word fetched from the pool (``word_advance``),
that is a word that will move SNAP_ADDR. The word after a refused 0xDEAD,
or after a word that was not answered, is therefore fetched from SNAP_ADDR
itself.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``spi_clock``            in     1    ``spi_sck`` domain clock
``reset_n``              in     1    core reset, for the holding registers and toggles
``frame_reset_n``        in     1    framing reset
``spi_mosi``             in     1    data in
``spi_miso``             out    1    data out, a register output
``write_toggle``         out    1    one write word complete
``write_address``        out    7    its register address
``write_data``           out    16   the word
``read_toggle``          out    1    one read word wanted
``read_address``         out    7    its register address
``read_next``            out    1    fetch from SNAP_ADDR + 1, the word in flight came from the pool
``read_ack``             in     1    core acknowledge toggle
``read_data``            in     16   word fetched by the core
``read_advance``         in     1    the fetched word is a snapshot word
``advance_toggle``       out    1    a snapshot word was sent in full
======================== ====== ==== =====================================================

wombat_regs
-----------

The register unit synchronizes the three SPI toggles and acts on each
change. A write event decodes the address and writes the register, a read
event loads ``spi_read_data`` from the register and flips
``spi_read_ack``. A SNAP_DATA read sends ``snap_req`` for slot
(SNAP_ADDR + ``spi_read_next``)[12:1] and answers with the Q or I half of
``snap_data``. While ``seq_busy`` is 1 it answers 0xDEAD instead, sets
FLAGS.REFUSED and leaves ``spi_read_advance`` low, so the word does not
move SNAP_ADDR. Writes to 0x08 to 0x0E and REF_DATA are refused alike
while busy. ``ref_wr`` carries each accepted tap with the address it was
written at, and REF_ADDR advances.

A CTRL write checks its bits in the documented order, each against the
effect of the bits before it, and issues them in three steps: the capture
and datapath reset requests and ``cmd_arm`` one cycle after the write
event, ``cmd_start`` or ``cmd_snap_stream`` one cycle later, and
``cmd_stop`` one cycle after that. The settings registers sit behind a
clock gate that is open for each write event and during reset. ``irq``,
``lock``, ``ovf_in`` and ``ovf_out`` are register outputs.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``clk``                  in     1    core clock
``reset_n``              in     1    core reset
``scan_en``              in     1    clock gate test enable
``spi_write_toggle``     in     1    from ``wombat_spi``
``spi_write_address``    in     7    from ``wombat_spi``
``spi_write_data``       in     16   from ``wombat_spi``
``spi_read_toggle``      in     1    from ``wombat_spi``
``spi_read_address``     in     7    from ``wombat_spi``
``spi_read_next``        in     1    from ``wombat_spi``
``spi_read_ack``         out    1    to ``wombat_spi``
``spi_read_data``        out    16   to ``wombat_spi``
``spi_read_advance``     out    1    to ``wombat_spi``
``spi_advance_toggle``   in     1    from ``wombat_spi``
``cap_reset_request``    out    1    to ``wombat_reset``
``dp_reset_request``     out    1    to ``wombat_reset``
``cap_busy``             in     1    CAP_RESET_BUSY
``dp_rst``               in     1    DP_RESET_BUSY
``cmd_arm``              out    1    ARM accepted
``cmd_start``            out    1    START accepted
``cmd_stop``             out    1    STOP accepted
``cmd_snap_stream``      out    1    SNAP_STREAM accepted
``cfg_*``                out    --   SCALE_INIT (32), gains, SEP_NOMINAL, DET_THRESHOLD, SETTLE (16 each),
                                     OUT_ENABLE (1)
``ref_wr``               out    1    one tap write
``ref_addr``             out    11   its tap number
``ref_tap``              out    16   the tap
``snap_req``             out    1    snapshot read
``snap_slot``            out    12   its slot
``snap_valid``           in     1    from the crossbar
``snap_data``            in     32   from the crossbar
``cap_armed``            in     1    STATUS.ARMED
``cap_snapshot_full``    in     1    sample 2047 written since ARM
``cap_tail_ready``       in     1    STATUS.TAIL_READY
``cap_drop``             in     1    sets FLAGS.OVF_IN
``cap_overflow``         in     1    sets FLAGS.OVF_IN
``out_discard``          in     1    sets FLAGS.OVF_OUT
``seq_*``                in     --   sequencer status and results, as listed under ``wombat_sequencer``
``irq``                  out    1    pin
``lock``                 out    1    pin
``ovf_in``               out    1    pin
``ovf_out``              out    1    pin
======================== ====== ==== =====================================================

Wombat-DSA-4LP
--------------

Wombat-DSA-4LP changes three things between the units for power (the
specification, Wombat-DSA-4LP implementation). Every other port and timing
above holds.

The resampler sends two more request outputs with ``win_req``. It keeps
the position of the last issued window and a flag that a window has been
issued since the last full-load event, and sets ``win_full`` when the
integer position moves by anything but 0, 1 or 2, in snapshot mode, or
when the flag is clear. ``rst_n``, ``dp_rst``, ``run_stop``, ``cmd_arm``,
``pass_start``, ``stream_start`` and ``snapshot_start`` clear the flag.

======================== ====== ==== =====================================================
Port                     Dir    Bits Function
======================== ====== ==== =====================================================
``win_full``             out    1    read all four words of this window
``win_shift``            out    2    samples moved since the last window, 0 to 2, when not full
======================== ====== ==== =====================================================

The crossbar takes both. Without ``win_full`` it claims only the banks of
words 4 − ``win_shift`` to 3, and it treats every window as full until one
has been issued since its own reset. The flag and the shift travel with the
read's banks through the three select stages, and the select register
takes word *k* from word *k* + ``win_shift`` of the last window where that
word is held, and from its bank otherwise. ``win_data`` is therefore the
same window, in the same cycle, as on Wombat-DSA-4C.

The peak unit, the sequencer, the correlator and the resampler clock their
rarely loaded registers through seven more gates, listed in the
specification. The units' own gates keep their enables. Each new gate
drives one group, is clocked from ``clk`` and takes ``scan_en`` as its
test enable, so scan shifts through every group.
