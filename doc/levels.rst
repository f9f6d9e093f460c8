Levels and releases
===================

The repository builds four levels of the chip from one checkout. Each
level has a build folder, a sign-off configuration and a hand-off package
of its own, and the older levels stay buildable exactly as they were
released.

=================== ============== ========================= =============================== ============================
Level               Name           Releases                  Build folder                    Sign-off configuration
=================== ============== ========================= =============================== ============================
``wombat4_compact`` Wombat-DSA-4C  3.0 (planned)             ``build/wombat4_compact/flow``  ``signoff/wombat4_compact.toml``
``wombat4``         Wombat-DSA-4   2.0, 2.0.1                ``build/wombat4/flow``          ``signoff/wombat4.toml``
``wombat_rev2``     Revision 2     1.1, 1.1.1                ``build/eco``                   ``signoff/wombat_rev2.toml``
``wombat``          Release 1.0    1.0                       ``build/flow``                  ``signoff/wombat.toml``
=================== ============== ========================= =============================== ============================

The README gives the targets and results of each level. This page gives
what each level is, its pictures, its commands and its sign-off.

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
(``runs/wombat4_compact_pad_ring.rst``). The layout of commit ``e00b485``
gave SIGNOFF PASS with 31 checks in both modes at three corners, and its
own checks passed (``runs/wombat4_compact_signoff.rst``).

Wombat-DSA-4
------------

Wombat-DSA-4 is a derivative with four correlator lanes in its own
2,430 um outline, pin-compatible with release 1.0 in the same QFN-80
package. It is revision 2's RTL with ``TAPS`` = 4 (VERSION 0x0204). A
refinement pass then takes 32,961 cycles, within the 35,000 of the
requirements without scaling. It was released as 2.0 (tag ``v2.0``) and
2.0.1 (tag ``v2.0.1``), which has the same layouts and packages with the
own supply analysis corrected.

.. image:: layout_wombat4.png
   :width: 240
   :alt: Layout of Wombat-DSA-4

The picture is Wombat-DSA-4's final layout, built by ``make wombat4-flow``
from the sources of commit ``05a95ba`` and signed off in
``runs/wombat4_signoff.rst``.

Wombat-DSA-4 is signed off by ``signoff run signoff/wombat4.toml``
(``runs/wombat4_signoff.rst``, release run in
``runs/release_wombat4.rst``). Its own checks pass, ``make supply-em``
in the refinement window among them (via stacks at 23% of the DC limit,
``runs/wombat4_power.rst``). Its die goal, 5,904,900 um2, now stands in
the locked limits and passes on the released layout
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

Revision 2
----------

Revision 2 adds a snapshot interrupt (FLAGS bit 4, IRQ_ENABLE bit 4,
VERSION 0x02), made as a metal-only change with the spare cells of
release 1.0. It was released as 1.1 (tag ``v1.1``) with nine changed
masks. Release 1.1.1 (tag ``v1.1.1``) replaces it with a layout that
changes five masks (Metal1, Via1, Metal2, Via2, Metal3) and no longer
leaves SNAP set by an ARM taken at the rise of TAIL_READY.

.. image:: layout_rev2_change.png
   :width: 600
   :alt: Wiring drawn by revision 2 over the chip outline

The picture shows the wiring that revision 2 draws on Metal2 (red) and
Metal3 (green) over a dimmed outline of the chip, with the SRAMs, the
register file's cells, the spare groups taken and a scale. It is drawn by
``make eco`` (``eco/picture.py``) from the layout of commit ``50107e8``
(``runs/eco.rst``).

Revision 2 is signed off in the same way as release 1.0
(``runs/release_rev2.rst``). The sign-off's frozen check proves that no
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
``make rev2-timing``                                ``irq`` and the paths into the change, slow and
                                                    fast
``make handoff FLOW=build/eco``                     the package in ``handoff/rev2``
=================================================== =================================================

Release 1.0
-----------

Release 1.0 (tag ``v1.0``) is the chip as first signed off, with two
correlator taps per cycle. The RTL is frozen at commit ``1941a59``, and
the core outline with it (1,674.54 um core, 2,385 um die, see
``runs/rtl_freeze.rst``). After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit.

.. image:: layout.png
   :width: 320
   :alt: Layout of release 1.0

The picture is release 1.0's final layout, drawn by ``make picture`` from
the sources of commit ``2defa07`` and committed with ``c03da1a``. That
layout is the one that ``runs/signoff_full.rst`` signs off.

``signoff run signoff/wombat.toml`` gave SIGNOFF PASS (32 checks, both
modes, slow, typical and fast corners) on the routed, filled GDS, and the
project's own netlist and layout checks pass. The release run
(``signoff run --release``) passed as well, with all eight faults of the
own checks caught (``runs/release.rst``). The kit's extra DRC rules are
not run at a release of over 10,000 cells. The commands of the README
work on release 1.0 as they stand.

Sign-off of every level
-----------------------

``make signoff`` builds release 1.0, then signs off all four levels side
by side with 4 jobs each and runs the own checks on each. ``make -k
signoff`` from a clean checkout of ``63e982f``, with an empty build folder
and HOME, rebuilt all four with their packages equal to the committed
ones, gave SIGNOFF PASS for each, passed every own check of each, and
ended with exit 0 after 106 minutes, with memory in use at most 45.3 of
47 GB. ``lock`` was not applicable there, since the clone had no lock
folder beside it, and passed for each level in a run of its own
(``runs/make_signoff.rst``).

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
ci-wombat4-compact``). The parts run in three groups side by side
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
- The joints of Wombat-DSA-4C's abutting pad ring were checked with the
  kit's deck on the floorplan DEF, not on the final GDS with the seal ring,
  core and fill (``runs/wombat4_compact_pad_ring.rst``).
- The kit has one set of extraction rules. The slow and fast corners scale
  its capacitance by 1.12 and 0.88.
- The equivalence proofs hold ``scan_en`` and ``test_mode`` at 0 and leave
  glitches on clocks and resets to the crossing and structure checks.
- Three mutants survive with neither a catching run nor a proof (the
  resampler's zero flag, the correlator's clock enable, the reference
  fetch flag), as `Verification <verification.rst>`__ and ``runs/mutant_proofs.rst``
  describe. Two of them are proved equal within their units under an
  input condition that is not itself proved. Two more are proved equal to
  the RTL.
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
  description's 40 s guidance.
- The crossbar's select registers stand beside the resampler, not in the
  spine of the plan, so the select wire is about twice the plan's 800 um.
  The specification takes that wire, with more than 4 ns of slack
  (``runs/crossbar_spine.rst``).
