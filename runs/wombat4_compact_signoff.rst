Wombat-DSA-4C: sign-off
=======================

The compact die was built by the released flow in its own folder
(``make wombat4-compact-flow``), with the floorplan of
``runs/wombat4_compact_outline.rst``, and signed off with
``signoff run signoff/wombat4_compact.toml``. Two runs decided something
before the recorded one.

GatPoly density
---------------

The first sign-off, on the layout of ``3f9dab6``, failed one rule of the
kit's density deck:

::

    FAIL  drc          3 of 4 items passed, 2642 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1120.00, 1120.00) in wombat
    GatPoly    Density % = 13.53%  [Min = 15.00%]

Every other check that had ended by then passed, and the run was stopped.
The fill is the same as Wombat-DSA-4's, which read 15.80%, but the pad
ring, with almost no GatPoly, takes a larger share of the 2,240 um die
(55% against 50% of the 2,430 um die), and the denser core leaves slightly
less room for fill. The front-end fill pattern of the compact die
(``wombat4_compact/flow/gds.py``) now draws a 2.4 um GatPoly bar across
each 3.2 um Activ square instead of 1.6 um, which keeps 0.4 um of Activ on
each side of the bar and 2.2 um between bars (GFil.b, GFil.c and GFil.j
hold). The fill area is unchanged at 0.774 mm2. The kit's density deck
alone, run on the new GDS before the next sign-off (``run_drc.py
--density_only``, 387 s), read:

::

    Activ      Density % = 36.90%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 15.44%  [Min = 15.00%]

Status outputs
--------------

The hand-off's pin timing report of the same layout put the status
outputs 0.234 ns past their 12 ns budget at the slow corner:

::

    func,slow,status_out,irq lock ovf_in ovf_out,setup,-0.233526,11.983526,11.750000,ovf_in,u_core.u_regs.flags[1]$_DFF_PN0_/Q,ovf_in

The register file lies north of the pool block, about 2 mm of wire from
the south side's status pads, behind a scan flip-flop of size 1 and two
small inverters. The flow's ECO session times the routed wires at their
nominal capacitance and gave the same path +0.345 ns, its worst. The pin
timing report scales the capacitance by 1.12 at the slow corner, as the
sign-off does, and loads the clk pin with its bond pad, which put the path
0.58 ns later. The sign-off's own timing, which reads the bond pad as a
black box, passed it.

The compact die's ECO script (``wombat4_compact/flow/eco.tcl``) now runs
release 1.0's ECO with the status outputs' budget 0.7 ns tighter during
the repair, and restores it afterwards. The repair upsized two cells:

::

    Eco: worst slack -0.355 ns with the status outputs' tighter budget
    Eco: setup 0.345 to 0.477 ns, hold 0.087 to 0.088 ns

================================ ============= =============
Status outputs, slow corner      3f9dab6       e00b485
================================ ============= =============
Pin timing report, setup slack   -0.234 ns     +0.260 ns
Flow, routed, worst setup slack  +0.345 ns     +0.477 ns
================================ ============= =============

Recorded run
------------

``signoff run signoff/wombat4_compact.toml --record`` on the layout of
``e00b485`` (-j 6, beside the own checks and a CI run) ended after 53
minutes:

::

    PASS  slack        39 of 39 items passed, 390 s
    PASS  ir           2 of 2 items passed, 2091 s
    PASS  drc          3 of 3 items passed, 2533 s
    PASS  gatesim      18 of 18 items passed, 3122 s
    PASS  mutants      2 of 2 items passed, 3176 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=42379 die_area_um2=5.0176e+06 ... power_mw=73.949 ... setup_slack_ns=0.4413 hold_slack_ns=0.044964 ...
    SIGNOFF PASS wombat4_compact: 31 passed; not applicable: frozen, levels, record

================================== ================== ==================
Figure                             Wombat-DSA-4       Wombat-DSA-4C
================================== ================== ==================
Die                                5,904,900 um2      5,017,600 um2
Setup, func, slow                  +0.628 ns          +0.441 ns
Hold, worst mode and corner        +0.054 ns          +0.045 ns (shift, fast)
Status outputs, sign-off, slow     --                 +2.584 ns (ovf_out)
Power, refinement window           71.2 mW            73.9 mW
IR drop, VDD and VSS               0.139%             0.151%, 0.149%
Cells after synthesis              42,379             42,379
Mutants caught (all, control)      28/30, 17/20       28/30, 17/20
================================== ================== ==================

The survivors are those of Wombat-DSA-4 (14, 20, 96, 100 and 103), since
the RTL is the same.

Bank paths
----------

From ``make bank-paths FLOW=build/wombat4_compact/flow`` on the routed
chip (``doc/bank_paths_wombat4_compact.rst``), beside Wombat-DSA-4's:

=================================== ============== ==============
Figure                              Wombat-DSA-4   Wombat-DSA-4C
=================================== ============== ==============
Worst stage (DOUT to output reg.)   +0.690 ns      +0.594 ns
Crossbar select stage, worst        +4.248 ns      +4.735 ns
Window stage                        +5.738 ns      +6.455 ns
Select wire, DOUT to select, most   2,337 um       2,004 um
=================================== ============== ==============

The pool block stands nearer the datapath in the smaller core, so the
select wire is shorter and the crossbar stage has more slack. The bank
latency test passed on the routed netlist, every bank in four cycles.

Own checks
----------

``make own-checks check-floorplan-final utilization
FLOW=build/wombat4_compact/flow`` on the same layout passed: four scan
chains of 1,205 flip-flops shift, outputs after reset in four states, bank
latency, bank paths, clock tree (``clk`` insertion 3.986 to 4.142 ns,
156 ps skew, SRAM clock pins -78 to +51 ps from their registers), supply
currents in the refinement window (67.45 mW, via stacks at 34.9% of the DC
limit with the 1.15 margin, estimates at the typical corner), keep-out and
floorplan (0 failures), utilization 57.0%.

The release run with the planted faults is in
``runs/release_wombat4_compact.rst``.
