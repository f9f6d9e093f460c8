Pad ring DRC of Wombat-DSA-4C
=============================

The compact die has 20 pads a side at 80 um pitch between 180 um corner
cells, so the pad cells abut with no I/O filler between them, and the
70 um bond pads in front of them are 10 um apart. The pad cells' layout
reaches 0.62 um past each side of their 80 um outline, so the shapes of
two neighbours overlap at every joint. The sign-off's DRC reads the pad
cells as black boxes and cannot see these joints. You therefore check the
ring on its own with the kit's DRC deck, built from the pad cells' layout.

How the check runs
------------------

``scripts/pad_ring_drc.py`` reads every pad, corner, I/O filler and bond
pad with its orientation from a floorplan DEF and writes a GDS of the ring
alone from the platform's ``sg13g2_io.gds`` and ``bondpad_70x70.gds``.
Before the deck runs, the script holds every placement to KLayout's own DEF
reader, holds every cell's GDS to its LEF outline (origin at the LEF
origin, 0.62 um of overhang), and checks that every pad turns its bond edge
to the die edge. It then runs the kit's ``run_drc.py`` as installed on that
GDS, and once more on one of each kind of cell alone (a pad with its bond
pad, a corner, a filler).

A marker that lies within 0.7 um of a marker of the same rule on the cell
alone belongs to that cell's own layout. It is listed apart and not
counted. Every other marker is given to the cells that it touches, which is
the joint where it lies. The check ends with ``PAD RING DRC PASS`` when no
joint has a marker, and fails when any table of the deck did not finish or
its report is missing.

In deep mode the deck reports a marker once in the cell where it holds for
every placement, with one sample path to the top. The script repeats such a
marker at every placement of that cell (or of those in the orientation that
names a cell variant). The pair rows below gave the same 5,893 markers and
the same joints in deep mode and in flat mode (``build/pad_ring_test/rows_flat``,
deck 410 s against 133 s).

Commands, from the repository's root, with 4 deck processes of one thread:

::

    python3 scripts/pad_ring_drc.py --def build/wombat4_compact/flow/1_floorplan.def --out build/pad_ring/wombat4_compact
    python3 scripts/pad_ring_drc.py --out build/pad_ring/rows --row "IOPadIOVdd IOPadIn" --row "IOPadVss IOPadIOVdd:FN IOPadIn" ...

The deck is ``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py``
with ``ihp-sg13g2.drc`` (MD5 ``8f1c1cc1dc13e59619623d61516228a7``), run by
KLayout 0.30.8 with ``--no_density --run_mode=deep --mp=4
--density_thr=1``. The main and the extra rules ran, recommended rules
included, as in the sign-off. The GDS was written with KLayout's Python
module 0.30.12.

Compact ring
------------

The floorplan as it now stands (``make pad-ring-drc
FLOW=build/wombat4_compact/flow``, floorplan DEF MD5
``59cf794d78a03adc07bf9a175e3b6774``) passes, with every IOPadIOVdd turned
so that its contact side meets a corner or an IOPadVss:

::

    u_pad_iovdd_e0.u_cell east W (as its row, row W): left side meets u_pad_iovss_e0.u_cell (IOPadIOVss W), right side meets IO_CORNER_NORTH_EAST_INST (Corner S)
    u_pad_iovdd_n0.u_cell north S (mirrored, row FS): left side meets u_pad_test_mode.u_cell (IOPadIn FS), right side meets u_pad_vss_n1.u_cell (IOPadVss FS)
    u_pad_iovdd_s0.u_cell south FN (mirrored, row N): left side meets u_pad_clk.u_cell (IOPadIn N), right side meets u_pad_vss_s1.u_cell (IOPadVss N)
    u_pad_iovdd_w0.u_cell west FW (as its row, row FW): left side meets u_pad_adc_data_15.u_cell (IOPadIn FW), right side meets IO_CORNER_NORTH_WEST_INST (Corner FS)
    Run time 465 s (deck 335 s, cells alone 125 s)
    PAD RING DRC PASS: 84 joints clean

No joint needs a 1 um sg13g2_Filler200, so the ring fits the 2,240 um die.
The rest of this section records the first run, which failed and led to
the rule that the floorplan uses now.

The first run used ``build/wombat4_compact/flow/1_floorplan.def`` of the compact
die's floorplan (MD5 ``517ccb45db67a4398e42b29c53a63c4a``). All 164
placements agreed with KLayout's DEF reader. Of the 84 joints, 83 are clean:

