Wombat-DSA-4LP: two data faults mended and laid out again
==========================================================

Two faults gave the host wrong data from legal input. Both are in RTL that
every level shares, so release 1.0 to release 4.0 all have them. They are
mended in Wombat-DSA-4LP only, by two patches on its copy of the sources,
and the level was laid out again by a new run of its flow. The released
levels keep their layouts.

Faults and mends
----------------

A SNAP_DATA word that follows a refused one in the same frame came from
SNAP_ADDR + 1. The SPI port marked every prefetch on SNAP_DATA as the word
after the one in flight, and the register unit then fetched it from
SNAP_ADDR + 1. A refused word (0xDEAD) never moves SNAP_ADDR, so one pool
word was skipped, and a host that retried after 0xDEAD got I and Q swapped
in every later slot of the read. ``wombat4_lp/snapshot_read.patch`` sets
``read_next`` only when the word in flight was fetched from the pool
(``word_advance``, the same flag that moves SNAP_ADDR when the word has
been sent), so a refused or unanswered word is followed by the word at
SNAP_ADDR.

A capture reset late in a payload stream let the stream send outputs from
ring slots that held old samples. The resampler judged sample *i* + 2
captured by (``cap_count`` − *i* − 3) mod 2^16 < 2^15, which assumed that
the count only grows. A capture reset clears it to 0, so past sample
32,765 the test read "captured" until the position wrapped.
``wombat4_lp/stream_ready.patch`` also needs ``cap_armed``, which the
capture reset clears together with the count and only ARM sets again, so
the stream waits until STOP or a datapath reset. No other unit uses the
count: the ring's write test already needs capture armed.

Directed tests
--------------

``tb/wombat_tb_snap_after_refused.svh`` and
``tb/wombat_tb_capture_reset_stream.svh`` hold the two tests, hooked into
the level's copy of the bench by ``wombat4_lp/tests_directed.patch``
(``+test=snap_after_refused`` and ``+test=capture_reset_stream``). The
first times six SNAP_DATA frames of 2 to 5 words across the end of a
one-pass refinement and of a snapshot stream, each hitting the window
between the refused request and the next, and checks every word after the
refused ones against the pool and SNAP_ADDR afterwards. The second resets
capture in a locked stream at input sample 6,000 and at 34,000, with the
converter stopped and going on, and checks that nothing beyond the
outputs already in flight is issued for 400 µs, that STATE stays 3 and
that STOP ends the stream.

``make directed-tests`` (``wombat4_lp/directed.py``) built each variant
and ran both tests, 1,239 s in all:

==================== ===================== ======== ====== =====
Variant              Test                  Expected Result Run s
==================== ===================== ======== ====== =====
release 1.0 (TAPS 2) snap_after_refused    fail     fail   3.4
release 1.0 (TAPS 2) capture_reset_stream  fail     fail   9.1
Wombat-DSA-4         snap_after_refused    fail     fail   2.8
Wombat-DSA-4         capture_reset_stream  fail     fail   7.4
LP, no mend          snap_after_refused    fail     fail   3.2
LP, no mend          capture_reset_stream  fail     fail   6.8
LP, snapshot mend    snap_after_refused    pass     pass   3.7
LP, snapshot mend    capture_reset_stream  fail     fail   7.0
LP, stream mend      snap_after_refused    fail     fail   3.0
LP, stream mend      capture_reset_stream  pass     pass   14.9
LP, both mends       snap_after_refused    pass     pass   4.9
LP, both mends       capture_reset_stream  pass     pass   14.4
LP, both, TAPS 2     snap_after_refused    pass     pass   5.5
LP, both, TAPS 2     capture_reset_stream  pass     pass   11.3
==================== ===================== ======== ====== =====

::

    BENCH FAIL word 1 of the frame across the end of a refinement, after 1 refused (pool word at 04d4): got 0xb21, expected 0xedd
    BENCH FAIL capture reset at input sample 34000, converter stopped, after the capture reset: output sample 30900 is 1958d4fd, expected 1583d2be
    directed: 14 of 14 results as expected, 1239 s
    DIRECTED PASS

A fault's failure counts only when the first failed check is that fault's
own check. Told to expect a pass without the snapshot mend, the script
printed ``MISMATCH`` and ``DIRECTED FAIL`` and exited 1. Without the
stream mend and with ``+keep_going``, the stream sent 11,997 outputs in
400 µs after the capture reset (30 MS/s) with STATE at 3. Without the
snapshot mend, SNAP_ADDR still moves correctly and only the data is
wrong, so a host that checks SNAP_ADDR does not notice.

The level's bench with both mends has 11 runs and passes them all in
54.4 s of run time (the nine earlier runs take 46.9 s, against the 40 s
guideline).

