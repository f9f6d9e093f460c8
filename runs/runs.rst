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
Spine region, 120 um buffers        ECO              +0.233    0         +0.112    0        0     --             ``crossbar_spine.rst``
Spine region, no buffer distance    ECO              +0.432    0         +0.114    0        0     --             ``crossbar_spine.rst``
Free, 120 um buffers                ECO              +0.047    0         +0.082    0        0     --             ``clock_insertion.rst``
Free, 240 um buffers                ECO              +0.277    0         +0.090    0        0     --             ``clock_insertion.rst``
Spares, 28 um stubs, no distance    sign-off         +0.838    0         +0.062    0        0     1,465,443      ``signoff_full.rst``
Stricter antenna reading            GDS probe        --        --        --        --       0     --             ``antenna_strict.rst``
Rev. 2, inverted read event taken   metal ECO        -0.187    -0.19     +0.062    0        --    1,465,443      ``eco.rst``
Rev. 2, read event inverted locally metal ECO        +0.497    0         +0.062    0        --    1,465,443      ``eco.rst``
Rev. 2, neighbours held, taps       metal ECO        +0.024    0         +0.062    0        0     1,465,443      ``eco.rst``
Rev. 2, NOR by the cmd_arm flop     metal ECO        +0.474    0         +0.062    0        0     1,465,443      ``eco.rst``
W4, first synthesis                 synthesis        -1.329    -121.96   --        --       --    42,413 cells   ``wombat4_outline.rst``
W4, trial outline, placed           detailed place   +0.653    0         -0.265    --       --    1,518,155      ``wombat4_outline.rst``
W4, first sign-off                  sign-off         +0.628    0         +0.054    --       1     1,545,961      ``wombat4_signoff.rst``
W4, Metal3 fill in the gaps         sign-off         +0.628    0         +0.054    --       0     1,545,961      ``wombat4_signoff.rst``
W4, refinement window supplies      own check        --        --        --        --       --    --             ``wombat4_power.rst``
W4, window supplies, every pin      own check        --        --        --        --       --    --             ``wombat4_power.rst``
W4C, trial on 397 rows              detailed place   +0.687    0         -0.217    0        --    1,517,615      ``wombat4_compact_outline.rst``
W4C, 26 spare groups                detailed route   +0.345    0         +0.087    0        0     --             ``wombat4_compact_outline.rst``
W4C, first sign-off                 sign-off         --        --        --        --       1     --             ``wombat4_compact_signoff.rst``
W4C, GatPoly bar, status ECO        sign-off         +0.441    0         +0.045    0        0     1,553,050      ``wombat4_compact_signoff.rst``
W4C, release run, 8 faults          sign-off         +0.441    0         +0.045    0        0     1,553,050      ``release_wombat4_compact.rst``
W4C, make signoff of four levels    sign-off         +0.441    0         +0.045    0        0     1,553,050      ``make_signoff.rst``
W4, supplies with 1.15 margin       own check        --        --        --        --       --    --             ``wombat4_power.rst``
W4C, power split by unit            own check        --        --        --        --       --    --             ``wombat4_lp_baseline.rst``
W4LP, gates placed with their lead  detailed place   +0.975    0         -0.206    --       --    --             ``wombat4_lp_signoff.rst``
W4LP, power recovery in the ECO     ECO              +0.508    0         +0.085    0        0     --             ``wombat4_lp_signoff.rst``
W4LP, first sign-off                sign-off         +0.410    0         +0.078    0        0     1,549,385      ``wombat4_lp_signoff.rst``
W4LP, recorded sign-off             sign-off         +0.410    0         +0.078    0        0     1,549,385      ``wombat4_lp_signoff.rst``
W4LP, capture waits and rate        RTL              --        --        --        --       --    --             ``wombat4_lp_rate.rst``
W4LP, release run, 8 faults         sign-off         +0.410    0         +0.078    0        0     1,549,385      ``release_wombat4_lp.rst``
W4LP, clean checkout, one level     sign-off         +0.410    0         +0.078    0        0     1,549,385      ``wombat4_lp_signoff.rst``
W4LP mends, new run                 ECO              +0.311    0         +0.085    0        0     --             ``wombat4_lp_mends.rst``
W4LP mends, recorded sign-off       sign-off         +0.205    0         +0.037    0        0     1,557,555      ``wombat4_lp_mends.rst``
W4LP mends, release run, 8 faults   sign-off         +0.205    0         +0.037    0        0     1,557,555      ``release_wombat4_lp.rst``
Mends, release 1.0, new run         sign-off         +0.580    0         +0.032    0        0     1,472,870      ``mends_all_levels.rst``
Mends, Wombat-DSA-4, new run        sign-off         +0.887    0         +0.049    0        0     1,545,596      ``mends_all_levels.rst``
Mends, Wombat-DSA-4C, new run       sign-off         +0.672    0         +0.083    0        0     1,549,020      ``mends_all_levels.rst``
Mends, rev2, spares far away        sign-off         -1.603    -2.35     --        --       2     --             ``mends_all_levels.rst``
Mends, rev2, spares with open pins  sign-off         --        --        -0.041    --       --    --             ``mends_all_levels.rst``
Mends, rev2, nearest clock leaves   sign-off         +0.442    0         +0.032    0        0     1,472,870      ``mends_all_levels.rst``
W4LP, release 4.2, same layout      sign-off         +0.205    0         +0.037    0        0     1,557,555      ``mends_all_levels.rst``
make signoff, release 4.2, clean    sign-off         +0.205    0         +0.037    0        0     1,557,555      ``make_signoff.rst``
make signoff, five levels, clean    sign-off         +0.205    0         +0.037    0        0     1,557,555      ``make_signoff.rst``
Mends, release 1.0, release run     sign-off         +0.580    0         +0.032    0        0     1,472,870      ``mends_all_levels.rst``
Mends, rev2, release run, 1 fault   sign-off         +0.442    0         +0.032    0        0     1,472,870      ``mends_all_levels.rst``
Mends, Wombat-DSA-4, release run    sign-off         +0.887    0         +0.049    0        0     1,545,596      ``mends_all_levels.rst``
Mends, Wombat-DSA-4C, release run   sign-off         +0.672    0         +0.083    0        0     1,549,020      ``mends_all_levels.rst``
Rings 5 um, release 1.0             sign-off         +0.854    0         +0.066    0        0     1,469,343      ``core_ring_space.rst``
Rings 5 um, W4, SRAM clocks early   ECO              +0.749    0         +0.091    0        0     --             ``core_ring_space.rst``
Rings 5 um, W4, 50 ps tree delay    ECO              +0.767    0         +0.043    0        0     --             ``core_ring_space.rst``
Rings 5 um, W4, ECO clock delays    sign-off         +0.833    0         +0.088    0        0     1,545,860      ``core_ring_space.rst``
Rings 5 um, W4C                     sign-off         +0.339    0         +0.060    0        0     1,552,166      ``core_ring_space.rst``
Rings 5 um, W4LP, 305 fF load       sign-off         +0.338    0         +0.053    0        0     1,550,912      ``core_ring_space.rst``
Rings 5 um, rev2, gatesim timeout   sign-off         --        --        --        --       --    --             ``core_ring_space.rst``
Rings 5 um, rev2, 382 fF tap load   sign-off         +0.690    0         +0.071    0        0     1,469,343      ``core_ring_space.rst``
Load limits, rev2, buffered taps    sign-off         +0.670    0         +0.067    0        0     1,469,343      ``load_limits.rst``
Load limits, W4LP, routed repair    sign-off         +0.338    0         +0.053    0        0     1,551,092      ``load_limits.rst``
Rings 5 um, release 1.0, release    sign-off         +0.854    0         +0.066    0        0     1,469,343      ``load_limits.rst``
Rings 5 um, W4, release run         sign-off         +0.833    0         +0.088    0        0     1,545,860      ``load_limits.rst``
Rings 5 um, W4C, release run        sign-off         +0.339    0         +0.060    0        0     1,552,166      ``load_limits.rst``
Load limits, rev2, release run      sign-off         +0.670    0         +0.067    0        0     1,469,343      ``load_limits.rst``
Load limits, W4LP, release, race    sign-off         +0.338    0         +0.053    0        0     1,551,092      ``load_limits.rst``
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

