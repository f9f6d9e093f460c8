Design review
=============

The plan was reviewed before design work, against the requirements alone,
by working concrete cases through it. A second set of cases came from a
later reading of the plan and the requirements. Each row gives the failing
case, its severity, the fix now in the specification (or the reason for
none) and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``) and listed in `Verification <verification.rst>`__.
A third set came from a reading of the signed-off layout of commit
ef56a4a. A fourth set came from a reading of the plan for revision 2, the
snapshot interrupt by a metal-only change, against the requirements. The
plans of the derivative, of the compact die and of Wombat-DSA-4LP were
reviewed in the same way before their layouts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At 96 kS/s the stream catches up with capture and reads unwritten
       ring slots. A waiting window that keeps claiming banks starves the
       write it waits for.
     - high
     - The stream issues only when sample *i* + 2 is written. The window
       claims banks only when it issues. The write-wait bound is stated
       separately for a pass (5 cycles) and a stream (1 cycle).
     - ``test=streams``, case ``slow_rate_lag_62`` (stream at 96 kS/s
       overtaking capture, checked word for word); crossbar assertion on the write wait, active in
       every run
   * - 2
     - A 12-bit stream position wraps from 4095 to 0 and replays the
       preamble.
     - high
     - Ring sample *n* lies in slot 2048 + (*n* mod 2048); the window
       tracks absolute sample numbers.
     - ``test=streams``, case ``ring_laps`` (three laps, word for word)
   * - 3
     - The core at 52% does not fit the pad ring once scan flip-flops and
       the keep-out are counted.
     - high
     - The core side is derived from the measured cell area. Where it
       exceeds 1,530 um the pads are spread with fillers and the
       pad-limited die is listed as missed.
     - first synthesis and floorplan run in runs/; the floorplan check in CI
   * - 4
     - A pass that starts when sample 2047 lands reads uncaptured ring
       slots at slow rates.
     - medium
     - Pass 1 waits for TAIL_READY (sample 2,180 written).
     - ``test=streams``, case ``slow_rate_lag_62`` (96 kS/s, preamble
       late in the window)
   * - 5
     - The output FIFO's room ignores samples already in the resampler,
       so up to eight samples are lost.
     - medium
     - The resampler issues against credits that count samples in flight.
     - ``test=streams``, case ``ring_laps`` (output held on and off at
       random)
   * - 6
     - The stream start mixed lag units with input samples.
     - medium
     - The stream starts at (OFFSET + 2048) × *S*.
     - ``test=streams``, cases ``stream_start_*`` (scales 0.97, 1.0 and
       1.03, preamble near lag 63)
   * - 7
     - Signal pads faced the north-east keep-out.
     - medium
     - Supply pads end the north and east sides; ``out_data[15:14]`` use a
       corridor between core and pads.
     - floorplan check in CI (pad sides and order, keep-out empty)
   * - 8
     - The size rule could pick ``TAPS`` = 7, which misses the pass budget.
     - medium
     - ``TAPS`` is chosen only among values that meet 35,000 × 4 / ``TAPS``.
     - first synthesis record in runs/; the pass-time goal in every
       sign-off run (``test=workload``)
   * - 9
     - An empty or noise-only snapshot locks after one pass.
     - medium
     - A pass counts only with both peaks above DET_THRESHOLD and inside
       lags 1 to 62; otherwise NO_PREAMBLE and no stream.
     - ``test=refinement`` (empty, noise-only, peaks at lags 0 and 63)
   * - 10
     - A ``rst_n`` pulse inside a frame restarts SPI framing in mid-frame.
     - medium
     - The framing stays in reset until the core has seen ``spi_cs_n`` high.
     - ``test=spi`` (``rst_n`` at each bit position of a frame)
   * - 11
     - Host accesses collide with a pass or a stream.
     - medium
     - ARM, reference writes, snapshot reads and settings writes are
       refused while busy, with a fixed read word and a sticky flag.
     - ``test=refinement`` (accesses during a pass and a stream)
   * - 12
     - The size check allows 96,000 cells against the 32,000 estimate.
     - medium
     - No change: the locked figure is a ceiling. The README reports the
       count against 32,000.
     - first synthesis record in runs/; README targets table
   * - 13
     - The address pin figure was a hold time, not a setup time.
     - low
     - The budgets give setup (MEN, WEN) and hold (address, data) apart.
     - hold at the fast and slow corners in every sign-off run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - From scale 1.0 the 64-lag search cannot acquire both 0.97 and 1.03
       at one preamble position: the down-chirp peak moves by
       1536 × (*a* − 1) lags.
     - high
     - The interface states the range one search covers and the restart
       from 0.985 or 1.015 on the held snapshot (TAIL_INTACT).
     - ``test=streams``, cases ``doppler_*`` (both signs at the same
       start, first search and retry)
   * - 15
     - In capture mode (``test_mode`` 1, ``scan_en`` 0) the merged clock
       domains form same-edge hold paths that neither mode times.
     - medium
     - The shift mode's constraints leave ``scan_en`` free, so capture
       paths between the merged domains are timed for setup and hold.
     - sign-off timing in mode ``shift`` at the slow and fast corners
   * - 16
     - ``spi_cs_n`` rising after the last bit resets the write request
       toggle, so a write is repeated or lost.
     - high
     - Holding registers and toggles are cleared only by ``rst_n``;
       ``spi_cs_n`` clears only the bit counter and frame state.
     - ``test=spi`` (``spi_cs_n`` raised at twelve times after the last
       bit, one to three words)
   * - 17
     - The window's first sample at position 2048 is ambiguous between
       slot 2047 (first lap) and 4095 (later laps); sample −1 aliases to
       slot 4095.
     - medium
     - The window follows absolute sample numbers; sample −1 reads as
       zero.
     - ``test=streams``, case ``ring_laps``; ``test=workload`` (passes
       start at position 0)
   * - 18
     - Fill lands in the north-east keep-out and collides with the cells
       added at assembly.
     - medium
     - No-fill shapes cover the keep-out before fill; the final GDS is
       checked for shapes there.
     - fill stage; ``make check-floorplan-final`` on the final GDS
   * - 19
     - The lossless refinement rate of 1.17 MS/s ignored the 133 ring
       slots already used when pass 1 starts.
     - medium
     - The interface gives 1,915 samples over six longest passes,
       547 kS/s at ``TAPS`` = 2.
     - ``test=case +case=not_settled_steady_input`` (six passes at
       512 kS/s without an input overflow)

