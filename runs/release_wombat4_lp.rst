Wombat-DSA-4LP: release run
===========================

``signoff run signoff/wombat4_lp.toml --release -j 8`` ran at commit
``c116fb3`` on the layout of ``afa624e`` (build in
``build/wombat4_lp/flow``), beside a CI run in a fresh clone for its
first 18 minutes. It ended with SIGNOFF PASS after about 62 minutes:

::

    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  slack        39 of 39 items passed, 168 s
    PASS  drc          3 of 3 items passed, 1188 s
    PASS  power        5 of 5 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 1512 s
    PASS  gatesim      18 of 18 items passed, 2050 s
    PASS  mutants      2 of 2 items passed, 2212 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1464 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wombat4_lp: 32 passed; not applicable: frozen, levels

with setup +0.410 ns, hold +0.078 ns, 41,814 cells, 51.551 mW in the
refinement window and 5,017,600 um2 of die, as in the recorded run
(``runs/wombat4_lp_signoff.rst``).

The faults are the compact die's, written for this level's flow folder by
``wombat4_lp/faults.py`` (``tests/faults/wombat4_lp``), and each turned its
own check from pass to fail: a bypassed scan flop, the overflow flag
without its reset, swapped and unrouted bank outputs, a resistive SRAM
clock, a single-cut Via1 in the grid, a fill square in the keep-out and a
mirrored pool bank. The grid fault ran the workload on the routed netlist
in a clean and a faulty copy, and the faulty one printed:

::

    SUPPLY_EM FAIL: VDD Via1 carries 0.025 mA against 0.014 mA; VSS Via1 carries 0.023 mA against 0.014 mA

The grid fault is judged over the whole workload, where the currents are
lower than in the refinement window that the clean check takes. The
mutants are those of the recorded run: 14, 20, 97, 101, 102 and 104
survive, and ``runs/mutant_proofs.rst`` gives their answers.

Release 4.1
-----------

``signoff run signoff/wombat4_lp.toml --release -j 8`` ran again at commit
``bd1ed39`` on the layout of ``aa58d3d``, with both mends, beside the
clean ``make signoff`` of ``runs/make_signoff.rst``. It ended with SIGNOFF
PASS after 49 minutes:

::

    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  slack        39 of 39 items passed, 95 s
    PASS  power        5 of 5 items passed, 447 s
    PASS  ir           2 of 2 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1479 s
    PASS  gatesim      22 of 22 items passed, 1531 s
    PASS  mutants      2 of 2 items passed, 1715 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1193 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wombat4_lp: 32 passed; not applicable: frozen, levels

with setup +0.205 ns, hold +0.037 ns, 42,932 cells, 52.001 mW in the
refinement window, as in the recorded run (``runs/wombat4_lp_mends.rst``).
The same eight faults each turned their own check from pass to fail, the
grid fault with ``VDD Via1 carries 0.038 mA against 0.014 mA``. The
bench now has 11 runs, so ``gatesim`` has 22 items.
