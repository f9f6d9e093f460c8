CI in groups, with the compact die
==================================

``make ci`` now runs its checks in three groups side by side, each a make
call with a log of its own in ``build/ci/logs``. It also holds the compact
die Wombat-DSA-4C to its constraints, budgets, floorplan and scan targets
(``make ci-wombat4-compact``). In a fresh clone the whole run took 961 s
against the 1,504 s that the same checks took one after the other, and
against about 1,640 s with the compact die added in sequence.

Groups
------

=============== ====================================== ===================
Group           Targets, in order                      Wall time (s)
=============== ====================================== ===================
``rtl``         ``ci-rev2``, ``ci-function``           959 (598 and 361)
``release``     ``ci-model``, ``unit``, ``ci-flow``,   263
                ``equiv``
``derivatives`` ``ci-wombat4``, ``ci-wombat4-compact`` 535 (363 and 173)
=============== ====================================== ===================

The two sign-off runs on the RTL (bench, mutants and coverage of release
1.0 and of revision 2) are the long pole, and each keeps up to eight cores
busy. They share a group and run one after the other, so that the whole run
stays near ten cores. Revision 2 goes first, because its bench build holds
one core for about two and a half minutes while the layout groups are
busiest.

Each group is run with ``-k``, so a failed target does not stop the rest of
its group, and every group runs to its end. ``make ci`` prints one line for
each group as it ends. A failed group also prints make's error lines with
the eight lines above each, and ``make ci`` then fails with one line that
names every group that failed.

Shared folders
--------------

``wombat4-sources`` first empties ``build/wombat4/src`` and writes it
again, and both Wombat-DSA-4 and the compact die read it. ``make ci``
therefore writes it once before the groups start, and every group and
every inner call of ``ci-wombat4`` and ``ci-wombat4-compact`` skips it
with ``-o``. The inner calls of ``signoff-early`` and ``check-floorplan``
also name the placed DEF with ``-o``, because that file's rule in the
revision 4 and 5 branch would call the level's flow, and with it
``wombat4-sources``, once more. ``rev2-sources`` is called only by
``ci-rev2``. ``ci-flow`` and ``equiv`` both read ``build/flow`` and run in
one make call, which builds the placement once.

Before and after
----------------

The parts were first run one at a time with ``time`` in a fresh clone of
``3f9dab6`` with an empty build folder and an empty HOME. Cores are the
CPU time over the wall time, and the peak is the highest five-second
sample of the part's processes. A sign-off run at 6 jobs and a supply
analysis shared the machine (load 8 to 15 on 15 cores), so every figure
is slower than on an idle machine.

====================================================== ======== ===== ====
Part                                                   Wall (s) Cores Peak
====================================================== ======== ===== ====
``ci-model``                                           2        1.4   --
``unit``                                               63       2.1   --
``ci-function``                                        406      5.4   --
``ci-flow``                                            137      1.7   4.9
``equiv``                                              37       2.9   5.0
``ci-rev2``                                            546      4.4   8.0
``ci-wombat4``, bench runs                             151      1.3   4.0
``ci-wombat4``, flow and ``signoff-early``             163      1.8   6.3
Sum of the parts that CI ran before                    1,504
Compact die, flow and ``signoff-early``                131      2.0   6.5
Compact die, ``check-floorplan``                       3        1.0   --
``make ci`` in groups, all of the above                959      6.0   10.0
====================================================== ======== ===== ====

``ci-function`` and ``unit`` have no peak, because the first sampler
missed short-lived processes.

The run
-------

``.ci/run`` ran in a fresh clone of ``90640ed`` with the files of this
change copied over it, an empty build folder, an empty HOME and neither
``PDK_ROOT`` nor ``FLOW_HOME`` set, under ``nice -n 10``, beside the same
sign-off run. It ended with exit 0 after 961 s, with 5,807 s of CPU time
(6.0 cores on average, 10 at most, 8.9 or fewer in nine samples of ten):

::

    ci: release passed in 263 s
    ci: derivatives passed in 535 s
    ci: rtl passed in 959 s
    ci: PASS in every group: rtl release derivatives
    ci: make ci ended with exit 0 after 961 s

The compact die's early sign-off and floorplan check passed on its placed
DEF:

::

    6_detail_place: setup WNS 0.684 ns, TNS 0.00 ns (slow), hold WNS -0.216 ns (fast)
    SIGNOFF PARTIAL wombat4_compact (not signed off): 3 passed; not applicable: lock, placement; ...
    check_floorplan: 0 failures

