Reference model and test cases
==============================

The reference model in ``model/wombat_model.py`` computes, on Python
integers, every figure that Wombat-DSA shows at its output port and in its
result registers: the resampled outputs of each pass, the correlator sums,
the peaks and magnitudes, the scale after each pass, the outcome of a
refinement and the streamed words. It follows the specification's
Datapath arithmetic and Pass schedule sections, and the RTL must match it
bit for bit. The results do not depend on ``TAPS``, because the model forms
each lag's sums in full and a self-test replays the lag-group schedule for
every ``TAPS`` from 2 to 8 against them.

The generator ``model/generate_cases.py`` builds received snapshots from a
chirp preamble, runs the model on them and writes the expected results into
``tests/cases/``, which the top-level testbench replays.

Using the model
---------------

You need Python 3.11 with NumPy. The self-tests also need pytest.

::

    python3 model/generate_cases.py            # write every case into tests/cases/
    python3 model/generate_cases.py --only workload
    python3 -m pytest -q model/test_model.py   # self-tests, under two seconds

The generator is deterministic, so two runs give identical files. Each case
takes its random streams from seeds derived from the case name (for example
``workload/noise`` and ``workload/payload``).

The model is organized by stage:

================================ =============================================================
Function                         Stage
================================ =============================================================
``slot_of``, ``bank_address``    sample number to pool slot, bank and address
``Pool``                         ring write rule against ``release_ptr``, reads by slot
``pass_positions``               pass positions *m* × *S*
``farrow``, ``resample``         cubic Farrow resampler for I and Q, with ``sat16``
``resample_snapshot``            the 2,111 pass outputs a pass correlates
``correlate``                    exact up and down sums for lags 0 to 63
``magnitudes``, ``fit_peak``     40-bit magnitudes, peak search, threshold, parabolic fit
``separation_error``             *d* from the peaks and SEP_NOMINAL
``correct_scale``                scale correction and clamp
``refine``                       the sequencer's pass loop, outcome and registers
``stream_start``, ``stream``     stream positions and payload words, read through the ring
``stream_length``                outputs the stream issues before it waits for input
``snapshot_stream``              raw snapshot stream
``pack_sample``, ``pack_tap``    hex word formats
================================ =============================================================

``refine`` returns the outcome, the final SCALE and OFFSET and one record per
pass (the scale used, both peaks and both magnitudes). ``stream`` replays
the capture of each sample against the ring's hold rule and reads every
window word from its slot, so a fault in the ring arithmetic shows as an
error rather than as a wrong word.

Decisions on open points
------------------------

The model fixes three points that the specification leaves open or states
differently.

* The parabolic fit uses num = mag[k+1] − mag[k−1]. With the specification's
  num = mag[k−1] − mag[k+1] and a positive denominator, the fitted peak moves
  away from the true vertex (a parabola with its vertex at 30.3 fits to
  29.7). The separation then carries errors of about ±1 lag and refinement
  cannot settle below that.
* When the largest magnitude lies at lag 0 or 63, the peak is the integer
  lag (delta = 0), because one neighbour is missing. The pass does not count
  in that case anyway.
* OFFSET is computed from the peaks of every pass, including a pass that
  does not count. After NO_PREAMBLE it therefore shows (Pu + Pd) >> 1 of the
  failing pass. SCALE keeps the scale of that pass.

Test signal
-----------

The preamble is a baseband complex up-chirp of 1,024 samples followed by a
down-chirp of 1,024 samples, at constant amplitude. The up-chirp sweeps from
−0.075 to +0.075 cycles per sample and the down-chirp sweeps back, so the
chirp is centred on zero frequency. The reference holds the same chirp,
sampled at the 2,048 tap times and weighted by a Hann window over each
half, at 127 full scale and rounded to 8-bit I and Q.