Layout review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The south and north stubs of the grid end 2 um short of the core
       ring, so the 16 core supply pads reach the core only through the
       pad rails, and the inner four of each side carry no current. The
       floorplan said otherwise.
     - medium
     - The grid stage draws a stub from every core supply pad into its
       ring, and the supply check fails a pad whose own stub carries
       nothing.
     - ``make supply-em`` (``runs/supply_pads.rst``); sign-off ``grid``
       and ``ir``
   * - 21
     - The bank path table stops at the select register, so it does not
       cover the read from address issue to window register, and the
       select registers lie up to 1,576 um from a DOUT pin, outside the
       spine of the plan.
     - low
     - The table covers all four stages and the address wire. A spine
       region was tried against free placement; free placement is kept,
       since the region broke the SRAM clock balance, and the
       specification states the select wire with its slack.
     - ``make bank-paths`` (``doc/bank_paths.rst``);
       ``runs/crossbar_spine.rst``
   * - 22
     - Seven mutants survive on an argument that no pin shows them.
     - medium
     - A run in test mode with ``scan_en`` at 0 catches the inverted test
       clock of the ``adc_clk`` mux. A model of the pool SRAM checks at
       its pins that A_REN is high exactly for a read, which catches A_REN
       of bank 7 held high. The two scan-output mutants are proved equal to
       the RTL. Three mutants (resampler zero flag, correlator clock
       enable, reference fetch flag) give no proof and stay listed as
       weaknesses.
     - ``test=test_mode``; bank check of ``tb/wombat_pool_sram_model.sv``;
       ``runs/mutant_proofs.rst``; sign-off ``mutants``
   * - 23
     - The base layers hold no spare cells for a metal-only change.
     - medium
     - 26 spare groups (338 cells, 1% of the cell area), one on each
       unit's registers and 20 over a lattice, inputs tied, outputs open.
     - sign-off ``structure`` and ``equiv``; ``make equiv``;
       ``reports/spares.rpt``
   * - 24
     - Only the sizing utilization is given, which an integrator cannot
       compare with the row density.
     - low
     - The floorplan gives both, 54.0% over the core less the keep-out
       and 33.8% of the rows. Case C3 later replaced both by one measure.
     - ``make utilization``
   * - 25
     - ``clk`` reaches its registers 5.64 to 5.82 ns after the pin, with
       26 tree levels, which costs the status outputs their 12 ns
       clock-to-out margin.
     - medium
     - The tree builder spaces buffers by load: 8 levels, 3.79 to
       3.93 ns, 138 ps of skew. The board driver's 2.0 ns stays.
     - ``make clock-tree`` (``runs/clock_insertion.rst``); sign-off
       ``clocks`` and ``slack``

