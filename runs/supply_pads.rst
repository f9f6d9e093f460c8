Supply pad currents
===================

``make supply-em`` ran at commit ``16f3820`` on the layout in
``build/flow``, the signed-off layout of the flow at commit ``ef56a4a``
(final DEF ``c55d1795...``, the same as in the run record make signoff from
a clean checkout). It ran the workload again on the routed netlist (733 s,
``BENCH PASS``) and then solved the core grid at the typical corner:

::

    supply_em: workload power 29.67 mW, of which pads 8.78 mW; core current 17.41 mA at 1.2 V, pad current 2.66 mA at 3.3 V
    supply_em: VDD: 144 straps take 17.41 mA from the pad ring
    supply_em: VSS: 154 straps take 17.41 mA from the pad ring
    SUPPLY_EM PASS

The check passed, but the two inner VDD and VSS pads of the south and north
sides carried exactly 0 mA. The power grid stage had reported stubs into
the pad ring on all four sides (VDD 32, 40, 32 and 40 on the south, west,
north and east sides), and the pad rails join around the die, so some share
was expected at every pad.

Cause
-----

In the final DEF every south and north stub is a TopMetal2 wire from the pad
rails that ends 2 um short of the core ring: it stops at y = 329.32 um on the
south side, where the VDD ring begins at 331.32 um, and starts at 2,055.86 um
on the north side, where the ring ends at 2,053.86 um. The VSS stubs end at
the same place, before they would cross the VDD ring on their own layer. The
grid analysis therefore finds them joined only to the pad cells' rails, and
they take no current. All core current enters at the east and west stubs,
and one stub near a corner of each of those sides is cut short too. Each
line below counts the straps (the supply pins) of one side and those that
carry current, with the check as corrected below:

::

    supply_em: VDD south: 32 straps,  0 of them carrying, 0.00 mA
    supply_em: VDD west : 40 straps, 39 of them carrying, 7.97 mA
    supply_em: VDD north: 32 straps,  0 of them carrying, 0.00 mA
    supply_em: VDD east : 40 straps, 39 of them carrying, 9.44 mA

The grid generator leaves these stubs out, in OpenROAD as in the layout
tool. Declaring the ring as pins (``-pins``) only keeps them, unconnected,
which is what the counts of the run records Core ring to pad ring and
Supply stubs into the south and north pads showed. The model of the check had read every stub of
the DEF. The Verification document (section Supply currents), which says
that the straps enter the pad ring only on the east and west sides, was
right about this layout.

Fix
---

The power grid stage no longer declares pins on the ring. After the
generator has run, it draws a stub from every core supply pad into its ring:

- VDD, on TopMetal2 from the pad's landing over its rail into the VDD ring,
  59 um wide at first.
- VSS, on TopMetal1 from the pad's VSS rail, which lies nearer the core,
  under the VDD ring to the VSS ring, joined by 32 TopVia2 cuts. The stub
  takes the widest stretch of the pad that keeps 3 um from the VDD straps,
  30.2 to 48.0 um at first.

Without ``-pins`` the generator also ends every strap at its own ring, where
the VSS straps used to run on across the VDD ring, and the stubs that ended
short are gone. The stage ran in a copy of the build (``2_scan.def`` of the
same layout), in 45 s:

::

    Grid: u_pad_vdd_s0.u_cell feeds VDD through a 59.0 um TopMetal2 stub on the ring
    Grid: u_pad_vss_s0.u_cell feeds VSS through a 40.2 um TopMetal1 stub with 32 TopVia2 cuts into the ring
    Grid: VDD enters the pad ring at stubs by side: south 4 west 39 north 4 east 39
    Grid: VSS enters the pad ring at stubs by side: south 4 west 38 north 4 east 38
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The check now also gives the current of each core supply pad's own stub,
and fails a core supply pad whose own stub carries nothing. On the
signed-off layout it fails all 16 of them:

::

    supply_em: miss: u_pad_vdd_n0.u_cell has no stub of its own into the core ring
    SUPPLY_EM FAIL: u_pad_vdd_n0.u_cell has no stub of its own into the core ring; ... (and 12 more)

