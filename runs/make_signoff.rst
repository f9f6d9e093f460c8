Make signoff from a clean checkout
==================================

Four levels at fec2b13, not finished
------------------------------------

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
run was still going when this record was written, and its end, the
sign-off verdicts and the own checks of this run are not recorded. The
tag ``v3.0`` waits for a run that ends.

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
