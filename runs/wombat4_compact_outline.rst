Wombat-DSA-4C: outline trial and floorplan
==========================================

Wombat-DSA-4C is Wombat-DSA-4's netlist laid out in the pad-limited die.
The synthesis of the compact die's run folder gives the same netlist as
Wombat-DSA-4's, byte for byte (``make wombat4-compact-netlist``), so only
the layout differs, from the floorplan on.

Outline
-------

The specification states utilization as the standard cells at scan size
over the placeable area, the core less the macros with their halos (6 um
east and west, 4 um north and south) and the 300 um keep-out. The core side
follows from it:

=========================================== ====================================
Quantity                                    Value
=========================================== ====================================
Standard cells, flip-flops at scan size     661,095 um2
Macros with their halos                     885,517 um2
Keep-out                                    90,000 um2
Core side, sqrt(cells / 0.52 + macros with  1,499.0 um, on 397 rows of 3.78 um:
halos + keep-out)                           1,500.66 um
Placeable area (``make utilization``)       1,277,914 um2
Utilization at sizing                       51.7%
Die, twenty 80 um pads a side between       2,240 um (pad-limited)
180 um corners, 140 um bond pad and seal
Core origin in the die                      (369.60, 370.44) um, 49.6 um from
                                            the pad cells
Pad pitch                                   80.00 um, pads abut
=========================================== ====================================

The placeable area is 1,451 um2 above the plan's estimate because the north
halo of the top reference bank reaches past the core edge and is clipped,
which is why sizing reads 51.7% and not 51.8%. The ring's joints pass the
kit's DRC deck with no I/O filler (``runs/wombat4_compact_pad_ring.rst``),
so the die is 2,240 um square, 5,017,600 um2, inside the locked goal of
5,022,081 um2.

Floorplan
---------

Release 1.0's vertical stack fills a 1,500.66 um core, so the arrangement
was changed through the floorplan settings (``wombat4_compact/settings``),
with release 1.0's floorplan script doing the placing:

- The pool block stands against the west edge (x = 6.24 um, its halo on
  the core edge), which gives the region east of it about 94 um more width
  than release 1.0's 100 um west strip would.
- The control strip below the pool block is 150 um (release 1.0: 220 um).
  The pool's channels stay at 90 um and the spine at 140 um, because global
  routing needed no more (below).
- The reference banks stay at the north edge over the pool block, their
  east end at x = 797 um beside the datapath region, with a 50 um corridor
  between them and the pool block.
- The keep-out stays 300 by 300 um in the north-east corner.

The capture unit's registers were left to the placer, which put them at
the west mouths of the pool channels, next to the converter pads.

Trial on 397 rows
-----------------

The netlist was placed and globally routed on this outline by the released
flow with its settings (scan flip-flops, clock gates, 5% OCV and 250 ps of
setup uncertainty, slow corner for setup). The acceptance test was no
region above about 60% after placement, no global routing overflow and
placed timing within 5% of the period (-0.417 ns).

::

    4_place: setup WNS 0.227 ns, TNS 0.00 ns (slow), hold WNS -0.219 ns (fast)
    6_detail_place: setup WNS 0.687 ns, TNS 0.00 ns (slow), hold WNS -0.217 ns (fast)
    8_global_route: setup WNS 0.588 ns, TNS 0.00 ns (slow), hold WNS 0.100 ns (fast)
    [INFO GRT-9010] 1846 gcell edges exceed the adjusted capacity by 3652 tracks; all have free tracks.

Density by region (``make region-density``, cells over the rows of each
region, placed design with repair buffers):

================================= ========== ========== =======
Region                            Cells um2  Rows um2   Density
================================= ========== ========== =======
Pool block (spine and channels)   152,933    267,536    57.2%
East of the pool                  376,530    772,344    48.8%
South of the pool                 73,649     142,038    51.9%
North of the pool                 90,379     161,196    56.1%
Core                              693,495    1,343,153  51.6%
================================= ========== ========== =======

The densest 100 um bins hold 66 to 69%, one in the datapath's south-east
corner and the rest on the spine and in the channels. The global router's congestion report,
counted by region, puts the gcell edges above their adjusted capacity almost
all in the pool block (1,272 of 1,376), on the macro rows next to the spine,
where the bank pins meet the crossbar. Every such edge still has free
tracks, as at release 1.0 (1,373 edges) and Wombat-DSA-4 (955). The
datapath east of the pool has 30.

Worst setup slack into each unit's registers at placement
(``make unit-slack UNIT_SLACK_ROOT=build/wombat4_compact/root
UNIT_SLACK_STAGE=4_place``), and after detailed placement of the final
run, beside Wombat-DSA-4's after detailed placement:

============ =========== ================= ================= ===============
Unit         Registers   4C, placement     4C, detailed      Wombat-DSA-4
============ =========== ================= ================= ===============
correlator   668         +0.363 ns         +0.821 ns         +0.765 ns
resampler    1,042       +0.227 ns         +0.767 ns         +0.816 ns
peak         649         +0.630 ns         +0.871 ns         +0.783 ns
sequencer    356         +0.703 ns         +0.812 ns         +0.829 ns
pool         272         +0.227 ns         +0.684 ns         +0.653 ns
crossbar     407         +1.939 ns         +1.916 ns         +1.766 ns
============ =========== ================= ================= ===============

The first floorplan met all three tests, so the outline was fixed at 397
rows and no further floorplan was tried. The datapath region is less dense
than the review's estimate (75% and more), because the placer spreads the
datapath into the control strip and the corridor under the reference banks
rather than holding it east of the pool block.

Changes after the trial
-----------------------

The trial's detailed placement carried 18 spare groups: in the smaller
core, 24 of the 36 points of release 1.0's six by six lattice fall on
macros or within their clearances. A seven by seven lattice with a 20 um
search step finds 19 free points outside the pool block, and the
correlator and the peak unit got a group each in place of the shared one,
so the layout carries 26 groups (338 cells, 6,274 um2), as the others do.
Lattice points inside the channels were avoided on purpose, since the
channels hold the most congested edges. The figures of the final run:

::

    Spares: 26 groups, 338 cells, 6274 um2, 0.91 % of the standard-cell area
    6_detail_place: setup WNS 0.684 ns, TNS 0.00 ns (slow), hold WNS -0.216 ns (fast)
    8_global_route: setup WNS 0.487 ns, TNS 0.00 ns (slow), hold WNS 0.101 ns (fast)
    [INFO GRT-9010] 1934 gcell edges exceed the adjusted capacity by 3682 tracks; all have free tracks.
    9_detail_route: setup WNS 0.345 ns, TNS 0.00 ns (slow), hold WNS 0.087 ns (fast)
    Route: 0 antenna violations

Region densities moved by at most 0.6 points (pool block 57.2%, east
48.9%, south 52.5%, north 56.0%). ``make utilization`` reads 51.7% at
sizing, 54.4% placed and 57.0% on the final layout of 3f9dab6.

The region script was seen to fail on a limit below the figures (``--limit
0.55``: "REGION_DENSITY FAIL: pool block (spine and channels) at 57.2%;
north of the pool at 56.0% (limit 55%)", exit 1). The strap current script
(``scripts/strap_currents.py``) fails on a DEF without the pool banks and
on a folder without the grid solve's files.
