Release notes
=============

After release 4.2.1
-------------------

The commits after release 4.2.1 are not a release yet: every level signs
off, but Wombat-DSA-4LP's release run and ``make signoff`` from a clean
checkout have not passed on these layouts (``runs/load_limits.rst``,
``runs/make_signoff.rst``), so they have no tag. They lay out all five
levels again with the core supply rings 5 um apart on TopMetal2. The
packages name the layout sources of commit ``c51c312`` (``handoff/``),
``e49fb41`` (``handoff/rev2``), ``86095e7`` (``handoff/wombat4`` and
``handoff/wombat4_compact``) and ``3c51ae2`` (``handoff/wombat4_lp``).
Function, pins, registers, VERSION values, dies and pass lengths are
unchanged on every level.

- TopMetal2 space. The VDD and VSS rings ran 2 um apart on TopMetal2 along
  the south and north sides, 10 um wide each, which breaks the kit's rule
  TM2.bR (5 um beside a line wider than 5 um over a parallel run of more
  than 50 um) at two places on every level. The kit's deck does not report
  a wide line beside another wide line, so the sign-off's DRC passed them.
  The rings now lie 5 um apart, and ``make wide-space``, one of the own
  checks, fails on any such space in the final GDS; each level's release
  run plants the fault ``core_rings_close`` and sees it caught
  (``runs/core_ring_space.rst``).
- Layouts. Every level was laid out again from the power grid on, with
  its synthesis unchanged. Revision 2's metal change was made again on
  the new release 1.0 and still changes Metal1, Via1, Metal2, Via2 and
  Metal3 only. Its scripts take a FLAGS clock net with room, leave out a
  tap Via1 that crowds a released one a few nm off its track, and drive
  the new loads of a tap from a spare buffer where one lies nearer to the
  tap pin than the farthest load (two of its six taps); ``make eco`` now
  checks the load, slew and fanout of every net that the change wires at
  each corner and in both modes. Wombat-DSA-4's ECO delays an SRAM clock
  pin that the routed tree brings more than 150 ps before a register on
  its pins. Wombat-DSA-4LP's ECO repairs loads and slews once more on the
  routed wires after its power recovery (``runs/load_limits.rst``).
- Sign-off. ``signoff run --record`` passes on every level in both modes
  at three corners, ``signoff run --release`` on every level but
  Wombat-DSA-4LP, and the own checks pass on every layout (``runs/core_ring_space.rst``,
  ``runs/load_limits.rst``):

  ================= ============ ============ ======================
  Level             Setup WNS    Hold WNS     Power (typical)
  ================= ============ ============ ======================
  Release 1.0       +0.854 ns    +0.066 ns    24.95 mW, workload
  Revision 2        +0.670 ns    +0.067 ns    24.97 mW, workload
  Wombat-DSA-4      +0.833 ns    +0.088 ns    71.36 mW, refinement
  Wombat-DSA-4C     +0.339 ns    +0.060 ns    73.17 mW, refinement
  Wombat-DSA-4LP    +0.338 ns    +0.053 ns    51.82 mW, refinement
  ================= ============ ============ ======================

Known issues of the releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``wombat_rev2:drc:rule/TM2.bR``: the layouts of every release up to
  4.2.1 draw the core rings with the same settings, 10 um wide and 2 um
  apart, so every level of them has two TopMetal2 spaces of 2.0 um
  between the rings on the south and north sides, against the kit's 5 um.
  ``make wide-space`` measured them on release 1.0 and revision 2 of
  release 4.2.1 (2.00 um over 1,698.2 um at (1192.32, 342.32) and
  (1192.32, 2042.86) um); the other levels and releases were not
  measured. The layouts after release 4.2.1 have none.

Release 4.2.1
-------------

Release 4.2.1 is the commit tagged ``v4.2.1`` (``fa44253``). Its layouts
and packages are those of release 4.2: nothing under ``handoff/`` changed,
and the layout commits that the packages name are still ``8343bb6``, and
``6f01d81`` for revision 2.

- Unit benches. The stream mend of release 4.2 gave the resampler a
  ``cap_armed`` input, which the datapath and resampler unit benches left
  unconnected, so ``make unit`` failed and CI with it. Both benches now
  drive it, and the resampler bench checks that a stream requests no
  window more than two cycles after capture is disarmed; the check fails
  on a resampler that ignores ``cap_armed``. ``make unit``, ``make
  wombat4-unit`` and CI pass (``runs/ci_time.rst``).
- Release runs. ``signoff run --release`` passed on the four layouts of
  release 4.2, every planted fault of the own checks caught and every
  recorded figure matched (``runs/mends_all_levels.rst``).
- Own figures. ``make power-compare`` and ``scripts/strap_currents.py``
  ran on the layouts of release 4.2; the integration notes give their
  figures (estimates at the typical corner).

Release 4.2
-----------