The current build, the layout of commit ``2defa07`` from the TAPS = 2
netlist, gives these figures by stage of the flow (functional mode, slow
corner for setup, fast for hold):

================== ========= ========= ========= ====================================
Stage              WNS (ns)  TNS (ns)  Hold (ns) Note
================== ========= ========= ========= ====================================
Global placement   +0.754    0         -0.216    ideal clocks
Detailed placement +0.970    0         -0.207    ideal clocks, 26 spare groups added
Clock tree         +0.854    0         +0.101    8 levels on ``clk``
Scan mode hold     +9.606    0         +0.101    scan constraints, was -1.049
Global routing     +0.829    0         +0.101
Detailed routing   +0.894    0         +0.072    0 violations, 0 antennas
ECO                +0.894    0         +0.072    one slew repair, SRAM pins -58 to -13 ps
Scan-mode ECO      +6.857    0         +0.072    scan constraints, no hold repair needed
================== ========= ========= ========= ====================================

The sign-off command passed every check on the GDS of this build, in both
modes at all three corners (``signoff_full.rst``), with a setup figure of
+0.838 ns and a hold figure of +0.062 ns (shift mode, fast corner).

Revision 2 is the layout of ``build/eco``: the routed database above with
26 spare cells wired, 65 nets changed on Metal1 to Metal3 and every other
wire held (``eco.rst``, spare inventory in ``eco_spares.rst``). Its
sign-off figures are +0.474 ns of setup and +0.062 ns of hold.

