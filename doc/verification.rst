Verification
============

The top-level testbench ``wombat_tb`` drives Wombat-DSA only at its pins,
the way a board would: a converter on the sample input, an SPI host, and a
receiver on the output stream. It was written from :doc:`interface` and
:doc:`specification`, and it takes every expected result from the test
cases that the reference model writes into ``tests/cases/`` (see
:doc:`model`). It never reaches inside the design, so the same runs serve
the RTL and the gate-level netlists.

Testbench
---------

================================ ================================================================
File                             Contents
================================ ================================================================
``tb/wombat_tb.sv``              top module ``wombat_tb``: clocks, reset, the design as ``dut``,
                                 register helpers, the runs
``tb/wombat_tb_pkg.sv``          register map, check counters, ``BENCH FAIL`` reporting, a seeded
                                 random generator that gives the same numbers in every simulator
``tb/wombat_spi_master.sv``      SPI host in mode 0: frames, bursts, words cut short, ``spi_miso``
                                 checks
``tb/wombat_adc_source.sv``      converter: I word with ``adc_strobe``, Q word on the next edge,
                                 junk data between samples
``tb/wombat_out_monitor.sv``     output receiver: word protocol, change timing, comparison with
                                 the expected stream
``tb/wombat_pool_sram_model.sv`` model of the pool SRAM with its pins, which checks that A_REN
                                 is high exactly for a read and that A_DOUT holds the last word
                                 read; the bench and the sign-off use it for the eight pool banks
================================ ================================================================

The clocks run at the specified periods. ``clk`` takes its period from
``+period_ns``, ``adc_clk`` runs at 81.38 ns and ``spi_sck`` at 100 ns
during frames. Each run derives the three clock phases from its test name,
or from ``+seed=N`` when you give one, so the clocks are asynchronous and
no two runs line up the same way. ``rst_n`` is held low for 400 ns at the
start (326 ns, the minimum, in ``test=resets``), ``test_mode``,
``scan_en`` and ``scan_in`` stay at 0. During that first reset the host
toggles ``spi_sck`` twice with ``spi_cs_n`` high, as on a shared bus. The
simulator applies an asynchronous reset only on an edge of its net, and
without a clock edge the SPI registers would keep a random start state.

Inputs change away from the edges that sample them. ``adc_data`` and
``adc_strobe`` change 20 ns after a rising edge of ``adc_clk``.
``spi_mosi`` changes 5 ns after a falling edge of ``spi_sck``, and
``spi_miso`` is sampled 2 ns before each rising edge. ``rst_n`` moves at
least 1 ns away from every edge of ``clk`` and ``adc_clk``. Output words
are taken at the falling edge of ``out_clk``, in the middle of the period
in which they are held.

Every run ends with the number of checks made and the line ``BENCH PASS``.
The first failed check prints ``BENCH FAIL`` with the reason, raises
``$error`` and ends the run. Add ``+keep_going`` to see every failure of a
run instead. A watchdog ends any run that is still going after its time
limit (20 ms of simulated time, 40 ms for ``test=refinement`` and 60 ms for
``test=streams``).

What every run checks
~~~~~~~~~~~~~~~~~~~~~

The checks below are active in every run, whatever it does:

- ``out_data`` and ``out_strobe`` change only within half a ``clk`` period
  after a rising edge of ``out_clk``, never at the other ``clk`` edge.
- Each output sample is an I word with ``out_strobe`` high followed by its
  Q word, with ``out_data`` 0 between samples, and it matches the next
  expected word. A sample while none is expected fails.
- ``spi_miso`` changes only within 45 ns after a rising edge of
  ``spi_sck``, and it is 0 during command and turnaround bytes, in write
  frames and while ``spi_cs_n`` is high.
- ``irq``, ``lock``, ``ovf_in`` and ``ovf_out`` change only at a rising
  edge of ``clk`` and are never unknown after reset, and ``scan_out`` stays
  0 while ``test_mode`` is 0.
- In every access of a pool bank (A_MEN high), A_REN is high exactly when
  the bank reads (A_WEN low), and A_DOUT holds the word last written to
  the address read until the next read.
- Every output is known and at its reset level 60 ns after the first
  reset ends.

Each refinement is checked against its case: STATUS (STATE, the outcome
bits and PASSES), SCALE, OFFSET, UP_PEAK, DOWN_PEAK, UP_MAG and DOWN_MAG,
the ``lock`` and ``irq`` pins, FLAGS.DONE, and FLAGS.OVF_IN while the case
fits the ring. On a mismatch the bench prints the model's figures for every
pass. After LOCK every word of ``stream.hex`` must arrive in order, nothing
may follow it, OVF_IN must still be 0, and STOP must return the chip to
idle with LOCK and ``lock`` low.

Runs
----

A run is one plusargs entry, and ``+period_ns=8.333`` is added last.

======================== =============================================================================
Run                      What it does
======================== =============================================================================
``+test=workload``       Loads the reference over SPI, arms capture, feeds case ``workload`` at its
                         rate (6.144 MS/s), issues START, checks the refinement and all 1,002 stream
                         words, and prints ``FIGURE pass_cycles`` and ``FIGURE taps_per_cycle``.
                         This is also the activity run for power.
``+test=registers``      Every register: reset values by single reads and by a burst, read and write
                         with four patterns, read-only and unmapped addresses, bursts across
                         registers and on both data ports, FLAGS and ``irq``, both overflows, the
                         snapshot dump and the raw snapshot stream.
``+test=resets``         ``rst_n``, ``spi_cs_n``, the capture reset and the datapath reset, alone,
                         together and in mid-traffic, with ``rst_n`` at its minimum length at many
                         points of each crossing between clocks.
``+test=spi``            ``rst_n`` at each of the 56 bit positions of a write frame, ``spi_cs_n``
                         raised at twelve times after the last bit of writes of one to three words,
                         and frames cut in the command, the turnaround and a data word.
``+test=refinement``     Cases ``edge_lag_0``, ``edge_lag_63``, ``empty_snapshot``, ``noise_only`` and
                         ``not_settled_settle_0``, then accesses refused while busy and datapath
                         resets in a pass and in a stream on case ``workload``.
``+test=streams``        Cases ``stream_start_0970``, ``stream_start_1000``, ``stream_start_1030``,
                         the Doppler pairs ``doppler_1025_search``/``_retry`` and
                         ``doppler_0975_search``/``_retry``, ``slow_rate_lag_62`` and ``ring_laps``.
``+test=case``           Case ``not_settled_steady_input``: six passes without settling while samples
``+case=...``            arrive at 512 kS/s, the lossless rate at ``TAPS`` = 2, with no sample lost.
``+test=test_mode``      Test mode with ``scan_en`` at 0: every domain on ``clk``, ``rst_n`` on every
                         reset. A write on ``clk`` arms capture and enables the OVF_IN interrupt,
                         4,096 samples arrive, and ``ovf_in`` and ``irq`` must rise within 20 cycles
                         of the last. Back in normal mode the ring slots are read and checked.
======================== =============================================================================

Coverage of the verification items
----------------------------------

