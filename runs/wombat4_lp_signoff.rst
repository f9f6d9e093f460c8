Wombat-DSA-4LP: layout, power and sign-off
==========================================

Wombat-DSA-4LP was laid out by ``make wombat4-lp-flow`` in
``build/wombat4_lp/flow``, from synthesis on, with Wombat-DSA-4C's outline,
pad ring, floorplan and grid and the level's own placement, clock tree and
ECO scripts (``wombat4_lp/``). The RTL is ``wombat4_lp/power.patch`` of
``d780dde``. One flow run made the layout that every figure below
measures; later commits changed only tests and the package's commit
line, and the GDS, netlist and SPEF sums of the package are the same at
``475a1ad`` and ``afa624e``, the layout commit that the package names.

Synthesis and placement
-----------------------

Synthesis gave 41,848 cells and 4,850 registers (Wombat-DSA-4C: 42,379
cells, 4,820 registers). The gates' enables replace the hold muxes of the
gated registers, so the netlist is smaller although it has 30 more
registers for the reuse. The sign-off's ``size`` check counts 41,814.
Utilization under the specification's one measure, standard cells at scan
size over the placeable area, is 52.0% at sizing, 54.6% placed and 56.8%
final (``make utilization FLOW=build/wombat4_lp/flow``). No floorplan
region is above 59.0% (``make region-density``).

Every group gate was moved to the middle of the flip-flops that it drives
after global placement, and placement and repair saw each gate's clock pin
early by its estimated lead: 0.95 ns x ln *n* / ln 600 for *n* flip-flops,
fitted on the compact die's tree to Wombat-DSA-4's unit gates, which led
their 32 to 1,041 flip-flops by 0.50 to 1.10 ns at the slow corner. After
the clock tree the lead was measured and each enable path read again with
propagated clocks:

=================================== ===== ========= ========== ========== ========== ==========
Gate                                Flops Lead est. Lead meas. Placed     Clock tree Routed
=================================== ===== ========= ========== ========== ========== ==========
``u_correlator.u_handover_gate``    45    0.57 ns   0.61 ns    +3.100 ns  +3.002 ns  +2.110 ns
``u_peak.u_candidate_gate``         320   0.86 ns   0.72 ns    +3.010 ns  +3.007 ns  +3.358 ns
``u_peak.u_fit_gate``               172   0.76 ns   0.77 ns    +2.782 ns  +2.551 ns  +1.859 ns
``u_peak.u_magnitude_gate``         120   0.71 ns   0.67 ns    +5.749 ns  +5.773 ns  +6.011 ns
``u_resampler.u_parameter_gate``    74    0.64 ns   0.72 ns    +3.428 ns  +3.419 ns  +2.788 ns
``u_sequencer.u_multiplier_gate``   105   0.69 ns   0.70 ns    +3.283 ns  +3.224 ns  +3.144 ns
``u_sequencer.u_pass_state_gate``   208   0.79 ns   0.84 ns    +3.859 ns  +3.623 ns  +3.105 ns
=================================== ===== ========= ========== ========== ========== ==========

The worst enable path starts at the core reset synchronizer, since every
group with a reset is clocked in reset. No gate had a lead large enough to
need a split. Timing at each stage, slow corner with scan flip-flops,
gates, OCV and uncertainty for setup, fast corner for hold:

::

    4_place: setup WNS 0.855 ns, TNS 0.00 ns (slow), hold WNS -0.215 ns (fast)
    6_detail_place: setup WNS 0.975 ns, TNS 0.00 ns (slow), hold WNS -0.206 ns (fast)
    7_cts: setup WNS 0.881 ns, TNS 0.00 ns (slow), hold WNS 0.100 ns (fast)
    8_global_route: setup WNS 0.752 ns, TNS 0.00 ns (slow), hold WNS 0.100 ns (fast)
    9_detail_route: setup WNS 0.703 ns, TNS 0.00 ns (slow), hold WNS 0.077 ns (fast)
    Eco: power recovery resized 660 cells, added 42 and removed 0, setup 0.703 to 0.414 ns, hold 0.077 to 0.083 ns
    10_eco: setup WNS 0.508 ns, TNS 0.00 ns (slow), hold WNS 0.085 ns (fast)

The power recovery pass downsizes cells with slack above 0.3 ns in the
routed ECO. Its own share of the power saving was not measured.

Clock tree
----------

The tree below the gates has 304 ``sg13g2_buf_8``, 510 ``sg13g2_buf_4``,
98 ``sg13g2_buf_2`` and 50 ``sg13g2_buf_16``, against Wombat-DSA-4C's 770,
42, 170 and 43. The compact die's tree builder had chosen the larger
buffer on most branches; on this netlist it chose the mix of
Wombat-DSA-4. A trial that offered the builder only ``sg13g2_buf_2`` and
``sg13g2_buf_4`` gave the same clock-network power within 0.05 mW right after the tree
(typical corner, default activity),
so the flow keeps the released buffer list. The SRAM clock pins lie -101
to +51 ps from their registers (``make clock-tree``).

Power
-----

The sign-off's ``power`` check, typical corner, six refinement passes from
7,597,565 to 9,245,550 ns, the window of Wombat-DSA-4C, since the pass
keeps its 32,961 cycles. Split by ``scripts/power_split.py``:

====================== ============= ============== ==================
Part                   Wombat-DSA-4C Wombat-DSA-4LP Change
====================== ============= ============== ==================
Flip-flops             23.96 mW      19.05 mW       -4.91 mW
Combinational          13.83 mW      13.49 mW       -0.34 mW
Clock tree and gates   10.88 mW      6.48 mW        -4.40 mW
SRAM                   17.81 mW      5.06 mW        -12.75 mW
Pads                   7.46 mW       7.47 mW        +0.01 mW
Total                  73.949 mW     51.551 mW      -22.40 mW (-30.3%)
====================== ============= ============== ==================

=============== ============= ==============
Unit            Wombat-DSA-4C Wombat-DSA-4LP
=============== ============= ==============
u_pool          19.01 mW      5.34 mW
u_resampler     17.73 mW      16.60 mW
u_correlator    12.15 mW      11.36 mW
pads            7.46 mW       7.47 mW
u_peak          4.69 mW       0.32 mW
u_crossbar      3.76 mW       3.75 mW
u_sequencer     2.66 mW       0.36 mW
u_reference     2.30 mW       2.23 mW
u_output        1.91 mW       1.67 mW
clock root      1.06 mW       1.29 mW
other units     1.23 mW       1.17 mW
=============== ============= ==============

The pool banks read 199,150 times in the window's 197,766 cycles, against
787,578 (``wombat4_lp/run_checks.py`` counts the same 199,150 at the
SRAM pins, 1.011 a window). The peak unit and the sequencer fell by 6.67
mW together, and the clock tree by 4.40 mW, of which about 2 mW is the
buffer mix above. The goal, at most 59.16 mW, holds with 7.6 mW to spare.

The own supply analysis (``make supply-em``) gives the same window 47.19
mW (Wombat-DSA-4C: 67.45 mW), with the difference to the sign-off in the
flip-flops' internal power as before (``runs/wombat4_power.rst``). Its
worst grid via stack carries 33.0% of the LEF's DC limit with the 1.15
core margin (Wombat-DSA-4C: 34.9%), and every supply pad under 1.3% of its
rating. The stream phase of the workload (4,243,623 to 4,289,000 ns,
1,002 stream samples out) draws 49.53 mW in the same analysis, 36.99 mW
of it in the pads (Wombat-DSA-4C: 55.03 mW, the same pads).

Bank paths
----------

``make bank-paths FLOW=build/wombat4_lp/flow`` on the routed chip
(``doc/bank_paths_wombat4_lp.rst``):

=================================== ============== ==============
Figure                              Wombat-DSA-4C  Wombat-DSA-4LP
=================================== ============== ==============
Worst stage (DOUT to output reg.)   +0.594 ns      +0.866 ns
Crossbar select stage, worst        +4.735 ns      +3.457 ns
Window stage                        +6.455 ns      +6.190 ns
Select wire, DOUT to select, most   2,004 um       2,309 um
=================================== ============== ==============

The bank latency test of the level (two passes at scales 0.97 and 1.03)
passed on the RTL and the routed netlist: 65,725 reads in 65,632 window
issues, every one in 4 cycles, and every window's four words right at the
window register.

Sign-off
--------

``signoff run signoff/wombat4_lp.toml -j 8`` on this layout, beside the
own checks, passed every check but ``record``, which needs a recorded row
(2,483 s). The recorded run, ``signoff run signoff/wombat4_lp.toml
--record -j 8`` at commit ``0ca0e6e`` (layout sources as at ``afa624e``),
beside the mutant proofs, passed every check and wrote the level's 18
figures to ``runs/signoff.csv``:

::

    PASS  slack        39 of 39 items passed
    PASS  power        5 of 5 items passed, 1294 s
    PASS  ir           2 of 2 items passed, 1826 s
    PASS  gatesim      18 of 18 items passed, 2269 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=41814 die_area_um2=5.0176e+06 ... power_mw=51.551 ... setup_slack_ns=0.41047 hold_slack_ns=0.077609 ...
    SIGNOFF PASS wombat4_lp: 31 passed; not applicable: frozen, levels, record

The first run's figures are the same.

The own checks passed on the same layout: scan shift through four chains
of 1,212 and 1,213, outputs after reset in four states on RTL and netlist,
bank paths, clock tree, supply currents, keep-out and floorplan, and the
pad ring of the final GDS (84 joints clean, ``make pad-ring-drc-final``).
The first bank latency run failed, because the test then followed only
the first lag group of one pass at scale 1.0 and required every bank as
every window word; the test was extended as above and passes.

Rebuild from a clean checkout
-----------------------------

``make -k signoff-wombat4-lp`` in a fresh clone of ``3b89565`` (after the
release commit), with an empty build folder and HOME, wrote the sources,
ran the flow from synthesis to the filled GDS and the views, packaged
them, signed off and ran the own checks. It ended with exit 0 after
4,131 s:

::

    cells 41848
    Eco: power recovery resized 660 cells, added 42 and removed 0, setup 0.703 to 0.414 ns, hold 0.077 to 0.083 ns
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wombat4_lp: 31 passed; not applicable: lock, frozen, levels
    check_floorplan: 0 failures
    supply_em: window power 47.19 mW, of which pads 8.52 mW; core current 32.23 mA at 1.2 V, pad current 2.58 mA at 3.3 V
    Own checks passed

The package, with the sums of the GDS, netlist and SPEF, equals the
committed one, and every figure equals the recorded run's. ``lock`` was not
applicable, since the clone had no lock folder beside it; it passed in the
recorded and release runs. This is one level of the five that ``make
signoff`` builds, not a run of that rule.

Not checked: glitch power (the activity comes from a run without cell
delays), the power recovery pass's own saving, and the power at the slow
and fast corners.
