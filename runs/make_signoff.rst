Make signoff from a clean checkout
==================================

Layouts of e49fb41 and 3c51ae2, not completed
----------------------------------------------

Two runs of ``make -k signoff`` in fresh clones under ``/var/cache``, with
an empty build folder and an empty HOME, were stopped before the end.

The first, in a clone of ``59826e1`` (``env -i`` with only the system
directories on PATH), failed ``rebuilt`` on Wombat-DSA-4C and
Wombat-DSA-4LP on one line of each ``MANIFEST``: ``gds-module 0.30.8``
against the committed ``0.30.12``. With that PATH ``python3`` was the
system's, whose KLayout module is older than the one that the machine's
own ``python3`` loads; the GDS, netlist, parasitics and views were equal.
It was stopped after 77 minutes.

The second, in a clone of ``9519fe7`` with the machine's PATH (``env -i
PATH=$PATH HOME=/tmp/emptyhome_so PDK_ROOT=/opt/pdk
FLOW_HOME=/opt/orfs/flow make -k signoff``), started at 17:17. It rebuilt
release 1.0 from synthesis and then Wombat-DSA-4, Wombat-DSA-4C and
Wombat-DSA-4LP, three side by side, each with HANDOFF PASS and
``rebuilt`` 10 of 10 (packages equal to the committed ones), and 77
sign-off checks had passed and none failed when it was stopped at 19:03,
before ``gatesim`` and ``mutants`` of those levels had ended and before
release 1.0's and revision 2's sign-offs had started. It shared the
machine with the release runs of revision 2 and Wombat-DSA-4LP and CI
(load average 20 to 28), at which it would not have ended within the
session; it was stopped so that revision 2's release run could end.
Neither run gives a verdict, so ``make signoff`` from a clean checkout of
these layouts stays to be run.

Release 4.2 at 320c5ae, five levels
-----------------------------------