================================================================ ==========================================
Item                                                             Run
================================================================ ==========================================
Pass time: PASS_CYCLES against START-to-DONE time over passes    ``workload`` (within 3%)
Every register: reset value, read and write, read-only, W1C      ``registers``
Unmapped addresses read 0 and ignore writes                      ``registers``
SPI bursts across registers, REF_DATA and SNAP_DATA bursts       ``registers``
Overflow of the input (full ring) and output (OUT_ENABLE 0)      ``registers``
``irq`` for each FLAGS bit and its IRQ_ENABLE bit                ``registers``
Snapshot dump, a SNAP_DATA word cut short, raw snapshot stream   ``registers``
``rst_n`` at 326 ns, a frame 100 ns after it                     ``resets``
``spi_cs_n`` high 100 ns between frames                          every run
``rst_n`` in mid-traffic (capture, a read frame, a stream)       ``resets``
Capture reset in mid-traffic, CAP_RESET_BUSY, ARM refused in it  ``resets``
Datapath reset in idle and in a snapshot stream, commands in it  ``resets``
Both domain resets in one write, ``rst_n`` in a capture reset    ``resets``
``rst_n`` in each phase of the SPI write and read handshakes,    ``resets``
the capture FIFO, the capture reset and the datapath reset
``rst_n`` at each bit of a frame, then a normal frame            ``spi``
``spi_cs_n`` raised at many times after the last bit, odd and    ``spi``
even word counts, each write exactly once
Peak at lag 0 and at lag 63                                      ``refinement``
Six passes without settling                                      ``refinement``
Six passes at the lossless input rate, no sample dropped         ``case`` (``not_settled_steady_input``)
Empty and noise-only snapshot (no LOCK, no stream)               ``refinement``
Refused accesses during a pass and during a stream               ``refinement``
Datapath reset in a pass (no DONE, START again) and in a stream  ``refinement``
Stream start at scales 0.97, 1.0 and 1.03                        ``streams``
Both Doppler signs, retry from 0.985 and 1.015 on one snapshot   ``streams``
96 kS/s with the preamble late, stream overtaking capture        ``streams``
Three ring laps word for word, output held off at random         ``streams``
================================================================ ==========================================

Two runs change the input rate where the rate does not affect the result,
to keep the runs inside their time budget. In ``slow_rate_lag_62``
samples 0 to 1,999 come every two ``adc_clk`` cycles and the rest at the
case's 96 kS/s, so the wait for sample 2,180 and the stream that catches up
with capture still run at the slow rate. In ``ring_laps`` the samples after
DONE come every two cycles, so the stream runs nearer the output's limit
while the output is held off and on. The expected words do not depend on
the timing as long as no sample is dropped, and each run checks that
FLAGS.OVF_IN stays 0.

While the output is held off in ``ring_laps``, the monitor accepts gaps in
the expected stream only within the hold-off span (from the CONFIG write to
1 us after the write that turns the output on). After each span it checks
that FLAGS.OVF_OUT is set exactly when samples were discarded, and while
the output is on it checks that ``ovf_out`` stays low.

Limits of a pin-level bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A few items cannot be observed at the pins, or only approximately:

- DP_RESET_BUSY lasts 8 ``clk`` cycles, far less than an SPI read, so the
  bench only sees it at 0 afterwards. A command in the same CTRL write as
  DP_RESET stands for a command during the datapath reset.
- CAP_RESET_BUSY is seen at 1 by stopping ``adc_clk``. ARM after the
  capture reset is issued by the next SPI frame, not in its first cycle,
  and the first sample fed after that ARM must land in slot 0.
- The first strobe three ``adc_clk`` edges after ``rst_n`` cannot be told
  apart from a lost one, because capture is not armed after a reset. The
  bench checks the pairing of every sample captured after each reset
  instead.
- A flag set in the cycle of its W1C write cannot be placed from SPI.

Running the bench
-----------------

``tests/run_bench.py`` builds the bench in Verilator from the design and
bench files that ``design.json`` lists, with the kit's cell, pad and SRAM
models (``-DFUNCTIONAL``). It then runs every plusargs entry of
``design.json``, prints a line a run and closes with ``N passed, N
failed``. It exits non-zero on any
failure. Logs go to ``build/bench/logs/``.

::

    python3 tests/run_bench.py                      # Verilator, four runs at a time
    python3 tests/run_bench.py --jobs 1             # one at a time, for the time budget
    python3 tests/run_bench.py --simulator four-state
    python3 tests/run_bench.py --only resets spi
    python3 tests/run_bench.py --runs "+test=resets +seed=7"

The four-state simulator is the one that ``tools/tools.mk`` names. Its
command line comes from ``BENCH_SIM`` there, with ``$(FILES)`` and
``$(TOP)`` in place of the file list and the top, or else from
``SIM_TOOL``.

Results
-------

Measured on the RTL (``TAPS`` = 2) before the checks for the mutants were
added, Verilator one run at a time and the four-state simulator four at a
time, on a machine that other jobs kept at a load of about five. With those
checks and the seventh run (``test=case``), the sign-off bench check gives
38.4 s of simulation for all seven runs (run ``build/sig_function``):

================== ============= =========== ========== ==========
Run                Simulated     Verilator   Four-state Checks
================== ============= =========== ========== ==========
``workload``       4.8 ms        3.4 s       6.5 s      327,679
``registers``      2.2 ms        2.4 s       3.4 s      164,511
``resets``         3.8 ms        3.6 s       4.5 s      257,357
``spi``            2.8 ms        2.2 s       3.2 s      187,134
``refinement``     15.1 ms       8.9 s       25.1 s     952,855
``streams``        20.3 ms       11.6 s      27.8 s     1,282,234
total              49 ms         32.1 s      70.4 s
================== ============= =========== ========== ==========

The workload prints ``FIGURE pass_cycles 65729`` and ``FIGURE
taps_per_cycle 2``. Its own measurement from sample 2,180 to the DONE
interrupt gives 65,719 cycles a pass. Every run also passed from random
start states of the design (Verilator with ``--x-initial unique`` and
``+verilator+rand+reset+2``, two seeds each).

Each check was seen to fail on a changed design or case:

================================================================ ================================================
Change                                                           First failure
================================================================ ================================================
SNAP_DATA read while busy no longer refused                      ``registers``: FLAGS.REFUSED 0 after the read
Output registers load at every ``clk`` edge                      ``workload``: ``out_data`` nonzero between samples
Output registers load where ``out_clk`` falls                    ``workload``: change 8.333 ns after ``out_clk`` rose
Settings writes accepted while busy                              ``refinement``: FLAGS.REFUSED 0 after the write
``spi_miso`` driven from the falling edge                        ``registers``: ``spi_miso`` changed 50 ns after
                                                                 a rising edge
SPI framing enabled without seeing ``spi_cs_n`` high             ``spi``: ``spi_miso`` 1 in a write frame after
                                                                 ``rst_n``
One stream word of ``workload`` changed                          ``workload``: output sample 500 differs
Expected SCALE of ``stream_start_1000`` changed                  ``streams``: SCALE differs from the model
================================================================ ================================================

Cases not run
~~~~~~~~~~~~~

``not_settled_small_gain`` repeats what ``not_settled_settle_0`` covers and
is left out of the runs for the time budget. You can run any case alone
with ``+test=case +case=NAME``.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in the
control logic, and runs every bench run against each one. A mutant is
caught when a run fails or hangs. The bars are 85% of the first draw and
70% of the second. You run the check with::

    signoff run signoff/wombat.toml --only mutants -j 4

It takes about 7 to 8 minutes on four threads. The draw follows the text of
each RTL expression, so changes to the bench do not move it.

On the testbench as first written, 24 of 30 and 13 of 20 mutants were
caught. Six of the survivors changed what the pins show, and each got a
check written from :doc:`interface` and :doc:`specification`:

======================================== ===================================================================== ==============
Mutant                                   Check that catches it                                                 Run
======================================== ===================================================================== ==============
``cap_clear`` stuck at 0, so a capture   Sixteen capture resets after one to eight samples, in two phases of   ``resets``
reset leaves the FIFO's read side as it  the converter, with samples arriving as each reset ends. FLAGS.OVF_IN
was                                      must stay 0, because capture is not armed and the FIFO cannot fill.
Bit 10 of the lower scale bound inverted Before each Doppler retry, a probe refines the snapshot with          ``streams``
in the scale clamp                       COARSE_GAIN at full scale and SEP_NOMINAL set for a 40-lag error.
                                         Once pass 2 runs, SCALE must show the bound (0.97 on
                                         ``doppler_0975``, 1.03 on ``doppler_1025``), and OFFSET and both
                                         peaks must show pass 1's figures from the model. STOP then ends the
                                         refinement, and the retry runs as the case gives it.
