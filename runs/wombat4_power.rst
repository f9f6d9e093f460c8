Wombat-DSA-4: power and supply currents in the refinement window
================================================================

A refinement pass performs the same multiply-accumulates at any lane
count, so four lanes finish a pass in half the time and draw about twice
the correlator's current while they run. The workload's average hides
this, because its two passes take 13% of its run. The derivative's power,
IR-drop and supply-current checks therefore take the activity of six
passes back to back: the bench run ``test=case,case=not_settled_steady_input``
from the start of pass 1 (7,597,565 ns) to the sequencer's done pulse
(9,245,550 ns), 6 x 32,961 cycles. The window was found by a probe of the
sequencer on the derivative's RTL; the bench's DONE line comes 17 ns after
the pulse, and the window is the same on the routed netlist.

The sign-off reads it from ``[power]`` in ``signoff/wombat4.toml``, and
``make supply-em FLOW=build/wombat4/flow`` reads the same table. For that
check the activity bench (``tests/netlist/workload_activity.sv``) starts
its dump at the window's start and ends the run at its end, and
``scripts/supply_em.py`` gives the file the window's duration.

Results
-------

Layout of commit ``05a95ba``, typical corner. Release 1.0's window is its
own six passes of 65,729 cycles from the same start (``make
power-compare``). Own figures from ``make supply-em`` at commit
``fcf1464``, whose activity file covers every pin (see below); release
1.0's workload average from the own checks of ``make signoff`` in a clean
checkout of that commit (``runs/make_signoff.rst``).

================================== ============ ============ ============ ===================
Run                                Sign-off     Own analysis Pads (own)   Worst grid via stack
                                   power                                  (own, of DC limit)
================================== ============ ============ ============ ===================
Wombat-DSA-4, refinement window    71.2 mW      64.8 mW      8.5 mW       23% VDD, 23% VSS
Wombat-DSA-4, workload average     20.6 mW      19.2 mW      8.8 mW       13% VDD, 16% VSS
Release 1.0, refinement window     --           59.9 mW      8.5 mW       25% VDD, 24% VSS
Release 1.0, workload average      24.7 mW      22.8 mW      8.8 mW       18% VDD, 20% VSS
================================== ============ ============ ============ ===================

The sign-off's figures come from ``signoff run signoff/wombat4.toml
--only power,ir`` (window) and from the first full run at ``9189610``
(workload, before the power table was set); release 1.0's from its
recorded sign-off. The own figures come from ``make supply-em`` with the
window of each row.

The sign-off's IR check passed in the window, with a static drop of
1.67 mV (0.139%) against the 3% limit. Its power splits into 23.8 mW
sequential, 13.6 mW combinational, 8.6 mW clock, 17.8 mW SRAM and 7.5 mW
pads; the own analysis gives 16.1, 13.7, 8.7, 17.8 and 8.5 mW. A probe
outside the project's scripts compared them cell by cell (the sign-off's
``power/instances.tsv`` against the instance power of a session loaded as
the own analysis loads it): the cells other than flip-flops and pads sum
to 38.6 mW and 38.8 mW. The output pads differ by 1.0 mW (7.4 against
8.5 mW), and the scan flip-flops by 7.7 mW: 23.0 mW against 15.4 mW for
the 4,763 ``sg13g2_sdfrbpq_1``. On the one flop whose pins were
compared, the activities of all six pins are equal in both. Leaving out
the SDC, taking ideal clocks, or reading the sign-off's parasitics did
not move the own figure of that flop, so the difference lies in how the
two compute a flip-flop's internal power; it is not explained. Scaled by
the ratio of the two core powers (1.13), the own worst via stack would
carry 26% of its limit.

The first own figures, 126.5 mW for the derivative's window (75.4 mW of
it combinational) and via stacks at 163% and 168% of the DC limit, came
from an activity file that held only 29.3% of the pins: the simulator
leaves nets and cells named ``_NNNNN_``, which are most of the routed
netlist's, out of its trace, and the analysis propagated an activity
through the logic for the rest, which overstates it in the arithmetic.
The bench is now built with those names kept, and ``make supply-em``
fails when the file annotates fewer than 95% of the pins; on the old
file it fails with "the activity annotates only 29.3% of the pins". The
run on the routed netlist now takes about 45 minutes instead of 13 to
25. ``supply_em_refinement`` has left ``signoff/pending``.

Not checked: glitch power (every activity comes from runs without cell
delays), the slow and fast corners, and the drop along the pad cells'
own rails.

Own supply analysis against the sign-off's power
-------------------------------------------------

In the refinement window the own analysis read 64.8 mW and the sign-off
71.2 mW, and 7.7 mW of the difference lay in the internal power of the
4,763 ``sg13g2_sdfrbpq_1``. The activity is not the cause. The own file
gives every net its high and low times (T0, T1) beside its toggle count,
``read_saif -scope wombat_tb/dut`` annotates 172,544 of 172,544 pins, and
the sign-off sets each pin's density and duty from its own counters. When
you load either set of activities into either power engine on the routed
layout, the engine alone decides the figure:

