Wombat-DSA specification
========================

Wombat-DSA finds the Doppler scale and timing of an underwater acoustic
modem's preamble, then streams the payload resampled at that scale. It is
one flat chip in IHP SG13G2: a core at 120 MHz around ten SRAM macros, in an
80-pad QFN ring. The sign-off level and the top module are called
``wombat``; ``wombat_core`` is everything inside the pads. What the host
sees at the pins and registers is in :doc:`interface`. This document gives
the arithmetic, the units and their boundaries, the clocks, resets and
modes, the floorplan and the budgets. It describes revision 2, which adds a
snapshot flag and its interrupt to release 1.0 (revision 1) by a change of
the metal and via layers alone. Revision 2 implementation gives that change.

Data flow
---------

The converter delivers one complex sample as two 16-bit words. The capture
unit pairs them into a 32-bit word {Q, I} in the ``adc_clk`` domain and
passes it to the core through an 8-entry asynchronous FIFO with Gray-coded
pointers.

The sample pool holds 4,096 samples in eight 512 x 32 banks, interleaved by
word: slot *s* lies in bank *s*\[2:0] at address *s*\[11:3]. Slots 0 to 2047
hold the snapshot, slots 2048 to 4095 the payload ring. Sample *n* lies in
slot *n* while *n* < 2048, and in slot 2048 + (*n* mod 2048) after that.

The bank crossbar serves three clients in fixed priority: the resampler's
four-sample window (four banks), the host's snapshot read (one bank, only
while the sequencer is idle) and the capture write (one bank). Four
consecutive samples always lie in four different banks, so one window never
collides with itself. The window claims its banks only in a cycle in which
it issues.

The resampler computes one complex output per cycle from the four samples
around its position. During a pass its outputs feed the correlator; during
a stream they go to the output unit. The reference unit feeds the
correlator a sliding window of ``TAPS`` consecutive reference taps. The
correlator works on ``TAPS`` lags at once, and the peak unit searches the
64 lags for the up-chirp and down-chirp maxima. The sequencer runs the
passes, corrects the scale and starts the stream.

Datapath arithmetic
-------------------

All arithmetic is on integers. ``>>`` is an arithmetic shift right, which
rounds toward minus infinity. ``sat16`` limits a value to −32768 .. 32767.
The Python model in ``model/`` follows these definitions exactly, and the
RTL must match it bit for bit.

Positions
~~~~~~~~~

A position *x* is an input sample position with 30 fraction bits. Its
integer part is *i* = *x* >> 30 and its phase is
*μ* = (*x* >> 14) & 0xFFFF. In a pass at scale *S*, resampled output *m*
lies at *x* = *m* × *S*. In a stream, output *k* lies at
*x*\ :sub:`0` + *k* × *S*, with

    *x*\ :sub:`0` = ((OFFSET + 2048 × 2^16) × *S*) >> 16.

The snapshot stream sends outputs at *x* = *k* × 2^30 for *k* = 0 .. 2047,
whose phase is 0.

Cubic Farrow resampler
~~~~~~~~~~~~~~~~~~~~~~

For integer part *i*, the window holds samples *a* = *x*\[*i* − 1],
*b* = *x*\[*i*], *c* = *x*\[*i* + 1] and *d* = *x*\[*i* + 2], with sample −1
taken as zero. I and Q are computed alike:

::

    k3 = -a + 3*b - 3*c + d
    k2 = 3*a - 6*b + 3*c
    k1 = -2*a - 3*b + 6*c - d
    h2 = k2 + ((k3 * mu) >> 16)
    h1 = k1 + ((h2 * mu) >> 16)
    h0 = (h1 * mu) >> 16
    y  = sat16(b + ((h0 * 10923 + 32768) >> 16))

This is the cubic Lagrange interpolator through the four samples, with the
division by six done as a multiplication by 10923 / 65536. With *μ* = 0 the
output is *b* exactly, which the snapshot stream relies on.

Correlator
~~~~~~~~~~

The reference holds taps *r*\[0 .. 2047], each 8-bit I and 8-bit Q. Taps 0
to 1023 are the up-chirp, 1024 to 2047 the down-chirp. For lag *L* = 0 .. 63
and resampled outputs *y*:

::

    p[m, t]  = y[m] * conj(r[t])           (real: yI*rI + yQ*rQ, imag: yQ*rI - yI*rQ)
    up[L]    = sum of p[L + t, t] for t = 0 .. 1023
    down[L]  = sum of p[L + t, t] for t = 1024 .. 2047

Each sum is exact and fits 36 signed bits for I and for Q.

Peak search and fit
~~~~~~~~~~~~~~~~~~~

For each of up and down:

::

    mag[L] = (accI[L] >> 16)**2 + (accQ[L] >> 16)**2        (40 bits)
    k      = the lowest L with the largest mag[L]
    valid  = 1 <= k <= 62 and mag[k] > DET_THRESHOLD << 16
    num    = mag[k+1] - mag[k-1]
    den    = 2 * (2*mag[k] - mag[k-1] - mag[k+1])            (> 0 whenever valid)
    delta  = sign(num) * ((abs(num) << 16) // den)           (toward zero, |delta| <= 32768)
    peak   = (k << 16) + delta

The magnitude registers show mag[k] >> 24. A maximum at lag 0 or 63 has
no outer neighbour, so its peak is the whole lag (delta 0).

Scale correction
~~~~~~~~~~~~~~~~

After a counted pass with peaks *P*\ :sub:`u` and *P*\ :sub:`d` at scale *S*:

::

    d      = (Pd - Pu) - (SEP_NOMINAL << 8)
    settled = abs(d) < SETTLE
    corr   = (d * gain) >> 10                      (gain: COARSE_GAIN after pass 1, else FINE_GAIN)
    S_next = clamp(S + ((S * corr) >> 30), 0x3E147AE2, 0x41EB851E)
    OFFSET = (Pu + Pd) >> 1

SEP_NOMINAL, COARSE_GAIN and FINE_GAIN are signed 16-bit values. A settled
pass keeps *S*. SCALE shows *S* after every pass, OFFSET and the peak and
magnitude registers the last pass's figures.

Pass schedule
~~~~~~~~~~~~~

A pass runs in ceil(64 / ``TAPS``) lag groups. In group *g*, lane *j*
works on lag *L* = *g* × ``TAPS`` + *j*, and the resampler produces outputs
*m* = *g* × ``TAPS`` .. *g* × ``TAPS`` + 2046 + ``TAPS``, one per cycle. At
output *m* lane *j* uses tap *m* − *L* when it lies in 0 .. 2047. Lags of 64
and above, which a ``TAPS`` that does not divide 64 produces, are
discarded. The reference unit reads one 64-bit word every fourth cycle,
alternating banks, into a tap delay line.

The highest sample a pass reads is 2,178 (lag 63, 2,048 taps, ``TAPS`` − 1
more outputs and the window's two extra samples, at scale 1.03), so pass 1
starts only when sample 2,180 has been written (TAIL_READY).

At ``TAPS`` = 4 a pass takes 16 groups of 2,051 outputs plus an idle cycle
between groups, pipeline fill and the peak fit, at most 32,961 cycles,
inside the 35,000-cycle budget. At ``TAPS`` = 2 it takes 32 groups of 2,049
outputs, at most 65,729 cycles against 70,000. A pass that ends without a
scale correction is shorter (32,858 and 65,626 cycles were measured). The
budget for other ``TAPS`` values is 35,000 × 4 / ``TAPS``, so 7 is never
chosen.

Units
-----

Each unit is a module of its own, in a file of its own. Macros, pads, clock
gates, clock muxes and synchronizers are reached only through wrappers.

======================= =========== ======================================================
Module                  Clock       Contents
======================= =========== ======================================================
``wombat``              all         pad wrappers, ``wombat_core``
``wombat_core``         all         the units below and their wiring
``wombat_capture``      adc_clk     strobe pairing, FIFO write side
``wombat_capture_fifo`` adc_clk/clk 8 x 32 asynchronous FIFO, Gray pointers
``wombat_pool``         clk         eight bank wrappers, bank output registers
``wombat_crossbar``     clk         priority, window and snapshot selects, capture writes, ring pointers
``wombat_resampler``    clk         position, window requests, credits, Farrow for I and Q
``wombat_reference``    clk         two bank wrappers, host tap writes, tap delay line
``wombat_correlator``   clk         ``TAPS`` lanes of complex multiply-accumulate
``wombat_peak``         clk         magnitudes, 64-lag search, parabolic fit, serial divider
``wombat_sequencer``    clk         passes, scale arithmetic, settle test, stream control
``wombat_output``       clk         16-sample FIFO, word serializer, ``out_clk`` divider
``wombat_spi``          spi_sck     shift register, frame and bit counters
``wombat_regs``         clk         register file, SPI handshake, flags and interrupt
``wombat_reset``        all         reset synchronizers, datapath and capture resets
``wombat_test``         all         test clock muxes, scan output gating
======================= =========== ======================================================

``TAPS`` is a parameter of ``wombat_core`` (2 to 8). It is 2 in this chip:
the first synthesis gave about 34,600 logic cells at ``TAPS`` = 2, 37,600
at 3 and 40,000 at 4, and 2 comes nearest the 32,000 cells of the
requirements while its pass of about 65,700 cycles meets its budget of
70,000 (see runs/).

Unit boundaries
~~~~~~~~~~~~~~~

The signals below cross between the datapath units (resampler, reference,
correlator, peak, sequencer) and the rest. All are on ``clk`` and
registered at their source unless stated.

============================== ===================== =======================================================
Signal                         From, to              Meaning
============================== ===================== =======================================================
``win_req``                    resampler, crossbar   read a window this cycle
``win_slot[0..3]`` (12 b)      resampler, crossbar   slots of samples i−1 .. i+2
``win_zero``                   resampler, crossbar   sample i−1 is sample −1, read as zero
``win_data[0..3]`` (32 b)      crossbar, resampler   window words; valid at the crossbar's output 4 cycles
                                                     after ``win_req``, in the resampler's window register
                                                     at the 5th edge
``cap_count`` (16 b)           crossbar, datapath    samples written since ARM, modulo 2^16
``cap_armed``                  crossbar, resampler   capture armed (STATUS.ARMED)
``cap_tail_ready``             crossbar, sequencer   sample 2180 written since ARM
``release_ptr`` (16 b)         resampler, crossbar   oldest sample still held, modulo 2^16; 2048 after ARM
``out_valid``, ``out_sample``  resampler, output     one sample {Q, I} for the output FIFO
``out_pop``                    output, resampler     one sample left the FIFO (sent or discarded): a credit
``seq_*`` status, results      sequencer, regs       STATE, LOCK, NO_PREAMBLE, NOT_SETTLED, PASSES, DONE
                                                     pulse, SCALE, OFFSET, peaks, magnitudes, PASS_CYCLES
``cmd_*`` (pulses)             regs, sequencer       ARM, START, STOP, SNAP_STREAM, already checked
``cfg_*``                      regs, sequencer       SCALE_INIT, gains, SEP_NOMINAL, DET_THRESHOLD, SETTLE
``ref_wr``, address, tap       regs, reference       one host tap write
``dp_rst``                     reset, datapath       datapath reset, 8 cycles, synchronous
============================== ===================== =======================================================

The crossbar's bank address registers (the address issue) load at the edge
after ``win_req``. The bank takes the address at the next edge, the bank
output register beside its DOUT pins captures the data at the next, the
crossbar's eight-way select register at the next, and the resampler's
window register at the one after. A read therefore reaches the resampler
exactly four cycles after the address issue, from every bank, one cycle
inside the five that the requirements allow.

Each stage must close in one cycle over the wire the layout gives it. The
stage from a bank output register to the select registers carries the
longest wire, up to 1,600 um (x plus y) from the farthest DOUT pin and
about 2,000 um of routed wire, because
the select registers are placed beside the resampler's window registers
rather than in the spine between the pool columns. The layout keeps at
least 4 ns of setup slack on that stage at the slow corner. The
floorplan's section Crossbar placement gives the reason and the figures.

A capture write of sample *n* (*n* ≥ 2048) goes ahead only while
(*n* − ``release_ptr``) mod 2^16 < 2048. During a stream the resampler
issues output *k* only while capture is armed, when ``cap_count`` shows
sample *i* + 2 written, that is (``cap_count`` − *i* − 3) mod 2^16 < 2^15,
and when it holds a credit. Capture armed is part of the test because a
capture reset clears the count, and a cleared count passes the modulo test
at every position past sample 32,765. The resampler then sets
``release_ptr`` to *i* − 1 if that is 2048 or more. The snapshot stream
does not move ``release_ptr``.

Flags and interrupt
~~~~~~~~~~~~~~~~~~~

The register file holds FLAGS, IRQ_ENABLE and the ``irq`` register. Each
flag is set by a one-cycle term from its source and cleared by a W1C write
of FLAGS, and a set wins over a clear in the same cycle. ``irq`` is loaded
from the flags and enables as they will be after the edge, so it changes at
the same edge as the flag or enable that drives it.

Revision 2 adds SNAP as FLAGS bit 4 and its enable as IRQ_ENABLE bit 4,
and VERSION reads 0x02 in bits 15:8. SNAP marks the rise of TAIL_READY,
which is the crossbar's register ``cap_tail_ready`` on ``clk`` and already
reaches the register file for STATUS bit 4, so no new crossing or unit
boundary signal is needed. The register file keeps a copy of
``cap_tail_ready`` delayed by one cycle (``tail_ready_seen``), and SNAP is
set from the rise that the two show:

::

    snap_set         = cap_tail_ready & ~tail_ready_seen & ~cmd_arm
    snap_write_clear = FLAGS written this cycle with bit 4 at 1
    snap_next        = ~arm_ok & (snap_set | (snap_flag & ~snap_write_clear))
    irq_next         = |(flags_next & irq_enable_next) | (snap_next & snap_enable_next)

``arm_ok`` is the CTRL write whose ARM passes its checks, in the cycle the
write is taken, and ``cmd_arm`` is the same pulse one cycle later. SNAP
therefore reads 1 one cycle after TAIL_READY, and a set meeting a W1C write
stays. An accepted ARM clears SNAP even in the cycle of a set, and an ARM
accepted at the edge where TAIL_READY rises keeps the set from happening
one cycle later (``cmd_arm``), because in both cases that set belongs to
the capture that the ARM restarts. The
three registers are cleared by ``rst_n`` alone, like FLAGS bits 0 to 3, and
the capture and datapath resets leave them as they are.

Clocks
------

========== ======================================= ============ ==========================
Clock      Source                                  Period       Registers
========== ======================================= ============ ==========================
clk        pad, south                              8.333 ns     the core
adc_clk    pad, west, forwarded by the converter   81.38 ns     capture, FIFO write side
spi_sck    pad, south                              100 ns       SPI shift register
out_clk    generated on the ``out_clk`` port       16.666 ns    none, forwarded only
========== ======================================= ============ ==========================

``adc_clk`` and ``spi_sck`` are asynchronous to ``clk``. Every crossing uses
a synchronizer wrapper, the Gray-coded FIFO, or a handshake whose data is
held until it has been acknowledged.

The output registers run on ``clk`` and load only on the edge at which
``out_clk`` rises. The constraints state this as a two-cycle setup path
from ``clk`` to ``out_clk``, and the testbench asserts that ``out_data``
and ``out_strobe`` change only after a rising edge of ``out_clk``.

SPI handshakes
~~~~~~~~~~~~~~

A write word and its address are copied into holding registers in the
``spi_sck`` domain when the word completes, and a request toggle flips.
The core synchronizes the toggle, performs the write and never needs an
answer, because the next word takes 1.6 µs. A read request toggles after
the command byte (and at the first bit of each later word). The core
fetches the word into a register that it holds until the next request and
returns an acknowledge toggle, which the ``spi_sck`` domain synchronizes in
two stages before it loads the word at the last turnaround edge. The
turnaround byte leaves 800 ns for this, of which the core needs about 20
cycles (170 ns). The holding registers, the toggles and the read pointer
are cleared only by ``rst_n``. ``spi_cs_n`` clears only the bit counter and
the frame state, so a write whose last bit has arrived is never lost or
repeated.

At SNAP_DATA the request for the next word is raised while the word before
it is still being sent, before that word has moved SNAP_ADDR. The request
therefore carries a flag that is set only when the word in flight was
fetched from the pool, and the core then fetches from SNAP_ADDR + 1. A
refused word (0xDEAD) or a word that was not answered never moves
SNAP_ADDR, so the flag stays clear and the next word is fetched from
SNAP_ADDR.

The SPI framing is held in reset by ``spi_cs_n`` high and by an enable
register in the ``clk`` domain. ``rst_n`` clears the enable, and the core
sets it once it has seen ``spi_cs_n`` high through a synchronizer.

Resets
------

``rst_n`` asserts asynchronously in every domain. It is released through a
two-stage synchronizer in the ``clk`` domain and in the ``adc_clk`` domain.
Four ``adc_clk`` periods (326 ns) cover both synchronizers and the capture
FIFO's pointers. The SPI domain is reset by ``rst_n`` or by ``spi_cs_n``
high, and needs no ``spi_sck`` edge.

The capture reset is a four-phase handshake. The core raises a request,
the ``adc_clk`` domain synchronizes it and holds the capture unit and the
FIFO's write side in reset, and returns an acknowledge. The core then
resets the FIFO's read side and the capture state, drops the request and
waits for the acknowledge to fall. CAP_RESET_BUSY covers the whole
exchange.

The datapath reset is a synchronous reset held for 8 ``clk`` cycles. It
covers the 5-cycle pool read pipeline and the resampler's and correlator's
pipelines, whose valid bits it clears.

Each reset can come alone in the middle of traffic:

- ``rst_n`` ends every transfer, pass and stream, and the chip starts again
  from its reset values with the pool and reference left as they were.
- ``spi_cs_n`` high ends a frame. A word cut short is discarded, and a
  word already received is still written.
- A capture reset stops capture. ARMED, TAIL_READY and the sample count
  clear, and no sample is captured until the next ARM, which is refused
  while the sequencer is busy. A pass that runs completes, since every
  sample it reads was captured before TAIL_READY rose. A sequencer waiting
  for capture, or a payload stream, then waits until STOP or a datapath
  reset, and the resampler issues no output, because its check that a
  sample has been captured also needs capture armed. A snapshot stream
  completes from the pool.
- A datapath reset ends a pass or a stream at once without DONE and clears
  STATE and LOCK. The output FIFO is emptied, except that a sample whose I
  word is on the output is completed by its Q word. Capture, the pool and
  the registers are kept.

Modes and test
--------------

========= ============== ============ =====================================================
Mode      ``test_mode``  ``scan_en``  Behaviour
========= ============== ============ =====================================================
func      0              0            normal operation
shift     1              1            every flip-flop shifts on ``clk`` at 25 MHz
========= ============== ============ =====================================================

In test mode, clock muxes give the ``adc_clk`` and ``spi_sck`` domains the
core clock, and the reset synchronizers are bypassed so that ``rst_n``
drives every reset. Scan is full: after the floorplan every flip-flop is
replaced by a scan flip-flop, and the flops are stitched by placement into
four chains of equal length, from ``scan_in[3:0]`` to ``scan_out[3:0]``. No
chain ends on the first stage of a synchronizer. ``scan_out`` is gated by
``test_mode``. Every unit with an idle state has its clock gated through a
gate wrapper whose test enable is ``scan_en``.

Revision 2 implementation
-------------------------

Release 1.0 is the base of revision 2. Every transistor, cell place and
fill shape on Activ and GatPoly stays as in release 1.0, and only the metal
and via layers change, using spare cells that the base layers already
carry. The change leaves the RTL, constraints and flow scripts of release
1.0 alone, so the build makes release 1.0's database first. Revision 2 is a
script on that routed database, and its RTL, model and testbench changes are patches in
``eco/`` that the build applies to a copy. The RTL change is written to
match the netlist change register for register, so the equivalence of the
ECO netlist with the resynthesized RTL is a full proof.

Logic
~~~~~

The change needs three flip-flops (SNAP, its enable and
``tail_ready_seen``) and gates for the W1C and ARM clear of SNAP, the
``irq`` term, bit 4 of the read data at 0x04 and 0x06, and bits 8 and 9 of
VERSION. This comes to about 20 gates where the address decodes of 0x01,
0x04 and 0x06 exist as nets in the released netlist, and about 30 where
they must be rebuilt. The set is taken from TAIL_READY and its delayed copy
inside the register file rather than from the crossbar's own set term, so
the change adds no net from the crossbar. The release has the write
decodes of 0x04 and 0x06 and the read decodes of 0x04 and 0x06 as nets, and
of 0x01 only the read address being 0 or 1, so the change takes 23 gates
and 3 flip-flops: 8 NAND2, 6 NOR2, 5 MUX2, 3 inverters and a BUF4 that
buffers the reset of all three flip-flops. Where the netlist carries the
decode of 0x01 in one polarity only, as release 1.0's layout of release
4.2 does, a fourth inverter makes the other.

Spare cells
~~~~~~~~~~~

Release 1.0 carries 26 spare groups (:doc:`floorplan`, Spare cells). Each
holds two inverters, two NAND2, two NOR2, a MUX2, a BUF4 and two scan
flip-flops with reset. Every input, clock and reset included, is tied low
and every output is open, and the flip-flops are in no scan chain. A group
gives eight logic cells and two flip-flops, so the three flip-flops take two
groups and 20 to 30 gates, once mapped onto these cells, take three to five.
One group sits on the registers of the sequencer and register file, and
:doc:`integration` (Spare cells) gives the place of every group. The first
step of the change lists the groups within reach of the register file and
counts their cells against the logic (``runs/eco_spares.rst``). On the
layout of release 4.2 five groups carry the change: the crossbar group
takes the read data gates and the copy of TAIL_READY, and the groups
grid_2_4, grid_3_4, grid_1_4 and correlator take the rest, 164 to 443 um
from their anchors. Twenty-one groups are left untouched. A spare is
passed over when held wiring shuts in a pin that its gate uses
(``runs/mends_all_levels.rst``).

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

Each new flip-flop takes its clock from the tree of the net that clocks
FLAGS bits 0 to 3, so behind the same clock gate or none, and its reset
from the reset net of those bits after the test-mode bypass. Both nets are
found by query on those registers. A leaf under the clock gate of an idle
unit would stop the flag, and a reset taken before the bypass would
toggle during shift. Within that tree each flip-flop takes the leaf whose
buffer is nearest to it, with room under the fanout limit, because a far
leaf reaches it only through a long tap on Metal2 and Metal3, which slows
its clock edge and delays the leaf's own registers.

The new flip-flops join the scan chain where it already passes through the
register file, each between two neighbouring flip-flops, so every new scan
net is short. A chain end lies on the north side, more than a millimetre
away, and is not used. The new chain lengths are the scan target of
revision 2: 1130, 1131, 1132 and 1131 flip-flops on chains 0 to 3, against
1130, 1130, 1130 and 1131 in release 1.0.

Routing and fill
~~~~~~~~~~~~~~~~

The tie nets are cut at the spare pins that the change uses, and the new
nets are routed on Metal2 and Metal3 by the router's incremental mode on the
released routed database. Every other net is held as fixed metal while it
routes, except nets below Metal4 that cross a spare cell taken or lie along
a new net that found no room, which may move on Metal1 to Metal3. A released
net with wiring on Metal4 or above that gains loads is reached through a
tap: a net of its own from the nearest old pin to the new loads, routed
against the released wiring and joined to it afterwards, because the router
reroutes part of any net that it extends. A net with such wiring must not
lose a pin, and the change is chosen so that none does. Antenna rules are
met by layer changes on the new wires, since no diode can be added in the
base layers. The metal fill is redrawn around the new wires. Activ and
GatPoly fill are drawn from the cell outlines and stay as released. The
masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Via3 to
TopMetal2 and every layer below Metal1 are unchanged.

Base check and sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The base must be the released layout, not a rebuild that merely agrees with
itself. The ECO build therefore first compares the rebuilt base with the
SHA-256 sums of the release package (``handoff/MANIFEST``) and with the
per-layer digests of the base layers committed with revision 2, and stops
on any difference. The sign-off configuration of revision 2
(``signoff/wombat_rev2.toml``) has the same limits as release 1.0 and a
``[frozen]`` table against the released layout. It keeps cells, placement,
base layers, pins and outline, and accepts changes on metal, via and metal
fill. Its own goals hold cells added, removed and moved at zero.

Fallback
~~~~~~~~

If the groups within reach of the register file cannot carry the logic,
revision 2 is made with new cells in free rows instead, with every existing
cell kept in place. The base layers then change, so that revision is a new
mask set and is stated as such. When the spare count falls short, revision
2 is planned this way from the start.

Wombat-DSA-4LP implementation
-----------------------------

Wombat-DSA-4LP (VERSION 0x0204, as Wombat-DSA-4 and Wombat-DSA-4C) has
the function, pins, package, die and pass length of Wombat-DSA-4C. Two
changes cut the power of a refinement pass: the resampler's window reuses
the samples that it already holds, and register groups that load rarely
have clock gates of their own. Every output word and every output cycle
is the same as on Wombat-DSA-4C, so the model and the testbench are
unchanged. The change is ``wombat4_lp/power.patch`` on a copy of
Wombat-DSA-4's sources.

Window reuse
~~~~~~~~~~~~

Let *p* be the integer position of the last issued window and *s* that of
the next one. When *d* = *s* − *p* is 0, 1 or 2 (modulo 2^16), the window
keeps the samples that it shares with the last one and reads only the *d*
samples that it lacks, *p* + 3 to *s* + 2. Every other move reads all four
banks (three when ``win_zero`` is set). All four are also read at the
first issue after any of these events:

- the core reset or the datapath reset,
- the start of a pass, a stream or the snapshot stream,
- a stop (``run_stop``) or ARM,

and at every issue of the snapshot stream. A lag group starts with a jump
back of about 2,046 samples and a stream about 31 samples behind the end
of the last pass, so both read all four by the move alone as well.

The resampler sends ``win_full`` (read all four) and ``win_shift`` (*d*)
with ``win_req``. The crossbar claims only the banks of the words that it
reads, the last *d* of the four, and reads all four whenever its own
reset has come since the last window. The stages stay as before: the
request in cycle 0, the address issue at edge 1, the bank at edge 2, the
bank output register at edge 3, the select register at edge 4 and the
resampler's window register at edge 5, four cycles from the address issue.
The full-load flag and the shift travel down the crossbar's stages with
the banks of the read. At edge 4 the select register moves each held
word down by *d* and takes the read words from their banks, so the window
register gets the four samples that a full read would give.

A kept sample cannot have been overwritten. Samples below 2048 are never
written during a pass or a stream, and a ring slot is written only once
``release_ptr`` has passed it, which never happens to a sample of the last
window. A 0-move reads no bank. At scales of 0.97 to 1.03 a pass reads
one bank in most cycles, none or two at a step of the scale.

A capture write now waits less: in the bench's refinement runs at most 1
cycle in a pass (5 before), and a stream still at most 1. The lossless
input rate during refinement stays at 1.1625 MS/s, because the ring's room
sets it, not the bank waits (``runs/wombat4_lp_rate.rst``).

Register-group clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven gates clock register groups that load rarely. Each is a
``wombat_clock_gate`` on ``clk`` with ``scan_en`` as its test enable, and
each enable is the group's own load condition or a small superset of it.
Groups with an asynchronous reset are clocked in reset too, as the unit
gates are.

================================= ===== ======================================================================
Gate                              Flops Enable
================================= ===== ======================================================================
``u_peak.u_magnitude_gate``       120   ``corr_valid`` or ``square_valid``
``u_peak.u_candidate_gate``       320   either side takes a lag
``u_peak.u_fit_gate``             172   ``fit_state`` not idle, or reset
``u_sequencer.u_pass_state_gate`` 208   ``cmd_start``, ``peak_done``, ``mul_done``, JUDGE or APPLY, or reset
``u_sequencer.u_multiplier_gate`` 105   ``mul_load`` or ``mul_busy``
``u_correlator.u_handover_gate``  45    a lane's last product or finished sum, a held nonzero result, or reset
``u_resampler.u_parameter_gate``  74    a start, the group base's load, or reset
================================= ===== ======================================================================

The magnitude pipeline has no reset and is read only behind
``square_valid`` and ``mag_valid``, so it may hold any value between lag
sums. The correlator's hand-over registers clear to zero one cycle after
a result, as before, and the held-result term clocks that clear. The unit
gates keep their enables and now clock only the units' control registers
(36 in the peak unit, 42 in the sequencer).

In the refinement window of the workload the new gates are open for 0.015%
(pass state) to 0.58% (hand-over) of the cycles.