``release_ptr`` moved below sample 2048  The retry of ``doppler_0975`` fills the ring to sample 4089 during    ``streams``
(two mutants)                            refinement and sends samples 4090 to 4105 as DONE rises, while the
                                         stream starts below sample 2048. FLAGS.OVF_IN must stay 0 and all
                                         2,130 stream words must arrive.
CONFIG.OUT_ENABLE never reset            Every read-write register is moved away from its reset value before   ``resets``
                                         ``rst_n`` in mid-traffic, and all must read their reset values after.
A reference tap shifted in cycles        After ``not_settled_settle_0``, taps 0 to 3 get full-scale values and ``refinement``
without a take                           the snapshot is refined once at scale 1.0 with DET_THRESHOLD FFFF.
                                         SCALE, OFFSET, both peaks and both magnitudes must match the bench's
                                         own correlation and fit.
======================================== ===================================================================== ==============

The reference of every case starts its taper at zero, so no case could
show a fault on the first taps. At scale 1.0 every resampled output is
its own input sample, which lets the bench compute the correlator sums
and the parabolic fit of the specification directly. The 16 samples past
the case in the ring test are full-scale values, so the resampler
saturates both ways. The bench computes those stream words with the
specification's Farrow arithmetic, after checking its resampler against
the model's 302 words of the case. The capture reset check depends on
the clock phases, because the stale read pointer shows the FIFO full for
only one or two ``adc_clk`` cycles. The run's own phases catch the
mutant, and so did 9 of 12 other seeds.

Each new check was seen to fail on the mutant that it answers (the RTL
changed by hand in a copy, one run each), and the bench's resampler check
failed with its rounding constant changed from 10923 to 10924.

Seven mutants survived those checks. Two of them now fail a check of their
own, two are proved equal to the RTL, two are proved equal within their
unit under a stated condition on the unit's inputs, and one is neither
caught nor proved. The numbers are those of the sign-off's mutant list
(``mutants/mutants.csv`` in its run folder).

====== ========================================================= =====================================
Number Mutant                                                    Answer
====== ========================================================= =====================================
14     ``scan_out`` pad input of chain 2 stuck at 0              proved equal to the RTL
15     A_REN of pool bank 7 held high                            check in the pool SRAM model
19     Test clock input of the ``adc_clk`` mux inverted          run ``test=test_mode``
20     ``test_mode`` pin of the scan output gate of chain 1      proved equal to the RTL
       stuck at 0
96     ``issue`` inverted where the resampler loads its          weakness, proved in the resampler under
       snapshot-stream zero flag                                 a condition that is not proved
100    Correlator clock enable with a lane's done term inverted  weakness, neither caught nor proved
103    Reference fetch flag not cleared on a word load           weakness, proved in the reference unit
                                                                 under a condition that is not proved
====== ========================================================= =====================================

None of them is listed under ``[[mutants.keep]]``, which would exempt
their whole modules from the draw.

Test mode run
~~~~~~~~~~~~~

:doc:`interface` gives test mode only as the levels of ``test_mode`` and
``scan_en`` and says that ``scan_out`` is 0 while ``test_mode`` is 0.
:doc:`specification` adds that in test mode the clock muxes give the
``adc_clk`` and ``spi_sck`` domains the core clock and that ``rst_n``
drives every reset, bypassing the synchronizers. The run ``test=test_mode``
checks these statements with ``scan_en`` at 0, the capture state of a scan
test, in which the chip works as in normal operation with every domain on
``clk``:

1. It enters test mode with ``rst_n`` low, stops ``adc_clk`` and
   ``spi_sck``, and holds ``spi_cs_n`` high.
2. From the first rising edge of ``clk`` after ``rst_n`` rises, it shifts a
   write frame on ``spi_mosi``, one bit a cycle: ARM, CONFIG,
   IRQ_ENABLE.OVF_IN, and the settings at their reset values. In test mode
   the SPI framing leaves reset with ``rst_n``, so the frame runs on from
   there. ``spi_miso`` must stay 0.
3. It feeds 4,096 pattern samples, one every two ``clk`` cycles. Each word
   and each SPI bit is held only around the rising edge of ``clk``, with its
   complement and ``adc_strobe`` low in the other half of the period, so a
   domain clocked on the falling edge takes none of them.
4. ``ovf_in`` and ``irq`` must stay low while the samples fill the snapshot
   and the ring, and both must rise within 20 cycles of sample 4,096, which
   finds the ring full. They rise after 7 cycles.
5. It leaves test mode with ``rst_n`` low and, in normal operation, reads
   slots 0 to 15, ring slot 2048 and slot 4095 over SPI. Because ``rst_n``
   leaves the pool as it was, they must hold the samples captured in test
   mode, and slot 2048 must still hold sample 2048.

Two things are not checked in this mode. The scan chains exist only in the
netlist and the RTL ties their tails low, so ``scan_out`` is not judged
while ``test_mode`` is 1 (the check that it stays 0 applies while
``test_mode`` is 0). Registers are not read in test mode, because the SPI
domain then runs on ``clk`` and the turnaround byte leaves 8 cycles where a
read needs about 20. The run takes about 0.2 s. With mutant 19 no sample
is captured, and the run fails because ``ovf_in`` is still 0 20 cycles
after sample 4,096.

Bank check
~~~~~~~~~~

The pool banks simulate with a model of their own,
``tb/wombat_pool_sram_model.sv``, in place of the kit's model of
``RM_IHPSG13_1P_512x32_c2_bm_bist``. It has the macro's pins and function
(masked write, read, and write-through when A_REN is high in a write), and
it checks the pins, so the check runs in every run, on the RTL and on the
netlists, without the bench reaching into the design. A bench module bound
to the macro would do the same, but the sign-off's design check counts a
``bind`` as reaching inside the design. ``tests/run_bench.py`` takes the
model, and the pool macro's ``[[macro]]`` entry in ``signoff/wombat.toml``
names it as its ``model``, so the sign-off's bench, mutant and gate-level
runs use it too.

The checks follow :doc:`units`: a read has A_REN high and A_WEN low, a
write the opposite, and the bank holds the last word read. At each rising
edge of A_CLK at which the bank takes an address (A_MEN high) the model
checks that:

- A_REN is high exactly when the access is a read, that is when A_WEN is
  low. The macro ignores A_REN while A_MEN is low, so A_REN is judged only
  in an access.
- From the edge after a read until the next read, A_DOUT holds the word
  last written to that address in the run. Addresses not yet written are
  not compared, because the pool keeps its contents through every reset.

With mutant 15 the first capture write into bank 7 fails the first check,
in every run but ``spi``, which captures nothing. With the first check taken
out of a copy of the model, the workload run fails the second check at
3.7 ms, where a written word has passed through to A_DOUT. A failed check
prints ``BENCH FAIL`` with the bank's instance and ends the run.

Proofs and weaknesses
~~~~~~~~~~~~~~~~~~~~~

``tools/mutant_proofs.py`` writes a mutant's change into a copy of the RTL
and proves the synthesized netlist of the unchanged RTL equal to that copy,
at the pins and at the SRAM pins, with ``test_mode`` and ``scan_en`` held
at 0 as in the proof of the placed netlist. Its first proof ties the
netlist to the unchanged RTL. The record is in ``runs/mutant_proofs.rst``.
Mutants 14 and 20 are proved, because the chain tails that they would gate
are tied low in the RTL. Mutant 15, which changes a macro pin, fails the
proof, which shows the script failing.

Mutants 96, 100 and 103 give no answer (exit 2), also when both designs
start from ``rst_n`` low. In each a register's next state differs, but
only in states that the design never reaches, and the checker finds no
relation between the registers of the two designs:

- 96 loads the flag in the cycles without an issue. Every mode change is
  followed by cycles without an issue in the new mode, so the flag holds
  the same value at every issue.