=============================== ======================= ===========================
Activity given                  Own layout session      OpenROAD (sign-off's engine)
=============================== ======================= ===========================
Own activity file               64.78 mW (seq. 16.05)   72.51 mW (seq. 23.75)
Sign-off's values, pin by pin   64.78 mW (seq. 16.05)   72.51 mW (seq. 23.75)
=============================== ======================= ===========================

The two engines weight a cell's internal power tables differently. The
kit's Liberty gives the flop's CLK, D and Q pins several tables with a
``when`` condition and one without. The own analysis applies the table
without a condition only to the states that no condition covers. The
sign-off's engine adds it at full weight on an input pin, whatever holds,
and on Q it mixes it in at a third of the weight, since the sign-off's
power session defines no clock. Because that table repeats
a conditioned one (on CLK, the ``(!D * RESET_B * !SCE * !Q)`` rise and the
``(D * RESET_B * !SCE * Q)`` fall), the sign-off counts a clock edge about
twice whenever D equals Q. One flop with chosen activities (CLK at 240 MHz
transitions, duty 0.5, slew 0.0186 ns, load 1 fF) shows it:

=========================================== ========== ==================
Case (internal power, uW)                   Own        Sign-off's engine
=========================================== ========== ==================
Clock only, D and Q low                     2.580      5.203
Clock only, D high and Q low (no condition) 2.623      2.623
Clock only, D and Q high half the time      2.620      3.931
Clock only, RESET_B low                     2.458      5.081
Q toggling at 40 MHz besides, SCE low       +0.419     +0.563
D toggling at 40 MHz besides                +0.817     +1.225
A flop of the design (its own activities)   4.101      6.004
=========================================== ========== ==================

The own figures match the conditioned tables weighted by the pins' duties,
with the unconditioned table on the rest. The sign-off's figures match that
plus the unconditioned table once more. A file of toggle counts alone gives
every pin a duty of 0 in both engines, so RESET_B reads as low and the reset
tables apply, which is why the high times must stay in the file.

The own check keeps its analysis, which follows Liberty's meaning of the
default table. It now scales the core supply currents by 1.15 so that it
never reads below the sign-off. That margin comes from the measured core
gap, (71.23 - 7.46) / (64.78 - 8.51) = 1.133. ``--core-margin`` sets
another value, and a value below 1 stops the check. The pads differ by
1.05 mW the other way (7.46 against 8.51 mW). OpenROAD gives 8.51 mW with
the own session's inputs, so that difference comes from the sign-off's own
database and parasitics, and it was not pursued.

Run time
--------

The run with every net traced spent most of its time writing the trace of
the inner nets of the cell models (``_0_``, ``IQ``, ``IQN`` and the like),
which no pin reads. The check now builds the bench from copies of those
models with their inner nets out of the trace, and every cell pin stays
in. On a 200 us window of the same bench the trace cost fell from about
91 to about 17 s. The activity of the 234,796 nets that both files hold is
identical, and the window power is unchanged.

============================ ============= ============= ==========
Refinement window            Before        After         Change
============================ ============= ============= ==========
Simulation                   2,389 s       943 s         -61%
Whole check                  2,425 s       975 s         -60%
Nets in the activity file    365,250       234,796
Activity file                28.1 MB       18.9 MB
Pins annotated               172,544       172,544
Window power                 64.78 mW      64.78 mW
Worst via stack              23.0%         26.4% (x1.15)
============================ ============= ============= ==========

The same bench without a trace takes 704 s, so the simulation itself is now
three quarters of the check. The layout session (power and both grid
solves) takes 4 s and judging the grid 20 to 25 s. Both runs used the
same netlist, window and machine, one after the other, with ``python3
scripts/supply_em.py --flow build/wombat4/flow --revision 4 --own
build/own_wombat4 --power-config signoff/wombat4.toml`` and ``--out
build/own_probe/supply_em_before`` (the check as committed) or ``--out
build/own_probe/supply_em`` (the changed check). The earlier run in
``build/own_wombat4/supply_em`` had taken 2,433 s to simulate. The changed
check reported::

    supply_em: simulation ended with code 0 in 943 s, log build/own_probe/supply_em/sim/run.log
    supply_em: the workload's activity annotates 172544 of 172544 pins (100.0%)
    supply_em: core currents below are scaled by 1.15, 53.93 mA in all
    supply_em: VDD  Via1                0.0533          0.202   26.39 %
    supply_em: time: activity 951 s, layout session 4 s, grid judgement 20 s
    SUPPLY_EM PASS

The check was seen to fail on bad inputs: with ``--core-margin 0.9`` ("a
core margin of 0.9 would read the currents below the analysis"), with
``--core-margin 5`` ("VDD Via1 carries 0.232 mA against 0.202 mA"), and
on a file that traces nets but no cell pins ("the activity annotates only
1.4% of the pins, not 95%").

Not checked: the margin on release 1.0 and revision 2, whose gap was
measured on total power only (24.7 against 22.8 mW), and the spread of the
excess, which the sign-off places in the flip-flops, so straps over dense
flip-flop regions may differ from it by more than the uniform 1.15.
