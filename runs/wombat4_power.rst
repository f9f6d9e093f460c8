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