- 100 also clocks the correlator in idle cycles, which loads its data
  registers while their valid bits are low. In a pass another term of the
  enable is high in every cycle in which a lane finishes.
- 103 leaves the fetch flag set after a word load. A read is issued at
  every word load in both designs, and loads are four taps apart, longer
  than a read takes.

No run can catch them, because none changes what the pins or the SRAM pins
show.

``scripts/mutant_sequential.py`` then compares the original unit and the
mutated unit side by side on the same inputs, from ``rst_n`` low, with
every input free and ``rst_n`` free after the first two cycles. Both units
power up alike, and the SRAM read data is one free input shared by both.
The unit's own concurrent assertions are left out, and its gated flops
become flops on ``clk`` with the gate's enable, which is what the clock
gate does for signals that change on ``clk``. Yosys builds the model and
SymbiYosys proves it by k-induction with Yosys-SMTBMC and Yices. The
induction is made to close by helper invariants, which are proved along
with the comparison. Each proof holds only for inputs that meet one
condition, the unit's contract. The contract is a property of the rest of
the core, and none of them is proved, so no mutant is proved equal to the
RTL and all three stay listed as weaknesses.

======= ================================================ ==================================== ============
Mutant  Contract on the unit's inputs                    Compared                             Result
======= ================================================ ==================================== ============
96      ``pass_start`` is never high while the           every output but the two samples,    proved
        resampler streams the snapshot                   and the window of every valid sample
100     a take of tap 1023 or 2047 is followed by a      ``tap_take``, and every result that  undecided
        take in the next cycle, unless ``run_stop``,     the peak unit collects
        ``dp_rst`` or ``pass_start`` is high
