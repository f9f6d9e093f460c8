Wombat-DSA interface
====================

Wombat-DSA captures complex baseband samples from a converter, finds the
Doppler scale and timing of a chirp preamble, and then streams the payload
resampled at that scale. You control it over SPI, load the reference chirp
through the same port and read its results from registers. This page gives
everything that is visible at the pins and in the registers, in enough
detail to verify the chip from it. It describes revision 2, which adds the
snapshot flag (FLAGS.SNAP) to revision 1, release 1.0. The section
Serving both revisions gives the differences.

Ports
-----

Every signal port has its own pad. Inputs are sampled on the rising edge of
the clock named in the table.

============== ====== ===== ==========================================================
Port           Dir    Bits  Function
============== ====== ===== ==========================================================
clk            in     1     core clock, 120 MHz
rst_n          in     1     chip reset, active low, asynchronous assertion
adc_clk        in     1     sample clock forwarded by the converter, 12.288 MHz
adc_data       in     16    sample word, two's complement, on ``adc_clk``
adc_strobe     in     1     high with the I word of each sample, on ``adc_clk``
out_clk        out    1     forwarded output clock, ``clk`` divided by two
out_data       out    16    output word, two's complement
out_strobe     out    1     high with the I word of each output sample
spi_sck        in     1     SPI clock, mode 0, at most 10 MHz
spi_cs_n       in     1     SPI chip select, active low
spi_mosi       in     1     SPI data in, sampled on the rising edge of ``spi_sck``
spi_miso       out    1     SPI data out, changes on the rising edge of ``spi_sck``
irq            out    1     interrupt, high while an enabled flag is set
lock           out    1     high while a settled refinement holds (LOCK)
ovf_in         out    1     sticky input overflow flag (FLAGS.OVF_IN)
ovf_out        out    1     sticky output overflow flag (FLAGS.OVF_OUT)
test_mode      in     1     0 in normal operation
scan_en        in     1     0 in normal operation
scan_in        in     4     scan chain inputs
scan_out       out    4     scan chain outputs, 0 while ``test_mode`` is 0
============== ====== ===== ==========================================================

``irq``, ``lock``, ``ovf_in``, ``ovf_out`` and ``spi_miso`` are driven from
registers, so ``lock`` follows STATUS.LOCK one cycle later. Hold ``test_mode``, ``scan_en`` and ``scan_in`` low in normal operation.

Sample input
------------

The converter sends each complex sample as two words on ``adc_data``. The I
word comes with ``adc_strobe`` high, and the Q word follows on the next
rising edge of ``adc_clk``. The word after an I word is always taken as Q,
whatever ``adc_strobe`` does in that cycle. A word with ``adc_strobe`` low
that does not follow an I word is ignored. The converter must hold
``adc_strobe`` low on Q words, because after a reset the pairing restarts
at the first strobe it sees. Strobes may come at most every
second ``adc_clk`` cycle, which gives at most 6.144 MS/s. A sample reaches
the core at the ``adc_clk`` edge after its Q word, so keep ``adc_clk``
running after the last sample.

A sample is a 32-bit word {Q, I}. Samples are counted from the first sample
that reaches the core after the host arms capture (sample 0). Samples 0 to
2047 form the snapshot, which holds the preamble. Later samples fill the
payload ring. Sample *n* of 2048 or more lies in ring slot
2048 + (*n* mod 2048) and may be written only when the stream has released
sample *n* − 2048. A sample that finds its slot still held is dropped,
FLAGS.OVF_IN is set, and the next sample takes its number. A sample that
arrives while capture is not armed is discarded without a flag. Before
refinement and while it runs, every ring slot is held, so the ring fills
with samples 2048 to 4095 and later samples are dropped.

If the core side of the capture path cannot keep up and the capture FIFO
fills, the sample is dropped at the converter side and FLAGS.OVF_IN is set.
This cannot happen at 6.144 MS/s or below.

