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
power-compare``).

================================== ============ ============ ============ ===================
Run                                Sign-off     Own analysis Pads (own)   Worst grid via stack
                                   power                                  (own, of DC limit)
================================== ============ ============ ============ ===================
Wombat-DSA-4, refinement window    71.2 mW      126.5 mW     8.5 mW       163% VDD, 168% VSS
Wombat-DSA-4, workload's 2 passes  --           110.7 mW     8.5 mW       163% VDD, 169% VSS
Wombat-DSA-4, workload average     20.6 mW      21.7 mW      8.8 mW       13% VDD, 16% VSS
Release 1.0, refinement window     --           112.1 mW     8.5 mW       135% VDD, 158% VSS
Release 1.0, workload average      24.7 mW      --           --           20% at most
================================== ============ ============ ============ ===================

The sign-off's figures come from ``signoff run signoff/wombat4.toml
--only power,ir`` (window) and from the first full run at ``9189610``
(workload, before the power table was set); release 1.0's from its
recorded sign-off. The own figures come from ``make supply-em`` with the
window of each row.

The sign-off's IR check passed in the window, with a static drop of
1.67 mV (0.139%) against the 3% limit. Its power splits into 23.8 mW
sequential, 13.6 mW combinational, 8.6 mW clock, 17.8 mW SRAM and 7.5 mW
pads. The own analysis agrees on the clock, SRAM and pad power but gives
75.4 mW of combinational power, and that difference is not explained.
The own analysis is consistent with itself: its window over the
workload's two passes, times their 12.75% share of the run, plus the pads
for the rest of the run, gives the workload's average.

Open
----

With the own analysis's currents, the stacks of Via1 to Via4 that join
the Metal1 rails to the TopMetal1 straps (14 cuts each, one every 60 um
along a rail) carry up to 0.34 mA against the technology LEF's average DC
limit of 0.202 mA during refinement, on both the derivative and release
1.0. Over the workload's average they carry at most 16% of it. The LEF's
limit is for an average current, and refinement is a burst of 1.6 ms
(derivative) or 3.3 ms (release 1.0) per search, so the window is the
worst case that the design review asks for, not a lifetime average. It
stays open as ``supply_em_refinement`` in ``signoff/pending``. Halving the
strap pitch of the derivative to 30 um would halve the current of each
stack; it was not run.

Not checked: glitch power (every activity comes from runs without cell
delays), the slow and fast corners, and the drop along the pad cells'
own rails.
