Wombat-DSA-4LP: where Wombat-DSA-4C's power goes
=================================================

Wombat-DSA-4C draws 73.949 mW in its refinement window (sign-off, typical
corner, six passes of 32,961 cycles from 7,597,565 ns to 9,245,550 ns of
the run ``test=case,case=not_settled_steady_input``). Wombat-DSA-4LP must
draw at most 59.16 mW in the same window, so 14.8 mW must go. Before the
RTL was changed, the window's power was split by part and by unit with
``scripts/power_split.py``, on the layout of ``e00b485``:

::

    python3 scripts/power_split.py --power build/signoff/wombat4_compact/power/instances.tsv \
        --netlist build/wombat4_compact/flow/views/wombat.v --saif ACTIVITY_OF_THE_WINDOW

The script reads the sign-off's per-instance table (or the own analysis's
``report_power -instances``, which ``make supply-em`` now writes as
``instances.txt``), the routed netlist and the kit's typical Liberty.
Flip-flops, combinational cells, the clock network (found backwards from
every clock pin), SRAMs and pad cells are parts. A cell takes the unit of
its name; a synthesis cell without one takes the unit of the registers
that its fanout reaches, and a clock buffer the unit whose clock pins lie
below it. All 73.949 mW were placed, 0.174 mW of them on a tie between
units. The script stops on an unread line, a missing file, an instance in
one input but not the other, or sums that differ from the table; each was
seen failing on a made-up bad input.

By part
-------

====================== ============= ============= =================
Part                   Wombat-DSA-4  Wombat-DSA-4C Wombat-DSA-4C own
====================== ============= ============= =================
Flip-flops             23.8 mW       23.96 mW      16.19 mW
Combinational          13.6 mW       13.83 mW      13.92 mW
Clock tree and gates   8.6 mW        10.88 mW      11.02 mW
SRAM                   17.8 mW       17.81 mW      17.81 mW
Pads                   7.5 mW        7.46 mW       8.51 mW
Total                  71.2 mW       73.949 mW     67.45 mW
====================== ============= ============= =================

The 2.7 mW that the plan could not place is in the clock tree (+2.31 mW),
with +0.24 mW combinational and +0.17 mW in the flip-flops. The compact
die's tree uses 770 ``sg13g2_buf_8`` and 42 ``sg13g2_buf_4`` (9.38 mW), and
Wombat-DSA-4's 303 and 528 (7.79 mW). The own analysis differs from the
sign-off in the flip-flops' internal power, as runs/wombat4_power.rst
found for Wombat-DSA-4.

By unit
-------

=============== ====== ========== ============== =========== ======= ========
Unit            Flops  Flip-flops Combinational  Clock tree  SRAM    Total mW
=============== ====== ========== ============== =========== ======= ========
u_pool          264    0.843      0.068          0.678       17.419  19.008
u_resampler     1041   8.105      6.766          2.853       --      17.725
u_correlator    667    4.617      5.810          1.718       --      12.146
pads            --     --         --             --          --      7.463
u_peak          648    3.007      0.005          1.682       --      4.694
u_crossbar      405    2.307      0.725          0.726       --      3.759
u_sequencer     355    1.617      0.010          1.032       --      2.659
u_reference     189    1.117      0.239          0.549       0.394   2.298
u_output        559    1.385      0.184          0.339       --      1.907
clock root      --     --         --             1.058       --      1.058
other units     692    0.962      0.020          0.249       --      1.231
=============== ====== ========== ============== =========== ======= ========

The peak unit and the sequencer do almost no logic in a pass (5 and 10 uW
combinational) but clock 1,003 flip-flops and their subtrees, 7.35 mW
together.

Pool reads
----------

The own analysis's activity file of the window gives each pool bank
98,398 to 98,492 reads and 105 or 106 writes (``A_MEN`` and ``A_WEN``
high times over the period): 787,578 reads in 197,766 cycles, 3.98 a
cycle. Every output of a pass claims all four banks of its window. The
pool banks' 17.42 mW over the window's accesses is 36.4 pJ an access,
against 36.0 pJ for a read in the kit's typical Liberty.

Estimates corrected
-------------------

========================== ============== ======================================
Change                     Plan's figure  Figure from the split (estimate)
========================== ============== ======================================
Window reuse               about 12 mW    about 12.9 mW, three of four reads
                                          saved at 36.0 pJ, 120 MHz
Register-group gating      about 6 mW     up to 7.35 mW of clock in the peak
                                          unit and sequencer, of which a gate
                                          that closes for most of a pass saves
                                          most; per-pass parameters 0.38 mW
Clock tree of the die      --             about 2 mW, if the tree is built with
                                          Wombat-DSA-4's buffer mix
========================== ============== ======================================

The two planned changes can give about 18 mW against the 14.8 mW needed.
The clock tree's buffer sizes are a third source, found by this split.
These figures rest on the typical corner's Liberty and are estimates until
the new layout is signed off.

Not checked: glitch power, the other corners, and why the compact die's
tree builder chose the larger buffers.