In the same clone, with its build kept, a stray file was added to
``tests/cases`` and an unknown table to ``signoff/wombat4_compact.toml``.
``.ci/run`` then ended with exit 2 after 829 s. The stray file failed
``ci-model`` and also the datapath unit bench, which runs every entry of
``tests/cases`` as a case, and the compact die's ``check-floorplan`` still
ran after its early sign-off failed:

::

    ci: derivatives FAILED after 45 s, make's errors in build/ci/logs/derivatives.log:
      derivatives: SIGNOFF ERROR: unknown setting broken_for_the_ci_test; 'signoff help settings' lists them
      derivatives: make[3]: *** [Makefile:341: signoff-early] Error 2
      ...
      derivatives: check_floorplan: 0 failures
      derivatives: make[2]: *** [wombat4_compact/compact.mk:34: ci-wombat4-compact] Error 2
    ci: release FAILED after 94 s, make's errors in build/ci/logs/release.log:
      release: Only in tests/cases: stray_file_for_the_ci_test
      release: make[2]: *** [Makefile:392: ci-model] Error 1
      ...
      release: make[2]: *** [Makefile:397: unit] Error 1
    ci: rtl passed in 827 s
    ci: FAIL in release derivatives (logs in build/ci/logs)
    ci: make ci ended with exit 2 after 829 s

What failed
-----------

At ``3f9dab6`` and ``90640ed``, ``ci-wombat4`` fails in a fresh clone
before it places anything:

::

    make[3]: *** No rule to make target 'wombat4_compact/compact.mk'.  Stop.
    make[2]: *** [wombat4/wombat4.mk:25: wombat4-flow] Error 2

The Makefile includes ``wombat4_compact/compact.mk``, and Wombat-DSA-4's
run folder did not link ``wombat4_compact``. The timed part and the run
above linked it in their clones. The Makefile now takes the file from
beside its own real path instead, which leaves ``wombat4/root.py``, and so
Wombat-DSA-4's layout stamp, as released.

CI at the commit
----------------

``.ci/run`` in a fresh clone of ``631c6f5``, which carries the Makefile's
own include of ``wombat4_compact/compact.mk``, with an empty build folder,
an empty HOME and no ``PDK_ROOT`` or ``FLOW_HOME`` set, under ``nice -n
10`` beside a release run of the compact die at 6 jobs:

::

    ci: release passed in 242 s
    ci: derivatives passed in 431 s
    ci: rtl passed in 889 s
    ci: PASS in every group: rtl release derivatives
    ci: make ci ended with exit 0 after 892 s

Again in a fresh clone of ``e3a6bc2`` (after release 3.0: the shared LEF
reader of the floorplan and utilization checks, and the final-GDS pad ring
check, which CI does not run), with an empty HOME and nothing else on the
machine:

::

    ci: release passed in 186 s
    ci: derivatives passed in 318 s
    ci: rtl passed in 743 s
    ci: PASS in every group: rtl release derivatives
    ci: make ci ended with exit 0 after 745 s

With Wombat-DSA-4LP
-------------------

``make ci-wombat4-lp`` joins the derivatives group: the six short bench
runs with the level's pool read and gate checks beside the bench, its
flow through detailed placement, ``signoff run --early`` on the placed
DEF, its floorplan check, and the equivalence of its stitched placement
with its RTL. ``.ci/run`` in a fresh clone of ``c116fb3``, with an empty
build folder and HOME, under ``nice -n 5`` beside the level's release run
at 8 jobs:

::

    ci: release passed in 310 s
    ci: derivatives passed in 964 s
    ci: rtl passed in 1084 s
    ci: PASS in every group: rtl release derivatives
    ci: make ci ended with exit 0 after 1086 s

The whole run stays near the 18 minutes of the rtl group. The release run
beside it took cores from every group, so the times are longer than on an
idle machine (745 s at ``e3a6bc2``).

What CI leaves out
------------------

Every check that CI ran before is kept. CI still leaves out the layout
from the clock tree to GDS, the sign-off's full runs and the own checks on
the routed layouts, which ``make signoff`` runs. For the compact die it
runs no bench or mutants of its own, since its RTL is Wombat-DSA-4's, no
``check-flow`` and no equivalence check. Its netlist is synthesized in its
own folder, and CI does not compare it with Wombat-DSA-4's
(``make wombat4-compact-netlist`` does). Wombat-DSA-4's floorplan check is
not in CI either, nor are the pad ring DRC checks (``make pad-ring-drc``
and ``make pad-ring-drc-final``, about 8 and 16 minutes a level). For Wombat-DSA-4LP, CI
runs only the short bench runs (with its checks), not the refinement,
streams and case runs, nor its mutants and coverage, its layout after
placement, its own checks, its bank latency test, the capture wait probe,
the lossless rate, the power split or the mutant proofs.