Layout
------

``make wombat4-lp-flow`` ran from synthesis on the mended RTL with the
flow, settings and floorplan unchanged (4 min 26 s). Synthesis gave 42,966
cells against 41,848 without the mends, for 0.16% more area. Synthesis of
each mend alone gave 41,742 and 41,865 cells, so most of the difference
is synthesis restructuring the netlist, not the two gates.

::

    4_place: setup WNS -0.151 ns, TNS -0.35 ns (slow), hold WNS -0.210 ns (fast)
    6_detail_place: setup WNS 0.950 ns, TNS 0.00 ns (slow), hold WNS -0.192 ns (fast)
    7_cts: setup WNS 0.912 ns, TNS 0.00 ns (slow), hold WNS 0.100 ns (fast)
    8_global_route: setup WNS 0.810 ns, TNS 0.00 ns (slow), hold WNS 0.100 ns (fast)
    9_detail_route: setup WNS 0.692 ns, TNS 0.00 ns (slow), hold WNS 0.091 ns (fast)
    Eco: power recovery resized 719 cells, added 38 and removed 0, setup 0.692 to 0.330 ns, hold 0.091 to 0.077 ns
    10_eco: setup WNS 0.311 ns, TNS 0.00 ns (slow), hold WNS 0.085 ns (fast)
    10_eco: 7 group gates, worst enable slack +1.041 ns at u_core.u_resampler.u_parameter_gate.u_gate

Utilization is 52.3% at sizing, 55.0% placed and 57.4% final
(``make utilization``), 26 spare groups of 338 cells. The package was
rebuilt (``make handoff FLOW=build/wombat4_lp/flow``) for the layout of
commit ``aa58d3d``.

Sign-off
--------

A first sign-off of the new layout, before its package was committed,
passed every check but ``rebuilt`` and ``record`` (the package and the
recorded figures were release 4.0's). After ``make handoff``, the
recorded run ``signoff run signoff/wombat4_lp.toml --record -j 8`` at
commit ``d1c45df`` (layout sources as at ``aa58d3d``) took 42 minutes,
beside the own checks:

::

    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  bench        16 of 16 items passed, 370 s
    PASS  mutants      2 of 2 items passed, 2523 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=42932 die_area_um2=5.0176e+06 ... power_mw=52.001 ... setup_slack_ns=0.20466 hold_slack_ns=0.037168 ...
    SIGNOFF PASS wombat4_lp: 31 passed; not applicable: frozen, levels, record

=============================== ============== ==============
Figure                          Release 4.0    Release 4.1
=============================== ============== ==============
Cells at synthesis              41,848         42,966
Utilization, sizing and final   52.0%, 56.8%   52.3%, 57.4%
Power, refinement window        51.551 mW      52.001 mW
Setup WNS, slow corner          +0.410 ns      +0.205 ns
Hold WNS, fast corner           +0.078 ns      +0.037 ns
Worst group gate enable, routed +1.859 ns      +1.041 ns
Bank paths, worst stage         +0.866 ns      +0.745 ns
SRAM clock pins                 -101 to +51 ps -137 to +19 ps
Own supply analysis, window     47.19 mW       47.63 mW
Worst via stack, DC limit       33.0%          30.5%
=============================== ============== ==============

The mutant survivors are those of release 4.0 (14, 20, 97, 101, 102 and
104), since the draw did not move. The bench's runs took 66 s in all on
the sign-off's machine share, over the 40 s guideline.

Own checks
----------

``make -k check-floorplan-final own-checks FLOW=build/wombat4_lp/flow``
passed: floorplan with 57.4% utilization, scan shift through chains of
1,212 and 1,213, no unknown output after reset on RTL and netlist, the
bank latency test on the routed netlist (both passes, shifts 0, 1 and 2
and full loads), bank paths, clock tree and supply currents
(``Own checks passed``). ``wombat4_lp/run_checks.py`` passed all 11 runs
with the pool read and gate checks (``LP CHECKS PASS``); the power window
again reads 199,150 bank reads, 1.011 a window, and the gates open 0.015%
to 0.583%.

The own supply analysis gives 47.63 mW in the refinement window (32.60 mA
of core current), and 49.52 mW in the workload's stream phase (4,243,623
to 4,289,000 ns, ``python3 scripts/supply_em.py --flow
build/wombat4_lp/flow --run test=workload --window 4243623 4289000``),
36.99 mW of it in the pads and 10.44 mA of core current, as before the
mends. Every supply pad stays under 1.3% of its rating.

``make pad-ring-drc-final FLOW=build/wombat4_lp/flow`` ran the kit's deck
on the ring of the final GDS, with seal ring and fill: ``PAD RING DRC
PASS: 84 joints clean`` (963 s).