The grid stage stops when a stub would be narrower than 10 um (seen with a
limit of 100 um: ``u_pad_vdd_n0.u_cell leaves 59.0 um for its VDD stub``) or
when a pad has no pin on the stub's layer (seen with VSS on TopMetal2).

Routed layout
-------------

The first sign-off of the routed layout with these stubs (commit
``e180aad``) failed the kit's rules Slt.c.TM1 and Slt.c.TM2 at all 16
stubs: TopMetal1 and TopMetal2 wider than 30 um need slits. The stage now
centres each stub in its stretch and caps it at 28 um
(``pad_stub_max_width``). ``make supply-em`` on the routed layout of commit
``2defa07`` then gave:

::

    supply_em: workload power 27.17 mW, of which pads 8.78 mW; core current 15.33 mA at 1.2 V, pad current 2.66 mA
    supply_em: VDD south:  4 straps,  4 of them carrying, 4.00 mA
    supply_em: VDD north:  4 straps,  4 of them carrying, 3.23 mA
    supply_em: VSS south:  4 straps,  4 of them carrying, 2.99 mA
    supply_em: VSS north:  4 straps,  4 of them carrying, 2.27 mA
    supply_em: VSS  Via1                0.0400          0.202   19.79 %
    SUPPLY_EM PASS

================= =========== ============= ================= =========== =============
Pad               Total, mA   Own stub, mA  Pad               Total, mA   Own stub, mA
================= =========== ============= ================= =========== =============
``u_pad_vdd_s0``  2.228       0.444         ``u_pad_vss_s0``  2.795       0.448
``u_pad_vdd_s1``  1.285       1.285         ``u_pad_vss_s1``  0.992       1.000
``u_pad_vdd_s2``  1.481       1.481         ``u_pad_vss_s2``  1.057       1.076
``u_pad_vdd_s3``  3.294       0.788         ``u_pad_vss_s3``  3.461       0.467
``u_pad_vdd_n0``  2.092       0.443         ``u_pad_vss_n0``  2.607       0.426
``u_pad_vdd_n1``  1.346       1.346         ``u_pad_vss_n1``  0.966       0.973
``u_pad_vdd_n2``  0.965       0.965         ``u_pad_vss_n2``  0.531       0.583
``u_pad_vdd_n3``  2.639       0.476         ``u_pad_vss_n3``  2.920       0.293
================= =========== ============= ================= =========== =============

Every core supply pad now feeds the core ring through its own stub. The
largest pad current is 3.46 mA against the estimated 747 mA rating, and
the largest use of any limit is 19.8% (a VSS Via1 array), where the
signed-off layout of ``ef56a4a`` had 26.6%. The core current is lower than
above (15.3 mA against 17.4 mA) because the new clock tree of the same
commit has 1.9 ns less insertion delay and fewer buffers. These figures
are estimates, as above.

Currents
--------

The figures after the fix come from the signed-off layout with the VDD and
VSS wiring, vias and pins of the new grid stage copied into its DEF, and the
same activity. Placement and routing were not run again, so they are
estimates of the next layout. Every pad current is an estimate in any case.
It comes from a model of the pad ring's rails, which the pads hold at the
supply and which the straps draw from, and it leaves out the resistance
inside the pad cells. The kit gives no rating for its supply pads, so the
rating of 747 mA is derived from the pad LEF's metal (the least of the
supply pin at the bond pad and twice the ring rails), times the layers'
DC limits.

===================== =========== =========== =============
Pad                   Before, mA  After, mA   Own stub, mA
===================== =========== =========== =============
``u_pad_vdd_s0``      4.144       2.532       0.531
``u_pad_vdd_s1``      0.000       1.497       1.497
``u_pad_vdd_s2``      0.000       1.688       1.688
``u_pad_vdd_s3``      5.036       3.584       0.903
``u_pad_vdd_n0``      3.826       2.412       0.543
``u_pad_vdd_n1``      0.000       1.643       1.643
``u_pad_vdd_n2``      0.000       1.159       1.159
``u_pad_vdd_n3``      4.401       2.893       0.539
``u_pad_vss_s0``      4.272       3.150       0.521
``u_pad_vss_s1``      0.000       1.206       1.214
``u_pad_vss_s2``      0.000       1.266       1.290
``u_pad_vss_s3``      4.922       3.710       0.481
``u_pad_vss_n0``      3.934       2.984       0.515
``u_pad_vss_n1``      0.000       1.259       1.268
``u_pad_vss_n2``      0.000       0.631       0.695
``u_pad_vss_n3``      4.280       3.201       0.310
VDD ring rails        5.036       2.681
VSS ring rails        4.922       3.204
===================== =========== =========== =============

