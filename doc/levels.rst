Levels and releases
===================

The repository builds five levels of the chip from one checkout. Each
level has a build folder, a sign-off configuration and a hand-off package
of its own. Every level has the two mends of release 4.2 (the snapshot read
after a refused word and the stream after a capture reset), which live in
``rtl/``, so the four older levels were laid out again for that release.
Each earlier release is rebuilt from the commit that the release notes name
for it.

=================== ============== =========================== ============================== ================================
Level               Name           Releases                    Build folder                   Sign-off configuration
=================== ============== =========================== ============================== ================================
``wombat4_lp``      Wombat-DSA-4LP 4.0, 4.1, 4.2, 4.2.1        ``build/wombat4_lp/flow``      ``signoff/wombat4_lp.toml``
``wombat4_compact`` Wombat-DSA-4C  3.0, 4.2, 4.2.1             ``build/wombat4_compact/flow`` ``signoff/wombat4_compact.toml``
``wombat4``         Wombat-DSA-4   2.0, 2.0.1, 4.2, 4.2.1      ``build/wombat4/flow``         ``signoff/wombat4.toml``
``wombat_rev2``     Revision 2     1.1, 1.1.1, 4.2, 4.2.1      ``build/eco``                  ``signoff/wombat_rev2.toml``
``wombat``          Release 1.0    1.0, 4.2, 4.2.1             ``build/flow``                 ``signoff/wombat.toml``
=================== ============== =========================== ============================== ================================

The README gives the targets and results of Wombat-DSA-4LP. This page
gives what each level is, its commands, its sign-off and the targets and
results of the earlier levels.

Wombat-DSA-4LP
--------------

Wombat-DSA-4LP is Wombat-DSA-4C with less power: the resampler's window
reuses the samples that it already holds, and seven register groups that
load rarely have clock gates of their own (the specification,
Wombat-DSA-4LP implementation). Its function, pins, package, pad map,
die, floorplan and pass length are Wombat-DSA-4C's, and VERSION stays
0x0204. The RTL is ``wombat4_lp/power.patch`` on a copy of Wombat-DSA-4's
sources. ``wombat4_lp/sources.py`` writes the copy into
``build/wombat4_lp/src`` and hooks the directed tests of the snapshot read
and the stream after a capture reset into its bench
(``tests_directed.patch``). Since both mends moved into ``rtl/`` in release
4.2, the copy comes out byte for byte as in release 4.1. Its layout was
made again, with the same synthesis, when the core rings moved 5 um apart
(``runs/core_ring_space.rst``), and once more when its ECO gained a repair
of loads and slews on the routed wires after the power recovery
(``runs/load_limits.rst``).

The level is built in ``build/wombat4_lp/root``, which lays the settings
and scripts of ``wombat4_lp/`` over the compact die's run folder. They
give each group gate's clock pin its estimated lead over its flip-flops
during placement, move each gate to the middle of its flip-flops, log
every gate's enable slack after placement, after the clock tree and on
the routed wires, and run a power recovery pass in the routed ECO. Its
locked limits (``signoff/wombat4_lp.limits.toml``) are Wombat-DSA-4C's
with two more goals: power in the refinement window at most 59.16 mW and
the pass at most 32,961 cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - What it does
   * - ``make wombat4-lp-sources``
     - the level's sources in ``build/wombat4_lp/src``
   * - ``make wombat4-lp-flow``
     - the level to GDS, views and picture in ``build/wombat4_lp/flow``
   * - ``python3 wombat4_lp/sources.py bench``
     - every run of the level's bench, the locked runs and the two
       directed tests, on the level's RTL
   * - ``python3 wombat4_lp/run_checks.py``
     - the same runs with the pool read check and the clock gate check
       beside the bench
   * - ``make directed-tests``
     - both directed tests on every level with its mends and without them,
       and on this level with each mend alone and at ``TAPS`` = 2
   * - ``python3 wombat4_lp/capture_wait.py``
     - capture write waits of every run
   * - ``sh wombat4_lp/proofs/prove_unit.sh sequencer``
     - the gated sequencer proved equal to Wombat-DSA-4's at its outputs
   * - ``python3 scripts/power_split.py --power TABLE --netlist NETLIST``
     - power of a window by part and by unit
   * - ``make own-checks FLOW=build/wombat4_lp/flow``
     - the own checks on the level
   * - ``make pad-ring-drc-final FLOW=build/wombat4_lp/flow``
     - the kit's deck on the ring of the final GDS
   * - ``make signoff-run FLOW=build/wombat4_lp/flow``
     - the sign-off with ``signoff/wombat4_lp.toml``
   * - ``make handoff FLOW=build/wombat4_lp/flow``
     - the package in ``handoff/wombat4_lp``

