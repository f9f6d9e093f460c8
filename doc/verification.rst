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

============================ ================================================================
File                         Contents
============================ ================================================================
``tb/wombat_tb.sv``          top module ``wombat_tb``: clocks, reset, the design as ``dut``,
                             register helpers, the runs
``tb/wombat_tb_pkg.sv``      register map, check counters, ``BENCH FAIL`` reporting, a seeded
                             random generator that gives the same numbers in every simulator
``tb/wombat_spi_master.sv``  SPI host in mode 0: frames, bursts, words cut short, ``spi_miso``
                             checks
``tb/wombat_adc_source.sv``  converter: I word with ``adc_strobe``, Q word on the next edge,
                             junk data between samples
``tb/wombat_out_monitor.sv`` output receiver: word protocol, change timing, comparison with
                             the expected stream
============================ ================================================================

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
  0.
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

Measured on the RTL of this checkout (``TAPS`` = 2), Verilator one run at a
time and the four-state simulator four at a time, on a machine that other
jobs kept at a load of about five:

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

``not_settled_small_gain`` repeats what ``not_settled_settle_0`` covers,
and ``not_settled_steady_input`` (six passes while 512 kS/s flow into the
ring) takes 11 ms of simulated time, about 7 s. Both are left out of the
runs for the time budget. You can run any case alone with
``+test=case +case=NAME``; ``not_settled_steady_input`` passes that way.