``make -k signoff`` ran in a fresh clone of commit ``320c5ae`` under
``/var/cache`` with an empty build folder and an empty HOME
(``env -i PATH=... HOME=/tmp/emptyhome PDK_ROOT=/opt/pdk
FLOW_HOME=/opt/orfs/flow make -k signoff``), on the layouts of release
4.2 with both mends in ``rtl/``. It wrote the patched sources, rebuilt
release 1.0 from synthesis, and then ran the five levels three side by
side, each laying itself out (revision 2 by its metal change on the
clone's release 1.0) and running the sign-off with 4 jobs and its own
checks. Release 1.0 and revision 2 started at 08:55 and 08:58, when the
first levels' own checks had ended. It started at 07:25 and ended with exit 0 after 9,967 s
(166 minutes):

::

    signoff: 5 levels, 3 side by side
    signoff: wombat4_compact started at 07:27:54
    signoff: wombat4_lp started at 07:27:54
    signoff: wombat4 started at 07:27:54
    HANDOFF PASS                                      (five times)
    PASS  rebuilt      10 of 10 items passed          (wombat, wombat4, wombat4_compact, wombat4_lp)
    PASS  rebuilt      11 of 11 items passed          (wombat_rev2)
    PASS  record       20 of 20 items passed          (wombat4, wombat4_compact, wombat4_lp)
    PASS  record       19 of 19 items passed          (wombat, wombat_rev2)
    SIGNOFF PASS wombat4_compact: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS wombat4: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS wombat4_lp: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS wombat: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS wombat_rev2: 32 passed; not applicable: lock, levels
    Eco finish: route violations: 0                   (revision 2)
    check_floorplan: 0 failures                       (five times)
    supply_em: window power 66.36 mW ...              (Wombat-DSA-4C)
    supply_em: window power 65.24 mW ...              (Wombat-DSA-4)
    supply_em: window power 47.63 mW ...              (Wombat-DSA-4LP)
    supply_em: workload power 22.87 mW ...            (release 1.0)
    supply_em: workload power 22.88 mW ...            (revision 2)
    Own checks passed                                 (five times)
    signoff: wombat4_lp exit 0, wombat4_compact exit 0, wombat4 exit 0, release exit 0, rev2 exit 0

Every ``rebuilt`` passed, so the five packages that the clone built equal
the committed ones, revision 2's included, whose change the clone made
again on its own release 1.0 with 0 route and 0 antenna violations. Every
``record`` passed, so the main figures lie within 2% of
``runs/signoff.csv``.

``lock`` does not apply in a clone with no lock folder beside it.
``signoff run signoff/LEVEL.toml --only lock`` in the working checkout,
whose ``signoff/`` folder equals that of ``320c5ae``, passed for all five
levels (3, 2, 3, 3 and 3 items).

Memory in use, sampled every 10 s over the whole machine, peaked at 38.5
of 47 GB (07:57, during the first three sign-offs). The working checkout ran ``make rev2-mutants`` until
about 07:33 and revision 2's pad ring DRC until about 07:50, and after
that only the lock checks above.

After the run, ``git status`` in the clone showed no changed file: every page that the checks write, the bank pages among them, equals the committed one.

Release 4.1 at b3bbc1a, five levels
-----------------------------------

``make -k signoff`` ran in a fresh clone of commit ``b3bbc1a`` under
``/var/cache`` with an empty build folder and an empty HOME
(``env -i PATH=... HOME=/tmp/emptyhome PDK_ROOT=/opt/pdk
FLOW_HOME=/opt/orfs/flow make -k signoff``). It wrote the patched sources,
rebuilt release 1.0 from synthesis, and then ran the five levels three
side by side (three slots of 14 GB on this 47 GB machine), each level
laying itself out from synthesis and running the sign-off with 4 jobs and
its own checks. It started at 00:54 and ended with exit 0 after 9,249 s
(154 minutes):

::

    signoff: 5 levels, 3 side by side
    signoff: wombat4_lp started at 00:59:30
    signoff: wombat4 started at 00:59:30
    signoff: wombat4_compact started at 00:59:30
    HANDOFF PASS                                      (five times)
    PASS  rebuilt      10 of 10 items passed          (wombat, wombat4, wombat4_compact, wombat4_lp)
    PASS  rebuilt      11 of 11 items passed          (wombat_rev2)
    SIGNOFF PASS wombat4_compact: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS wombat4: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS wombat4_lp: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS wombat: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS wombat_rev2: 32 passed; not applicable: lock, levels
    check_floorplan: 0 failures                       (five times)
    supply_em: window power 67.45 mW ...              (Wombat-DSA-4C)
    supply_em: window power 64.78 mW ...              (Wombat-DSA-4)
    supply_em: window power 47.63 mW ...              (Wombat-DSA-4LP)
    supply_em: workload power 22.81 mW ...            (release 1.0)
    supply_em: workload power 22.83 mW ...            (revision 2)
    Own checks passed                                 (five times)
    signoff: wombat4_lp exit 0, wombat4_compact exit 0, wombat4 exit 0, release exit 0, rev2 exit 0

Release 1.0 and revision 2 started at 02:13 and 02:16, when the first
levels' own checks had ended. Every ``rebuilt`` and ``record`` passed, so
the five packages that the clone built equal the committed ones and the
main figures lie within 2% of ``runs/signoff.csv``. The slowest checks
were ``drc`` (2,338 to 2,701 s) and ``gatesim`` (2,813 to 3,416 s).

``lock`` does not apply in a clone with no lock folder beside it.
``signoff run signoff/LEVEL.toml --only lock`` in the working checkout,
whose ``signoff/`` folder equals that of ``b3bbc1a``, passed for all five
levels (3, 2, 3, 3 and 3 items).

Memory in use, sampled every 10 s over the whole machine, peaked at 39.3
of 47 GB (01:31, during the first three sign-offs). The working checkout
ran other work at the same time: Wombat-DSA-4LP's pad ring DRC until
00:59, the supply analysis of its stream phase until about 01:05, and its
release run (``runs/release_wombat4_lp.rst``)
from 02:12 to 03:01, so the peak includes them where they overlapped.

After the run, ``git status`` in the clone showed one changed file:
``doc/bank_paths_wombat4_lp.rst``, which the level's bank path check
writes, named the layout commit ``aa58d3d`` where the committed page named
``0aa63fb``. The page had been generated before the directed tests'
patch, which is one of the layout's sources, was committed; its tables
were the same. The page was written again and committed after the run.

Release 3.0 at 63e982f
----------------------

``make -k signoff`` ran in a fresh clone of commit ``63e982f`` (under
``/var/cache``, outside this checkout's parent folder) with an empty build
folder and an empty HOME. The only other work on the machine was the pad
ring check of ``runs/wombat4_compact_pad_ring.rst`` (three or four deck
threads), from 04:35 until it was stopped at 04:46 to leave the memory to
the four ``drc`` checks, and again from 06:03 during the own checks. It
rebuilt release 1.0, revision 2,
Wombat-DSA-4 and Wombat-DSA-4C from synthesis, signed off all four side by
side with 4 jobs each, and ran each level's own checks. It started at
04:27 and ended with exit 0 after 6,339 s (106 minutes):

::

    HANDOFF PASS                                      (four times)
    PASS  rebuilt      10 of 10 items passed, 0 s     (wombat, wombat4, wombat4_compact)
    PASS  rebuilt      11 of 11 items passed, 0 s     (wombat_rev2)
    SIGNOFF PASS wombat: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS wombat_rev2: 32 passed; not applicable: lock, levels
    SIGNOFF PASS wombat4: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS wombat4_compact: 31 passed; not applicable: lock, frozen, levels
    check_floorplan: 0 failures                       (four times)
    supply_em: workload power 22.81 mW ...            (release 1.0, 22.7% of a limit at most)
    supply_em: workload power 22.83 mW ...            (revision 2, 22.7% at most)
    supply_em: window power 64.78 mW ...              (Wombat-DSA-4, refinement window, 26.4% at most)
    supply_em: window power 67.45 mW ...              (Wombat-DSA-4C, refinement window, 34.9% at most)
    Own checks passed                                 (four times)
    signoff: release 1.0 exit 0, revision 2 exit 0, Wombat-DSA-4 exit 0, Wombat-DSA-4C exit 0

The supply figures at most are the largest use of a DC current limit in
each ``supply_em.csv``, which carries the core margin of 1.15 (a VSS via
stack in each case).

``lock`` was not applicable in this run: the sign-off compares the
project's copies of the locked files with a lock folder beside the
checkout, and the clone had none. ``signoff run signoff/LEVEL.toml --only
lock`` in the working checkout, whose ``signoff/`` folder equals that of
``63e982f``, passed for all four levels (3, 2, 3 and 3 items), so each
level's full set of checks at this commit has passed, ``lock`` in a run of
its own.

Every sign-off's ``rebuilt`` and ``record`` passed. The slowest checks
ran beside each other: ``drc`` 2,748 to 3,028 s and ``gatesim`` 4,509 to
4,716 s. The own supply analyses' runs on the routed netlists took 647 to
846 s. Memory in use peaked at 45.3 of 47 GB (04:59, during the four
``drc`` checks; 1.9 GB available), sampled every 30 s. The DRC processes of the run had their
out-of-memory score raised to 500 while it ran, so that memory running out
would have stopped one ``drc`` check rather than a whole sign-off; memory
did not run out, and no process of the run was killed. The four packages that the clone built have the MANIFESTs of the
checkout (``handoff/MANIFEST``, ``handoff/rev2/MANIFEST``,
``handoff/wombat4/MANIFEST``, ``handoff/wombat4_compact/MANIFEST``), so
their GDS, netlist and SPEF sums are the committed ones, and ``git
status`` stayed clean. Release 3.0 is tagged ``v3.0`` on the commit that
records this run.

Four levels at fec2b13, cut short
---------------------------------

``make -k signoff`` was started at 03:41 in a fresh clone of commit
``fec2b13`` with an empty build folder and an empty HOME. It rebuilt
release 1.0 from synthesis, then started the four sign-offs side by side
with 4 jobs each. After 22 minutes every level's package had been built
again and compared with the committed one:

::

    HANDOFF PASS                                      (four times)
    PASS  rebuilt      10 of 10 items passed, 0 s     (wombat, wombat4, wombat4_compact)
    PASS  rebuilt      11 of 11 items passed, 0 s     (wombat_rev2)

Memory in use had reached 36 of 47 GB with four sign-offs running. The
run was ended by the end of the working session before its verdicts, so
they are not recorded; the run at ``63e982f`` above took its place.

Release 2.0.1 at fcf1464
------------------------

``make -k signoff`` ran in a fresh clone of commit ``fcf1464`` with an
empty build folder and an empty HOME, with nothing else on the machine but
the own supply analysis's runs of ``make power-compare`` (one core). It
rebuilt release 1.0, revision 2 and Wombat-DSA-4 from synthesis, signed
off all three side by side with 5 jobs each, and ran each level's own
checks. It started at 18:17 and ended with exit 0 after 7,521 s
(125 minutes):

::

    HANDOFF PASS                                      (three times)
    SIGNOFF PASS wombat: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS wombat_rev2: 33 passed; not applicable: levels
    SIGNOFF PASS wombat4: 32 passed; not applicable: frozen, levels
    check_floorplan: 0 failures                       (three times)
    supply_em: workload power 22.81 mW ...            (release 1.0, 19.77% at most)
    supply_em: workload power 22.83 mW ...            (revision 2, 19.77% at most)
    supply_em: window power 64.78 mW ...              (Wombat-DSA-4, refinement window, 22.95% at most)
    Own checks passed                                 (three times)
    signoff: release 1.0 exit 0, revision 2 exit 0, Wombat-DSA-4 exit 0

Each supply analysis annotated every pin (148,168, 148,194 and 172,544).
Each sign-off's ``rebuilt`` and ``record`` passed. The slowest checks ran
about an hour each beside the others: ``gatesim`` 3,570 to 3,801 s,
``drc`` 2,245 to 4,283 s, and the supply analyses' runs on the routed
netlists 2,321 to 2,562 s. The three packages that the clone built have
the MANIFESTs of the checkout (``handoff/MANIFEST``,
``handoff/rev2/MANIFEST``, ``handoff/wombat4/MANIFEST``), so their GDS,
netlist and SPEF sums are the committed ones, and ``git status`` stayed
clean.

``.ci/run`` in a fresh clone of ``2506526`` (this run's records on top of
``fcf1464``) with an empty HOME ended with exit 0 after 1,465 s.

Release 2.0 at 7e69294
----------------------

``make -k signoff`` ran in a fresh clone of commit ``7e69294`` with an
empty build folder and an empty HOME. It rebuilt release 1.0, revision 2
and Wombat-DSA-4 from synthesis and signed off all three side by side. It
ended with exit 2 after 7,420 s (124 minutes):

================= ============================== ==============================
Level             Sign-off                       Own checks
================= ============================== ==============================
``wombat``        FAIL: ``gatesim``, four runs   passed
                  gave no verdict in 20 minutes
``wombat_rev2``   stopped: killed by the kernel  passed
                  when memory ran out
``wombat4``       SIGNOFF PASS, 32 checks        ``supply-em`` failed, the rest
                                                 passed
================= ============================== ==============================

Both sign-off failures came from the load, not from the design. The three
sign-offs ran beside the release run of Wombat-DSA-4 and a CI run (stopped
at 15:17), at a load of over 30 on 15 cores and with 47 GB of memory
full. Release 1.0's gate-level runs of ``test=refinement`` and
``test=streams`` timed out, and revision 2's sign-off was killed with
7 GB in use. The derivative's ``supply-em`` failure is the open item
``supply_em_refinement``:

::

    SUPPLY_EM FAIL: VDD Via1 carries 0.329 mA against 0.202 mA; ... (and 4 more)
    Own checks failed: supply-em

The two stopped sign-offs were run again in the same clone, with the
build as it stood:

- ``make -k signoff-rev2 RELEASE_BUILT=1`` ended with exit 0 after 3,092 s:
  ``SIGNOFF PASS wombat_rev2: 33 passed; not applicable: levels``, and
  its own checks passed.
- ``signoff run signoff/wombat.toml --only gatesim``, with the load gone:
  ``PASS  gatesim      16 of 16 items passed, 1703 s``. Every other check
  of release 1.0 had passed in the first run.

All three packages that the clone built have the MANIFEST of the
checkout, so their GDS, netlist and SPEF sums are the committed ones,
and ``git status`` stayed clean.

Release 1.0 at cfea061
----------------------

``make -k signoff`` ran in a fresh clone of commit ``cfea061`` with an empty
build folder and an empty HOME. It rebuilt the chip from synthesis to the
filled GDS and the hand-off package, ran the whole sign-off and then the
project's own checks, the bank latency test on the routed netlist among
them, in 49 minutes. It ended with exit 0. Its final DEF is again the
signed-off one (SHA-256 ``726e6e58...``) and its package equals the
committed one:

::

    cells 35318
    Floorplan: die 2385 x 2385 um, core 1674.54 um at (355.20, 355.32), pad pitch 87.25 um, utilization 51.8 %
    HANDOFF PASS
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1931 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wombat: 32 passed; not applicable: frozen, levels
    check_floorplan: 0 failures
    SCAN_SHIFT PASS
    RESET_UNKNOWNS PASS
    BANK_LATENCY PASS
    BANK_PATHS PASS
    CLOCK_TREE PASS
    BENCH PASS
    SUPPLY_EM PASS
    Own checks passed

An earlier clean rebuild at ``70de41e`` passed every check but ``rebuilt``
(8 of 10): the views and ``MANIFEST`` named commit ``b37de4b``, the last
one to touch ``flow/``, where the committed package names ``2defa07``.
Only the placement check had changed there; ``cfea061`` leaves it out of
the package's stamp.

Release 1.0 at 22cabcc
----------------------

``make -k signoff`` ran in a fresh clone of commit ``22cabcc`` with an empty
build folder. It rebuilt the chip from synthesis to the filled GDS and the
hand-off package, ran the whole sign-off and then the project's own checks,
the bank latency test on the routed netlist among them. It ended with exit
0, and its final DEF is the one of the build that ``runs/signoff_full.rst``
signs off (SHA-256 ``726e6e58...``):

::

    cells 35318
    Floorplan: die 2385 x 2385 um, core 1674.54 um at (355.20, 355.32), pad pitch 87.25 um, utilization 51.8 %
    HANDOFF PASS
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1943 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wombat: 32 passed; not applicable: frozen, levels
    check_floorplan: 0 failures
    SCAN_SHIFT PASS
    RESET_UNKNOWNS PASS
    BANK_LATENCY PASS
    BANK_PATHS PASS
    CLOCK_TREE PASS
    SUPPLY_EM PASS
    Own checks passed

The sign-off figures equal those of ``runs/signoff.csv``: setup +0.838 ns,
hold +0.062 ns over both modes, 24.74 mW at the workload. The release
faults are not planted by this run (``runs/release.rst``).

First sign-off
--------------


``make -k signoff`` ran in a fresh clone of commit ``c04c580`` (the frozen
RTL and outline), with an empty build folder. It rebuilt the chip from
synthesis to the filled GDS and the hand-off views, ran the whole sign-off
and then the project's own checks. It ended with exit 0.

The rebuilt final DEF has the same SHA-256 as the one of the earlier
sign-off runs (``c55d1795...``), so the layout rebuilds exactly from the
committed files.

::

    cells 35318
    Floorplan: die 2385 x 2385 um, core 1674.54 um at (355.20, 355.32), pad pitch 87.25 um, utilization 51.8 %
    PASS  drc          3 of 3 items passed, 2270 s
    PASS  mutants      2 of 2 items passed, 2295 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wombat: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN_SHIFT PASS
    RESET_UNKNOWNS PASS
    BANK_LATENCY PASS
    BANK_PATHS PASS
    CLOCK_TREE PASS
    SUPPLY_EM PASS
    Own checks passed

The sign-off figures equal those of ``runs/signoff.csv``: setup slack
+0.354 ns and hold slack +0.075 ns over both modes, 35,284 cells after
synthesis, 27.08 mW at the workload, and a pass of 65,729 cycles at
``TAPS`` = 2 (goal figure 32,864 of 35,000). The sign-off took about 39
minutes on eight threads, most of it in ``drc``, ``gatesim`` and
``mutants``. Synthesis to GDS took about four minutes.

Not covered by this run: the release bars (``signoff run --release``) and
the checks that the sign-off marks as not applicable (no ``[frozen]``
table, no ``[[rebuilt]]`` views, no hardened partition, no project fault).