Output stream
-------------

``out_clk`` is ``clk`` divided by two (60 MHz). ``out_data`` and
``out_strobe`` change only right after a rising edge of ``out_clk`` and hold
for one whole ``out_clk`` period, so the receiver samples them on the next
rising edge of ``out_clk``. Each sample takes two consecutive words: the I
word with ``out_strobe`` high, then the Q word with ``out_strobe`` low.
Between samples ``out_data`` and ``out_strobe`` are 0. A sample whose I word
has been sent is always completed by its Q word.

The stream carries either the resampled payload after a settled refinement,
or the raw snapshot (samples 0 to 2047 unchanged) after SNAP_STREAM. The
snapshot stream returns STATE to 0 once its last sample has entered the
output FIFO, so the last samples may still be on their way out. At most
one sample leaves every four ``clk`` cycles (30 MS/s).

While CONFIG.OUT_ENABLE is 0, samples that reach the output are discarded
instead of sent, and FLAGS.OVF_OUT is set for each. The stream itself keeps
running, so the ring keeps draining. While OUT_ENABLE is 1 no sample is ever
discarded: the resampler issues a sample only against a free entry of the
16-sample output FIFO, counting the samples already in its pipeline.

SPI
---

The port is SPI mode 0 (``spi_sck`` idle low, data sampled on the rising
edge), most significant bit first. A frame starts when ``spi_cs_n`` falls
and ends when it rises. It begins with a command byte:

===== ====================================
Bits  Meaning
===== ====================================
7     1 for a read, 0 for a write
6:0   register address
===== ====================================

In a write frame, 16-bit data words follow the command directly. Each word
is written when its 16th bit has been received. In a read frame, one
turnaround byte follows the command (``spi_mosi`` is ignored during it),
and then the chip sends 16-bit words for as long as the frame lasts.

After each word the address advances by one and wraps from 0x7F to 0x00,
except at REF_DATA and
SNAP_DATA, where the frame stays on the port and the port's own pointer
advances instead. A word that is cut short by ``spi_cs_n`` rising is
discarded: a write of it never happens, and a SNAP_DATA word that was not
sent in full does not advance SNAP_ADDR.

``spi_miso`` carries the bit that the host samples at a rising edge of
``spi_sck`` from the previous rising edge onward, so the chip changes it
just after the host has sampled the bit before. It is 0 during the command
and turnaround bytes, during write frames and while ``spi_cs_n`` is high.

=============================================== ==============================================
Timing                                          Value
=============================================== ==============================================
``spi_sck`` period                              at least 100 ns
``spi_cs_n`` falling to first rising edge       at least 55 ns
last rising edge to ``spi_cs_n`` rising         at least 50 ns
``spi_cs_n`` high between frames                at least 100 ns
input setup and hold budget                     45% of the period each
``spi_miso`` needed by the host                 45% of the period before the next rising edge
=============================================== ==============================================

Registers
---------

Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes. A
field marked W1C is cleared by writing 1 to it.