Each pad's rating is 747 mA and that of the rails 374 mA. The largest share
is now 3.71 mA (0.50%), against 5.04 mA (0.67%) before. The outer pads of
each side still take more than their own stub, because the analysis takes
every supply pin as an ideal source, so that the east and west stubs draw
half (VDD) to two thirds (VSS) of the core current through the pad rails
around the corners.

The largest pieces of the core grid, against width or cut area times the
layer's limit in the technology LEF:

============================ ================ ================ ==========
Piece                        Before, mA       After, mA        Limit, mA
============================ ================ ================ ==========
VSS TopMetal1                4.206            4.206            270.0
VDD TopMetal1                3.591            3.591            270.0
VSS TopVia2 array            2.190            2.190            291.6
VDD TopVia2 array            0.842            1.972            291.6
VDD TopMetal2                0.842            0.619            96.0
VSS TopMetal2                0.610            0.505            96.0
VSS Via1 array               0.0537 (26.6%)   0.0536 (26.5%)   0.202
VDD Via1 array               0.0368 (18.2%)   0.0369 (18.2%)   0.202
VDD Metal1                   0.0242           0.0198           0.440
============================ ================ ================ ==========

Both TopMetal1 pieces lie in the rails of ``u_pad_out_clk`` on the east side,
where the analysis draws that pad's own 8.47 mW from the core grid. A Via1
array of the VSS grid remains the largest use of a limit. Before the fix the
largest VDD TopVia2 current was in a smaller array, rated 121.5 mA.

Commands
--------

The runs after the first used the check as corrected here, uncommitted on
top of ``16f3820``, with the activity of the first run. The copied DEF and
the grid stage's copy of the build are in ``build/supply_work``:

::

    make supply-em
    python3 scripts/supply_em.py --activity build/supply_work/before/workload.saif \
        --out build/supply_work/check_signed_off
    python3 scripts/supply_em.py --def build/supply_work/explore/wombat_stubs.def \
        --activity build/supply_work/before/workload.saif --out build/supply_work/check_stubs
    cd build/supply_work && openroad -exit -no_init -threads 8 -log build/flow/logs/pdn.log flow/pdn.tcl

Not checked
-----------

The section Routed layout gives the run on the routed layout, whose
sign-off is in ``runs/signoff_full.rst``. Before it, the layout was not
placed or routed with the new grid. A scratch check of the south and north pad rows, with the pad
cells of the GDS and the grid of the new stage, found no width, spacing or
TopVia2 enclosure fault on TopMetal1, TopVia2 and TopMetal2 away from the
edges of its windows, and no stub touching a pad pin of another supply.
Metal fill was left out of it. The grid stage also ran in the layout tool,
with the same supply pad stubs and one or two stubs more or fewer near the
corners on the east and west sides.

Activity of every pin
---------------------

The currents above rest on an activity file that held 29% of the pins:
the simulator left the routed netlist's nets and cells named ``_NNNNN_``
out of its trace, and the analysis propagated an activity through the
logic for the rest. Since commit ``fcf1464`` the bench keeps them and the
check fails below 95% of the pins annotated (``runs/wombat4_power.rst``).
The own checks of ``make signoff`` at that commit, on the same layout,
give 22.8 mW at the workload (8.8 mW of it in the pads), 11.7 mA of core
current, supply pads at most 2.45 mA (``u_pad_vss_s0``) and a largest
use of any limit of 19.8% (a VSS Via1 array), every core supply pad
carrying current through its own stub (``runs/make_signoff.rst``).