The rows marked W4 are the derivative Wombat-DSA-4 (four lanes, 2,430 um
die), laid out by the same flow in ``build/wombat4/flow``. Its global
route left 955 gcells over their adjusted capacity in the router's
congestion report, against 1,373 for release 1.0, and detailed routing
ended with no violation, so no overflow figure is given for it. Its
sign-off figures are +0.628 ns of setup and +0.054 ns of hold. The last
rows are the own supply check in the refinement window: it failed on the
grid's via stacks while its activity file left 70% of the pins out, and
passes (23% of the DC limit) with every pin annotated.

The rows marked W4C are the compact die Wombat-DSA-4C, Wombat-DSA-4's
netlist in the 2,240 um die. Its global routes left 1,846 (trial) and
1,934 (final) gcell edges over their adjusted capacity, every one with
free tracks, so the overflow is 0. Its first sign-off stopped after the
DRC's global GatPoly density failed (13.53%); the setup and hold of that
run were not kept.

The rows marked W4LP are Wombat-DSA-4LP, the compact die with window
reuse and register-group clock gates. Its one layout routed with no
overflow and no violation, and its first sign-off passed every check but
the record, which its recorded run then wrote. The split of Wombat-DSA-4C's
power before the change is marked W4C.

The rows marked Mends are the layouts of release 4.2, which carry both
mends in ``rtl/``. Release 1.0, Wombat-DSA-4 and Wombat-DSA-4C were laid
out by new runs and passed their first sign-off. Their release runs, and
revision 2's, planted the own checks' faults and caught every one.
Revision 2's change on the new release 1.0 failed two sign-offs, each stopped once its failures
were known, before its scripts were amended; the two failed rows give only
the figures that failed.

Not checked by these runs: the drop along the pad cells' own rails, and
what the sign-off reads as black boxes (pad cells, SRAMs and I/O fillers).