======= =============== ====== ========== ========================================================================================
Address Name            Access Reset      Contents
======= =============== ====== ========== ========================================================================================
0x00    ID              RO     0x57DA     chip identifier
0x01    VERSION         RO     0x02NN     revision 2 in bits 15:8, correlator taps per cycle in 7:0
0x02    CTRL            WO     --         commands, see below; reads 0
0x03    CONFIG          RW     0x0001     bit 0 OUT_ENABLE
0x04    IRQ_ENABLE      RW     0x0000     bits 4:0 enable the FLAGS bits of the same position
0x05    STATUS          RO     0x0000     see below
0x06    FLAGS           W1C    0x0000     bit 0 DONE, 1 OVF_IN, 2 OVF_OUT, 3 REFUSED, 4 SNAP
0x08    SCALE_INIT_HI   RW     0x4000     initial scale, bits 31:16
0x09    SCALE_INIT_LO   RW     0x0000     initial scale, bits 15:0
0x0A    COARSE_GAIN     RW     0x0000     gain after pass 1, signed
0x0B    FINE_GAIN       RW     0x0000     gain after later passes, signed
0x0C    SEP_NOMINAL     RW     0x0000     nominal separation, signed, 1/256 lag
0x0D    DET_THRESHOLD   RW     0xFFFF     detection threshold
0x0E    SETTLE          RW     0x0000     settle threshold, 1/65536 lag
0x10    SCALE_HI        RO     0x4000     current scale, bits 31:16
0x11    SCALE_LO        RO     0x0000     current scale, bits 15:0
0x12    OFFSET_HI       RO     0x0000     timing offset, bits 31:16 (sign extended)
0x13    OFFSET_LO       RO     0x0000     timing offset, bits 15:0
0x14    UP_PEAK_HI      RO     0x0000     up-chirp peak, bits 31:16 (sign extended)
0x15    UP_PEAK_LO      RO     0x0000     up-chirp peak, bits 15:0
0x16    DOWN_PEAK_HI    RO     0x0000     down-chirp peak, bits 31:16 (sign extended)
0x17    DOWN_PEAK_LO    RO     0x0000     down-chirp peak, bits 15:0
0x18    UP_MAG          RO     0x0000     up-chirp peak magnitude, bits 39:24
0x19    DOWN_MAG        RO     0x0000     down-chirp peak magnitude, bits 39:24
0x1A    PASS_CYCLES_HI  RO     0x0000     clock cycles of the longest pass since START, bits 19:16
0x1B    PASS_CYCLES_LO  RO     0x0000     clock cycles of the longest pass since START, bits 15:0
0x20    REF_ADDR        RW     0x0000     reference tap pointer, bits 10:0
0x21    REF_DATA        WO     --         reference tap {I[7:0], Q[7:0]}; reads 0
0x22    SNAP_ADDR       RW     0x0000     snapshot word pointer: slot in bits 12:1, Q word when bit 0 is 1, wraps from 0x1FFF to 0
0x23    SNAP_DATA       RO     --         pool word at SNAP_ADDR
======= =============== ====== ========== ========================================================================================

VERSION bits 7:0 give ``TAPS``, the number of correlator lanes. Bits that
a register does not name read 0 and ignore writes. Writes to RO registers
are ignored and are not refused. The two words of a 32-bit register are
fetched separately, so read them while STATE is 0, or read them twice.

CTRL bits (write 1 to issue; several in one write act in the order listed):

