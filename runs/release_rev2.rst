Release 1.1.1
=============

The release commit is the one tagged ``v1.1.1``. The layout of revision 2
is that of commit ``50107e8`` (package ``handoff/rev2``); the runs below
ran at commit ``c36dbf6``, and later commits change only documents and run
records.

Release run of revision 2
-------------------------

``signoff run signoff/wombat_rev2.toml --release --out
build/signoff/wombat_rev2_release -j 8`` ran in the build of the checkout,
after ``make eco`` and ``make handoff FLOW=build/eco``. It took 40 minutes
and ended with exit 0:

::

    PASS  rebuilt      11 of 11 items passed, 0 s
    PASS  slack        39 of 39 items passed, 149 s
    PASS  frozen       12 of 12 items passed, 233 s
    PASS  drc          3 of 3 items passed, 1439 s
    PASS  ir           2 of 2 items passed, 1483 s
    PASS  lvs          23 of 23 items passed, 1652 s
    PASS  gatesim      18 of 18 items passed, 2195 s
    PASS  mutants      2 of 2 items passed, 2345 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 58 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wombat_rev2: 33 passed; not applicable: levels

Setup is +0.474 ns and hold +0.062 ns over both modes and all corners, the
``frozen`` check keeps the eight wiring masks from Via3 up with the base
layers, placement, pins and outline, and the goals hold cells added,
removed, resized and moved at 0. The fault ``eco_base_changed`` was caught
by the base check. The worst setup path runs from the SPI read event into
``spi_read_data[9]``; the ``cmd_arm`` paths into the crossbar's bank
address have +0.690 ns.

Clean rebuild
-------------

``make -k signoff`` ran in a fresh clone of ``8c9e62b`` with an empty
build folder and an empty HOME, in 71 minutes. Its release 1.0 half ended
with ``SIGNOFF PASS wombat: 32 passed`` and its own checks passed. Its
revision 2 half passed every check but ``record``: synthesis of the
revision 2 RTL gave 35,271 cells against the 36,073 recorded for release
1.1, 2.2% off, since the RTL patch gained the ``cmd_arm`` mask. Its own
checks passed. Commit ``c36dbf6`` records the figures of this layout
(``signoff run ... --record`` with the groups that give them), and the
clone, brought to ``c36dbf6``, which changes no source of either layout,
ran ``make -k signoff-rev2 RELEASE_BUILT=1`` on the same build in 63
minutes with exit 0 (``SIGNOFF PASS wombat_rev2: 33 passed``, own checks
passed, chains 1,131, 1,130, 1,132 and 1,131).

Both packages equal the committed ones:

::

    0290a994cd036821...  build/flow/final/wombat.gds   (release 1.0)
    56cb979125fb27f5...  build/eco/final/wombat.gds    (revision 2)
    build/handoff/MANIFEST      equals handoff/MANIFEST
    build/handoff_rev2/MANIFEST equals handoff/rev2/MANIFEST

``git status`` in the clone was clean after both runs.

CI
--

``.ci/run`` passed in a fresh clone of ``8c9e62b`` with an empty HOME in
23 minutes, with ``make ci-rev2`` (``test=snap`` in 4.9 s on the RTL among
its short runs, the revision 2 bench, mutants and coverage). The later
commits change only run records and documents.

Release 1.1
===========

The release commit is the one tagged ``v1.1``. The layout of revision 2 is
that of commit ``9794726``; the runs below ran at commit ``8b14d11``, and
later commits change only documents and run records.

Release run of revision 2
-------------------------

``signoff run signoff/wombat_rev2.toml --release --out
build/signoff/wombat_rev2_release -j 8`` ran in the build of the checkout,
after ``make eco`` and ``make handoff FLOW=build/eco``. It took 37 minutes
and ended with exit 0:

::

    PASS  rebuilt      11 of 11 items passed, 0 s
    PASS  slack        39 of 39 items passed, 210 s
    PASS  frozen       8 of 8 items passed, 312 s
    PASS  drc          3 of 3 items passed, 1617 s
    PASS  ir           2 of 2 items passed, 1794 s
    PASS  lvs          23 of 23 items passed, 1888 s
    PASS  gatesim      18 of 18 items passed, 2112 s
    PASS  mutants      2 of 2 items passed, 2161 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 50 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wombat_rev2: 33 passed; not applicable: levels

Setup is +0.481 ns and hold +0.062 ns over both modes and all corners, and
the goals hold cells added, removed, resized and moved at 0. The fault
``eco_base_changed`` (one Activ shape added to the released GDS) was
caught by the base check. An earlier release run at ``639776f`` failed the
goal ``cells_removed`` (3 of 0): the three tie cells whose spares were all
taken had lost their nets. Commit ``9794726`` keeps them on their nets.

Clean rebuild
-------------

``make -k signoff`` ran in a fresh clone of ``22588ac`` with an empty build
folder and an empty HOME. Its release 1.0 half ended with exit 0
(``SIGNOFF PASS wombat: 32 passed``, own checks passed). Its revision 2
half was stopped once the failed goal above was found, and the clone was
brought to ``8b14d11``, which changes no source of release 1.0's layout, and
``make -k signoff-rev2 RELEASE_BUILT=1`` ran there on the same build in 74
minutes with exit 0 (``SIGNOFF PASS wombat_rev2: 33 passed``, own checks
passed). Both packages equal the committed ones:

::

    0290a994cd036821...  build/flow/final/wombat.gds   (release 1.0)
    fed37deffad2648e...  build/eco/final/wombat.gds    (revision 2)
    build/handoff/MANIFEST      equals handoff/MANIFEST
    build/handoff_rev2/MANIFEST equals handoff/rev2/MANIFEST

``git status`` in the clone was clean after both runs.

CI
--

``.ci/run``, which now includes ``make ci-rev2``, passed in a fresh clone
of ``35bd08d`` with an empty HOME in 19 minutes. It was not run again on
the later commits, which change the ECO scripts, the base check, the
sign-off recipe and documents.