103     a tap is taken only when one is ready            every output, with ``tap_data``      proved
        (the unit's own ``assert_tap_ready_on_take``)    where ``tap_ready`` is high, and the
                                                         reference bank pins
======= ================================================ ==================================== ============

For 96, the Farrow stages behind the window registers are not compared.
They are the same code in both units, each stage depends only on the one
before, and the correlator and the output FIFO load a sample only with its
valid bit. The proofs of 96 and 103 failed without their contract or
helpers, as ``runs/mutant_proofs.rst`` shows. For 100 neither the base case
nor the induction step finished in 900 s, so it has no answer.

The contracts follow from how the sequencer, the resampler, the reference
unit and the peak unit share a pass. Proving them needs invariants that
count the samples of a pass across those four units, which were not
written.

Mutant results
~~~~~~~~~~~~~~

From ``signoff run signoff/wombat.toml --only bench,mutants,coverage -j 8``
on commit ``16f3820`` with the changes above (run
``build/sig_mut_final``), and from the same command with a copy of the
configuration whose pool macro entry names the model (run
``build/mut_work/sig_model``, ``--only design,bench,mutants``):

=============================== ================ ================= ==================
Figure                          Before           Kit's SRAM model  Pool SRAM model
=============================== ================ ================= ==================
Mutants, all modules            26 of 30 (86.7%) 27 of 30 (90%)    28 of 30 (93.3%)
Mutants, control logic          17 of 20 (85%)   17 of 20 (85%)    17 of 20 (85%)
Lines                           99.6%            99.6%             not run
Branches                        98.9%            98.9%             not run
Simulation time of all runs     38.4 s           44.3 s            38.6 s
=============================== ================ ================= ==================

The mutant check was run again with ``signoff run signoff/wombat.toml
--only mutants -j 4`` on the working tree on top of commit ``6746a17``,
whose RTL and bench are unchanged from the release (run
``build/mutants2/sig``, 511 s). It gave the same figures as the pool SRAM
model column: 28 of 30 (93.3%) over all modules with 14 and 20 surviving,
and 17 of 20 (85%) in the control logic with two more proved equivalent by
the sign-off and 96, 100 and 103 surviving. The bench was not changed, so
no run was added and the simulation time was not measured again.

The simulation time varies with the load of the machine far more than the
eighth run adds to it. That run takes 0.1 to 0.2 s. Two pairs of ``--only
bench`` runs at a load of 0.1 to 3.4 gave 35.5 and 39.6 s with the kit's
model and 35.7 and 36.3 s with the pool SRAM model, against the 40 s
budget. The run ``build/sig_mut_final`` took 44.3 s while other jobs loaded
the machine, and the sign-off noted that it was over 40 s.

Code coverage
-------------

All runs together must reach 90% of the RTL's lines and of its branches.
You run the check with::

    signoff run signoff/wombat.toml --only coverage -j 4

The new checks above raised both figures. Lines went from 99.0% to 99.6%,
and branches from 98.3% to 98.9%. The saturation of the resampler's
output and a negative gain in the scale multiplier are now reached. The
five branches that no run reaches are listed below. No exclusion is
configured, because the bars are met without one.

============================================ ==================================================================
Branch not reached                           Reason
============================================ ==================================================================
Capture FIFO full (``wombat_capture_fifo``)  The core drains a sample in a few ``clk`` cycles, and the
                                             converter sends at most one every two ``adc_clk`` cycles.
ARM during the datapath reset                ARM reaches the sequencer one cycle before the datapath reset
(``wombat_sequencer``)                       starts, and the next SPI write comes long after it has ended.
Pass counter at its limit                    A pass takes about 65,700 cycles, far below the counter's 2^20.
(``wombat_sequencer``)
Longest pass kept at a NO_PREAMBLE           Needs NO_PREAMBLE after a counted pass, which no case has.
(``wombat_sequencer``)
Read word not yet answered (``wombat_spi``)  The core answers in about 20 ``clk`` cycles of the 800 ns that
                                             the turnaround byte leaves.
============================================ ==================================================================

Results
~~~~~~~

From ``signoff run signoff/wombat.toml --only lock,design,bench,mutants,coverage -j 4``
on the RTL of this checkout:

============================== ================ ==================
Figure                         Before           After
============================== ================ ==================
Mutants, all modules           24 of 30 (80%)   26 of 30 (86.7%)
Mutants, control logic         13 of 20 (65%)   17 of 20 (85%)
Lines                          99.0%            99.6% (1,104 of 1,108)
Branches                       98.3%            98.9% (460 of 465)
Simulation time of all runs    34.7 s           38.4 s
============================== ================ ==================

With the run ``test=test_mode`` and the pool SRAM model, the release run
(``runs/release.rst``) caught 28 of 30 mutants over all modules and 17 of
20 in control logic, at the same coverage. The eight runs took 36 to 40 s
when the machine was lightly loaded.

The mutant and coverage figures before come from the same command with
``--only mutants`` and ``--only coverage`` on the first bench, and the
simulation time from ``--only lock,design,bench``. The simulation time is
the sum of the seven runs measured by the sign-off command, against a
budget of 40 s.

Netlist and layout checks
-------------------------

The routed chip is checked by seven scripts of the project besides the
sign-off command. Each reads what ``build/flow`` holds after ``make gds
views``: the netlist of the hand-off views, the final DEF, the SPEF and the
flow's logs. None of them builds the layout. Each prints its progress,
closes with ``NAME PASS`` or ``NAME FAIL`` and the reasons, and exits
non-zero when it fails or cannot run, for example when an input is missing,
a tool crashes or a simulation times out. The tool commands come from
``tools/tools.mk`` (``CHECK_LAYOUT``, ``CHECK_VERILATE`` and
``CHECK_FOUR_STATE``), and every output goes to ``build/own/``.

=================== ============================= =================================================
Target              Script                        What it checks
=================== ============================= =================================================
``scan-shift``      ``scripts/scan_shift.py``     every flip-flop is a scan flip-flop on one of the
                                                  four chains, whose lengths are the stitching's
``reset-unknowns``  ``scripts/reset_unknowns.py`` no output is unknown or away from its idle level
                                                  after reset, on the RTL and the routed netlist
``bank-latency``    ``scripts/bank_latency.py``   every pool bank reaches the resampler's window
                                                  register exactly four cycles after the address
``bank-paths``      ``scripts/bank_paths.py``     each bank's read wire and slack, written to
                                                  :doc:`bank_paths`
``clock-tree``      ``scripts/clock_tree.py``     insertion delay and skew of each clock, and each
                                                  SRAM clock pin within 150 ps of its registers
``supply-em``       ``scripts/supply_em.py``      DC current of every supply pad, the pad ring and
                                                  each piece of the core grid against its limit,
                                                  and a stub of its own at every core supply pad
``wide-space``      ``scripts/wide_space.py``     no TopMetal2 space under 5 um beside a line wider
                                                  than 5 um over a parallel run of more than 50 um
                                                  (the kit's rule TM2.bR), on the final GDS
``own-checks``      all of the above              runs every check even when one fails
=================== ============================= =================================================

A check that fails is listed in ``signoff/pending`` under its script's name
(for example ``scan_shift``), below the line ``# Own checks``, with its
figure, and the row is removed once the check passes.

Scan shift
~~~~~~~~~~

The script counts the flip-flops of the routed netlist by the Liberty cells
that hold one, reads the chain lengths from the stitching log
(``Stitch: chain N, M flops``) and requires four chains that together hold
every flip-flop. The testbench ``tests/netlist/scan_shift_tb.sv`` then
shifts a random stream at 40 ns through all four chains at once, with
``test_mode`` and ``scan_en`` at 1, and finds the delay at which each
``scan_out`` repeats its ``scan_in``. That delay must equal the chain's
stitched length. Since every flip-flop has one scan input, chains that end
at different ports cannot share a flip-flop, so equal delays and the full
count mean that every flip-flop is on exactly one chain. Last, it holds
``test_mode`` at 0 and checks that ``scan_out`` stays 0. A flip-flop whose
clock pin is tied to a tie cell is a spare (see :doc:`floorplan`, Spare
cells). It is counted apart and left out of the comparison with the chains.

Outputs after reset
~~~~~~~~~~~~~~~~~~~

``tests/netlist/reset_unknowns_tb.sv`` runs in the four-state simulator
from unknown registers and unknown inputs. It asserts ``rst_n`` for the
minimum 326 ns with ``clk`` and ``adc_clk`` running and no ``spi_sck``
edge, then samples every output at each edge of both clocks for 10 us,
with two SPI reads of ID and STATUS in between. Every output must be known,
and every output but ``out_clk`` must stay at its idle level 0
(``spi_miso`` only while ``spi_cs_n`` is high). The script takes the list
of outputs from the port table of :doc:`interface` and fails if the
testbench does not watch one of them. The netlist runs with the kit's cell
models.

Bank read latency
~~~~~~~~~~~~~~~~~

``tests/netlist/bank_latency_tb.sv`` arms capture and issues START over
SPI, then feeds 2,200 distinct samples at the highest rate, so that the
first refinement pass reads the snapshot through the window path. It
follows 2,500 window reads (about 10,000 bank reads) from the bank address
registers through the bank output register and the select register to the
resampler's window register, by the registers' own names in the netlist,
and requires each word to arrive there exactly four cycles after its
address was issued. Every bank must be read as each of the four window
words. The two-state builds use cell models written from the kit's Liberty
and a hand-written model of the clock gate, since the simulator cannot run
the kit's own models of the routed netlist.

Clock tree
~~~~~~~~~~

The script times the final DEF with the SPEF of the hand-off views at the
slow corner, with propagated clocks and without the 5% derates, so that the
figures are the tree's own. It gives each clock's least, mean and largest
insertion delay from its port to the register clock pins, and the skew
between them. For each SRAM it compares the clock pin with every register
on the macro's pins, which must be within 150 ps either way, as the
floorplan requires. The specification gives no bound on insertion delay or
on the skew of a whole clock, so those are reported only. Every driver
with a net must carry parasitics from the SPEF. A driver without a net, such
as a spare cell's output, has no wire and is not counted.

Supply currents
~~~~~~~~~~~~~~~

The workload run of the testbench (``+test=workload``) runs on the routed
netlist, with ``tests/netlist/workload_activity.sv`` bound in, and writes
the switching activity of the whole run, or of a window of it. The
routed netlist names most of its nets and cells ``_NNNNN_``, and the
simulator leaves such names out of its trace unless the bench is built
with ``--trace-underscore``, which the script does. The run takes about
45 minutes and is reused while it is newer than the netlist and the
testbench and was made with the same options. The script then reads that
activity into the final DEF with its parasitics at the typical corner and
fails if it annotates fewer than 95% of the pins, since the rest would get
an activity propagated through the logic, which overstates it in
arithmetic. It then computes:

- The power of every cell. All power of the pad cells is counted on the
  I/O supply at 3.3 V, and the rest on the core supply at 1.2 V.
- The current in every piece of the VDD and VSS grid, solved by the
  router's grid analysis with the straps fed where they enter the pad
  ring. The pad cells' power is left on the core grid there, which
  overstates its current.
- Each wire piece against its width times the layer's DCCURRENTDENSITY in
  the technology LEF, and each via array against its cut count times the
  cut area times that of its cut layer, as LEF defines it for cut layers.
  Pieces on the pad ring's rails take the rail width of the pad LEF.
- The current of each supply pad, from a model of the pad ring's rails
  alone: the pads hold the ring at the supply, and the straps (core
  supplies) or the pad cells (I/O supplies) draw from it.

The per-pad currents are estimates, because the ring model leaves out the
core ring's path between straps and the resistance inside the pad cells.
The kit documents no current rating for its supply pads, so each pad's
rating is also an estimate: the least of its supply pin's metal at the bond
pad and twice its ring rails (one each way), times the layers' limits.
Grid pieces on macro pins and pad pins that the DEF does not hold are
listed as not judged, with their largest current.

The script also prints, for each side, the straps that enter the pad ring
and how many of them carry current, and for each core supply pad the
current of its own stub into the core ring. A core supply pad whose own
stub carries nothing fails the check, because the grid must join every
one of them to the core ring directly (see :doc:`floorplan`, Power grid).

The signed-off layout of commit ``ef56a4a`` fails that rule on all 16 core
supply pads. Its south and north stubs end 2 um short of the core ring, so
the straps enter the pad ring only on the east and west sides. In the ring
model the core current then reaches them from the outer VDD and VSS pads of
the north and south sides, and the two inner pads of each of those sides
carry none. The power grid stage has been changed since, and the run record
Supply pad currents gives the currents of both layouts.

Results
~~~~~~~

All seven checks passed in one run of ``make own-checks`` (``TAPS`` = 2)
on the layout of commit ``c51c312``, built by ``make gds views``
(``runs/core_ring_space.rst``):

================= ===========================================================================
Check             Result
================= ===========================================================================
Scan shift        4,521 scan flip-flops, chains of 1,130, 1,130, 1,130 and 1,131, each
                  delaying its input by exactly its length; 52 spare flip-flops left out
Outputs           27 output bits known and at their idle levels at 1,322 clock edges over
after reset       10 us, on the RTL and on the netlist
Bank latency      9,999 window reads, every bank as every window word, all four cycles
Bank paths        worst setup slack 0.927 ns (DOUT to output register, bank 7), 3.871 ns
                  (output register to select, bank 6) and 6.076 ns (select to window);
                  see :doc:`bank_paths`
Clock tree        ``clk`` 4,138 pins, 3.93 to 4.11 ns, skew 175 ps; ``adc_clk`` 311 pins,
                  3.31 to 3.44 ns, skew 132 ps; ``spi_sck`` 82 pins, 3.32 to 3.38 ns, skew
                  61 ps; SRAM clock pins −128 to +27 ps from their registers
Supply currents   23.0 mW at the workload, 8.8 mW of it in the pads, so 11.9 mA of core
                  current; largest use of a limit 20.4% with the 1.15 margin (the VSS via
                  stack, Via1 to Via4); supply pads at most 2.87 mA (``u_pad_vss_s0``) against an
                  estimated 747 mA, every core supply pad carrying current through its
                  own stub
Wide-line space   no TopMetal2 space under 5 um beside a line wider than 5 um over a run
                  of more than 50 um (318 parts wider than 5 um)
================= ===========================================================================

Release 1.0's layout before the mends (commit ``2defa07``) is described
in ``runs/make_signoff.rst`` and ``runs/supply_pads.rst``; its supply
check gave a worst use of 19.8% before the 1.15 margin was added.

Each check was seen to fail on a bad input:

============================================================== ==============================================
Bad input                                                      Result
============================================================== ==============================================
Netlist copy in which one flop of chain 1 is taken off the     chain 1 delays by 1,129 cycles, stitched with
chain (its successor's scan input joined to its own)           1,130 flops
Netlist copy without the reset of FLAGS.OVF_IN                 ``ovf_in`` unknown in all 1,322 samples
Netlist copy with DOUT[0] and DOUT[1] of bank 5 swapped        1,250 reads of bank 5 never reach the window
                                                               register with their word
Placed DEF in place of the routed one                          1,218 read-path nets without routing
Window register pattern that matches no cell                   no select-to-window path in any bank, 0 of 128
(``--window-registers``)                                       select registers traced
SRAM balance bound of 40 ps in place of 150 ps                 eight SRAMs beyond it (largest +62 ps)
Technology LEF with every current limit divided by ten         Via1 to Via4 over their limit (VSS Via1 at 266%)
Signed-off layout of ``ef56a4a``, whose south and north stubs  16 core supply pads without a stub of their own
end short of the core ring                                     into the core ring
A missing SPEF                                                 ``CLOCK_TREE FAIL: missing ...``
SPEF copy without the parasitics of one clock leaf net, with   ``Found 1 unannotated drivers``; the spare
the spares' open outputs in the netlist                        cells' open outputs are not counted
Netlist copy with one spare flop clocked by a leaf net of      4,522 flops against 4,521 in the chains, 51
``clk``                                                        spares left out
Placement check (``make check-flow``) told that the spares'    52 spare clock pins ``timed in no mode``;
tie cell is ``sg13g2_tiehi``                                   with the right cell they are left out and the
                                                               check passes
Wombat-DSA-4's activity file of the refinement window from a   "the activity annotates only 29.3% of the
bench built without ``--trace-underscore`` (``make supply-em`` pins, not 95%"
with ``--activity``)
Final GDS of release 1.0 and of revision 2 built from commit   two spaces of 2.00 um over 1,698.2 um, at
``d0cffa5``, whose core rings run 2 um apart on TopMetal2      (1192.32, 342.32) and (1192.32, 2042.86)
============================================================== ==============================================

These checks are now planted again by the sign-off. Each has a
``[[fault]]`` entry in ``signoff/wombat.toml`` whose patch in
``tests/faults/`` adds a short script. The script damages the copy of the
built file that the check reads, and the check must pass on a clean copy of
the checkout and its build and fail with the fault. The fault on the placed
DEF runs in every whole sign-off run. The others need the routed chip, so
they run only when you release (``signoff run signoff/wombat.toml
--release``). Where the bad input above is an option or a file outside the
build, a fault of the layout takes its place.

========================== ========================= ==================================== ===============================
Fault                      Target                    Damage                               Result
========================== ========================= ==================================== ===============================
``scan_flop_bypassed``     ``scan-shift``            a scan flop taken off its chain in   chain 0 delays by 1,129 cycles
                                                     the netlist
``ovf_flag_without_reset`` ``reset-unknowns``        reset pin of FLAGS.OVF_IN tied high  ``ovf_in`` unknown in 1,322
                                                     in the netlist                       samples
``bank_dout_swapped``      ``bank-latency``          DOUT[0] and DOUT[1] of bank 5        reads of bank 5 miss the four
                                                     swapped in the netlist               cycles
``bank_dout_unrouted``     ``bank-paths``            read data nets of bank 5 unrouted in 32 nets without routing
                                                     the final DEF
``sram_clock_resistive``   ``clock-tree``            100 kohm at the clock pin of bank 1  clock pin +494 ps from its
                                                     in the SPEF                          registers
``grid_via1_single_cut``   ``supply-em``             every Via1 array of the grid cut to  Via1 at 198% (VDD) and 338%
                                                     one cut in the final DEF             (VSS) of its limit
``keepout_fill_square``    ``check-floorplan-final`` a 2 um Metal3 fill square in the     one fill shape in the keep-out
                                                     keep-out of the final GDS
``pool_bank_mirrored``     ``check-floorplan``       pool bank 2 mirrored in the placed   pins face north, channel of
                                                     DEF                                  20.3 um
``core_rings_close``       ``wide-space``            south inner core ring widened on     one space of 2.00 um over
                                                     TopMetal2 to 2 um from the outer one 1,698.2 um
                                                     in the final GDS
========================== ========================= ==================================== ===============================

The figures come from ``signoff run --only faults`` on the signed-off
layout of ``ef56a4a``, with the release flags taken out of a copy of the
configuration, because a release run cannot be limited to one check. Seven
faults were caught. The supply currents fault was not judged, since the
check failed on the clean copy as well. It now also requires a stub of its
own for every core supply pad, which that layout lacks. Its figures come
from a run of the same fault by hand in a scratch copy, with the check as
it was before that change. The workload simulation of this fault takes
about 13 minutes in each copy. The figures of ``core_rings_close`` come from
its script run by hand on a copy of release 1.0's GDS of ``c51c312``
(``runs/core_ring_space.rst``); the release runs plant it with the rest.

Revision 2
----------

Revision 2 (:doc:`interface`, Snapshot flag) is verified on a copy of the
sources that ``make rev2-sources`` patches with ``eco/*.patch``, in
``build/rev2/src``. The whole bench runs there with a ninth run,
``test=snap``, and ``signoff/wombat_rev2.toml`` points the sign-off's
bench, mutants, coverage and gate-level runs at the copy.

Snapshot flag run
~~~~~~~~~~~~~~~~~

``test=snap`` is written from the specification and reaches nothing inside
the chip. It times SPI frames so that each request acts at a known ``clk``
edge (the third after its completing ``spi_sck`` rise), checks that
latency on ``irq`` with a timed IRQ_ENABLE write, and predicts the edge at
which SNAP sets from the arrival of sample 2,180. A capture whose ``irq``
rise misses the prediction is measured again and repeated, at most four
times; on the RTL and on the netlists every capture hit at the first try.
Six captures, each armed over the last one's SNAP without a W1C, check:

- a STATUS read one edge before the set sees TAIL_READY at 0, and one at
  the set sees it at 1 while FLAGS still reads SNAP at 0; one edge later
  FLAGS reads SNAP at 1,
- a W1C at the set leaves SNAP set, and one an edge later clears it and
  ``irq`` with it,
- an accepted ARM clears SNAP at its write edge, and a refused one (during
  a snapshot stream and during a capture reset) does not,
- CTRL.CAP_RESET and CTRL.DP_RESET keep SNAP and ``rst_n`` clears it,
- ``irq`` with IRQ_ENABLE at 000F and at 0010,
- VERSION reads 0x02NN, and bits 15:5 of FLAGS and IRQ_ENABLE read 0 after
  writes of FFFF, FFE0 and FFEF.

Two more cases time an ARM to be accepted in the very cycle of the set and
one edge earlier, at the rise of TAIL_READY. In both SNAP and ``irq`` must
stay low, and the new capture must run (STATUS ARMED and TAIL_INTACT set,
slots 0 to 18 holding samples 2,181 to 2,199). No pin shows which edge took
the ARM, so each try brackets the ARM capture with two reference captures
in which SNAP is allowed to set, each started so that sample 2,180 reaches
the FIFO at the same ``clk`` phase to the picosecond. Both references must
set SNAP at the same edge, and the ARM is aimed at that edge, or one before
it. An ARM that lands late shows as ``irq`` rising and falling at the ARM,
one that lands two edges early as slot 0 holding sample 2,180; either is a
miss and the try is repeated. Note that an ARM aimed at the rise that lands
one edge late, at the set, passes as well, since the chip then behaves the
same at its pins. The test relies on the SPI timing, which every capture
start checks to the picosecond on the ``irq`` fall.

The sequencer and peak unit stay idle throughout. The run takes about 4.9
ms of simulated time.

The run fails on revision 1 (VERSION bits 15:8 read 0x1) and on each of
ten mutants of the new logic, kept as patches in ``eco/mutants/`` and run
by ``make rev2-mutants``: ARM not clearing, ARM losing to a set in the same
cycle, capture reset clearing, a W1C winning over a set, the enable
ignored, no reset on SNAP, ``irq`` taken from the flag register, the read
showing the set term, the set without the delayed copy, and the set
ignoring ``cmd_arm``. The sign-off's own draw of 30 and 20 mutants put none
into the new logic.

On the routed netlist, ``make rev2-netlist-snap`` runs ``test=snap`` on
the ECO's netlist with the cells' Liberty functions and no delays, from all
ones and three random start states, as the sign-off's gate-level
simulation does. ``make rev2-netlist-sdf`` runs it with delays: it writes
SDF of the ECO layout at the slow and fast corners, from the hand-off
SPEF scaled as the pin timing does, and simulates the routed netlist with
the kit's timed cell, pad and SRAM models and their timing checks, taking
the maximum and the minimum of each SDF triple. It fails on any cell
that the SDF leaves unannotated and on any timing check violation but
three kinds, each listed: at the first stage of a synchronizer, during the
first reset, and at data pins of flops with a reset while ``rst_n`` is low
and for five ``clk`` periods after it rises. The SRAMs are annotated only
in part, since their model has a BIST clock path that their Liberty lacks,
and the scan data checks and the bond pad wires are left out of the SDF.
The bench takes the status pins' delay window from the layout's timing, so
that it judges ``irq`` against the edge that launched it. The run failed,
as it must, on the netlist of revision 1, on an SDF cut in half and on a
flop's setup limit raised to 6 ns.

Layout checks
~~~~~~~~~~~~~

Every own check runs on the ECO layout with ``FLOW=build/eco``, against the
copy's RTL and benches, and writes to ``build/own_rev2``. The scan-shift and
floorplan checks compare the chain lengths with those that the change
states (1,130, 1,131, 1,132 and 1,131) and fail on any other. The ECO stage
itself stops unless the rebuilt release 1.0 matches ``handoff/MANIFEST`` and
``eco/base_layers.txt``; the sign-off fault ``eco_base_changed`` adds one
Activ shape to the released GDS and the check must fail with ``BASE CHECK
FAIL``.

Wombat-DSA-4
------------

The derivative is verified with the same testbench, unchanged, on its own
copy of the sources in ``build/wombat4/src`` (``make wombat4-sources``).
The bench reads ``TAPS`` from VERSION, and the locked goals of
``signoff/wombat4.toml`` hold it at exactly 4 and the pass at 35,000
cycles without scaling.

===================================== ===============================================================
Run                                   Result
===================================== ===============================================================
``make wombat4-bench``                all nine runs pass, VERSION 0x0204, 32,961 cycles a pass
``make wombat4-unit``                 datapath benches at ``TAPS`` = 4 and the other unit benches
                                      pass; the SPI and smoke benches are given ``+version=0204``
``make wombat4-rate``                 no sample dropped in six passes up to 1.1625 MS/s, an overflow
                                      reported from 1.1660 MS/s
Sign-off ``bench``, ``gatesim``,      pass on the RTL, the synthesized and the routed netlist;
``mutants``, ``coverage``             mutants 28 of 30 and 17 of 20, coverage 99.6% and 98.9%
``make own-checks``                   scan shift (four chains of 1,205), outputs after reset, bank
``FLOW=build/wombat4/flow``           latency, bank paths, clock tree and wide-line space pass;
                                      supply currents in the refinement window pass (64.9 mW, via
                                      stacks at 26.9% of the DC limit with the 1.15 margin)
``make check-floorplan-final``,       keep-out, pads, macros and chains pass; 36.4% utilization of
``make utilization``                   the placeable area (pending as ``utilization_wombat4``)
===================================== ===============================================================

The own checks' faults are planted in the derivative's layout too
(``tests/faults/wombat4``, written from release 1.0's by
``wombat4/faults.py``); the grid fault is judged over the whole workload,
where the clean layout passes. The lossless rate was measured on the RTL
only. The netlist runs with SDF delays of revision 2 were not repeated on
the derivative. The layout figures are those of the layout of commit
``86095e7``, with both mends and the core rings 5 um apart
(``runs/core_ring_space.rst``).

Wombat-DSA-4C
-------------

The compact die has Wombat-DSA-4's RTL and netlist, so the RTL runs above
(bench, unit benches, mutants, coverage, lossless rate) hold for it, and
its sign-off ran the bench, mutants and coverage again on the same copy of
the sources. Its layout is checked on its own:

===================================== ===============================================================
Run                                   Result
===================================== ===============================================================
``make wombat4-compact-netlist``      the synthesized netlist equals Wombat-DSA-4's byte for byte
Sign-off ``gatesim``, ``equiv``,      pass on the synthesized and the routed netlist; equivalence
``rtl``, ``crossings``                with the RTL proved; every crossing as listed
``make own-checks``                   scan shift (four chains of 1,205), outputs after reset, bank
``FLOW=build/wombat4_compact/flow``   latency, bank paths, clock tree and wide-line space pass;
                                      supply currents in the refinement window pass (66.7 mW, via
                                      stacks at 31.2% of the DC limit with the 1.15 margin)
``make check-floorplan-final``,       keep-out, pads, macros and chains pass; 57.0% utilization of
``make utilization``                  the placeable area
``make pad-ring-drc``,                84 abutting pad joints clean in the kit's deck, on the
``make pad-ring-drc-final``           floorplan's ring and on the final GDS's ring
===================================== ===============================================================

Every figure is from the layout of commit ``86095e7``, with both mends
and the core rings 5 um apart (``runs/core_ring_space.rst``); release
3.0's layout is described in
``runs/wombat4_compact_signoff.rst``. The own checks' faults are planted
in the compact die's layout at its release run (``tests/faults/wombat4_compact``,
written from Wombat-DSA-4's by ``wombat4_compact/faults.py``). The pad
ring check ran on the floorplan's ring and, with ``make
pad-ring-drc-final``, on the ring clipped from the final GDS with its
seal ring and fill (``runs/wombat4_compact_pad_ring.rst``).

Wombat-DSA-4LP
--------------

Wombat-DSA-4LP changes the RTL (``wombat4_lp/power.patch``), so the bench,
mutants and coverage ran again on its sources, and two checks were
written for the change. They bind into the core, which the sign-off's
bench must not do, so ``wombat4_lp/run_checks.py`` runs them beside the
locked bench on a copy of the level's description, and fails unless every
run passes and ends with both checks' summaries.

======================================== ==============================================================
Check                                    What it compares
======================================== ==============================================================
Pool read check                          From its own record of each window's integer position and
(``wombat_lp_read_check.sv``)            of the events that force a full load, the banks and
                                         addresses that every window issue must read, against the
                                         reads at the SRAM pins one cycle after the request (snapshot
                                         reads told apart by the crossbar's snapshot stage). A shadow
                                         of the pool, kept from the writes at the pins, gives the four
                                         samples that every window must hold at the select register.
Clock gate check                         For each of the seven group gates, no gated edge while the
(``wombat_lp_gate_check.sv``)            unit waits for data or after a cycle without a load, and an
                                         edge in every cycle that loads the group. Edges in reset or
                                         with ``scan_en`` high are not judged.
======================================== ==============================================================

Both pass on all nine runs. Between them the runs reach every case that
forces a full load: the core reset (also in mid-traffic), the datapath
reset, ARM, a stop, the start of a pass, a stream and a snapshot dump,
lag group starts and ``win_zero``, and shifts of 0, 1 and 2. In the power
window of ``test=case,case=not_settled_steady_input`` the pool read check
counts 196,896 window issues and 199,150 bank reads, 1.011 a window; with
``+pool_reads=full`` on Wombat-DSA-4's RTL it counts 787,578, exactly four
a window. Each check was seen failing on a changed copy of the RTL: one
read too few at a shift of 2, extra reads at a shift of 2, a stream start
that keeps the last pass's samples, a dropped read and a stale bank
output register in counting mode, a gate enable stuck high and one too
narrow. Two of these (the extra reads and the enable stuck high) pass the
locked bench alone. The runner fails on Wombat-DSA-4's sources, where the
gates it names do not exist.

The level's bank latency test runs two whole passes at scales 0.97 and
1.03, whose lag group starts put a full load at every bank alignment, and
checks all four words of every window at the window register. It passes
on the RTL and the routed netlist, and fails on a wrong shift of 2 and on
a full-load flag one stage early (review case P5).

``wombat4_lp/proofs/prove_unit.sh sequencer`` proves the gated sequencer
equal to Wombat-DSA-4's at every output in every cycle from the same start
state, with ``scan_en`` low (about 40 s), and fails when ``mul_done`` is
left out of the multiplier gate's enable. The same proof of the peak unit
and the correlator gave no answer within 20 minutes each, so their gating
rests on the bench and the two checks.

======================================== ========================================================
Run                                      Result
======================================== ========================================================
Sign-off ``bench``, ``gatesim``,         pass on the level's RTL, synthesized and routed
``equiv``, ``rtl``, ``crossings``        netlists; equivalence with its RTL proved
Sign-off ``mutants``                     bars met; survivors 14, 20, 97, 101, 102 and 104
Sign-off ``coverage``                    pass
``wombat4_lp/run_checks.py``             pass, figures above
``make own-checks``                      scan shift (four chains of 1,212 and 1,213), outputs
``FLOW=build/wombat4_lp/flow``           after reset, bank latency, bank paths, clock tree,
                                         supply currents and wide-line space pass
``make check-floorplan-final``,          keep-out, pads, macros and chains pass; 56.9%
``make utilization``                     utilization of the placeable area
``make pad-ring-drc-final``              84 joints clean on the final GDS's ring
Sign-off ``electrical``                  pass, after the ECO's repair on the routed wires
                                         (``runs/load_limits.rst``)
======================================== ========================================================

Mutants 14 and 20 are those of the earlier levels, and are proved equal
to the level's RTL again. 97, 102 and 104 are the same changes as 96, 100
and 103 above, in the level's numbering. The new checks look at the pool
reads and the new gates, and none of the three changes either, so they
stay weaknesses: 97 and 104 are proved within their units under the
contracts of 96 and 103, and 102 has no answer (its contract needed
widening at four lanes and is not proved). Mutant 101 is new: the
resampler loads ``win_shift`` in cycles without a request. It is proved
unobservable with no contract, on the resampler and crossbar wired
together, at the bank pins and every output but the Farrow samples, which
a separate equivalence run covers (``runs/mutant_proofs.rst``).
The faults of the own checks are planted in the level's
layout at its release run (``tests/faults/wombat4_lp``, written from the
compact die's by ``wombat4_lp/faults.py``).

Directed tests
--------------

Two directed tests check the SNAP_DATA word after a refused one and a
payload stream that meets a capture reset. They are files of their own
beside the locked bench (``tb/wombat_tb_snap_after_refused.svh`` and
``tb/wombat_tb_capture_reset_stream.svh``).

================================ ====================================================================
Run                              What it does
================================ ====================================================================
``+test=snap_after_refused``     Six SNAP_DATA frames of 2 to 5 words, three across the end of a
                                 one-pass refinement and three across the end of a snapshot stream,
                                 each timed from a measured run so that 1 to 3 words are refused
                                 and the rest fetched. Every word after the refused ones must equal
                                 the pool word at SNAP_ADDR onward, and SNAP_ADDR must move by the
                                 fetched words only. A frame that misses the window fails the run.
``+test=capture_reset_stream``   Case ``stream_start_1030`` with the input fed on past sample
                                 32,768 and the expected stream extended by the bench's own
                                 resampler. A capture reset at input 6,000 and at 34,000, with the
                                 converter stopped and going on, must be followed by no output
                                 beyond the 16 in flight for 400 µs, STATE must stay 3, and STOP
                                 must end the stream.
================================ ====================================================================

``wombat4_lp/tests_directed.patch`` hooks both into Wombat-DSA-4LP's copy
of the bench as runs 10 and 11, so the sign-off's ``bench``, ``gatesim``,
``coverage`` and ``mutants`` run them on that level. On every other level
they run only through ``tests/directed.py``, which adds them to the bench
of its own copy of the level's sources.

Each test needs one change of ``rtl/`` to pass, its mend, which is also kept
as a patch in ``tests/mends/``: ``snapshot_read.patch`` for
``snap_after_refused`` and ``stream_ready.patch`` for
``capture_reset_stream``. ``make directed-tests`` writes the sources of
revision 2, Wombat-DSA-4 and Wombat-DSA-4LP and then runs
``tests/directed.py``. The script copies each variant below into
``build/directed``, reverses on the copy the mends that the variant lacks,
and runs both tests on it. Each test must pass on every variant that has
its mend and fail on every variant that lacks it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 20 10

   * - Variant
     - Sources
     - Mends
     - ``TAPS``
   * - ``release_1.0``
     - release 1.0 (``rtl/``)
     - both
     - 2
   * - ``release_1.0_no_mend``
     - release 1.0 (``rtl/``)
     - none
     - 2
   * - ``rev2``
     - revision 2 (``build/rev2/src``)
     - both
     - 2
   * - ``rev2_no_mend``
     - revision 2 (``build/rev2/src``)
     - none
     - 2
   * - ``wombat4``
     - Wombat-DSA-4 (``build/wombat4/src``)
     - both
     - 4
   * - ``wombat4_no_mend``
     - Wombat-DSA-4 (``build/wombat4/src``)
     - none
     - 4
   * - ``wombat4_compact``
     - Wombat-DSA-4C, whose sources are Wombat-DSA-4's
     - both
     - 4
   * - ``wombat4_compact_no_mend``
     - Wombat-DSA-4C, whose sources are Wombat-DSA-4's
     - none
     - 4
   * - ``lp_no_mend``
     - Wombat-DSA-4LP (``build/wombat4_lp/src``)
     - none
     - 4
   * - ``lp_snapshot_mend``
     - Wombat-DSA-4LP
     - snapshot read only
     - 4
   * - ``lp_stream_mend``
     - Wombat-DSA-4LP
     - stream ready only
     - 4
   * - ``lp_both_mends``
     - Wombat-DSA-4LP
     - both
     - 4
   * - ``lp_both_mends_taps2``
     - Wombat-DSA-4LP
     - both
     - 2

The script counts a test as failed only when its first failed check is
the one that the missing mend shows, and counts any other failure, a
timeout or a failed build as an error. A result
that differs from the expected one fails the script, and ``--expect``
changes the expected outcome of one test on one variant.
``python3 tests/directed.py --side 2`` at commit ``0927a3c`` ran all 13
variants: 26 of 26 results as expected, each test failing on every variant
without its mend and passing on every variant with it, in 1,285 s
(``runs/mends_all_levels.rst``).

The tests do not cover a capture reset in STATE 1 or 2 followed by LOCK,
a stream longer than 65,536 samples, busy ended by STOP or a datapath reset
in the middle of a frame, or a stream that would resume more than 400 µs
after the capture reset.
