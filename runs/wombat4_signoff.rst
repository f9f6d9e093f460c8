Wombat-DSA-4: sign-off runs
===========================

The derivative is signed off by ``signoff run signoff/wombat4.toml`` on
the routed, filled GDS in ``build/wombat4/flow``, built by release 1.0's
flow from the derivative's sources (``make wombat4-flow``). The flow's own
figures for the layout were:

::

    6_detail_place: setup WNS 0.653 ns, TNS 0.00 ns (slow), hold WNS -0.265 ns (fast)
    7_cts: setup WNS 0.496 ns, TNS 0.00 ns (slow), hold WNS 0.101 ns (fast)
    8_global_route: setup WNS 0.579 ns, TNS 0.00 ns (slow), hold WNS 0.100 ns (fast)
    Route: 0 antenna violations
    9_detail_route: setup WNS 0.690 ns, TNS 0.00 ns (slow), hold WNS 0.091 ns (fast)
    10_scan_eco: setup WNS 6.004 ns, TNS 0.00 ns (slow), hold WNS 0.084 ns (fast)

Global routing had no overflow, so detailed routing started on the first
layout, and no ECO round was needed for timing.

First run, layout of 9189610
----------------------------

Every check passed but two:

::

    FAIL  drc          3 of 4 items passed, 2342 s
        fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio
        for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1600.00, 1600.00) in wombat
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for wombat4: run once with --record, and commit it

The density report gave the window as (1200, 1200) to (2000, 2000) um at
24.982%, 115 um2 of Metal3 short. The keep-out, which holds no fill below
TopMetal1, takes 8% of that window. On release 1.0's 2,385 um die the
windows are laid from the same origin, and no full window reaches as far
into the keep-out's corner, so release 1.0 never met this case.

Fix: the derivative's GDS step (``wombat4/flow/gds.py``) runs release
1.0's with 1.0 um Metal3 squares in what its 1.4 um squares leave, as
Metal1 and Metal2 have. A scratch count of the window rose from 25.0% to
26.4%.

Second run, layout of 05a95ba
-----------------------------

``drc`` passed (3 of 3 items), and every other check with it except
``power`` and ``ir``, which stopped on the name of their run: the
configuration named the refinement window's run by its plusargs, and the
sign-off takes the bench's name for it
(``test=case,case=not_settled_steady_input``). With the name corrected,
``--only power,ir`` passed on the same layout:

::

    PASS  power        5 of 5 items passed, 346 s
        note: activity is counted from 7.59756e+06 to 9.24555e+06 ns of the run's 9.28402e+06
    PASS  ir           2 of 2 items passed, 449 s
    figures: power_mw=71.229 ... ir_drop_pct=0.13925, ir_drop_mv=1.671

The figures were then written with ``--only
size,slack,power,routing,bench,goals,constrained,exceptions,placement
--record``:

================================= ======================= =====================
Figure                            Wombat-DSA-4            Release 1.0
================================= ======================= =====================
Setup WNS, ``clk`` (slow)         +0.628 ns               +0.838 ns
Hold WNS (fast)                   +0.054 ns               +0.062 ns
Cells after synthesis             42,379                  35,284
Die area                          5,904,900 um2           5,688,225 um2
Standard-cell area                721,841 um2             641,323 um2
Wire length                       2.35 m                  2.12 m
Pass cycles, taps per cycle       32,961, 4               65,729, 2
Power                             71.2 mW (refinement)    24.7 mW (workload)
================================= ======================= =====================

Mutants on the derivative's RTL: 28 of 30 and 17 of 20 caught, the same
five survivors as release 1.0 (two on the scan-out gates, and the
resampler's zero flag, the correlator's clock enable and the reference
fetch flag). The ``rtl`` check rests 482 of 16,295 compare points, the
correlator's products, on 20,000 random cycles; ``equiv`` is a full proof.

Release run
-----------

The release run of the layout of 05a95ba is in ``runs/release_wombat4.rst``.

Not checked
-----------

The kit's extra DRC rules are not run at this size. The sign-off reads the
pads, SRAMs and I/O fillers as black boxes. ``make supply-em`` in the
refinement window failed on the grid's via stacks
(``supply_em_refinement``) until commit ``fcf1464``, which gave its
activity file every pin; it passes since (``runs/wombat4_power.rst``).