Release 4.2 is the commit tagged ``v4.2`` (``55a56ba``), which records the
clean rebuild. It mends the snapshot read after a refused word and the
stream after a capture reset in every level, by changing ``rtl/`` itself, and
lays out again each level whose RTL changed: release 1.0, revision 2,
Wombat-DSA-4 and Wombat-DSA-4C. Wombat-DSA-4LP had both mends since
release 4.1, and its RTL and layout are unchanged. Pins, registers,
VERSION values, dies and pass lengths are unchanged on every level, so a
host and a board need no change. Replace the packages of earlier releases
with those of this release (``handoff/``, ``handoff/rev2``,
``handoff/wombat4``, ``handoff/wombat4_compact`` and
``handoff/wombat4_lp``, all for the layout sources of commit ``8343bb6``
except revision 2's, ``6f01d81``).

- Snapshot reads. A SNAP_DATA word read in the same frame right after a
  refused one (0xDEAD) comes from SNAP_ADDR on every level, as the
  interface states.
- Capture reset in a stream. A payload stream waits after a capture reset
  wherever its position lies, until STOP or a datapath reset, on every
  level.
- Tests. ``make directed-tests`` runs both directed tests on every level
  with its mends and with them taken out (``tests/mends/``): each fails
  without its mend and passes with it, 26 of 26 results as expected.
- Layouts. Release 1.0, Wombat-DSA-4 and Wombat-DSA-4C were laid out by
  new runs of their flows from synthesis, with floorplans, settings and
  scripts unchanged. Revision 2's metal change was made again on the new
  release 1.0 layout, with its scripts taught to pass over spares whose
  pins held wiring shuts in, to join taps that crowd a released via, to
  route again nets that meet the joined wiring, and to clock each new
  flop from the nearest leaf. It still changes Metal1, Via1, Metal2, Via2
  and Metal3 only.
- Sign-off. ``signoff run`` passes on all five levels in both modes at
  three corners (``runs/mends_all_levels.rst``):

  ================= ============ ============ ======================
  Level             Setup WNS    Hold WNS     Power (typical)
  ================= ============ ============ ======================
  Release 1.0       +0.580 ns    +0.032 ns    24.80 mW, workload
  Revision 2        +0.442 ns    +0.032 ns    24.82 mW, workload
  Wombat-DSA-4      +0.887 ns    +0.049 ns    71.75 mW, refinement
  Wombat-DSA-4C     +0.672 ns    +0.083 ns    72.82 mW, refinement
  Wombat-DSA-4LP    +0.205 ns    +0.037 ns    52.00 mW, refinement
  ================= ============ ============ ======================

  The own checks pass on every new layout, the bank latency test on the
  routed netlist among them, and the pad ring DRC on the final GDS of each.
- Clean rebuild. ``make -k signoff`` from a clean checkout of ``320c5ae``
  rebuilt all five levels, each package equal to the committed one, with
  SIGNOFF PASS and passing own checks on each, in 166 minutes
  (``runs/make_signoff.rst``).

Open items
~~~~~~~~~~

- The directed tests leave out a capture reset in STATE 1 or 2 followed by
  LOCK, streams longer than 65,536 samples, busy ended by STOP or a
  datapath reset in the middle of a frame, and a stream that would resume
  more than 400 µs after the capture reset.
- Only Wombat-DSA-4LP's bench runs the directed tests; on the other levels
  they run through ``make directed-tests``, because their benches are the
  locked one and its patched copies.
- Mutants 96, 100 and 103 (97, 102 and 104 on Wombat-DSA-4LP) stay without
  a catching run or an unconditional proof.

Release 4.1
-----------

Release 4.1 mends two data faults in Wombat-DSA-4LP (level
``wombat4_lp``) and lays the level out again. Its package is
``handoff/wombat4_lp``, for the layout of commit ``aa58d3d``. Release 4.1
is the commit tagged ``v4.1`` (``d216d5c``), which records the clean
rebuild and the release run; CI passed on it in a fresh clone
(``runs/ci_time.rst``). The earlier levels kept their layouts and both
faults until release 4.2.

- Snapshot reads. A SNAP_DATA word read in the same frame right after a
  refused one (0xDEAD) now comes from SNAP_ADDR, as the interface states,
  and no longer from SNAP_ADDR + 1 (``wombat4_lp/snapshot_read.patch``).
- Capture reset in a stream. A payload stream now waits after a capture
  reset wherever its position lies, until STOP or a datapath reset, and no
  longer sends outputs from samples that were never captured once it is
  past input sample 32,765 (``wombat4_lp/stream_ready.patch``).
- Tests. Two directed tests beside the locked bench run in the level's
  bench. Each fails on release 1.0, Wombat-DSA-4 and the level without its
  mend, and passes with it at ``TAPS`` = 4 and 2
  (``runs/wombat4_lp_mends.rst``).
- Layout. A new run of the level's flow from synthesis, with the flow,
  settings and floorplan of release 4.0: 42,966 cells at synthesis, 52.3%
  utilization at sizing and 57.4% final.
- Sign-off. ``signoff run signoff/wombat4_lp.toml`` passes in both modes
  at three corners: power 52.001 mW in the refinement window (locked goal
  at most 59.16 mW, Wombat-DSA-4C 73.949 mW), setup +0.205 ns and hold
  +0.037 ns. Pins, registers, VERSION 0x0204, die and pass length are
  unchanged.
- Documents. The interface states the cases it left open (SPI address
  wrap, unnamed bits, 32-bit reads, commands at the end of busy, resets in
  mid-traffic, the lossless rate of the whole acquisition rule) and the
  SPI timing that sign-off holds (``spi_cs_n`` setup 55 ns).
- Release run and clean rebuild. ``signoff run --release`` on the new
  layout passed with the eight planted faults caught
  (``runs/release_wombat4_lp.rst``). ``make -k signoff`` from a clean
  checkout rebuilt all five levels, each package equal to the committed
  one, with SIGNOFF PASS and passing own checks on each, in 154 minutes
  (``runs/make_signoff.rst``).

Open items
~~~~~~~~~~

- The earlier levels keep both faults, and their benches do not run the
  directed tests; ``make directed-tests`` shows the faults on release 1.0
  and Wombat-DSA-4. Release 4.2 mends them.
- The directed tests leave out a capture reset in STATE 1 or 2 followed by
  LOCK, streams longer than 65,536 samples, busy ended by STOP or a
  datapath reset in the middle of a frame, and a stream that would resume
  more than 400 µs after the capture reset.
- The level's bench takes 54 to 66 s of run time against the 40 s
  guideline.
- Mutants 97, 102 and 104 stay without a catching run or an unconditional
  proof.

Release 4.0
-----------

Release 4.0 adds Wombat-DSA-4LP (level ``wombat4_lp``), Wombat-DSA-4C with
30% less power in refinement, beside release 1.0, revision 2,
Wombat-DSA-4 and Wombat-DSA-4C, which stay buildable bit for bit. Its
package is ``handoff/wombat4_lp``, for the layout of commit ``afa624e``.
Release 4.0 is the commit tagged ``v4.0`` (``cca370c``), whose parent records
the release run.

Wombat-DSA-4LP
~~~~~~~~~~~~~~

- Function. Unchanged: the same pins, registers, output words and output
  cycles as Wombat-DSA-4C, VERSION 0x0204. The locked testbench passes on
  the new RTL and its netlists without a change.
- Window reuse. A window whose integer position moves by 0, 1 or 2
  samples keeps the samples it shares with the last one and reads only
  those it lacks. The pool reads 1.011 banks a window in refinement,
  against 4.000. Starts, stops, ARM, resets, lag group starts and
  snapshot issues read all four.
- Clock gates. Seven register groups of the peak unit, the sequencer,
  the correlator and the resampler have gates of their own, open 0.015%
  to 0.583% of a refinement.
- Power. 51.551 mW in the refinement window at the typical corner,
  against 73.949 mW (locked goal at most 59.16 mW). The SRAMs fell by
  12.75 mW, the clock tree by 4.40 mW and the flip-flops by 4.91 mW.
- Layout. Wombat-DSA-4C's outline, pad ring, floorplan and grid, laid out
  anew: 41,848 cells at synthesis, 52.0% utilization at sizing, every
  group gate placed with its flip-flops and timed with its clock's lead,
  a power recovery pass in the routed ECO, setup +0.410 ns and hold
  +0.078 ns in the sign-off.
- Pins. Nothing changes on the board. The pin timing report of this
  level gives the clock pins a 1 ns board edge instead of the
  constraints' driving cell on the bond pad (``doc/integration.rst``).
- Sign-off. ``signoff run signoff/wombat4_lp.toml`` passes on the routed,
  filled GDS in both modes at three corners, recorded in
  ``runs/signoff.csv``, and the release run caught all eight planted
  faults (``runs/release_wombat4_lp.rst``). CI runs the level's short
  bench runs with its checks, its placement, early sign-off, floorplan
  check and equivalence (exit 0 after 1,086 s in a fresh clone).

Verification
~~~~~~~~~~~~

- A pool read check and a clock gate check beside the locked bench
  (``wombat4_lp/run_checks.py``), the level's own bank latency test with
  two passes at both ends of the scale range, and a proof that the gated
  sequencer equals Wombat-DSA-4's.
- Capture waits in a pass fell from at most 5 cycles to 1, and the
  lossless input rate stays at 1.1625 MS/s (``runs/wombat4_lp_rate.rst``).

Open items
~~~~~~~~~~

- ``make signoff`` signs off five levels, as many side by side as the
  machine's memory holds, but has not yet run from a clean checkout. The
  packages of the four earlier levels were rebuilt from the working build
  folder with the changed scripts and equal the committed ones (``signoff
  run --only rebuilt`` on each). Wombat-DSA-4LP alone was rebuilt from a clean
  checkout of ``3b89565`` with its package equal to the committed one,
  SIGNOFF PASS and its own checks passing.
- Release 1.0, revision 2 and Wombat-DSA-4 keep their released outlines,
  so their utilization and core-limited dies stay in ``signoff/pending``.
- Mutants 97, 102 and 104 have neither a catching run nor an
  unconditional proof, as 96, 100 and 103 before them. The unit proofs of
  the gated peak unit and correlator gave no answer.

Release 3.0
-----------

Release 3.0 is the commit tagged ``v3.0`` (``28bb82f``). It adds Wombat-DSA-4C, the four-lane chip in the pad-limited
die, beside release 1.0, revision 2 and Wombat-DSA-4, which stay
buildable bit for bit. Its package is ``handoff/wombat4_compact``, for the
layout of commit ``e00b485``.

The compact die
~~~~~~~~~~~~~~~

- Function. Wombat-DSA-4's RTL and netlist, byte for byte the same
  synthesis (``make wombat4-compact-netlist``). VERSION reads 0x0204, as
  on Wombat-DSA-4, since the two dies differ only in layout.
- Outline. A 1,500.66 um core (397 rows) in a 2,240 um pad-limited die,
  5,017,600 um2, 15% less than Wombat-DSA-4 and 12% less than release
  1.0, in the same QFN-80 package with the same pad map and bond order.
  The pads abut at 80 um pitch. Utilization is 51.7% at sizing and 57.0%
  on the final layout (``runs/wombat4_compact_outline.rst``).
- Floorplan. The pool block stands against the west edge above a 150 um
  control strip, the reference banks at the north edge beside the
  datapath, with 90 um channels and a 140 um spine. The first floorplan
  passed its trial: no region above 57.2% after placement, no global
  routing overflow and +0.227 ns of placed setup slack.
- Pad ring. Each IOPadIOVdd is mirrored or not by query, so that the
  contact side that the kit's deck rejects against most pads meets a
  corner or an IOPadVss. The kit's DRC deck on the ring built from the pad
  cells' layout finds all 84 joints clean with no I/O filler
  (``make pad-ring-drc``, ``runs/wombat4_compact_pad_ring.rst``).
- Layout. Release 1.0's flow, with 26 spare groups on a seven by seven
  lattice, a wider GatPoly fill bar for the global GatPoly density, and an
  ECO that sizes the status outputs' drivers against the pin timing
  report (``runs/wombat4_compact_signoff.rst``).
- Sign-off. ``signoff run signoff/wombat4_compact.toml`` passes on the
  routed, filled GDS in both modes at three corners: setup +0.441 ns,
  hold +0.045 ns, 42,379 cells, 73.9 mW and 0.151% IR drop in the
  refinement window. The release run caught all eight planted faults
  (``runs/release_wombat4_compact.rst``).

Clean rebuild
~~~~~~~~~~~~~

- ``make -k signoff`` from a clean checkout of ``63e982f``, with an empty
  build folder and HOME, rebuilt all four levels from synthesis, with
  every package equal to the committed one, gave SIGNOFF PASS for each,
  passed every own check of each, and ended with exit 0 after 106
  minutes. ``lock`` was not applicable in that clone, which had no lock
  folder beside it, and passed for all four levels in a run of its own
  (``runs/make_signoff.rst``).

After the release
~~~~~~~~~~~~~~~~~

- ``make pad-ring-drc-final`` runs the kit's deck on the ring of the
  final GDS, with seal ring and fill. It passes on all four levels'
  packaged layouts (``runs/wombat4_compact_pad_ring.rst``).

Open items
~~~~~~~~~~

- Release 1.0, revision 2 and Wombat-DSA-4 keep their released outlines,
  so their utilization and core-limited dies stay in ``signoff/pending``.

Other changes
~~~~~~~~~~~~~

- Utilization is measured one way for every level: standard cells at
  scan size over the core less the macros with their halos and the
  keep-out (``make utilization``, ``make check-floorplan``). Release 1.0
  and Wombat-DSA-4 read 31.8% and 33.3% at sizing and stand in
  ``signoff/pending`` (``runs/utilization.rst``).
- Wombat-DSA-4's die goal is now in its locked limits, and the copy in
  ``signoff/wombat4.toml`` is gone.
- The own supply analysis was compared with the sign-off's on one
  flip-flop: the two power engines weight the flip-flops' default
  internal power table differently. The check now carries a 1.15 margin
  on the core currents, and its refinement-window run takes 16 minutes
  instead of 40 (``runs/wombat4_power.rst``).
- ``make signoff`` signs off all four levels side by side.
- ``make region-density`` gives the cell density of each floorplan
  region and the router's congested edges by region.

Release 2.0.1
-------------

Release 2.0.1 is the commit tagged ``v2.0.1`` (``5eac8d7``). Its layouts and packages
are those of release 2.0: ``handoff/MANIFEST``, ``handoff/rev2/MANIFEST``
and ``handoff/wombat4/MANIFEST`` are unchanged, and so are the layout
commits they name (``2defa07``, ``50107e8``, ``05a95ba``).

- The own supply analysis (``make supply-em``) annotates every pin. The
  simulator had left the routed netlist's nets and cells named
  ``_NNNNN_`` out of its activity file, so 29% of the pins were annotated
  and the rest were given an activity propagated through the logic. The
  bench is now built with ``--trace-underscore`` and the check fails
  below 95% of the pins. In the refinement window the grid's via stacks
  carry 23% of the DC limit on Wombat-DSA-4 and 25% on release 1.0 (were
  163% and 158%); the open item ``supply_em_refinement`` is closed
  (``runs/wombat4_power.rst``). Release 1.0's workload figures become
  22.8 mW and supply pads at most 2.45 mA (were 27.2 mW and 3.46 mA), with
  the same worst use of a limit, 19.8%.
- ``make signoff`` gives each of its three side-by-side sign-offs 5 jobs.
  From a clean checkout of ``fcf1464`` it ended with exit 0 after 125
  minutes: SIGNOFF PASS for ``wombat``, ``wombat_rev2`` and ``wombat4``,
  every own check passing, every package equal to the committed one
  (``runs/make_signoff.rst``).

Release 2.0
-----------

Release 2.0 is the commit tagged ``v2.0`` (``3ac670a``). It adds Wombat-DSA-4, a
derivative with four correlator lanes in its own outline, beside release
1.0 and revision 2, which ``make signoff`` still rebuilds bit for bit and
signs off. The derivative's package is ``handoff/wombat4``, for the layout
of commit ``05a95ba``.

The derivative
~~~~~~~~~~~~~~

- Function. Revision 2's RTL with ``TAPS`` = 4, set in a copy of its own
  (``wombat4/taps.patch``); VERSION reads 0x0204. No other RTL change was
  needed: placed on a trial outline, the first netlist met 120 MHz at the
  slow corner with +0.653 ns, the correlator with +0.765 ns
  (``runs/wombat4_outline.rst``).
- Performance. A refinement pass takes 32,961 cycles, within the 35,000
  of the requirements without scaling, and refinement takes a steady input
  of up to 1.1625 MS/s without a drop, against the stated 1.09 MS/s
  (``runs/wombat4_rate.rst``).
- Outline. A 1,719.90 um core (455 rows) at 52% and a 2,430 um die, pad
  pitch 89.50 um, with release 1.0's pad map, bond order and QFN-80
  package. The die goal is in ``signoff/wombat4.toml``; the locked limits
  do not hold it yet.
- Layout. Release 1.0's flow and scripts, run from the derivative's folder
  (``make wombat4-flow``), with one more Metal3 fill pattern to keep the
  window that the keep-out reaches above 25%.
- Sign-off. ``signoff run signoff/wombat4.toml`` passes on the routed,
  filled GDS in both modes at three corners: setup +0.628 ns, hold
  +0.054 ns, 42,379 cells. Power and IR drop are taken in the refinement
  window, six passes back to back (71.2 mW, 0.139% drop).

Other changes
~~~~~~~~~~~~~

- ``doc/layout_rev2_change.png`` draws revision 2's wiring over a dimmed
  outline of the chip with its SRAMs, the register file, the spare groups
  used and a scale, and the comment on ``[frozen]`` in
  ``signoff/wombat_rev2.toml`` now says that Via3 and the layers above it
  are kept.
- The SPI and smoke unit benches take the expected VERSION from
  ``+version``, so that they run on the derivative's RTL.
- ``make utilization`` takes the core side from the layout's rows.

Open items
~~~~~~~~~~

- ``supply_em_refinement``: in the refinement window the own supply
  analysis puts the grid's via stacks at 163% of their DC limit on the
  derivative and up to 158% on release 1.0 and revision 2, and gives more
  power than the sign-off for that window (``runs/wombat4_power.rst``).
  ``make supply-em FLOW=build/wombat4/flow`` fails on it, and ``make
  signoff`` ends with that failure. Closed in release 2.0.1: the figures
  came from an activity file that left most pins out.
- ``pad_limited_die_wombat4``: the derivative's die is core-limited at
  2,430 um against the pad-limited 2,240 um.

Release 1.1.1
-------------

Release 1.1.1 is the commit tagged ``v1.1.1`` (``9bab63e``). It replaces the layout of
revision 2 in release 1.1 with one that changes five masks instead of nine,
and fixes one case of the snapshot flag. Release 1.0 is unchanged, and
``make signoff`` still rebuilds it bit for bit before it builds and signs
off revision 2. The package ``handoff/rev2`` is rewritten, and its
MANIFEST names the commit that its layout is built from.

Changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Masks. Via3, Metal4, Via4 and Metal5 are now as released, so the change
  needs Metal1, Via1, Metal2, Via2 and Metal3 only. The router holds the
  wiring of every net that the change does not touch, and reaches the six
  released nets on Metal4 or above that gain loads through taps at their
  old pins (``runs/eco.rst``). The sign-off's ``frozen`` check keeps the
  eight upper wiring masks as released.
- SNAP. An ARM accepted at the ``clk`` edge where TAIL_READY rises left SNAP
  set one cycle later, although that ARM had started the next capture. SNAP
  is now not set in that case (:doc:`interface`, Snapshot flag). In release
  1.1 a host that arms at that edge sees a stale SNAP and clears it with a
  W1C write.
- Logic. The ``irq`` term enters through the NAND gate that drives the
  ``irq`` flop, held by a mux, so the flop keeps its released wiring.
  The change takes 26 spare cells from five groups (``runs/eco_spares.rst``):
  3 flip-flops, 8 NAND2, 6 NOR2, 5 MUX2, 3 inverters and a BUF4.
- Tests. ``test=snap`` covers an ARM accepted in the cycle of the set and
  at the rise of TAIL_READY, and runs on the routed ECO netlist with SDF
  delays at the slow and fast corners (``make rev2-netlist-sdf``).

Changed masks
~~~~~~~~~~~~~

=============================================== ===============================================
Masks                                           Release 1.1.1
=============================================== ===============================================
Metal1, Via1, Metal2, Via2, Metal3              changed: the new wiring and its fill
Via3, Metal4, Via4, Metal5                      as released (sign-off ``frozen``)
TopVia1, TopMetal1, TopVia2, TopMetal2          as released (sign-off ``frozen``)
Every layer below Metal1, Cont included, and    as released (base check against
every other non-wiring layer                    ``eco/base_layers.txt``, sign-off ``frozen``)
=============================================== ===============================================

Package
~~~~~~~

``make handoff FLOW=build/eco`` writes ``handoff/rev2`` as for release 1.1.
Its MANIFEST names commit ``50107e8``, and ``base_layers.txt`` equals
release 1.0's.

==================== =========== ==================================================================
File                 Bytes       SHA-256
==================== =========== ==================================================================
``wombat.gds``       101,538,382 ``56cb979125fb27f580b3e81eeb17940f799bae5b918c09ab82c69183845aae45``
``wombat.v``         8,656,321   ``d445ce22c5e3b4b87414459ade6b05f51aeec73c9f1fd2b7490f4a74e582492f``
``wombat.spef``      62,678,755  ``5abd085c91e0cae1c7e89e30b8deddefa3fe6c20f70da4dc16e51d339b681411``
``base_layers.txt``  1,694       ``f81cbcd4ae2c9e0739b019071a6c20c484ba48f49f145f6a7646ded267b3a44b``
==================== =========== ==================================================================

Figures against the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the release run of ``signoff/wombat_rev2.toml`` and the clean rebuild
(``runs/release_rev2.rst``), ``make own-checks FLOW=build/eco`` and ``make
rev2-timing`` (``runs/eco.rst``).

=============================================== ===================================== ===========
Requirement                                     Release 1.1.1                         Met
=============================================== ===================================== ===========
120 MHz core, both modes signed off flat        setup +0.474 ns, hold +0.062 ns       yes
                                                (worst of both modes)
Refinement pass within 35,000 x 4 / TAPS        65,729 cycles at TAPS = 2 (70,000)    yes
About 32,000 cells                              35,271 after synthesis of revision 2  yes
Ten SRAM macros, fixed four-cycle read          every bank 4 cycles on the routed     yes
                                                netlist
80-pad ring, bond order, pad map                80 pads, ``pad_map.csv`` unchanged    yes
Pad-limited die                                 2,385 um core-limited (2,240 um)      no, open
Die at most 5,688,225 um2 (locked goal)         5,688,225 um2                         yes
North-east keep-out, no fill                    0 shapes up to Metal5                 yes
Status outputs within 12 ns of ``clk``          ``irq`` 10.175 ns slow, 4.031 ns fast yes
                                                (unchanged)
Scan chains                                     1,131, 1,130, 1,132, 1,131, all shift yes
SNAP, IRQ_ENABLE bit 4, VERSION                 ``test=snap`` on the RTL and on the   yes
                                                routed ECO netlist, with SDF delays
Workload power (reported)                       24.78 mW (typical)                    --
=============================================== ===================================== ===========

Spare groups
~~~~~~~~~~~~

The change takes cells from the crossbar group and grid_2_4, grid_3_4,
correlator and sequencer. Left are 17 logic cells and 7 flip-flops in those
five groups, and the 21 other groups whole (``runs/eco_spares.rst``).

Open items
~~~~~~~~~~

- ``pad_limited_die``, as in release 1.0.
- The taps' wires are joined to the released wiring by ``eco/splice.py``,
  outside the router, and checked again by the router's rule check and by
  the sign-off.
- ``test=snap`` cannot tell at the pins an ARM taken at the rise of
  TAIL_READY from one taken an edge later, and relies on the bench's SPI
  timing there. The SDF run excuses three kinds of timing check
  violation and annotates the SRAMs only in part (:doc:`verification`).
- The bench's runs take longer than the design description's guidance of
  40 s on a loaded machine.
- Mutants 96, 100 and 103 stay weaknesses (``runs/mutant_proofs.rst``).

Release 1.1
-----------

Release 1.1 is the commit tagged ``v1.1`` (``5fd66b5``). It adds revision 2 of the chip,
the snapshot interrupt, as a metal-only change on the base layers of
release 1.0, which stays buildable exactly as it was: ``make signoff``
rebuilds release 1.0 bit for bit, signs it off, builds the change on it and
signs that off too. The layout of revision 2 is built from the sources of
commit ``9794726`` (release 1.0's sources and ``eco/``), and its package is
``handoff/rev2``.

The change
~~~~~~~~~~

FLAGS bit 4 (SNAP) is set one ``clk`` cycle after STATUS.TAIL_READY rises,
and cleared by a W1C write, by an accepted ARM and by ``rst_n``.
IRQ_ENABLE bit 4 puts it on ``irq``, and VERSION reads 0x02 in bits 15:8
(:doc:`interface`, Snapshot flag). A host that reads VERSION first can serve
both revisions.

The change takes 26 spare cells from five of the 26 spare groups (the
crossbar group and grid_2_4, grid_3_4, correlator and sequencer): 3
flip-flops, 9 NAND2, 5 NOR2, 4 MUX2, 4 inverters and a BUF4. Left are 17
logic cells and 7 flip-flops in those five groups and the 21 other groups
whole (``runs/eco_spares.rst``). No cell is added, removed, resized or
moved, which the sign-off's goals hold at 0.

Changed masks
~~~~~~~~~~~~~

=============================================== ===============================================
Masks                                           Revision 2
=============================================== ===============================================
Metal1, Via1, Metal2, Via2, Metal3              changed: the new wiring and its fill
Via3, Metal4, Via4, Metal5                      changed: neighbouring wires moved by the router
TopVia1, TopMetal1, TopVia2, TopMetal2          as released (sign-off ``frozen``)
Every layer below Metal1, Cont included, and    as released (base check against
every other non-wiring layer                    ``eco/base_layers.txt``, sign-off ``frozen``)
=============================================== ===============================================

The new wiring needs only Metal1 to Metal3. Keeping Via3 to Metal5 as
released is an open item (``runs/eco.rst``).

Package
~~~~~~~

``make handoff FLOW=build/eco`` writes ``handoff/rev2``: the same files as
release 1.0 and ``base_layers.txt``, the digests of the base layers, which
equal release 1.0's. Its MANIFEST names commit ``9794726``.

==================== =========== ==================================================================
File                 Bytes       SHA-256
==================== =========== ==================================================================
``wombat.gds``       101,553,172 ``fed37deffad2648e1f5f2e8c6762c4713f92646e8af8c8e443cdb84e700c7382``
``wombat.v``         8,656,313   ``91a0bc80e71409460b5938b72fc6c47367ae8b8157bec60291cea734a6f11852``
``wombat.spef``      61,149,931  ``12085fc0abd297ece791172395c3abbbdfe1a5e252fe39e8aa3004bea0bb23f1``
``base_layers.txt``  1,694       ``f81cbcd4ae2c9e0739b019071a6c20c484ba48f49f145f6a7646ded267b3a44b``
==================== =========== ==================================================================

Figures against the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off of revision 2 (``runs/release_rev2.rst``), the record
run of ``signoff/wombat_rev2.toml`` and ``make own-checks FLOW=build/eco``
(``runs/eco.rst``). Requirements that the change cannot move (die, core,
keep-out, pads, bank latency by construction) were checked again all the
same.

=============================================== ===================================== ===========
Requirement                                     Revision 2                            Met
=============================================== ===================================== ===========
120 MHz core, both modes signed off flat        setup +0.481 ns, hold +0.062 ns       yes
                                                (worst of both modes)
Refinement pass within 35,000 x 4 / TAPS        65,729 cycles at TAPS = 2 (70,000)    yes
About 32,000 cells                              36,073 after synthesis of revision 2  yes
Ten SRAM macros, fixed four-cycle read          every bank 4 cycles on the routed     yes
                                                netlist
80-pad ring, bond order, pad map                80 pads, ``pad_map.csv`` unchanged    yes
Pad-limited die                                 2,385 um core-limited (2,240 um)      no, open
Die at most 5,688,225 um2 (locked goal)         5,688,225 um2                         yes
North-east keep-out, no fill                    0 shapes up to Metal5                 yes
Status outputs within 12 ns of ``clk``          ``irq`` 10.175 ns slow, 4.031 ns fast yes
                                                (unchanged)
Scan chains                                     1,131, 1,130, 1,132, 1,131, all shift yes
SNAP, IRQ_ENABLE bit 4, VERSION                 ``test=snap`` on the RTL and on the   yes
                                                routed ECO netlist
Workload power (reported)                       24.77 mW (typical)                    --
=============================================== ===================================== ===========

Open items
~~~~~~~~~~

- ``pad_limited_die``, as in release 1.0.
- Via3, Metal4, Via4 and Metal5 change although the new wiring does not
  need them, because the router moved 33 neighbouring nets on Metal4 and
  Metal5. Holding every other net as fixed wiring was not done. Release
  1.1.1 does it.
- ``test=snap`` runs on the routed netlist without delays, as the sign-off's
  gate-level simulation does; no run with delays from the extraction was
  made. An ARM accepted in the very cycle of a set is not tested. Release
  1.1.1 adds both, and the ARM at the rise of TAIL_READY, which release 1.1
  gets wrong.
- The bench's runs take 47 to 52 s on a loaded machine against the
  design description's guidance of 40 s.
- Mutants 96, 100 and 103 stay weaknesses; 96 and 103 are proved equal
  within their units under an input condition that is not itself proved
  (``runs/mutant_proofs.rst``).

Release 1.0
-----------

Release 1.0 of Wombat-DSA is the commit tagged ``v1.0`` (``2dd85b5``). It is the base
layer for later metal-only changes. Its layout is built from the sources of
commit ``2defa07`` (``rtl/``, ``constraints/``, ``flow/`` and the
synthesis script), which no later commit changes but for the placement
check ``flow/check.tcl``, which builds nothing, and the RTL is frozen at
commit ``1941a59`` with ``TAPS`` = 2. The release run and the clean rebuild
ran at commit ``cfea061`` (``runs/release.rst``); later commits change only
documents and run records.

Package
~~~~~~~

``make handoff`` builds the package from a clean checkout, and
:doc:`integration` describes each file. The netlist, GDS and SPEF stay out
of git, and ``handoff/MANIFEST`` holds their sizes and SHA-256 sums. The
release record ``runs/release.rst`` shows a clean rebuild giving the same
sums.

==================== =========== ==================================================================
File                 Bytes       SHA-256
==================== =========== ==================================================================
``wombat.gds``       101,416,232 ``0290a994cd036821081df983cd72ce922cc80b447ea518644c3af48d50288cec``
``wombat.v``         8,655,265   ``34c18f86d7214effbc9edbe420f9053c8b381409bba2923b0fcf8b3321cde80e``
``wombat.spef``      60,839,837  ``e9325b7f69b018eadc049b322ef9e91501eaed970992218b37e434609ace3511``
``wombat.lef``       42,080      ``1e5e321c670382a09ca711ac05e66328f108879923b3a7fe0cb5b9c31fb2a8fa``
``wombat_slow.lib``  112,807     ``a36ccb9fa72838608899fd7639c260534ba4ac82cc78597a4197560e6c7a36ee``
``wombat_typ.lib``   110,251     ``a4437b53be3702e8f555b503efb00b117ce544be526c244ca1b1e32599547cc4``
``wombat_fast.lib``  110,374     ``7698ed89e06ebf8b47cd30ebbaa40d032dde1325fe1fdb54fd4ad281960c1d3f``
``wombat_func.sdc``  4,985       ``667a1bc88be20e09a797f9385be48ebcb554cdac8f4e9aec4f46b1910ad18cd6``
``wombat_shift.sdc`` 1,652       ``e154aa88e3605a6b67183df5eea014ea0e01bad9d565962491edb8b2b7d0208b``
``pad_map.csv``      6,945       ``323fc466efc2000ad1323007e70b79f26a22606d87821f0cb9cc48c7114ea3d3``
``pin_timing.csv``   3,762       ``c8b512a89d8805d3c8fdf3ca79721ecd36b1fc4ad508eca1e7617d64b34d1571``
``bank_paths.csv``   777         ``940e77e492381d5fc423b1616a95dbf1fbbf8fe428a38ee214d4f4db26d40618``
==================== =========== ==================================================================

Figures against the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off figures come from ``runs/signoff_full.rst`` (section Layout of
2defa07) and the release run ``runs/release.rst``, the others from ``make
own-checks`` on the same layout. Setup is at the slow corner, hold at the
fast corner.

=============================================== ===================================== ===========
Requirement                                     Release 1.0                           Met
=============================================== ===================================== ===========
120 MHz core, both modes signed off flat        func setup +0.838 ns, hold +0.071 ns; yes
                                                shift setup +9.768 ns, hold +0.062 ns
Refinement pass within 35,000 x 4 / TAPS        65,729 cycles at TAPS = 2 (70,000)    yes
About 32,000 cells                              35,284 after synthesis (limit 96,000) yes
Ten SRAM macros, fixed four-cycle read          every bank 4 cycles, 9,999 reads on   yes
                                                the routed netlist
80-pad ring, bond order, pad map                80 pads, ``pad_map.csv``              yes
Pad-limited die                                 2,385 um core-limited (2,240 um)      no, open
Die at most 5,688,225 um2 (locked goal)         5,688,225 um2                         yes
Square core at 52% utilization                  1,674.54 um; 54.0% final, 33.8% rows  yes
North-east keep-out, no fill                    0 shapes up to Metal5                 yes
Static IR drop at most 3%                       VDD 0.052%, VSS 0.047%                yes
DRC and LVS of the filled GDS                   0 markers, LVS clean                  yes
Status outputs within 12 ns of ``clk``          +0.507 ns (``ovf_out``, slow,         yes
                                                ``make pin-timing``)
Stream outputs 7.5 ns before ``out_clk``,       +3.642 ns (``out_data[10]``, slow)    yes
10 pF
Scan, four equal chains                         1,130 to 1,131, all shift             yes
Mutants 85% of 30 and 70% of 20                 28 of 30, 17 of 20                    yes
Coverage 90% of lines and branches              99.6% of lines, 98.9% of branches     yes
Workload power (reported)                       24.74 mW (typical)                    --
=============================================== ===================================== ===========

Open items
~~~~~~~~~~

Each is a row of ``signoff/pending``:

- ``pad_limited_die``: the 1,674.54 um core at 52% needs a 2,385 um die,
  against the pad-limited 2,240 um. A 52% core fits the pad ring only up to
  1,530 um (``runs/rtl_freeze.rst``).

The release run failed no release bar, so no other row was added.

Weaknesses that no check covers are listed in the README.

Changes since the first sign-off
--------------------------------

The first sign-off was the layout of commit ``ef56a4a``, rebuilt from a
clean checkout of ``c04c580``. Since then:

- Every core supply pad feeds the core ring through a stub of its own,
  28 um wide. Before, the south and north stubs ended 2 um short of the
  ring, and eight supply pads carried no current (``runs/supply_pads.rst``).
- 26 groups of spare cells, 338 cells and 1% of the cell area, for
  metal-only changes (:doc:`floorplan`, Spare cells).
- The clock tree builder spaces buffers by load. ``clk`` has 8 levels
  instead of 26 and 3.79 to 3.93 ns of insertion delay instead of 5.64 to
  5.82 ns (``runs/clock_insertion.rst``).
- A scan-mode hold ECO and slew repair with margins on the routed wires.
- A spine region for the crossbar's registers was tried and left off; the
  specification states the select wire (``runs/crossbar_spine.rst``).
- The bank path table covers the whole read, from address issue to the
  window register, and is written as CSV too.
- The hand-off package, with a byte-exact GDS, and the committed views that
  every sign-off run compares with a fresh build.
- Each own check's fault is planted by the sign-off at every release.
- A test-mode run and a check at the pool SRAM pins catch two more
  mutants, and two are proved equal to the RTL (``runs/mutant_proofs.rst``).
- The locked die-area goal.

The setup slack at the slow corner rose from +0.354 to +0.838 ns, the
hold slack fell from +0.075 to +0.062 ns, and the workload power fell from
27.08 to 24.74 mW.