=== =========== ===========================================================================================
Bit Name        Action
=== =========== ===========================================================================================
3   CAP_RESET   capture reset (see Resets)
4   DP_RESET    datapath reset (see Resets)
0   ARM         restart capture: the next sample becomes sample 0
1   START       refine the snapshot, then stream on a settled result
5   SNAP_STREAM send samples 0 to 2047 of the snapshot on the output
2   STOP        end a stream, or a refinement, and return to idle; samples already issued (at most
                16, in the output FIFO and the resampler's pipeline) are still sent
=== =========== ===========================================================================================

STATUS fields:

===== ============== ==============================================================
Bits  Name           Meaning
===== ============== ==============================================================
2:0   STATE          0 idle, 1 waiting for capture, 2 refining, 3 streaming, 4 snapshot stream
3     ARMED          capture is armed
4     TAIL_READY     sample 2180 has been written since ARM
5     CAP_RESET_BUSY a capture reset is in progress
6     DP_RESET_BUSY  a datapath reset is in progress
7     TAIL_INTACT    no payload stream has run since ARM, so START may refine this snapshot
8     LOCK           the last refinement settled and no ARM, START, STOP or datapath reset came since
9     NO_PREAMBLE    the last refinement ended without a valid peak pair
10    NOT_SETTLED    the last refinement ran six passes without settling
14:12 PASSES         passes run by the last or current refinement, counting a pass from its start
===== ============== ==============================================================

The sequencer is busy while STATE is not 0.

Number formats
--------------

=============== ======================= =============================================
Quantity        Format                  Notes
=============== ======================= =============================================
scale           unsigned, 2.30          1.0 is 0x4000_0000; held to 0x3E14_7AE2 .. 0x41EB_851E (0.97 .. 1.03)
position        unsigned, 30 fractions  input sample position of an output
peak, offset    signed, 16 fractions    in lags, that is in resampled outputs
magnitude       unsigned, 40 bits       registers show bits 39:24
gains           signed 16 bits          correction per lag of separation is gain × 2^-24
SEP_NOMINAL     signed, 8 fractions     lags
SETTLE          unsigned, 16 fractions  lags
reference tap   8-bit I, 8-bit Q        two's complement
=============== ======================= =============================================

Refinement
----------

START refines the held snapshot. The sequencer first waits (STATE 1) until
TAIL_READY, so that every sample a pass can read has been captured. Each
pass then resamples the snapshot at the current scale *S*, correlates it
with the reference at lags 0 to 63, and finds the up-chirp and down-chirp
peaks. The exact arithmetic is in the specification (Datapath arithmetic).

At START, *S* is SCALE_INIT held to the scale range, and SCALE shows it. A pass counts when both
peaks lie at lags 1 to 62 and both peak magnitudes exceed
DET_THRESHOLD × 2^16. Otherwise refinement ends with NO_PREAMBLE. For a
counted pass, the remaining separation is

    *d* = (down peak − up peak) − SEP_NOMINAL × 2^8     (16 fractions)

If \|*d*\| is below SETTLE, refinement ends with LOCK at scale *S*. Else *S*
is corrected with COARSE_GAIN after pass 1 and FINE_GAIN after later
passes, and held to the range again. After six passes without settling,
refinement ends with NOT_SETTLED, and SCALE shows the scale corrected after
pass 6. At the end of refinement FLAGS.DONE is set, and SCALE, OFFSET and
the peak registers hold the last pass's figures. On LOCK, DONE is set as
the stream starts, so STATE already reads 3. STATUS.LOCK is set one cycle
before FLAGS.DONE, so ``lock`` and ``irq`` rise at the same edge.

On LOCK the chip streams the payload (STATE 3) from input position
(OFFSET + 2048) × *S* at scale *S* until STOP or a datapath reset. No stream
follows NO_PREAMBLE or NOT_SETTLED, and the sequencer returns to idle.

One search covers preambles whose peaks fall inside lags 1 to 62 at the
scale of pass 1. With the preamble's up-chirp starting at lag *p* and a
true scale *a*, the down-chirp peak lies near *p* + 1536 × (*a* / *S* − 1),
so a search from 1.0 acquires about ±2% when *p* is near 31. To cover
0.97 to 1.03, start again from 0.985 and from 1.015 when a search from 1.0
ends with NO_PREAMBLE. Setting SCALE_INIT and issuing START again refines
the same snapshot as long as TAIL_INTACT is 1.

Refinement keeps every ring slot, so the ring absorbs about 1,915 samples
(2,048 less the 133 that pass 1 waits for) during refinement. Six passes at
the pass budget of 35,000 × 4 / ``TAPS`` cycles therefore hold without loss
at input rates up to 1.09 MS/s × ``TAPS`` / 4. Release 1.0 and revision 2
have ``TAPS`` = 2, so the bound is 547 kS/s, or 583 kS/s at their measured
pass time of about 65,700 cycles. Wombat-DSA-4 has ``TAPS`` = 4, so the
bound is 1.09 MS/s, and bench runs at its pass time of 32,961 cycles
dropped no sample up to 1.1625 MS/s (``runs/wombat4_rate.rst``). Faster
input drops samples once refinement runs long.

These rates hold for one search. The acquisition rule above runs up to
three searches on the same snapshot while the ring keeps filling, each of
up to six passes, so the ring must hold the input over 18 passes plus your
time between the searches (*t*\ :sub:`host`, from each NO_PREAMBLE to the
next START). The whole rule is therefore lossless up to
1,915 / (18 × pass time + 2 × *t*\ :sub:`host`). With no host time this is
365 kS/s × ``TAPS`` / 4 at the pass budget, 387 kS/s at Wombat-DSA-4's
32,961 cycles and 194 kS/s at release 1.0's 65,729 cycles. A true scale of
1.028, for example, takes 1 + 1 + 6 passes, which at 1.09 MS/s × ``TAPS`` / 4
drops payload samples (OVF_IN) on both ``TAPS`` values.

Snapshot flag
-------------

FLAGS.SNAP tells you that the snapshot of the last ARM is complete, so you
need not poll STATUS.TAIL_READY. TAIL_READY rises once after each ARM, when
sample 2180 has been written, and SNAP is set one ``clk`` cycle later. If
TAIL_READY goes from 0 to 1 at rising edge *N* of ``clk``, SNAP goes to 1
at edge *N* + 1, and ``irq`` rises at the same edge *N* + 1 when
IRQ_ENABLE bit 4 is 1. A register read taken between the two edges
therefore finds TAIL_READY at 1 and SNAP still at 0.

SNAP is cleared at the ``clk`` edge that takes either of these writes:

- a write of FLAGS with bit 4 at 1
- a CTRL write whose ARM is accepted

An ARM accepted at edge *N* itself, where TAIL_READY rises, starts the next
capture, and SNAP is not set at *N* + 1. A refused ARM sets FLAGS.REFUSED as
before and leaves SNAP as it is.
Because an accepted ARM clears the flag, a SNAP left from one capture never
ends the wait for the next.

A capture with the interrupt runs as follows:

1. Write CTRL with ARM.
2. Write IRQ_ENABLE with bit 4 set, together with the other enables you use.
3. Wait for ``irq``.
4. Read STATUS and FLAGS. TAIL_READY and SNAP read 1.
5. Write 0x0010 to FLAGS to clear SNAP. ``irq`` falls at the same edge
   unless another enabled flag is set.
6. Read the snapshot through SNAP_ADDR and SNAP_DATA, or write CTRL with
   SNAP_STREAM to send it.

No event is lost when the capture completes before step 2, since SNAP is
already set and ``irq`` rises at the edge that takes the IRQ_ENABLE write.
If you enable bit 4 before the ARM instead, clear SNAP first, or ``irq``
stays high from the previous capture until the ARM is taken.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - ARM, START, SNAP_STREAM while busy
     - refused: no effect, FLAGS.REFUSED set
   * - START with TAIL_INTACT or ARMED low
     - refused
   * - SNAP_STREAM before sample 2047 is written since ARM, or after a capture reset
     - refused
   * - REF_DATA write while busy
     - refused: tap and REF_ADDR unchanged, REFUSED set
   * - SNAP_DATA read while busy
     - refused: returns 0xDEAD, SNAP_ADDR unchanged, REFUSED set
   * - writes to 0x08 .. 0x0E while busy
     - refused: register unchanged, REFUSED set
   * - other register writes while busy
     - taken
   * - STOP while idle
     - no effect, not refused
   * - commands during a capture reset
     - ARM refused
   * - commands during a datapath reset
     - START, STOP and SNAP_STREAM refused
   * - snapshot read of a slot being captured
     - returns the old or the new sample; the order is free
   * - window read against capture write
     - the window wins; the write waits at most 5 cycles during a pass and 1
       cycle during a stream, so no sample is lost
   * - window read against snapshot read
     - cannot meet: snapshot reads are refused while busy
   * - ring full
     - the new sample is dropped and OVF_IN set (see Sample input)
   * - output disabled
     - samples discarded, OVF_OUT set
   * - flag set and W1C write in one cycle
     - the flag stays set, SNAP included
   * - SNAP set and accepted ARM in one cycle
     - SNAP is cleared, because the set belongs to the capture that the ARM
       starts to overwrite

A command is judged at the ``clk`` edge that takes it, a few cycles after
its last ``spi_sck`` edge. A command that meets the end of busy may be
refused or taken, and a refused command has no effect.

Resets
------

Each reset below has a minimum length that covers every clock, pipeline and
handshake behind it. No port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Reset
     - Clears
     - Minimum length
     - First access after it
   * - ``rst_n`` low
     - everything, registers to reset values, but pool and reference contents
       are left as they were
     - 326 ns (four ``adc_clk`` periods) with ``clk`` and ``adc_clk``
       running
     - a frame that starts 100 ns or more after ``rst_n`` rises is
       decoded; the first strobe 3 ``adc_clk`` edges after it is an I word
   * - ``spi_cs_n`` high
     - the SPI bit counter and frame state only
     - 100 ns
     - a frame starting at once is decoded
   * - capture reset (CTRL.CAP_RESET)
     - capture pairing, both sides of the capture FIFO, ARMED, TAIL_READY,
       the sample count; not the pool or FLAGS (SNAP included)
     - set by the chip: from the CTRL write until CAP_RESET_BUSY clears, at
       most five ``adc_clk`` periods plus ten ``clk`` cycles
     - ARM and the first strobe after CAP_RESET_BUSY clears are taken
   * - datapath reset (CTRL.DP_RESET)
     - resampler, correlator, peak unit, sequencer, output FIFO; not the
       registers, reference, capture or pool
     - set by the chip: 8 ``clk`` cycles (DP_RESET_BUSY)
     - START in the first cycle after DP_RESET_BUSY clears is taken

After ``rst_n`` the SPI framing stays in reset until the core has seen
``spi_cs_n`` high, so a frame that was open when ``rst_n`` fell is ignored
to its end rather than decoded from a bit in its middle.

``spi_cs_n`` does not clear a write that has already been received: the
request and the word it carries pass to the core however soon the frame
ends. A capture reset needs ``adc_clk`` running. A capture reset while
START waits for capture, or during a payload stream, leaves the sequencer
waiting for samples that no longer come, until STOP or a datapath reset. A datapath reset stops a
refinement without setting DONE, clears LOCK and STATE, and lets a sample
whose I word is on the output finish with its Q word. It keeps SCALE,
OFFSET, the peak and magnitude registers, PASSES, NO_PREAMBLE, NOT_SETTLED,
PASS_CYCLES and TAIL_INTACT, and ARM is accepted while it runs.

Interrupt and status pins
-------------------------

``irq`` is high while any FLAGS bit (0 to 4) is set whose IRQ_ENABLE bit
is 1. It changes at the same ``clk`` edge as the flag or enable that
drives it.
``ovf_in`` and ``ovf_out`` show FLAGS.OVF_IN and FLAGS.OVF_OUT and change
at the same edge as their flags. ``lock`` shows STATUS.LOCK. All four change within 12 ns of the rising edge of
``clk``.

Serving both revisions
----------------------

A chip of revision 1 differs from revision 2 only in these fields:

================== ============================= =================================
Field              Revision 1                    Revision 2
================== ============================= =================================
VERSION bits 15:8  0x01                          0x02
FLAGS bit 4        reads 0, writes ignored       SNAP
IRQ_ENABLE bit 4   reads 0, writes ignored       enables SNAP onto ``irq``
================== ============================= =================================

Host software that reads VERSION first can therefore serve both. On
revision 2 it waits for ``irq`` as described under Snapshot flag. On
revision 1 it polls STATUS until TAIL_READY reads 1 and then reads or sends
the snapshot. The enable and W1C writes of bit 4 are harmless on
revision 1, so only the wait itself needs to depend on the version.
