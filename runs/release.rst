Release 1.0
===========

The release commit is the one tagged ``v1.0``. Its release run and clean
rebuild ran at commit ``cfea061``; the runs at ``22cabcc`` below came first.
CI on the commit after them failed, because the placement check
(``make check-flow``) failed the 52 spare flip-flops, whose clocks are
tied low; ``b37de4b`` leaves exactly those pins out, and ``cfea061`` keeps
that check out of the hand-off stamp, so that the package still names the
layout's commit ``2defa07``. Neither commit changes the layout.

Release run at cfea061
----------------------

``make handoff-build`` and then ``signoff run signoff/wombat.toml --release
--out build/signoff/release -j 8`` ran at commit ``cfea061`` in the build
of the checkout, which holds the layout of ``2defa07``. It took 51 minutes,
beside the clean rebuild below, and ended with exit 0:

::

    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  bench        13 of 13 items passed, 44 s
    PASS  slack        39 of 39 items passed, 90 s
    PASS  drc          3 of 3 items passed, 983 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      16 of 16 items passed, 1597 s
    PASS  mutants      2 of 2 items passed, 1662 s
    PASS  faults       8 of 8 items passed, 1373 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wombat: 32 passed; not applicable: frozen, levels

All eight release faults were caught. The mutants' survivors are 14, 20,
96, 100 and 103, as before (``runs/mutant_proofs.rst``). The kit's extra
DRC rules were not run, so they are not checked.

Clean rebuild at cfea061
------------------------

``make -k signoff`` ran in a fresh clone of commit ``cfea061`` with an
empty build folder and an empty HOME, in 49 minutes, and ended with exit 0
(``runs/make_signoff.rst``). Its final DEF has the SHA-256 of the signed-off
layout (``726e6e58...``), its ``MANIFEST`` equals the committed one, and
its GDS, netlist and SPEF have the sums that the manifest holds:

::

    0290a994cd036821...  wombat.gds
    34c18f86d7214eff...  wombat.v
    e9325b7f69b018ea...  wombat.spef

The only file it changed in the checkout is ``doc/bank_paths.rst``, whose
last line names the commit it was written at; that copy is committed.

CI
--

``.ci/run`` in a fresh clone of ``b37de4b`` with an empty HOME ended with
exit 0 after 8 minutes 18 seconds, against CI's limit of 180 minutes. On
the tagged commit ``2dd85b5`` (``v1.0``), in a fresh clone with an empty
HOME and a bare environment, it ended with exit 0 after 7 minutes 58
seconds; its placement check printed:

::

    Check: func mode, 10 macros, 0 failures
    Check: 52 spare flip-flop clock pins tied low, untimed by design
    Check: shift mode, 10 macros, 0 failures
    EQUIV PASS

First release run at 22cabcc
----------------------------

``signoff run signoff/wombat.toml --release --out build/signoff/release -j 8``
ran at commit ``22cabcc``, on the layout of ``2defa07`` in the build of the
checkout. It ran every check, planted the eight faults of the own checks
and compared the figures with ``runs/signoff.csv``. It took about 55
minutes beside the run below. It ended:

::

    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  bench        13 of 13 items passed, 53 s
    PASS  slack        39 of 39 items passed, 118 s
    PASS  drc          3 of 3 items passed, 1257 s
    PASS  gatesim      16 of 16 items passed, 1748 s
    PASS  mutants      2 of 2 items passed, 1915 s
    PASS  faults       8 of 8 items passed, 1353 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wombat: 32 passed; not applicable: frozen, levels

Every release fault was caught: scan shift, outputs after reset, bank
latency, bank paths, clock tree, supply currents, the keep-out of the final
GDS and the floorplan. No release bar failed, so no row was added to
``signoff/pending``. The mutants check caught 28 of 30 over all modules and
17 of 20 in control logic, with survivors 14, 20, 96, 100 and 103
(``runs/mutant_proofs.rst``).

The run printed that the kit's extra DRC rules were not run, because the
release has over 10,000 cells. They are not checked.

Clean rebuild at 22cabcc
------------------------

``make -k signoff`` ran in a fresh clone of commit ``22cabcc`` with an empty
build folder (``runs/make_signoff.rst``). Its final DEF, GDS, netlist and
SPEF have the SHA-256 sums of ``handoff/MANIFEST``, and its ``MANIFEST``
equals the committed one:

::

    0290a994cd036821...  wombat.gds
    34c18f86d7214eff...  wombat.v
    e9325b7f69b018ea...  wombat.spef

CI then failed on this commit's successor, as said at the top.