Revision 2 review
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The plan described no spare cells, so a rebuild from its text gives
       the change nothing to connect, and its three flip-flops and about 20
       gates need three to five groups.
     - high
     - The specification states the 26 groups of release 1.0 and how they
       are tied. The groups within reach of the register file are counted
       against the logic before the change is called metal-only.
     - spare inventory near the register file in ``runs/eco_spares.rst``
   * - 27
     - A new flip-flop clocked from a leaf under an idle unit's clock gate
       never sees TAIL_READY rise, so SNAP is never set or never clears. A
       reset taken before the test-mode bypass toggles during shift.
     - high
     - Clock and reset come from the nets of FLAGS bits 0 to 3, found by
       query, with the reset after the test-mode bypass.
     - ``test=snap`` on the ECO's routed netlist (flag set and cleared with
       the sequencer and peak unit idle), without delays (``make
       rev2-netlist-snap``) and with SDF delays at the slow and fast
       corners (``make rev2-netlist-sdf``); ``make scan-shift
       FLOW=build/eco``
   * - 28
     - Stitching the new flip-flops at a chain end on the north side makes
       two scan nets of 1.3 to 1.6 mm on single-strength outputs that also
       drive functional logic.
     - medium
     - The flip-flops are inserted where a chain passes through the
       register file, between two neighbouring flip-flops.
     - ``make scan-shift FLOW=build/eco`` with the new chain lengths; the
       ECO's timing in ``runs/eco.rst``
   * - 29
     - The ``[frozen]`` table compares the ECO with a rebuild of release
       1.0, which need not be the released layout once a tool or setting
       has changed.
     - high
     - The ECO stage checks the rebuilt base against the release's SHA-256
       sums and per-layer digests of the base layers and stops on a
       difference. ``[frozen]`` keeps cells, placement, base layers, pins
       and outline, and accepts changes on metal, via and fill.
     - base digest check of the ECO stage against the sums in
       ``handoff/MANIFEST`` and the committed per-layer digests, seen to
       fail on one added Activ shape (sign-off fault ``eco_base_changed``,
       ``runs/release_rev2.rst``); the ``[frozen]`` table of
       ``signoff/wombat_rev2.toml``
   * - 30
     - A host that arms again without clearing SNAP sees its wait end at
       once and reads a snapshot mixed from two captures.
     - high
     - An accepted ARM clears SNAP, and wins over a set in the same cycle.
     - ``test=snap`` (ARM twice without a W1C, SNAP stays 0 until the
       second capture's TAIL_READY; an ARM accepted in the cycle of the
       set); hand mutant ``arm_loses_to_set``
   * - 31
     - The plan left open whether SNAP rises with TAIL_READY or one cycle
       later, so a test cannot check the set cycle exactly.
     - medium
     - The specification sets SNAP exactly one cycle after TAIL_READY
       rises.
     - ``test=snap`` (exact set cycle)
   * - 32
     - An ARM accepted at the ``clk`` edge where TAIL_READY rises leaves
       SNAP set one cycle later, from the delayed copy, while the new
       capture runs. Found by a bench probe of revision 2.
     - high
     - The set also masks ``cmd_arm``, the accepted ARM one cycle later,
       in the RTL patch and as one NOR2 of the ECO.
     - ``test=snap`` (ARM at the rise, against two reference captures at
       the same clock phase), on the RTL and the routed netlist with and
       without delays; hand mutant ``set_ignores_cmd_arm``

Derivative review
-----------------