With the directed tests
-----------------------

``make ci-wombat4-lp`` also runs the two directed tests of release 4.1
(``snap_after_refused`` and ``capture_reset_stream``) among its short bench
runs, now eight. ``.ci/run`` in a fresh clone of ``d216d5c``, with an
empty build folder and HOME, with nothing else running on the machine:

::

    ci: release passed in 228 s
    ci: rtl passed in 901 s
    ci: derivatives passed in 1100 s
    ci: PASS in every group: rtl release derivatives
    ci: make ci ended with exit 0 after 1103 s

The derivatives group now ends last, at 1,100 s against 964 s before.
The two directed tests with the level's checks beside them add about 30 s
of run time; the rest of the difference was not measured, and the earlier
run shared the machine with a release run, so the two figures compare
only roughly.

With both mends in ``rtl/``
---------------------------

CI failed on ``5a18465``, which records the tag of release 4.2 and has its
unit benches: the ``release`` group's ``unit`` target stopped after 409 s
with

::

    release: FAIL stream length: got 0x0, expected 0x1875
    release: FAIL no input sample dropped: got 0x10d0, expected 0x0
    release: FAIL /check/work/main/tests/cases/ring_laps: 2 of 31 checks failed

The stream mend of ``8343bb6`` gave the resampler a ``cap_armed`` input,
and the two unit benches that build the resampler on its own
(``tests/unit/wombat_datapath_tb.sv`` and ``wombat_resampler_tb.sv``) left
it unconnected, so their streams never became ready. The directed tests
and the sign-off's bench build the whole core, where it is connected, and
passed; ``make unit`` had not been run on that commit. Commit ``2cf5f12``
connects it: the datapath bench drives it from its capture model's armed
flag, and the resampler bench from its own, which now falls for 600
cycles in mid-stream while every window request is checked to come at
most two cycles after a fall. ``make unit`` passes, and so does ``make
wombat4-unit``, which runs the same benches on Wombat-DSA-4's sources at
``TAPS`` = 4 and is not part of CI. On a copy of the
resampler that ignores ``cap_armed`` the new check fails 19 times at
TAPS 2 and 20 times at TAPS 4.

``.ci/run`` in a fresh clone of ``2cf5f12``, with an empty build folder
and HOME, with nothing else running on the machine:

::

    ci: release passed in 219 s
    ci: derivatives passed in 747 s
    ci: rtl passed in 769 s
    ci: PASS in every group: rtl release derivatives
    ci: make ci ended with exit 0 after 771 s

After the records of release 4.2.1 (documents only), ``.ci/run`` in a fresh
clone of ``58ef306`` in the same way ended with ``ci: PASS in every
group`` and exit 0 after 736 s.

With the wide-line space test
-----------------------------

``make ci-model`` now also runs ``tests/layout/test_wide_space.py``, and
``.ci/run`` installs ``klayout``, which that test imports. ``.ci/run`` in a
fresh clone of ``af147c7`` with an empty build folder and HOME, at nice 5
while the sign-off runs of three levels and other own checks held the
machine at a load average of 15 to 23:

::

    python3 -m pytest -q model tests/layout
    54 passed in 5.63s
    ci: release passed in 493 s
    ci: rtl passed in 1517 s
    ci: derivatives passed in 1568 s
    ci: PASS in every group: rtl release derivatives
    ci: make ci ended with exit 0 after 1572 s

The wall time reflects the shared machine, not the checks.

With revision 2's buffered taps and Wombat-DSA-4LP's routed repair
-------------------------------------------------------------------

``.ci/run`` in a fresh clone of ``9a2d915`` (every script change of the
load-limit mends; the later commits change documents and records only),
with an empty build folder and HOME, while revision 2's and
Wombat-DSA-4LP's release runs and a clean ``make signoff`` held the
machine at a load average of 15 to 28:

::

    ci: release passed in 362 s
    ci: derivatives passed in 1070 s
    ci: rtl passed in 1099 s
    ci: PASS in every group: rtl release derivatives
    ci: make ci ended with exit 0 after 1103 s
