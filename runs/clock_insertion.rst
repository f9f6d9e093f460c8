Clock insertion delay
=====================

In the signed-off layout of commit ef56a4a, ``make clock-tree`` read 5.64
to 5.82 ns from the ``clk`` pin to its 4,138 register clock pins at the
slow corner, with 178 ps of skew. The tree builder then placed a buffer at
least every 120 um (``-distance_between_buffers``) and balanced every branch
to the deepest one, which gave 26 levels below the root.

Breakdown
---------

Each part is read from a capture clock path at the slow corner without
derates, on the parasitics of the hand-off views, as ``make clock-tree``
reads them. The old tree's levels were read on the sign-off's extraction
of the same layout.

=============================================== ================ ================
Part                                            ef56a4a          d6803d5
=============================================== ================ ================
Board driver (``sg13g2_buf_4``) into the pad    about 2.0 ns     2.00 ns
Pad input cell (``sg13g2_IOPadIn``)             0.27 ns          0.28 ns
Trunk to the core centre and root buffer        0.34 ns          0.38 ns
Tree below the root                             25 levels,       5 or 6 levels
                                                3.13 ns          with a clock
                                                                 gate, 1.08 to
                                                                 1.22 ns
Insertion delay (``make clock-tree``)           5.64 to 5.82 ns  3.79 to 3.93 ns
Skew at the register clock pins                 178 ps           138 ps
Levels reported by the tree builder             26               8
=============================================== ================ ================

The board driver is the locked limits' ``sg13g2_buf_4`` at every input,
driving the pad and its bond pad, 1.83 pF in the views' extraction. It
cannot be changed here. The sign-off's own extraction puts 0.24 pF on the
port net, and its timing reports 0.28 ns for that step, so this part is the
least certain. The pad cell and the trunk are fixed by the pad position and
the root at the core centre. A root nearer the pad would lengthen every
branch into the core by the same distance, so it was not tried.

Fix
---

The tree builder now spaces its buffers by load (``cts_buffer_distance``
empty in the clock tree settings). Three settings were routed with the same
free placement, spares and grid, and read with ``make clock-tree``:

================ ================= ========= =========================== ================ ============
Buffer distance  Insertion, ns     Skew, ps  Pool SRAM pins to registers Routed setup, ns Hold buffers
================ ================= ========= =========================== ================ ============
120 um           4.960 to 5.218    258       -103 to +70 ps              0.047            1,239
240 um           4.832 to 4.986    154       -87 to +82 ps               0.277            702
none             3.787 to 3.925    138       -85 to +19 ps               0.894            566
================ ================= ========= =========================== ================ ============

The routed setup slack is the flow's own figure after detailed routing, at
the slow corner, and the hold buffers are those that all repair steps of
the flow inserted, both modes. Without a fixed distance the tree is 1.9 ns
shorter, its skew is lower and the flow needs half the hold buffers, so it
is kept. The layout of commit d6803d5 is the last row;
``runs/signoff_full.rst`` gives its sign-off figures.

The status outputs gain the same 1.9 ns: ``ovf_out`` now meets its 12 ns
clock-to-out with 0.51 ns to spare at the slow corner in the views' timing
(``make pin-timing``), where it missed by 0.24 ns on the old tree.