The records of the level are ``runs/wombat4_lp_baseline.rst`` (the split
of Wombat-DSA-4C's power before the change), ``runs/wombat4_lp_rate.rst``
(capture waits and lossless rate), ``runs/wombat4_lp_signoff.rst``
(layout, power and sign-off of release 4.0) and
``runs/wombat4_lp_mends.rst`` (the two mends, their tests, and the layout
and sign-off of release 4.1). ``runs/mends_all_levels.rst`` records its
sign-off at release 4.2, with every figure as at release 4.1,
``runs/core_ring_space.rst`` the first layout with the core rings 5 um
apart, and ``runs/load_limits.rst`` the layout of ``3c51ae2``, its
sign-off and its release run.

Wombat-DSA-4C
-------------

Wombat-DSA-4C is Wombat-DSA-4 laid out in the pad-limited 2,240 um die.
Its synthesis gives Wombat-DSA-4's netlist byte for byte, with VERSION
0x0204, so host software cannot tell the two dies apart. Only the layout
differs, from the floorplan on. The die is 5,017,600 um2, 15% less than
Wombat-DSA-4's and 12% less than release 1.0's, in the same QFN-80
package with the same pad map and bond order. The pads abut at 80 um
pitch. `Floorplan and clocking <floorplan.rst>`__ describes its outline,
floorplan and pad ring.

The compact die is built in a run folder of its own,
``build/wombat4_compact/root``, which lays the settings and scripts of
``wombat4/`` and then ``wombat4_compact/`` over those of release 1.0.
Its locked limits (``signoff/wombat4_compact.limits.toml``) are
Wombat-DSA-4's, with the die goal at the pad-limited die. The goal is at
most 2,241 um square (5,022,081 um2), which leaves room for one 1 um I/O
filler a side in case a pad joint needs one. The hand-off package is
``handoff/wombat4_compact``, and its GDS, netlist and parasitics are built
rather than committed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - What it does
   * - ``make wombat4-compact-flow``
     - the compact die to GDS, views and picture in ``build/wombat4_compact/flow``
   * - ``make wombat4-compact-netlist``
     - its synthesis compared with Wombat-DSA-4's netlist
   * - ``make region-density FLOW=build/wombat4_compact/flow``
     - cell density of each floorplan region of the placed design
   * - ``make pad-ring-drc FLOW=build/wombat4_compact/flow``
     - the kit's DRC deck on the pad ring, built from the pad cells' layout
   * - ``make pad-ring-drc-final FLOW=build/wombat4_compact/flow``
     - the same deck on the ring of the final GDS, with seal ring and fill
   * - ``make unit-slack UNIT_SLACK_ROOT=build/wombat4_compact/root UNIT_SLACK_STAGE=4_place``
     - worst setup slack into each unit's registers at placement
   * - ``make utilization FLOW=build/wombat4_compact/flow``
     - utilization at sizing, placed and final
   * - ``make own-checks FLOW=build/wombat4_compact/flow``
     - the own checks on the compact die
   * - ``make signoff-run FLOW=build/wombat4_compact/flow``
     - the sign-off with ``signoff/wombat4_compact.toml``
   * - ``make handoff FLOW=build/wombat4_compact/flow``
     - the package in ``handoff/wombat4_compact``

The first floorplan passed its outline trial
(``runs/wombat4_compact_outline.rst``), and the abutting pad ring passed
the kit's DRC deck with every joint clean
(``runs/wombat4_compact_pad_ring.rst``). Its layout with both mends and
the core rings 5 um apart, built from the sources of commit ``86095e7``
with the floorplan, settings and scripts of release 3.0, gave SIGNOFF PASS
with 31 checks in both modes at three corners, and its own checks passed
(``runs/core_ring_space.rst``). Its release run on that layout caught
all nine faults of the own checks, ``core_rings_close`` among them
(``runs/load_limits.rst``). Release 3.0's layout is recorded in
``runs/wombat4_compact_signoff.rst``.

Targets and results
~~~~~~~~~~~~~~~~~~~

Wombat-DSA-4C (level ``wombat4_compact``, releases 3.0 and 4.2) is
Wombat-DSA-4's netlist, the same synthesis byte for byte with VERSION
0x0204, laid out in the pad-limited die. It goes into the same QFN-80
package with the same pad map and bond order. The die is 5,017,600 um2,
15% less than Wombat-DSA-4's 5,904,900 um2 and 12% less than release
1.0's 5,688,225 um2. The figures below are those of the layout of commit
``86095e7``: its sign-off (recorded in ``runs/signoff.csv``) and ``make
own-checks`` on it (``runs/core_ring_space.rst``).
The outline trial is release 3.0's. The RTL's bench, mutant and coverage
figures are Wombat-DSA-4's.

=============================================== ======================== ==================================
Target                                          Wombat-DSA-4C            Run
=============================================== ======================== ==================================
Pad-limited die, 20 pads a side at 80 um        2,240 x 2,240 um,        sign-off ``goals``
(locked goal at most 5,022,081 um2)             pads abutting at 80 um   (``runs/wombat4_compact_outline.rst``)
Square core at 52% utilization                  1,500.66 um side (397    ``make utilization``
                                                rows); 51.6% at sizing,
                                                54.4% placed, 57.0%
                                                final
Abutting pad ring clean in the kit's DRC deck   84 joints clean, no I/O  ``make pad-ring-drc``,
                                                filler, in the           ``make pad-ring-drc-final``
                                                floorplan and the final
                                                GDS
Outline trial: no region above about 60%, no    regions at most 57.2%;   ``make region-density``
overflow, placed setup within 5% of the period  no overflow; placed      (``runs/wombat4_compact_outline.rst``,
                                                setup WNS +0.227 ns      release 3.0)
``clk`` 120 MHz (8.333 ns), 250 ps setup        setup WNS +0.339 ns,     sign-off ``slack``, mode ``func``
uncertainty, 50 ps hold uncertainty             hold WNS +0.060 ns
Scan shift and capture at 25 MHz                setup +6.515 ns,         sign-off ``slack``, mode ``shift``
                                                hold +0.060 ns
Status outputs 12 ns from the ``clk`` pin       +0.642 ns (pin timing    ``make pin-timing``, sign-off
                                                report), +2.929 ns       ``slack``
                                                (sign-off)
Refinement pass at most 35,000 cycles           32,961 cycles, 4 taps    sign-off ``bench``, ``goals``
                                                per cycle
Netlist equal to Wombat-DSA-4's                 byte for byte, 42,210    synthesis of both compared,
                                                cells                    sign-off ``size``
Static IR drop at most 3% per rail,             VDD 0.127%, VSS 0.159%   sign-off ``ir``
refinement window
DRC and LVS of the filled GDS                   0 markers, LVS clean     sign-off ``drc``, ``lvs``
TopMetal2 space beside lines wider than 5 um    no space under 5 um      ``make wide-space``
(the kit's TM2.bR)
North-east keep-out 300 x 300 um, no fill       0 shapes up to Metal5    ``make check-floorplan-final``
Four scan chains of equal length                4 x 1,205, all shift     ``make scan-shift``
SRAM clock pins within 150 ps of their          -85 to +40 ps            ``make clock-tree``
registers
Fixed bank read latency on the routed netlist   every bank, 4 cycles,    ``make bank-latency``
                                                9,999 reads
Bank read path, address issue to window         worst stage +0.882 ns;   ``make bank-paths``
register                                        select wire up to        (``doc/bank_paths_wombat4_compact.rst``)
                                                1,814 um (Wombat-DSA-4:
                                                +0.872 ns, 2,672 um)
Supply currents in the refinement window        via stacks at 31.2% of   ``make supply-em`` (estimate)
                                                the DC limit with a 1.15
                                                margin
Spare cells for metal-only changes              26 groups, 338 cells,    ``reports/spares.rpt`` of the flow
                                                0.87% of the cell area
Mutants; line and branch coverage               28/30, 17/20; 99.6%,     sign-off ``mutants``,
                                                98.9%                    ``coverage``
Equivalence with its RTL                        proved (``equiv``)       sign-off ``equiv``, ``rtl``
Power in the refinement window                  73.2 mW (typical)        sign-off ``power``
=============================================== ======================== ==================================

Wombat-DSA-4
------------

Wombat-DSA-4 is a derivative with four correlator lanes in its own
2,430 um outline, pin-compatible with release 1.0 in the same QFN-80
package. It is revision 2's RTL with ``TAPS`` = 4 (VERSION 0x0204). A
refinement pass then takes 32,961 cycles, within the 35,000 of the
requirements without scaling. It was released as 2.0 (tag ``v2.0``) and
2.0.1 (tag ``v2.0.1``), which has the same layouts and packages with the
own supply analysis corrected, and laid out again with both mends for
release 4.2.

.. image:: layout_wombat4.png
   :width: 240
   :alt: Layout of Wombat-DSA-4

The picture is Wombat-DSA-4's final layout, built by ``make wombat4-flow``
from the sources of commit ``86095e7`` and signed off in
``runs/core_ring_space.rst``.

Wombat-DSA-4 is signed off by ``signoff run signoff/wombat4.toml``. Its
layout with both mends and the core rings 5 um apart gave SIGNOFF PASS,
and its own checks pass, ``make supply-em`` in the refinement window
among them (``runs/core_ring_space.rst``). Its ECO
(``wombat4/flow/eco.tcl``) runs release 1.0's and then delays each SRAM
clock pin that lies more than 150 ps before a register on its pins. Its
release run on that layout caught all nine faults of the own checks
(``runs/load_limits.rst``). Release 2.0's layout is recorded in
``runs/wombat4_signoff.rst`` and ``runs/release_wombat4.rst``. Its die
goal, 5,904,900 um2, stands in the locked limits
(``runs/wombat4_outline.rst``).

=================================================== =================================================
Command                                             What it does
=================================================== =================================================
``make wombat4-flow``                               Wombat-DSA-4 to GDS and views, in
                                                    ``build/wombat4/flow``
``make wombat4-bench``                              every bench run on Wombat-DSA-4's RTL
``make wombat4-unit``                               the unit benches at four lanes
``make wombat4-rate``                               the lossless input rate during refinement
``make power-compare``                              refinement window against the workload
``make own-checks FLOW=build/wombat4/flow``         the own checks on Wombat-DSA-4
``make handoff FLOW=build/wombat4/flow``            the package in ``handoff/wombat4``
=================================================== =================================================

Targets and results
~~~~~~~~~~~~~~~~~~~

Wombat-DSA-4 is revision 2's RTL with ``TAPS`` = 4 (VERSION 0x0204),
laid out by release 1.0's flow in ``build/wombat4/flow`` from the sources
of commit ``86095e7`` (``wombat4/``). Its figures come from ``signoff run
signoff/wombat4.toml`` at that layout (recorded in ``runs/signoff.csv``)
and ``make own-checks FLOW=build/wombat4/flow``
(``runs/core_ring_space.rst``).

=============================================== ======================== ==================================
Target                                          Wombat-DSA-4             Run
=============================================== ======================== ==================================
``clk`` 120 MHz, both modes                     setup WNS +0.833 ns,     sign-off ``slack``
                                                hold WNS +0.088 ns
Refinement pass at most 35,000 cycles, taps     32,961 cycles, 4 taps    sign-off ``bench``, ``goals``
per cycle exactly 4 (locked goals)              per cycle
Lossless input rate during refinement           1.1625 MS/s against the  ``make wombat4-rate``
                                                bound of 1.09 MS/s, as   (``runs/wombat4_rate.rst``,
                                                before the mends         ``runs/mends_all_levels.rst``)
Cells, size check (1.5 x 64,000)                42,210 after synthesis   sign-off ``size``
Square core at 52% utilization                  1,719.90 um side; 33.3%  ``make utilization``, pending as
                                                at sizing, 36.4% final   ``utilization_wombat4``
Die at most 5,904,900 um2 (locked goal)         2,430 x 2,430 um, pad    sign-off ``goals``
                                                pitch 89.50 um           (``runs/wombat4_outline.rst``)
Pad-limited die (2,240 um)                      2,430 um, core-limited   pending as
                                                                         ``pad_limited_die_wombat4``
Static IR drop at most 3%, refinement window    0.159% at 71.4 mW        sign-off ``power``, ``ir``
DRC and LVS of the filled GDS                   0 markers, LVS clean     sign-off ``drc``, ``lvs``
TopMetal2 space beside lines wider than 5 um    no space under 5 um      ``make wide-space``
(the kit's TM2.bR)
Four scan chains of equal length                1,205 each, all shift    ``make scan-shift``
SRAM clock pins within 150 ps of their          -139 to +96 ps           ``make clock-tree``
registers
Fixed bank read latency on the routed netlist   every bank, 4 cycles,    ``make bank-latency``
                                                9,999 reads
Bank read path                                  worst stage +0.872 ns;   ``make bank-paths``
                                                select wire up to        (``doc/bank_paths_wombat4.rst``)
                                                2,672 um
Supply currents in the refinement window        via stacks at 26.9% of   ``make supply-em``
                                                the DC limit with the    (estimate)
                                                1.15 margin
Mutants; line and branch coverage               28/30, 17/20; 99.6%,     sign-off ``mutants``,
                                                98.9%                    ``coverage``
Equivalence with its RTL                        proved (``equiv``)       sign-off ``equiv``, ``rtl``
=============================================== ======================== ==================================

Revision 2
----------

Revision 2 adds a snapshot interrupt (FLAGS bit 4, IRQ_ENABLE bit 4,
VERSION 0x02), made as a metal-only change with the spare cells of
release 1.0. It was released as 1.1 (tag ``v1.1``) with nine changed
masks. Release 1.1.1 (tag ``v1.1.1``) replaces it with a layout that
changes five masks (Metal1, Via1, Metal2, Via2, Metal3) and no longer
leaves SNAP set by an ARM taken at the rise of TAIL_READY. Release 4.2
makes the same change again on release 1.0's layout with both mends.

.. image:: layout_rev2_change.png
   :width: 600
   :alt: Wiring drawn by revision 2 over the chip outline

The picture shows the wiring that revision 2 draws on Metal2 (red) and
Metal3 (green) over a dimmed outline of the chip, with the SRAMs, the
register file's cells, the spare groups taken and a scale. It is drawn by
``make eco`` (``eco/picture.py``) from the layout of commit ``e49fb41``
(``runs/load_limits.rst``).

Revision 2 is signed off in the same way as release 1.0; its sign-off
and release run on the change of ``e49fb41`` are in
``runs/load_limits.rst``, and release 1.1.1's runs are in
``runs/release_rev2.rst``. The sign-off's frozen check proves that no
cell, placement, base layer, pin or wiring mask from Via3 up changed, and
its fault ``eco_base_changed`` shows the ECO's base check stopping on a
base that differs from the release in one shape.

=================================================== =================================================
Command                                             What it does
=================================================== =================================================
``make eco``                                        revision 2 on release 1.0, in ``build/eco``
``make rev2-bench``                                 every bench run on the revision 2 RTL
``make own-checks FLOW=build/eco``                  the own checks on revision 2
``make rev2-netlist-sdf``                           ``test=snap`` on the ECO netlist with SDF delays
``make rev2-timing``                                ``irq`` and the paths into the change, and the
                                                    load, slew and fanout of every net that it
                                                    wires, at each corner (run by ``make eco``)
``make handoff FLOW=build/eco``                     the package in ``handoff/rev2``
=================================================== =================================================

Targets and results
~~~~~~~~~~~~~~~~~~~

Revision 2 is the layout of commit ``e49fb41``: release 1.0's routed
database with 29 spare cells wired by ``eco/patch.tcl``, the touched nets
routed on Metal2 and Metal3 with every other net held, and the released
nets on Metal4 and above reached through taps, two of them through a
spare buffer that drives the new loads (``runs/eco.rst`` describes the
method, ``runs/load_limits.rst`` this layout). Its figures come
from ``signoff run signoff/wombat_rev2.toml`` (recorded in
``runs/signoff.csv``) and ``make own-checks FLOW=build/eco``. Where the
table of release 1.0 is not repeated here, revision 2 gives the same
figure.

=============================================== ======================== ==================================
Target                                          Revision 2               Run
=============================================== ======================== ==================================
``clk`` 120 MHz, both modes                     setup WNS +0.670 ns,     sign-off ``slack``
                                                hold WNS +0.067 ns
Load, slew and fanout within the cells' limits  pass; the change's nets  sign-off ``electrical``,
                                                at most 291.2 fF of 300  ``make rev2-timing``
                                                fF (slow corner)
Metal-only change                               0 cells added, removed,  sign-off ``frozen``, ``goals``
                                                resized or moved; base
                                                layers and Via3 to
                                                TopMetal2 as in release
                                                1.0
Changed masks                                   Metal1, Via1, Metal2,    ``eco/gds.py``, sign-off
                                                Via2, Metal3             ``frozen``
Base layers equal to release 1.0                23 layer digests equal   ``eco/base_check.py``
``irq`` within 12 ns of ``clk``                 10.599 ns slow, 4.172    ``make rev2-timing``
                                                ns fast
Scan chains of the change                       1,130, 1,131, 1,132,     ``make scan-shift FLOW=build/eco``
                                                1,131, all shift
SNAP, IRQ_ENABLE bit 4 and VERSION              ``test=snap`` passes on  ``make rev2-bench``,
                                                the RTL and the routed   ``make rev2-netlist-snap``,
                                                netlist, with SDF        ``make rev2-netlist-sdf``,
                                                delays at slow and fast; ``make rev2-mutants``
                                                10 hand mutants caught
Equivalence with the revision 2 RTL             proved                   sign-off ``equiv``, ``rtl``
=============================================== ======================== ==================================

Release 1.0
-----------

Release 1.0 (tag ``v1.0``) is the chip as first signed off, with two
correlator taps per cycle. The RTL was frozen at commit ``1941a59``, and
the core outline with it (1,674.54 um core, 2,385 um die, see
``runs/rtl_freeze.rst``). After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The
mends of release 4.2 (commit ``8343bb6``) are such a change, each with a
directed test that fails without it.

.. image:: layout.png
   :width: 320
   :alt: Layout of release 1.0

The picture is release 1.0's final layout, drawn by ``make picture`` from
the sources of commit ``c51c312``. That layout is the one that
``runs/core_ring_space.rst`` signs off.

``signoff run signoff/wombat.toml`` gave SIGNOFF PASS (31 checks, both
modes, slow, typical and fast corners) on the routed, filled GDS, and the
project's own netlist and layout checks pass. Release 1.0's own layout and
its release run, with all eight faults of the own checks caught, are
recorded in ``runs/signoff_full.rst`` and ``runs/release.rst``; the
release run on the layout with the core rings 5 um apart caught all nine
faults of the own checks, ``core_rings_close`` among them
(``runs/load_limits.rst``). The kit's
extra DRC rules are not run at a release of over 10,000 cells. The
commands of the README work on release 1.0 as they stand.

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.0 is the commit tagged ``v1.0``, described in
``doc/release_notes.rst``. The layout that the repository builds now has
the mends of release 4.2 and the core rings 5 um apart, and comes from the
sources of commit ``c51c312``, laid out by the same flow. The figures
below come from its sign-off (recorded in ``runs/signoff.csv``) and from
``make own-checks`` on it (``runs/core_ring_space.rst``).

=============================================== ======================== ==================================
Target                                          Measured                 Run
=============================================== ======================== ==================================
``clk`` 120 MHz (8.333 ns), 250 ps setup        setup WNS +0.854 ns,     sign-off ``slack``, mode ``func``
uncertainty, 50 ps hold uncertainty             hold WNS +0.066 ns
Scan shift and capture at 25 MHz                setup +7.108 ns,         sign-off ``slack``, mode ``shift``
                                                hold +0.066 ns
Refinement pass at most 35,000 cycles x 4 /     65,729 cycles at         sign-off ``bench``, ``goals``
``TAPS`` (``TAPS`` = 2: 70,000)                 ``TAPS`` = 2, goal       (``test=workload``)
                                                32,864 of 35,000
About 32,000 cells (size check: 1.5 x 64,000)   36,152 after synthesis   sign-off ``size``
Static IR drop at most 3% per rail              VDD 0.048%, VSS 0.053%   sign-off ``ir``
DRC and LVS of the filled GDS                   0 markers, LVS clean     sign-off ``drc``, ``lvs``
TopMetal2 space beside lines wider than 5 um    no space under 5 um      ``make wide-space``
(the kit's TM2.bR)
Square core at 52% utilization                  1,674.54 um side; 32.0%  ``make utilization``, pending as
                                                at sizing, 35.3% final   ``utilization_release``
Die at most 5,688,225 um2 (locked goal)         2,385 x 2,385 um         sign-off ``goals``
Pad-limited die (2,240 um)                      2,385 um, core-limited   pending as ``pad_limited_die``
North-east keep-out 300 x 300 um, no fill       0 shapes up to Metal5    ``make check-floorplan-final``
Four scan chains of equal length                1,130, 1,130, 1,130,     ``make scan-shift``
                                                1,131, all shift
SRAM clock pins within 150 ps of their          -128 to +27 ps           ``make clock-tree``
registers
``clk`` insertion delay and skew (reported)     3.93 to 4.11 ns, 175 ps  ``make clock-tree``
Fixed bank read latency on the routed netlist   every bank, 4 cycles,    ``make bank-latency``
                                                9,999 reads
Bank read path, address issue to window         worst stage +0.927 ns;   ``make bank-paths``
register                                        select wire up to        (``doc/bank_paths.rst``)
                                                2,009 um
Supply-pad and grid DC currents                 20.4% of the LEF limit   ``make supply-em`` (estimate, see
                                                at most, with the 1.15   ``runs/supply_pads.rst``)
                                                margin; supply pads at
                                                most 2.87 mA
Spare cells for metal-only changes              26 groups, 338 cells,    ``reports/spares.rpt`` of the flow
                                                1% of the cell area
Mutants caught (85% of 30, 70% of 20 in         28/30, 17/20             sign-off ``mutants``
control)
Line and branch coverage at least 90%           99.6%, 98.9%             sign-off ``coverage``
Workload power                                  24.9 mW (typical)        sign-off ``power``
=============================================== ======================== ==================================

Sign-off of every level
-----------------------

``make signoff`` builds release 1.0, then signs off all five levels and
runs the own checks on each, as many side by side as the machine's memory
holds: each level takes a slot of 14 GB (``SIGNOFF_MEMORY_GB``), so a 47
GB machine runs three at once with 4 jobs each and the last two as slots
free, and the run ends with each level's exit status. On release 4.1's
layouts, ``make -k signoff`` from a clean checkout of ``b3bbc1a``, with an
empty build folder and HOME, rebuilt all five levels from synthesis with their packages equal
to the committed ones, gave SIGNOFF PASS for each, passed every own check
of each, and ended with exit 0 after 154 minutes, with memory in use at
most 39.3 of 47 GB. ``lock`` was not applicable there, since the clone had
no lock folder beside it, and passed for each level in a run of its own
(``runs/make_signoff.rst``). On release 4.2's layouts, from a clean
checkout of ``320c5ae``, it did the same, with revision 2's change made
again on the clone's release 1.0, and ended with exit 0 after 166 minutes,
with memory in use at most 38.5 of 47 GB.

The outlines of release 1.0 and Wombat-DSA-4 were sized with the macros
counted in the 52% and stay as released. Their utilization and their
core-limited dies stand in ``signoff/pending`` (``utilization_release``,
``utilization_wombat4``, ``pad_limited_die`` and
``pad_limited_die_wombat4``), each with its figure.

Continuous integration
----------------------

``make ci`` runs the model's self-tests and compares the committed test
cases with a fresh generation, the unit benches, ``signoff run
signoff/wombat.toml --only lock,design,bench,mutants,coverage``, the flow
from synthesis to the stitched placement with its checks of constraints,
macros, supplies, floorplan and scan, ``signoff run --early`` on the placed
DEF, the equivalence of the placed netlist with the RTL, and the revision
2 RTL copy with its short bench runs, bench, mutants and coverage
(``make ci-rev2``), Wombat-DSA-4's short bench runs with ``signoff run
--early`` on its placed DEF (``make ci-wombat4``), and the compact die's
placement with ``signoff run --early`` and its floorplan check (``make
ci-wombat4-compact``), and Wombat-DSA-4LP's short bench runs with its
reuse and gate checks, its placement with ``signoff run --early``, its
floorplan check and the equivalence of its placed netlist with its RTL
(``make ci-wombat4-lp``). The parts run in three groups side by side
(``runs/ci_time.rst``). CI leaves out the layout to GDS, the sign-off's
full runs and the own checks on the routed layouts, which ``make
signoff`` runs.

What the checks leave out
-------------------------

- The static drop and the DC current checks leave out the drop along the
  pad cells' own rails. The supply pads' current rating is derived from
  their LEF metal, because the kit gives none, so the pad figures are
  estimates.
- DRC and LVS read the SRAMs, pad cells and I/O fillers as the kit's black
  boxes, and the sign-off's antenna rules are not checked on the inputs of
  the output pads and bond pads, whose LEF has no gate area. One probe run
  of the kit's antenna deck on the GDS of ``2defa07``, reading it more
  strictly (a diode counts only on the gate's net at the layer judged),
  found no violation (``runs/antenna_strict.rst``). It is not a repeated
  check.
- The final-GDS pad ring check does not count markers within 0.5 um of
  its clip's inner edge, where cut fill shapes lie; that band is inside
  the sign-off's own DRC area (``runs/wombat4_compact_pad_ring.rst``).
- The kit has one set of extraction rules. The slow and fast corners scale
  its capacitance by 1.12 and 0.88.
- The equivalence proofs hold ``scan_en`` and ``test_mode`` at 0 and leave
  glitches on clocks and resets to the crossing and structure checks.
- Three mutants survive with neither a catching run nor a proof (the
  resampler's zero flag, the correlator's clock enable, the reference
  fetch flag), on every level with four lanes under new numbers (97, 102
  and 104 on Wombat-DSA-4LP), as `Verification <verification.rst>`__ and
  ``runs/mutant_proofs.rst`` describe. Two of them are proved equal within
  their units under an input condition that is not itself proved. Two more
  are proved equal to the RTL, and Wombat-DSA-4LP's mutant 101 is proved
  unobservable.
- Wombat-DSA-4LP's gating of the peak unit and the correlator rests on the
  bench and the gate check, since their unit proofs gave no answer; the
  sequencer's is proved. Its reuse and gate checks bind into the core and
  run beside the sign-off's bench (``wombat4_lp/run_checks.py``), not in
  it.
- The router cannot hold a net's own wiring while it extends it, so
  revision 2 reaches the released nets on Metal4 and above through taps
  whose wires are joined to the released wiring by a script
  (``eco/splice.py``) and checked again, by the router's rule check and by
  the sign-off's ``routing``, ``drc`` and ``lvs`` checks.
- ``test=snap`` cannot tell at the pins whether an ARM aimed at the rise of
  TAIL_READY was taken there or one edge later, at the set, because the
  chip behaves the same in both cases. It relies on the bench's SPI
  timing, which it checks on every capture start.
- The SDF run excuses timing check violations at synchronizer first
  stages, in the first reset, and at flops held in reset by ``rst_n``, and
  annotates the SRAMs only in part.
- The bench's runs take 47 to 52 s on a loaded machine, over the design
  description's 40 s guidance, and 56 to 63 s on Wombat-DSA-4LP's RTL.
- The crossbar's select registers stand beside the resampler, not in the
  spine of the plan, so the select wire is about twice the plan's 800 um.
  The specification takes that wire, with more than 4 ns of slack
  (``runs/crossbar_spine.rst``).