These cases came from a reading of the plan for the derivative
Wombat-DSA-4 (four correlator lanes, in its own outline) against the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A derivative configuration that includes release 1.0's limits
       inherits its 2,385 um die goal, which a 2,430 um die never meets,
       and an included limit cannot be overridden.
     - high
     - ``signoff/wombat4.toml`` includes only the locked
       ``signoff/wombat4.limits.toml``, which holds release 1.0's clocks,
       budgets, ceiling and layers and no die goal. The derivative's die
       goal (2,430 um square) stands in ``signoff/wombat4.toml`` until the
       locked limits hold it.
     - ``signoff validate signoff/wombat4.limits.toml``; the derivative's
       sign-off (``runs/wombat4_signoff.rst``, ``goals`` and ``lock``)
   * - D2
     - A pass takes the same multiply-accumulates at any lane count, so
       the workload's average power barely moves while four lanes draw
       about twice the correlator's current during refinement. A drop or
       current check on the average can pass while refinement exceeds it.
     - high
     - The derivative's ``[power]`` table and ``make supply-em`` take the
       activity of six passes back to back. The documents give that
       power beside the workload's average.
     - sign-off ``power`` and ``ir`` in the refinement window (71.2 mW,
       0.139% drop); ``make supply-em FLOW=build/wombat4/flow`` in the
       same window, via stacks at 23% of the DC limit, and for release
       1.0 at 25% (``runs/wombat4_power.rst``)
   * - D3
     - The four-lane products and sums missed by up to 1.6 ns by ideal
       clocks at the plan's first synthesis. An RTL stage added after the
       outline is fixed would not fit the rows at 52%.
     - high
     - A trial outline carried the first synthesis through placement. The
       placed setup slack was +0.653 ns (correlator +0.765 ns), so the
       sources stayed as they were and the outline was fixed from them.
     - ``runs/wombat4_outline.rst`` (``make unit-slack``)
   * - D4
     - The bench reads TAPS from VERSION, so a copy built at the wrong size
       passes every bench check, the scaled pass goal and equivalence.
     - high
     - The locked limits hold ``taps_per_cycle`` at exactly 4 and the pass
       at 35,000 cycles without scaling. The register file and the
       correlator take TAPS from the core's one parameter.
     - sign-off ``goals`` of ``wombat4`` (taps_per_cycle 4, pass_cycles
       32,961)

Compact die review
------------------

These cases came from a reading of the plan for Wombat-DSA-4C
(Wombat-DSA-4's netlist in the pad-limited 2,240 um die) against the
requirements, working the area, rows, pad ring, timing, grid and limits
through the smaller core.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At a 1,500.66 um core the placeable area falls from about 1,983,000
       to 1,276,000 um2, and about 646,000 um2 of the loss comes from the
       region east of the pool block. The resampler, correlator and output
       unit (about 350,000 um2) would sit there near 69% at sizing and 75
       to 81% with buffers, against about 30% in Wombat-DSA-4, and the
       outline was to be fixed before any placement. The TopMetal1 straps
       over the narrower datapath carry about 1.5 times their earlier
       current.
     - high
     - A trial places and globally routes the netlist on 397 rows with a
       floorplan rearranged for it. The outline is fixed only with no
       region above about 60%, no overflow and placed setup within 5% of
       the period, and after three failing floorplans the core grows by
       whole rows up to 404 (1,527.12 um). The supply currents of the
       datapath straps are compared with Wombat-DSA-4's.
     - ``runs/wombat4_compact_outline.rst`` (first floorplan passed:
       regions at most 57.2%, no overflow, placed setup +0.227 ns);
       ``make supply-em FLOW=build/wombat4_compact/flow`` on the routed
       chip (via stacks at 34.9% of the DC limit; the datapath's TopMetal1
       straps carry 1.3 to 1.5 times Wombat-DSA-4's largest current,
       ``runs/wombat4_compact_signoff.rst``)
   * - C2
     - Release 1.0's vertical stack fills a 1,500.66 um core exactly
       (control strip 219.66, pool block 965.68, gap 17.76 and reference
       block 297.56 um). The channels could grow by less than 10 um, and
       every 20 um of wider spine takes about 19,700 um2 from the datapath
       region of C1.
     - medium
     - The arrangement is redesigned by query from the settings: the pool
       block against the west edge, a 150 um control strip, the reference
       banks at the north edge with a 50 um corridor. Channel and spine
       widths come from the trial's global routing, with 90 um channels as
       the floor, and stay at 90 and 140 um.
     - the trial's global routing and its congestion by region (``make
       region-density``, ``runs/wombat4_compact_outline.rst``); the bank
       path table of the routed chip (``doc/bank_paths_wombat4_compact.rst``)
   * - C3
     - Release 1.0 and Wombat-DSA-4 count cells and macros over the core
       less the keep-out, and the compact die would count cells over the
       placeable area. Each level misses 52% under the other's measure
       (Wombat-DSA-4C 68.7% by the old one, release 1.0 31.8% and
       Wombat-DSA-4 33.3% by the new one), no pending row says so, and a
       floorplan check inherited from Wombat-DSA-4 would fail the compact
       die.
     - medium
     - The specification states one measure, standard cells at scan size
       over the placeable area (`Floorplan and clocking
       <floorplan.rst>`__, Utilization). The own utilization script and
       the CI floorplan check compute it with the same code on every
       level. Release 1.0 and Wombat-DSA-4 stand in the pending list with
       their figures.
     - ``make utilization`` on all four levels and the CI floorplan check
       (``make check-floorplan``), seen failing on bad inputs: a pool bank
       moved onto another, the target changed, a pending row removed, a
       pending row that stands with nothing missing, and cells upsized
       above the ceiling
   * - C4
     - At 80 um pitch the pads abut, and the releases had put an I/O
       filler between supply pads. One 1 um filler a side would make the
       die 2,241 um (5,022,081 um2), over a goal locked at 5,017,600 um2,
       which the project could neither meet nor change.
     - low
     - Before the goal was locked, the kit's DRC deck was run on abutting
       pad pairs. The floorplan turns each IOPadIOVdd so that its failing
       side meets a corner, an IOPadVss or an IOPadIOVss, and the locked
       goal leaves room for one 1 um filler a side (2,241 um square).
     - ``make pad-ring-drc`` on the compact ring with the pad cells'
       layout, and ``make pad-ring-drc-final`` on the ring of the final
       GDS (``runs/wombat4_compact_pad_ring.rst``, 84 joints clean); the
       sign-off's ``goals`` check (5,017,600 um2, passed in
       ``runs/wombat4_compact_signoff.rst``)

