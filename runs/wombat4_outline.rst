Wombat-DSA-4: first synthesis, placed timing and outline
========================================================

The derivative's sources are revision 2's with ``TAPS`` = 4 set in their
own copy (``wombat4/taps.patch``, applied by ``make wombat4-sources``).
Its first synthesis and a placement on a trial outline were run before
the outline was fixed, so that an RTL change that the placed paths might
call for could still be made inside the same rows.

First synthesis
---------------

``make wombat4-flow W4_TARGETS=synth``, on the sources of the commit that
added ``wombat4/``:

=========================== ===================== =====================
Figure                      Release 1.0 (TAPS 2)  Wombat-DSA-4 (TAPS 4)
=========================== ===================== =====================
Cells after synthesis       35,318                42,413
Registers                   4,521                 4,820
Standard cells, scan size   581,851 um2           661,095 um2
Worst slack, ideal clocks   -1.032 ns             -1.329 ns
=========================== ===================== =====================

The release column is the synthesis of the current checkout. By ideal
clocks the worst paths of both are in the resampler (``rounded`` and
``h2`` of the Farrow filter), as at release 1.0, and the correlator's
products come next with +0.33 ns. The resampler does not change with
``TAPS``, so none of its paths is new.

Placed timing on the trial outline
----------------------------------

The trial outline was derived from this netlist by release 1.0's rule
with ``core_side`` left empty. The flow then ran through scan insertion,
the power grid, placement with repair, scan stitching and detailed
placement, at 120 MHz at the slow corner, with scan flip-flops, clock
gates, 5% OCV and 250 ps setup uncertainty:

::

    4_place: setup WNS 0.592 ns, TNS 0.00 ns (slow), hold WNS -0.259 ns (fast)
    Stitch: chain 0, 1205 flops, ...  (four chains of 1,205)
    6_detail_place: setup WNS 0.653 ns, TNS 0.00 ns (slow), hold WNS -0.265 ns (fast)

Worst setup slack into each unit's registers after detailed placement
(``make unit-slack`` for the derivative, ``make unit-slack
UNIT_SLACK_ROOT=.`` for release 1.0):

============ =============== ============= ===============
Unit         Registers       Release 1.0   Wombat-DSA-4
============ =============== ============= ===============
correlator   668             +1.082 ns     +0.765 ns
resampler    1,042           +1.040 ns     +0.816 ns
peak         649             +1.087 ns     +0.783 ns
sequencer    356             +1.056 ns     +0.829 ns
pool         272             +0.970 ns     +0.653 ns
crossbar     407             +1.963 ns     +1.766 ns
============ =============== ============= ===============

The worst placed path is a pool bank's read into its word register
(``u_core.u_pool.g_bank[6].word[13]``, 6.73 ns of SRAM access), as at
release 1.0. The correlator's product stage at four lanes has +0.765 ns,
9% of the period. Placed timing is met, so it is within 5% of the period
and no RTL change was made: the derivative's sources are final as they
are.

Outline
-------

The outline is then derived from those final sources by release 1.0's
rule and set as ``core_side`` in ``wombat4/settings/floorplan.tcl``:

::

    Floorplan: cells 661095 um2, macros 824120 um2, derived side 1716.4 um, core side 1719.90 um, die 2430 um (core-limited)
    Floorplan: die 2430 x 2430 um, core 1719.90 um at (355.20, 355.32), pad pitch 89.50 um, utilization 51.8 %

=========================================== ====================================
Quantity                                    Value
=========================================== ====================================
Standard cells, flip-flops at scan size     661,095 um2
Macros, 8 x 79,720 + 2 x 93,181             824,120 um2
Core side, sqrt((cells + macros) / 0.52     1,716.4 um, on 455 rows of 3.78 um:
+ 300^2)                                    1,719.90 um
Core origin in the die                      (355.20, 355.32) um
Die, core + 2 x (35 + 180 + 140), rounded   2,430 x 2,430 um (core-limited)
Pad pitch, (die - 640) / 20                 89.50 um (release 1.0: 87.25 um)
Utilization of the core less the keep-out   51.8%
=========================================== ====================================

The trial outline and the fixed one are the same 455 rows, because no
RTL change followed the trial. At 52% the 455 rows leave 6,174 um2 to
spare, room for about 96 scan flip-flops of 64 um2.

The die stays core-limited. The pad-limited die of 2,240 um would need a
core of at most 1,530 um, which leaves 346,348 um2 for standard cells at
52%, 52% of what four lanes need (``pad_limited_die`` in
``signoff/pending``).

The die goal, 5,904,900 um2 (2,430 um square), now stands in the locked
limits of ``wombat4`` (``signoff/wombat4.limits.toml``), and the copy that
``signoff/wombat4.toml`` held was removed. The goals need the figures of
the bench and placement groups, so the released layout (build of 05a95ba)
was judged with
``signoff run signoff/wombat4.toml --only lock,bench,placement,goals``:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  bench        14 of 14 items passed, 38 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... die_area_um2=5.9049e+06 ...
    SIGNOFF PARTIAL wombat4 (not signed off): 4 passed; not run: ...

With ``--only lock,goals`` alone the goals check fails with "this run
measured no figure" for each goal, because no check of that run measures
them.
