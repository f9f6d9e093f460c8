Wombat-DSA-4: lossless input rate during refinement
===================================================

While refinement runs, every ring slot is held. Pass 1 starts once sample
2,180 has been captured, so the ring takes samples 2,181 to 4,095 while the
passes run, and sample 4,096 is dropped unless the stream has released
sample 2,048 by then. The interface specification (section Refinement)
bounds the lossless rate at 1.09 MS/s × ``TAPS`` / 4, from 1,915 samples
over six passes of 35,000 × 4 / ``TAPS`` cycles. This run measures the
limit on the derivative's RTL (``TAPS`` = 4) and repeats it on revision 2
(``TAPS`` = 2).

Method
------

The bench's own six-pass case, ``not_settled_steady_input``, cannot show
an overflow at these rates. It ends with NOT_SETTLED, so no stream follows,
and the bench reads FLAGS.OVF_IN after DONE only while no more than 4,096
samples have been sent. ``wombat4/lossless_rate.py`` therefore writes its
own cases with the copy's case generator. Every case holds the same 4,600
samples (scale 1.012, preamble at lag 31) and differs only in the strobe
spacing. The gains are 16384 and 2048, and SETTLE is set between the
separation errors of passes 5 and 6 (2,842 and 3,405, so SETTLE 3,123),
which makes the model lock in pass 6. The stream after LOCK reads the
ring, so a dropped sample shows as FLAGS.OVF_IN and the ``ovf_in`` pin set
after the stream, and as a stream that ends short.

Each case runs as ``+test=case +case=NAME +cases=build/wombat4/rate/cases
+keep_going`` with the locked testbench. The script counts a run as
lossless when it ends with ``BENCH PASS`` after six passes and LOCK. It
counts an overflow when the OVF_IN checks fail and every other failure is
a stream failure. Any other result leaves the run not judged, and the
script exits 1.

A whole spacing gives only 1.024, 1.117 and 1.229 MS/s near the limit. Between
spacings 11 and 10 the script keeps spacing 10 and shortens the core clock
(``+period_ns``), because the ring depends only on core cycles per sample.
A run at period *P* stands for 12.288 MHz / spacing × *P* / 8.333 ns at
120 MHz, and the table gives that rate. The cycles a pass are measured from
sample 2,180 to the DONE line of the log, to within a few cycles.

Result at TAPS = 4
------------------

================ ======= ========== ====== ======== ==============
Rate (MS/s)      Spacing clk (ns)   Passes Overflow Cycles a pass
================ ======= ========== ====== ======== ==============
0.9452           13      8.333      6      no       32,960
1.0240           12      8.333      6      no       32,960
1.1171           11      8.333      6      no       32,960
1.1450           10      7.765      6      no       32,961
1.1590           10      7.860      6      no       32,963
1.1625           10      7.883      6      no       32,959
1.1660           10      7.907      6      yes      32,961
1.1729           10      7.954      6      yes      32,960
1.2288           10      8.333      6      yes      32,960
1.3653           9       8.333      6      yes      32,960
================ ======= ========== ====== ======== ==============

The highest lossless rate is 1.1625 MS/s, and 1.1660 MS/s drops samples.
This agrees with 1,916 sample periods from sample 2,180 to sample 4,096
over six passes of 32,961 cycles (1.1626 MS/s). The stated bound of 1.09
MS/s (1.0943 MS/s before rounding) holds with 6% to spare. At the nominal
clock the fastest lossless whole spacing is 11 (1.117 MS/s).

The overflowing runs fail on the flag, for example at 1.2288 MS/s::

    BENCH FAIL steady_input_lock_10: 2357 of 2465 stream samples arrived
    BENCH FAIL FLAGS bits after a stream that drains the ring: got 0x2, expected 0x0
    BENCH FAIL pin ovf_in after the stream is 1, expected 0

Just above the limit (1.1660 MS/s) six stream samples are missing.

Cross-check at TAPS = 2
-----------------------

The same cases on revision 2's copy (``build/rev2/src``):

================ ======= ========== ====== ======== ==============
Rate (MS/s)      Spacing clk (ns)   Passes Overflow Cycles a pass
================ ======= ========== ====== ======== ==============
0.5120           24      8.333      6      no       65,729
0.5343           23      8.333      6      no       65,729
0.5585           22      8.333      6      no       65,727
0.5827           21      8.297      6      no       65,724
0.5835           21      8.309      6      yes      65,726
0.5851           21      8.333      6      yes      65,727
0.6144           20      8.333      6      yes      65,728
================ ======= ========== ====== ======== ==============

The limit lies between 582.7 and 583.5 kS/s, as the interface
specification gives for the measured pass time (583 kS/s). The stated bound
is 547 kS/s.

Seen to fail
------------

The runs at 1.2288 and 1.3653 MS/s, 12% and 25% above the bound, report an
overflow. A copy of the spacing 11 case with its expected SCALE changed
from ``40c80c15`` to ``40c80c16`` gives ``NOT JUDGED, steady_input_lock_11:
1 refinement results differ from the model`` and exit status 1.

Commands
--------

::

    python3 wombat4/sources.py
    python3 wombat4/lossless_rate.py
    python3 wombat4/lossless_rate.py --source build/rev2/src --folder build/wombat4/rate/taps2 \
        --spacings 24 23 22 21 20

The tables come from the last two, on the sources of commit ``9189610``.
The first takes 3.2 minutes on four threads, most of it to build the bench,
and 45 seconds with the bench built. Logs go to ``build/wombat4/rate/logs``.

Not checked
-----------

- The limit was measured on RTL only, in Verilator, with one set of clock
  phases (the bench derives them from the test name) and one signal.
- Rates between the whole spacings rest on the shortened core clock. At
  120 MHz, a converter at 12.288 MHz reaches 1.117 MS/s and then 1.229
  MS/s, so 1.1625 MS/s is not a rate that the converter can be set to.
- The bench's own run at a steady rate still feeds 512 kS/s, which is 44%
  of the derivative's limit, so on the derivative it no longer runs near
  the limit.
