Wombat-DSA-4: release run
=========================

At fcf1464, with the corrected supply analysis
----------------------------------------------

The own supply analysis changed at ``fcf1464`` (its activity file now
covers every pin, ``runs/wombat4_power.rst``), and the grid fault runs
it, so the release run was made again. ``signoff run
signoff/wombat4.toml --release -j 8`` ran in the working build from
commit ``fcf1464``, with the document edits of ``2506526`` not yet
committed, on the same layout of ``05a95ba``, beside a CI run. It ended with exit 0 after 6,754 s:

::

    PASS  faults       8 of 8 items passed, 4784 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wombat4: 32 passed; not applicable: frozen, levels

with setup +0.628 ns, hold +0.054 ns, 42,379 cells and 71.2 mW, as
before. The grid fault (``grid_via1_single_cut``) ran the workload on the
routed netlist in a clean and a faulty copy, about 45 minutes each, and
its command printed "Via1 carries" on the faulty one. The other seven
faults were caught as before.

At 22d03b6
----------

``signoff run signoff/wombat4.toml --release`` ran at commit ``22d03b6``
on the layout of ``05a95ba`` (build in ``build/wombat4/flow``), on six
threads beside other runs, in about 80 minutes. It passed every check,
the eight faults of the own checks planted in the derivative's layout
among them:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  bench        14 of 14 items passed, 147 s
    PASS  slack        39 of 39 items passed, 246 s
    PASS  power        5 of 5 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 1517 s
    PASS  lvs          23 of 23 items passed, 1695 s
    PASS  ir           2 of 2 items passed, 1739 s
    PASS  gatesim      18 of 18 items passed, 2722 s
    PASS  mutants      2 of 2 items passed, 2965 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1835 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wombat4: 32 passed; not applicable: frozen, levels

Each fault's command passed on a clean copy and failed on the planted one
(``scan_flop_bypassed``, ``ovf_flag_without_reset``, ``bank_dout_swapped``,
``bank_dout_unrouted``, ``sram_clock_resistive``, ``grid_via1_single_cut``,
``keepout_fill_square``, ``pool_bank_mirrored``). The grid fault is judged
over the whole workload, because in the refinement window ``make
supply-em`` fails on the clean layout as well (``supply_em_refinement``).

Not covered: the kit's extra DRC rules, which the sign-off does not run at
this size, and what it reads as black boxes (pads, SRAMs, I/O fillers).