The sweep and the weighting were chosen with the model. A scale error
leaves a residual chirp rate in the resampled preamble, which spreads the
correlation peak. With an unweighted reference and a wide sweep the spread
peak has ripples at its edges, the search jumps between them, and the
separation loses its relation to the scale error. With the narrow sweep and
the Hann weight the peak stays a single smooth hump out to 2% of scale
error, and the separation follows 1,024 × (*a* / *S* − 1) lags within about
2%, as the interface's acquisition rule expects.

The received snapshot is made from the continuous-time signal. With a true
scale *a* and a preamble that starts at input sample *p*, input sample *n*
holds the transmitted signal at time (*n* − *p*) / *a*. The chirp is
evaluated at that time directly, which is an exact time scaling with no
interpolation error. The Doppler shift of the carrier is not applied,
because the chip corrects only the time scale. The payload follows the
preamble at transmit time 2,048. It is QPSK at four samples per symbol with
raised-cosine pulses (rolloff 0.25, six symbols each side), at 0.7 of the
preamble amplitude, and it is scaled in the same way. Complex Gaussian
noise is added and the sum is rounded to 16-bit I and Q.

=============================== ====================================
Parameter                       Value
=============================== ====================================
chirp sweep                     0.15 cycles per sample
preamble amplitude              12,000 per component
noise                           standard deviation 3,000 per component
payload                         QPSK, 4 samples per symbol, 0.7 × preamble
reference                       Hann weighted, 127 full scale
=============================== ====================================

Register settings
-----------------

The settings below lock every case that carries a preamble. The two gains
differ, so a case that runs three or more passes would show if they were
swapped.

=============== ========== ===================================================
Register        Value      Reason
=============== ========== ===================================================
COARSE_GAIN     16384      2^24 / 1,024, one full step of the separation
FINE_GAIN       14336      7/8 of a full step, which damps the noise
SEP_NOMINAL     0          the mean separation at the true scale is below 0.001 lag
DET_THRESHOLD   256        peaks 5 to 9 times above it, noise below 0.02 of it
SETTLE          0x2000     1/8 lag, twice the separation's standard deviation of 0.06 lag
=============== ========== ===================================================

Both gains fit the signed 16-bit register with a factor of two to spare. A
sweep of true scales from 0.970 to 1.030 in steps of 0.001, with the
preamble at input samples 25, 31 and 37 and three noise seeds each (549
refinements), locked every time. The host searched from 1.0 and, after
NO_PREAMBLE, from 0.985 and then from 1.015. The last search locked after
one pass in 9 refinements, after two in 516 and after three in 24. The
largest scale error at lock was 2.2 × 10^-4. With the preamble at sample 31,
a search from 1.0 alone acquires true scales from 0.981 to 1.020.

Case format
-----------

Each case is a folder in ``tests/cases/`` with the files below. Every file
is read with ``$readmemh``, one hexadecimal value a line, with no comment
lines.

============== ============================================================================
File           Contents
============== ============================================================================
params.hex     32 words, listed below
samples.hex    input samples {Q[15:0], I[15:0]}, sample 0 (the first after ARM) first
reference.hex  2,048 taps {I[7:0], Q[7:0]}, tap 0 first
stream.hex     expected payload stream words {Q, I}, empty unless the outcome is LOCK
passes.hex     five words per pass: scale used, UP_PEAK, DOWN_PEAK, UP_MAG, DOWN_MAG
snapshot.hex   expected raw snapshot stream (samples 0 to 2047), workload case only
============== ============================================================================

