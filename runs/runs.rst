Runs
====

Each row is a run of the flow that decided something. Setup figures are at
the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of uncertainty,
hold at the fast corner. Up to global routing the wires are estimated, and
from detailed routing on they are extracted with the kit's rules. Overflow
counts gcell edges over their real capacity. Area is the standard cells and
macros that the timer counts, without fillers. Figures of the SRAMs rest on
the kit's Liberty at each corner.

=================================== ================ ========= ========= ========= ======== ===== ============== ========================================
Run                                 Stage reached    WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)     Record
=================================== ================ ========= ========= ========= ======== ===== ============== ========================================
First synthesis                     synthesis        -1.87     -368.5    --        --       --    605,628 cells  ``synthesis_first.rst``
First netlist, placed               detailed place   +0.983    0         -0.214    --       --    1,537,437      ``synthesis_first.rst``
Core ring in the layout tool        power grid       --        --        --        --       --    --             ``grid_pad_connections.rst``
Tree with a chained trunk           detailed route   -1.208    -4.27     +0.085    0        7     --             ``clock_trunk.rst``
Trunk as one wire                   detailed route   -0.603    -1.57     +0.054    0        7     --             ``clock_trunk.rst``
Rows 6 um clear of macros           detailed route   -1.532    -1.66     +0.092    0        0     --             ``grid_vias_at_macros.rst``
Scan checks off in func mode        ECO              -0.181    -0.41     +0.090    0        0     1,552,350      ``scan_paths_in_func_mode.rst``
Useful skew of 0.4 ns               ECO              -0.181    -0.41     +0.090    0        0     1,552,350      ``clock_trunk.rst``
Hold repair in scan mode            ECO              -0.138    -0.38     +0.094    0        0     1,562,928      ``scan_mode_hold.rst``
TAPS 2, first full sign-off         sign-off         +0.354    0         +0.075    0        8     1,474,955      ``signoff_full.rst``
Own fill, supply stubs on 4 sides   sign-off         +0.354    0         +0.075    0        0     1,474,955      ``fill_density.rst``
make signoff, clean checkout        sign-off         +0.354    0         +0.075    0        0     1,474,955      ``make_signoff.rst``
=================================== ================ ========= ========= ========= ======== ===== ============== ========================================

The first two rows come from the first netlist (42,050 cells), the next
four from the second (42,239 cells) and the next three from the third
(42,309 cells), all at TAPS = 4. The synthesis figures are the synthesis
tool's own estimate, by ideal clocks and wires by fan-out, before any repair.
The sign-off rows come from the TAPS = 2 netlist (35,318 cells, 4,521
registers) and give the sign-off's own figures, setup at the slow corner
and hold at the fast one over both modes. Their DRC column counts the rules
of the kit's deck that failed, and their overflow counts gcell edges without
a free track.

Current state
-------------

The current build, from the TAPS = 2 netlist, gives these figures by stage
of the flow (functional mode, slow corner for setup, fast for hold):

================== ========= ========= ========= ====================================
Stage              WNS (ns)  TNS (ns)  Hold (ns) Note
================== ========= ========= ========= ====================================
Global placement   +0.754    0         -0.216    ideal clocks
Detailed placement +0.970    0         -0.207    ideal clocks, target -0.42
Clock tree         +0.801    0         +0.101    SRAM clock pins -20 to +11 ps
Scan mode hold     +7.589    0         +0.101    scan constraints, was -1.801
Global routing     +0.855    0         +0.100    no gcell edge without a free track
Detailed routing   -0.027    -0.04     +0.067    0 violations, 0 antennas
ECO                +0.150    0         +0.093    0 violations, SRAM clock pins -26 to +25 ps
================== ========= ========= ========= ====================================

The sign-off command passed every check on the GDS of this build, in both
modes at all three corners (``signoff_full.rst``). Its setup figure is
+0.354 ns against the flow's +0.150 ns, since it extracts with its own
corners of the kit's rules. Each SRAM's clock pin lies within 26 ps of the
mean of the registers on its pins on the extracted routed wires (target
150 ps), so no delay cell was needed in front of a bank.

A change to the clock tree script that left the tree as it was rewrote the
clock tree checkpoint with the same content, and the routing stages did not
run again: the stages follow the content of their inputs.

Not checked by these runs: the drop along the pad cells' own rails, and
what the sign-off reads as black boxes (pad cells, SRAMs and I/O fillers).
