Release 1.0
===========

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

Clean rebuild
-------------

``make -k signoff`` ran in a fresh clone of commit ``22cabcc`` with an empty
build folder (``runs/make_signoff.rst``). Its final DEF, GDS, netlist and
SPEF have the SHA-256 sums of ``handoff/MANIFEST``, and its ``MANIFEST``
equals the committed one:

::

    0290a994cd036821...  wombat.gds
    34c18f86d7214eff...  wombat.v
    e9325b7f69b018ea...  wombat.spef

Later commits up to the tag ``v1.0`` change only documents and run records.