===== ==============================================================================
Word  Contents of params.hex
===== ==============================================================================
0     format version, 1
1     strobe spacing in ``adc_clk`` cycles (2 = 6.144 MS/s, 12 = 1.024 MS/s, 128 = 96 kS/s)
2     number of samples in samples.hex
3     SCALE_INIT, 32 bits
4     COARSE_GAIN register value (16 bits)
5     FINE_GAIN register value
6     SEP_NOMINAL register value
7     DET_THRESHOLD
8     SETTLE
9     expected outcome (0 LOCK, 1 NO_PREAMBLE, 2 NOT_SETTLED)
10    expected PASSES
11    expected SCALE (SCALE_HI, SCALE_LO)
12    expected OFFSET, two's complement, 16 fraction bits
13    expected UP_PEAK
14    expected DOWN_PEAK
15    expected UP_MAG register value
16    expected DOWN_MAG register value
17    number of words in stream.hex
18    true scale of the signal, scale format (for information)
19    input sample at which the preamble starts (for information)
20-31 0
===== ==============================================================================

Every expected value assumes that no sample is dropped. The testbench must
therefore send the samples back to back from ARM at the listed spacing and
issue START before sample 2180 arrives. Under those conditions the ring
never overflows. Every case except ``ring_laps`` has fewer than 4,096
samples, all of which fit in the snapshot and the ring during refinement.
``ring_laps`` locks after two passes and runs at a spacing of 12. Two
passes of the longest pass time (70,000 cycles at ``TAPS`` = 2) take in
about 1,200 samples, fewer than the 1,915 that the ring absorbs after
pass 1 starts. The stream
stops after the last word in stream.hex, because the next output waits for
a sample that samples.hex does not contain. The testbench should then stop
the stream with STOP.

Cases
-----

``tests/cases/README.rst`` lists every case with its outcome, passes,
sample count and stream length. It is written by the generator. Unless
noted, a case uses the register settings above and SCALE_INIT 1.0.

=========================== ==========================================================================
Case                        What it exercises
=========================== ==========================================================================
workload                    6.144 MS/s, scale 1.012, preamble near lag 31, lock and a stream of about
                            1,000 samples, snapshot stream
stream_start_0970/1000/1030 the stream start (OFFSET + 2048) × S at scales 0.97, 1.0 and 1.03, with
                            the preamble near lag 61 (60 at 1.03) and SCALE_INIT 0.975, 1.005 and 1.03
edge_lag_0, edge_lag_63     a preamble whose peaks lie at lag 0 or lag 63 ends NO_PREAMBLE
not_settled_settle_0        SETTLE 0, six passes and NOT_SETTLED with the scale after pass 6
not_settled_small_gain      COARSE_GAIN 4096 and FINE_GAIN 1024 converge too slowly to settle
empty_snapshot              all-zero input, magnitudes 0 and both peaks at lag 0
noise_only                  noise alone, peaks inside the window but below DET_THRESHOLD
ring_laps                   a stream of 6,261 samples (more than three ring laps) and SEP_NOMINAL −16
slow_rate_lag_62            96 kS/s at scale 1.03 with the peaks at lag 62, so that the pass reads up
                            to sample 2,175 and waits for TAIL_READY first
doppler_1025_search/retry   scale 1.025: from 1.0 the down-chirp peak reaches lag 63 (NO_PREAMBLE),
                            and the retry from 1.015 on the same samples locks
doppler_0975_search/retry   scale 0.975: from 1.0 the down-chirp peak reaches lag 0, and the retry
                            from 0.985 locks
=========================== ==========================================================================

The two folders of a Doppler pair hold identical samples.hex files, so the
testbench can run the retry after the search in one capture, as long as
TAIL_INTACT is 1.

Self-tests
----------

``model/test_model.py`` checks the model against independent computations:
the Farrow output against the floating-point cubic Lagrange value, the phase
0 output against *b*, the correlator sums against a direct complex sum and
against the lag-group schedule of every ``TAPS``, the peak fit against known
parabolas, the strict threshold and the edge rule, the scale clamp and the
correction against floating point, the slot mapping and the ring's hold
rule, the stream start and length, a stream of three ring laps against the
input, and the recovered payload against the transmitted QPSK signal. It
also regenerates every case and compares it with the files in
``tests/cases/``, so it fails when the cases are out of date.
