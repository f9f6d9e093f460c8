Wombat-DSA-4C: release run
==========================

``signoff run signoff/wombat4_compact.toml --release -j 6`` ran at commit
``f876aab`` on the layout of ``e00b485`` (build in
``build/wombat4_compact/flow``), beside a CI run for the first 15
minutes. It ended with SIGNOFF PASS after 3,975 s (66 minutes):

::

    PASS  rebuilt      10 of 10 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1384 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wombat4_compact: 32 passed; not applicable: frozen, levels

with setup +0.441 ns, hold +0.045 ns, 42,379 cells, 73.9 mW in the
refinement window and 5,017,600 um2 of die, as in the recorded run
(``runs/wombat4_compact_signoff.rst``).

The faults are Wombat-DSA-4's, written for the compact die's flow folder
by ``wombat4_compact/faults.py`` (``tests/faults/wombat4_compact``), and
each turned its own check from pass to fail: a bypassed scan flop, the
overflow flag without its reset, swapped and unrouted bank outputs, a
resistive SRAM clock, a single-cut Via1 in the grid, a fill square in the
keep-out and a mirrored pool bank. The grid fault ran the workload on the
routed netlist in a clean and a faulty copy, and the faulty one printed:

::

    SUPPLY_EM FAIL: VDD Via1 carries 0.032 mA against 0.014 mA; VSS Via1 carries 0.029 mA against 0.014 mA

The grid fault is judged over the whole workload, where the currents are
lower than in the refinement window that the clean check takes.