Low-power review
----------------

These cases came from a reading of the plan for Wombat-DSA-4LP (window
reuse and register-group clock gates on Wombat-DSA-4C's die) against the
requirements, working the reuse through lag groups, passes and the stream,
the new gates through the clock tree, and the power and limit arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Reuse only at the start of a lag group or a pass would keep three
       samples of the last pass's window at the stream's first issue. The
       last group ends near sample 2,110 and the stream starts about 31
       samples lower, so the first streamed outputs would be computed from
       wrong samples, on every stream.
     - high
     - A window reuses the last one only when the integer position moves
       by 0, 1 or 2. Every other move, and the first issue after a start,
       a stop, ARM, the core or datapath reset, and every snapshot issue,
       reads all four banks (the specification, Wombat-DSA-4LP
       implementation).
     - the locked bench's streamed words on every run; the pool read
       check beside the bench (``wombat4_lp/checks``), which counts the
       reads of each window issue, a stream start and the first issue
       after a datapath reset included
   * - P2
     - Placed timing runs on ideal clocks, so a gate's enable seems to
       have the whole period. Once the tree is built below a gate of 600
       flip-flops, the gate's clock leads its registers' by its subtree,
       and an enable accepted at placement could fail with no step
       looking at it.
     - medium
     - Placement gives each group gate's clock pin its estimated lead
       (0.95 ns for 600 flip-flops, scaled by ln *n*, fitted to
       Wombat-DSA-4's gates on the compact die's tree), and the enable
       paths are logged again with propagated clocks after the tree and
       on the routed wires. No group needed a split.
     - the flow's logs of the level (``6_detail_place``, ``7_cts`` and
       ``10_eco`` lines per gate; ``runs/wombat4_lp_signoff.rst``), and
       the sign-off's ``slack`` on the routed chip
   * - P3
     - The plan quoted 73.9 mW and Wombat-DSA-4's split, which sums to
       71.2 mW, so 2.7 mW lay in no row, and the goal of 59.16 mW is 20%
       below 73.949 mW.
     - low
     - The split of Wombat-DSA-4C's window was measured by instance
       before the RTL changed. The 2.7 mW is in the compact die's clock
       tree. The goal stands.
     - ``scripts/power_split.py`` on the sign-off's and the own
       analysis's instance power (``runs/wombat4_lp_baseline.rst``)
   * - P4
     - Reuse was said to raise the lossless input rate, but during
       refinement the ring's room sets it.
     - low
     - The claim was dropped. The rate and the capture waits were
       measured again.
     - ``wombat4/lossless_rate.py`` and ``wombat4_lp/capture_wait.py`` on
       the level's RTL: 1.1625 MS/s as before, a capture write waits at
       most 1 cycle in a pass (``runs/wombat4_lp_rate.rst``)
   * - P5
     - The data flow counts the stages from the address issue and the
       specification from the window request, so the reuse's delay lines
       could be one stage off and misplace every full load and every
       shift of 0 or 2.
     - low
     - The specification gives one numbering, and the shift and full-load
       flag travel down the crossbar's stages beside the read's banks.
     - the bank latency test of the level on its RTL and routed netlist
       (two passes at scales 0.97 and 1.03, every window's four words
       checked at the window register; it fails on a flag one stage
       early and on a wrong shift of 2), and the pool read check of P1
