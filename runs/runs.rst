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
=================================== ================ ========= ========= ========= ======== ===== ============== ========================================

The first two rows come from the first netlist (42,050 cells), the next
four from the second (42,239 cells) and the last from the third (42,309
cells). The synthesis figures are the synthesis tool's own estimate, by ideal clocks and wires by
fan-out, before any repair.

Current state
-------------

The current run, from the third netlist (42,309 cells, 4,810 registers),
gives these figures by stage:

================== ========= ========= ========= ====================================
Stage              WNS (ns)  TNS (ns)  Hold (ns) Note
================== ========= ========= ========= ====================================
Global placement   +0.571    0         -0.217    ideal clocks
Detailed placement +0.879    0         -0.219    ideal clocks, target -0.42
Clock tree         +0.718    0         +0.100    latency 4.29-4.37 ns, skew 80 ps
Scan mode hold     +7.424    0         +0.100    scan constraints, was -1.964
Global routing     +0.769    0         +0.100    no gcell edge over its capacity
Detailed routing   -0.449    -1.28     +0.085    0 violations, 0 antennas
ECO                -0.138    -0.38     +0.094    0 violations, area 1,562,928 um2
================== ========= ========= ========= ====================================

Placed timing meets the target of 5% of the period (-0.42 ns) with 0.88 ns to
spare. After extraction only the status outputs miss, against the 12 ns from
the ``clk`` pin: ``ovf_in`` -0.138, ``ovf_out`` -0.136 and ``irq``
-0.102 ns. Their cause and the next step are in ``clock_trunk.rst``. In scan
mode the routed design has +5.213 ns of setup and +0.058 ns of hold at the
fast corner (+0.196 ns at the slow one). Each SRAM's clock pin lies within
63 ps of the registers on its pins (target 150 ps), so no delay cell was
needed in front of a bank.

A change to the clock tree script that left the tree as it was rewrote the
clock tree checkpoint with the same content, and the routing stages did not
run again: the stages follow the content of their inputs.

Not run or not checked here: the sign-off command, scan mode timing after the
tree (shift-mode hold is not repaired by the flow, which times ``func``
only), the static drop, and the GDS under the kit's DRC and LVS decks.