::

    ring: all 164 placements agree with KLayout's DEF reader
    ring: deck ended with exit 1 after 305 s
    ring: 38 of 38 rule tables finished
       north  u_pad_vss_n1.u_cell (IOPadVss FS) right | left u_pad_iovdd_n0.u_cell (IOPadIOVdd FS): clean
       north  u_pad_iovdd_n0.u_cell (IOPadIOVdd FS) right | left u_pad_test_mode.u_cell (IOPadIn FS): Cnt.b 41
    Run time 410 s (deck 305 s, cells alone 100 s)
    PAD RING DRC FAIL: 41 markers at 1 joints or places

"Left" and "right" are the sides of each cell in its own frame, along its
80 um width. The four IOPadIOVdd cells are placed as follows:

=============== ===== ============== ========================= ========================== =========
Cell            Side  Orientation    Left side meets           Right side meets           Result
=============== ===== ============== ========================= ========================== =========
iovdd_w0        west  E, mirrored    NW corner                 adc_data[15], right side   clean
iovdd_s0        south FN, mirrored   clk, left side            vss_s1, right side         clean
iovdd_e0        east  W              iovss_e0, right side      NE corner                  clean
iovdd_n0        north FS             vss_n1, right side        test_mode, left side       Cnt.b 41
=============== ===== ============== ========================= ========================== =========

The joints by kind:

=============================================================== ===== ==========
Joint (left cell, right cell, in the row's own direction)       Count Result
=============================================================== ===== ==========
Pad beside a corner cell, two IOPadIOVdd among them             8     clean
Two pad cells of one orientation, neither an IOPadIOVdd         70    clean
IOPadIOVss, then IOPadIOVdd (east)                              1     clean
IOPadIOVdd mirrored between IOPadVss and IOPadIn (south)        2     clean
IOPadIOVdd mirrored, right side to the right side of IOPadIn    1     clean
IOPadVss, then IOPadIOVdd (north)                               1     clean
IOPadIOVdd, then IOPadIn, one orientation (north)               1     Cnt.b 41
=============================================================== ===== ==========

The report in ``build/pad_ring/wombat4_compact/report.txt`` lists every
joint by name.

Cause
-----

The contact errors arise only where the right side of an IOPadIOVdd, in its
own frame, meets the left side of its neighbour. A neighbour that is turned
the other way meets it with its own right side, and that joint is clean.
The DEF orientation decides which way the right side faces. It faces north
on the west row (FW) and the east row (W), and east on the south row (N)
and the north row (FS).

The floorplan assumes that the right side faces the previous pad in bond
order on the north row and the next one elsewhere. On the north row it
faces the next pad, so ``u_pad_iovdd_n0`` stays FS with its right side on
``test_mode``, which is the failing joint. On the west row it faces the
previous pad, the corner, so ``u_pad_iovdd_w0`` was mirrored where it did
not need to be. That joint happens to be clean, because ``adc_data[15]``
meets it with its right side too.

Fix
---

The IOPadIOVdd cell must face its right side to the previous pad in bond
order on the west row and to the next pad on the other three. The floorplan
would then mirror ``u_pad_iovdd_n0`` (S) and leave ``u_pad_iovdd_w0`` as its
row places it (FW). A copy of the same DEF with only these two pads and
their bond pads turned that way was checked:

::

    python3 scripts/pad_ring_drc.py --def build/pad_ring_test/compact_reoriented.def --out build/pad_ring_test/compact_reoriented
      u_pad_iovdd_n0.u_cell north S (mirrored, row FS): left side meets u_pad_test_mode.u_cell (IOPadIn FS), right side meets u_pad_vss_n1.u_cell (IOPadVss FS)
      u_pad_iovdd_w0.u_cell west FW (as its row, row FW): left side meets u_pad_adc_data_15.u_cell (IOPadIn FW), right side meets IO_CORNER_NORTH_WEST_INST (Corner FS)
    Run time 442 s (deck 320 s, cells alone 119 s)
    PAD RING DRC PASS: 84 joints clean

=========================== ================== ============== =============
DEF                         iovdd_w0, iovdd_n0 Failing joints Joint markers
=========================== ================== ============== =============
Floorplan as built          E, FS              1              41 (Cnt.b)
Reoriented copy             FW, S              0              0
=========================== ================== ============== =============

The floorplan script was corrected in this way, and the run at the top of
this section is its result.

Pairs of pads
-------------

The script's row mode builds rows of abutting cells (bond pads included)
in the orientations given and runs the same deck. These rows reproduce the
joints that the pad ring can have (run in ``build/pad_ring/rows``, 234 s).
Expected is the result recorded when the die goal was set (design review,
case C4).

================================================= ===================== ====================
Row (FN is mirrored)                              Expected              Result
================================================= ===================== ====================
IOPadIOVdd, IOPadIn                               Cnt.b                 Cnt.b 41
IOPadIOVdd, IOPadIOVss                            Cnt.b                 Cnt.b 41
IOPadIOVdd, IOPadVss                              Cnt.b                 Cnt.b 41
IOPadIOVdd, IOPadVdd                              Cnt.b, TV2.b          Cnt.b 83, TV2.b 22
IOPadIOVdd, IOPadOut30mA                          clean                 clean
IOPadIOVdd, IOPadOut16mA                          clean                 clean
IOPadVdd, IOPadVdd                                Cnt.b, TV2.b          Cnt.b 83, TV2.b 46
IOPadVdd, IOPadIOVdd                              TV2.b                 TV2.b 22
IOPadVss, IOPadIOVdd FN, IOPadIn                  clean                 clean
IOPadIOVss, IOPadIOVdd FN, IOPadIn                clean                 clean
IOPadIn, IOPadIOVdd FN, IOPadIOVss                one M2.f              M2.f 1, IOPadIOVss side
IOPadIOVdd, sg13g2_Filler200, IOPadIn             clean                 clean
IOPadIn, IOPadIOVdd, Corner FN                    clean                 clean
IOPadIOVss, IOPadIOVdd, Corner FN                 clean                 clean
Corner, IOPadVdd, IOPadVss                        clean                 clean
================================================= ===================== ====================

The row "IOPadIOVdd, IOPadIn" is the failing joint of the compact ring,
and "IOPadVss, IOPadIOVdd FN, IOPadIn" the joint after the fix.

Other rings
-----------

On Wombat-DSA-4 (``build/wombat4/flow/1_floorplan.def``, 89.5 um pitch
with I/O fillers) the check passed, with 248 joints clean (deck 304 s,
442 s in all):

::

    ring: all 328 placements agree with KLayout's DEF reader
    markers: 12681 in /var/cache/wombat/build/pad_ring/wombat4/deck/ring_pad_ring_full.lyrdb
    PAD RING DRC PASS: 248 joints clean

Every one of those markers is a cell's own, as listed below for the compact
ring. To see the check fail, a copy of that DEF was written to
``build/pad_ring_test/bad_wombat4.def`` with the three fillers between
``u_pad_iovdd_s0`` and ``u_pad_clk`` removed and ``u_pad_clk`` and its bond
pad moved 9 um west to abut:

::

    south  u_pad_iovdd_s0.u_cell (IOPadIOVdd N) right | left u_pad_clk.u_cell (IOPadIn N): Cnt.b 41
    PAD RING DRC FAIL: 41 markers at 1 joints or places

The script also failed as it should when the deck was given a GDS path that
it could not find (no table finished), when FW was mapped to the wrong
diagonal mirror (placements differ from KLayout's DEF reader), and when a
LEF outline was widened by 2 um (pad layout and LEF disagree).

Markers inside the cells
------------------------

Every pad with its bond pad carries markers of its own in this deck, the
same on the cell alone. They are not counted. In the compact ring:

=================== ====================================================== ========
Rule                What                                                   Markers
=================== ====================================================== ========
Pad.kR              TopVia2 under the bond pad's opening, 144 a bond pad   11,520
Pad.d1R             bond pad 8.14 um from the pad cell's Activ (11.2 um)   80
Pad.fR_M2 to TM2    metal exit from the bond pad shorter than 7 um         1,033
metal1_pin_Offgrid  Metal1 pin shapes of sg13g2_IOPadOut30mA, 12 a cell    48
=================== ====================================================== ========

The sign-off notes the Pad.fR markers of the kit's bond pad against its I/O
cell and does not count them. Whether it sees the other three, with the pad
cells as black boxes, was not checked. Corners and I/O fillers are clean
alone.

Final layout
------------

``make pad-ring-drc-final`` runs the same deck on the ring of the final
GDS, as the hand-off package holds it, in place of a ring built from the
kit's cells. The script reads the ring cells from the final DEF as before,
checks that the GDS holds each of them at its DEF placement, and clips the
GDS from the die edge to 20 um inside the pads' inner reach, as four
strips that keep its hierarchy (KLayout's ``multi_clip``). The clip holds
the pads and bond pads as placed, the seal ring, the fill and the supply
wiring between the pads and the core. The cells alone are taken from the
same GDS. A marker within 0.5 um of the clip's inner edge comes from a
shape that the clip cut, and is listed apart and not counted: that band
lies inside the area that the sign-off's own DRC reads in full. Every other
marker that is not a cell's own fails the check, also one outside every
cell (on seal ring, fill or wiring).

::

    make pad-ring-drc-final FLOW=build/wombat4_compact/flow
    python3 scripts/pad_ring_drc.py --def build/wombat4_compact/flow/final/wombat.def \
      --gds build/wombat4_compact/flow/final/wombat.gds --out build/pad_ring/wombat4_compact_final --threads 4

On the compact die's final layout (GDS SHA-256 ``100cd097...``, the
committed package's, layout of ``e00b485``):

::

    chip: all 164 ring cells of the DEF stand in wombat at their DEF placement
    chip: ring clipped from the die edge to 340.62 um inside it (320.62 um of pads and bond pads and 20 um more)
    ring: deck ended with exit 1 after 819 s
    ring: 38 of 38 rule tables finished
    markers: 25232 in .../wombat4_compact_final/deck/ring_pad_ring_clip_full.lyrdb
    Run time 928 s (deck 819 s, cells alone 102 s)
    PAD RING DRC PASS: 84 joints clean

Of the 25,232 markers, 12,681 are the cells' own (the same table as
below) and 12,551 lie at the clip's inner edge: fill rules on cut fill
shapes (AFil.a1, GFil.b, M1Fil.a1 to M5Fil.a1, TM1Fil.a, TM2Fil.a) and
two M5.d. None lies at a joint or outside the cells elsewhere.

The same check on the other levels' final layouts, each the GDS of its
committed package, with their I/O fillers (each run 969 to 1,012 s, deck
847 to 887 s, three side by side with 4 deck processes each):

====================================== ====== ============== ============ ===========
Level (``FLOW``)                       Joints Markers in all At the cut   Result
====================================== ====== ============== ============ ===========
Release 1.0 (``build/flow``)           268    21,829         9,116        PASS, clean
Revision 2 (``build/eco``)             268    21,829         9,116        PASS, clean
Wombat-DSA-4 (``build/wombat4/flow``)  248    30,289         17,608       PASS, clean
====================================== ====== ============== ============ ===========

Every other marker of those runs is a cell's own, as on the cell alone.

Seen failing on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/pad_ring_turn.py`` writes a copy of a final DEF and GDS with one
pad cell turned in place. With ``u_pad_iovdd_n0`` turned back to FS, the
orientation of the first floorplan:

::

    python3 scripts/pad_ring_turn.py --def build/wombat4_compact/flow/final/wombat.def \
      --gds build/wombat4_compact/flow/final/wombat.gds --pad u_pad_iovdd_n0.u_cell --orientation FS \
      --out build/pad_ring_test/final_turned
    python3 scripts/pad_ring_drc.py --def build/pad_ring_test/final_turned/wombat.def \
      --gds build/pad_ring_test/final_turned/wombat.gds --out build/pad_ring_test/final_turned_check --threads 4
       north  u_pad_iovdd_n0.u_cell (IOPadIOVdd FS) right | left u_pad_test_mode.u_cell (IOPadIn FS): Cnt.b 41
              not at one joint, u_pad_iovdd_n0.u_cell (IOPadIOVdd FS): M1Fil.c 48, M2Fil.c 39, M3Fil.c 22
    PAD RING DRC FAIL: 150 markers at 2 joints or places

The joint gives the 41 Cnt.b markers of the floorplan's run. The fill
markers are new: the fill was drawn around the pad as it stood, and the
turned pad's metal now lies closer to fill than the rules allow, which a
ring built from the kit's cells cannot show.

Not run
-------

Density and antenna rules were left out, because a ring alone has no
meaningful density and the clip cuts nets. The kit gives the deck no
version of its own, so it is named by path and checksum.
