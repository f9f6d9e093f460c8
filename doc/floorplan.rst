Floorplan and clocking
======================

Wombat-DSA is one flat die: a square core around ten SRAM macros, a core
supply ring, and a ring of 80 pads with their bond pads and the seal ring
outside. This page gives the sizes as the flow builds them and how each one
is derived. ``flow/settings/floorplan.tcl`` holds the inputs, and
``flow/floorplan.tcl`` computes the rest from the synthesized netlist. All
coordinates are in um. Core coordinates count from the core's south-west
corner, die coordinates from the die's.

The floorplan below is release 1.0's, which revision 2 keeps and
Wombat-DSA-4 repeats on a larger core. Wombat-DSA-4C arranges the same
blocks in the pad-limited die, as its own section describes. The power
grid, spare cells, fill, clocking and scan apply to every level.

Core
----

The core is square. Release 1.0's core was sized at RTL freeze by the
rule of its time, which counted the macros in the 52% together with the
standard cells, every flip-flop at its scan twin's size, over the core
area less the keep-out:

    C = sqrt((cells + macros) / 0.52 + 300^2)

================================ ===============
Quantity                         Value
================================ ===============
Standard cells after scan        581,851 um2
Macros (8 x 79,720 + 2 x 93,181) 824,120 um2
Side from the formula            1,671.5 um
Core side, on the 3.78 um rows   1,674.54 um
Core origin in the die           (355.20, 355.32)
================================ ===============

The side is rounded up to a whole number of rows, and the origin is put on
the 0.48 um site grid and the row grid, so that the cell pins meet the
routing tracks (0.48 um vertical, 0.42 um horizontal on Metal1 to Metal5).
The outline is frozen with the RTL: ``core_side`` in the settings holds
1,674.54 um, the value that the formula gave for the frozen netlist. With
it empty, the flow would derive the side anew from each netlist by this
rule. Wombat-DSA-4 was sized by the same rule, to 1,719.90 um on 455 rows.
Both outlines stay as released, although the measure below puts them far
under 52%.

Utilization
~~~~~~~~~~~

Utilization is the area of the standard cells, with every flip-flop at
its scan twin's size, over the placeable area. The placeable area is the
core less the macros with their halos (6 um east and west, 4 um north and
south) and the 300 um keep-out, each clipped to the core. Fill,
decoupling and tap cells do not count as standard cells. The target is
52% at sizing.

A core sized by this measure has the side

    C = sqrt(cells / 0.52 + macros with halos + keep-out)

For Wombat-DSA-4C that is sqrt(661,095 / 0.52 + 885,517 + 90,000) =
1,499.0 um, rounded up to 397 rows, 1,500.66 um. The north halo of the top
reference bank reaches past the core edge and is clipped, so the
placeable area measures 1,451 um2 more than the formula assumes, and
sizing reads 51.7% rather than 51.8%.

``make utilization`` computes the figure at sizing from the synthesized
netlist, placed from the DEF of detailed placement, and final from the
final DEF, for every level or for the level that ``FLOW`` names. A level
passes with 51 to 53% at sizing and 51 to 62% placed and final. The upper
margin is the room for the clock tree, the repair and hold buffers, the
tie cells and the spare groups, which add about 10% to the sized cells. A
level outside these bounds passes only while its row stands in
``signoff/pending``, and a row that stands while nothing misses fails the
check. The CI floorplan check (``make check-floorplan``) holds the placed
design to the same bounds with the same code. The script also prints
cells and macros over the core less the keep-out, the measure by which
the releases were sized, for comparison only.

=================================== ============ ============ =============
Figure                              Release 1.0  Wombat-DSA-4 Wombat-DSA-4C
=================================== ============ ============ =============
Layout of commit                    ``2defa07``  ``05a95ba``  ``3f9dab6``
Core side, um                       1,674.54     1,719.90     1,500.66
Core, um2                           2,804,084    2,958,056    2,251,980
Macros with halos and keep-out, um2 974,067      974,067      974,067
Placeable area, um2                 1,830,018    1,983,989    1,277,914
Standard cells at sizing, um2       581,851      661,095      661,095
Standard cells placed, um2          614,604      694,035      695,382
Standard cells final, um2           641,323      721,841      728,917
Utilization at sizing               31.8%        33.3%        51.7%
Utilization placed                  33.6%        35.0%        54.4%
Utilization final                   35.0%        36.4%        57.0%
Old measure at sizing               51.8%        51.8%        68.7%
Old measure final                   54.0%        53.9%        71.8%
=================================== ============ ============ =============

The table is ``make utilization`` on the build folders that hold the
layouts of the commits named. Revision 2 keeps release 1.0's netlist and
placement, so it reads the same (35.0% on its final layout). Release 1.0
and Wombat-DSA-4 stand in ``signoff/pending`` as ``utilization_release``
and ``utilization_wombat4``. Release 1.0's documents also gave a
standard-cell density of 33.8% over its 1,895,025 um2 of rows (final
layout of commit d6803d5), a figure that the script no longer prints.

Die and pad ring
----------------

Each side holds 20 pads of 80 x 180 um between two 180 um corner cells.
Outside each pad lies a 70 um bond pad, and outside that 70 um for the seal
ring. A pad-limited die would be

    20 x 80 + 2 x (180 + 140) = 2,240 um

with a ring interior of 1,600 um. The core needs about 35 um on each side for
its supply ring and the pad wiring, so the die stays pad-limited only while
C is at most 1,530 um. C is 1,674.54 um, so the die is core-limited and
grows to C + 2 x (35 + 180 + 140), rounded up to 2,385 um. The pad-limited die
of the requirements is therefore missed by 145 um a side. Wombat-DSA-4's
1,719.90 um core makes its die 2,430 um, with a pad pitch of 89.50 um.
Both dies stay as released and stand in ``signoff/pending``
(``pad_limited_die`` and ``pad_limited_die_wombat4``). Wombat-DSA-4C is
laid out in the pad-limited die.

================================ ===============
Quantity                         Value
================================ ===============
Die                              2,385 x 2,385 um
Pad row per side                 2,385 - 2 x 320 = 1,745 um
Pad pitch                        1,745 / 20 = 87.25 um
Gap between pads                 about 7.25 um, I/O fillers
Core to pad row                  35.20 to 35.32 um
================================ ===============

The pads are spread evenly in bond order, each placed at a whole micron, and
the gaps are filled with the kit's I/O fillers. The fillers also separate
every pair of supply pads, which the kit's rules need where they abut. The
pad cells carry their own VDD, VSS, IOVDD and IOVSS rails, which join by
abutment through the fillers and corners.

Pad instances are named ``u_pad_<port>`` or ``u_pad_<port>_<bit>``, and the
supply pads ``u_pad_<vdd|vss|iovdd|iovss>_<n|s|e|w><index>``, where the index
counts each kind along its side in bond order. The bond order of each side is
in the integration notes and in ``pad_sides`` of the settings.

Keep-out
--------

The north-east corner of the core, 300 x 300 um, is die x 1,729.74 to
2,029.74 and y 1,729.86 to 2,029.86. It carries a placement blockage and a
routing blockage on each of Metal1 to Metal5, and no rows. In the GDS it
carries the kit's no-fill markers (datatype 23) on Activ, GatPoly and Metal1
to Metal5, so it holds no shape on those layers, fill included. The TopMetal1
and TopMetal2 straps and their fill cross it.

``out_data[14]`` and ``out_data[15]`` face the keep-out on the east side.
Their wires run south of it in the 35 um gap between the core and the pads,
on Metal2 to Metal4.

Macros
------

Every SRAM has its signal pins on one long edge, which is the south edge in
orientation R0 and the north edge when mirrored (MX). Each pair of rows faces
one shared channel, where the bank output and address registers sit.

======================= =============== ============= ============================
Bank                    Core x          Core y        Orientation, pins face
======================= =============== ============= ============================
Pool 0, 1 (row 1)       99.84, 656.64   219.24        MX, north into channel A
Pool 2, 3 (row 2)       99.84, 656.64   502.74        R0, south into channel A
Pool 4, 5 (row 3)       99.84, 656.64   714.42        MX, north into channel B
Pool 6, 7 (row 4)       99.84, 656.64   997.92        R0, south into channel B
Reference 1             99.84           1,353.24      MX, north into the channel
Reference 0             99.84           1,553.58      R0, south into the channel
======================= =============== ============= ============================

The pool columns are 416.64 um wide and 140.16 um apart. The gap between them
holds the crossbar spine, which lies between channels A and B, so that the
farthest DOUT pin is about 410 um along its channel from the spine. The banks are taken by
query in the order of their instance names.

================================ ===============================================
Space                            Size
================================ ===============================================
Channel A (rows 1 and 2)         410.58 to 502.74, 92.16 um
Channel B (rows 3 and 4)         905.76 to 997.92, 92.16 um
Reference channel                1,471.98 to 1,553.58, 81.60 um
Backs of rows 2 and 3            694.08 to 714.42, 20.34 um, no cells
Pool top to reference            1,189.26 to 1,353.24, 164 um
Reference east edge to keep-out  884.32 to 1,374.54, 490 um
Rows clear of a macro            6 um at its sides, 4 um above and below
================================ ===============================================

Each channel is at least 80 um, because ten stacked SRAMs with 40 um channels
have failed global routing in this kit. A channel is the plan's figure
rounded up to the row grid, which makes the pool channels 2.16 um wider than
planned. The reference channel is 80 um rather than the plan's 60 um, to keep
that rule. The gap between the backs of rows 2 and 3 has no pins to serve and
only narrow ends, so it carries a placement blockage.

Crossbar placement
------------------

The plan puts the crossbar's eight-way select registers in the spine
between the pool columns, between channels A and B, so that no DOUT pin is
more than about 800 um of wire from them. The placer, left free, puts them
next to the resampler's window registers instead, east of the spine. The
flow can hold the select and address registers in a region of the spine
(``crossbar_in_spine`` in the placement settings, a band 320 um high around
the middle of the pool), and both layouts were judged with
``scripts/bank_paths.py --judge`` at detailed placement and at global route,
with the same spares, grid and clock tree settings. Slack is the worst
setup slack of the stage over all banks at the slow corner, and distance is
the longest x plus y distance over all banks.

=============================== =============== ===============
Figure at global route          Free placement  Spine region
=============================== =============== ===============
Address stage slack, ns         6.43            3.39
DOUT to bank output, ns         0.90            0.91
Bank output to select, ns       4.52            2.42
Select to window, ns            6.12            4.94
DOUT to select distance, um     1,576           911
Address to bank distance, um    630             685
=============================== =============== ===============

The binding stage of every bank, DOUT into the bank output register, is the
same in both. The region shortens the longest select wire by 42% but takes
2 ns from the other stages. Both were also routed with three clock tree
settings. With the region, the crossbar's registers came out among the
latest sinks of ``clk`` (up to 0.9 ns after the earliest), and the pool
SRAMs' clock pins lay 250 to 690 ps from registers on their pins, against
the 150 ps window. Without it, every bank stayed within 103 ps. The free
placement is therefore kept, and the region is off. The select registers sit up to
1,576 um (x plus y) from a DOUT pin, so the stage carries about twice the
plan's 800 um of wire, and it still has more than 4 ns of its 8.33 ns
cycle. `Pool bank read paths <bank_paths.rst>`__ gives the routed figures of every bank. The run
record is ``runs/crossbar_spine.rst``.

Wombat-DSA-4C
-------------

Wombat-DSA-4C lays out Wombat-DSA-4's netlist in the pad-limited die.
Its settings (``wombat4_compact/settings``) set the core side and move
the blocks, and release 1.0's floorplan script places everything by query
from them. The arrangement differs from release 1.0's because the
vertical stack of release 1.0 (control strip 219.66, pool block 965.68,
gap 17.76 and reference block 297.56 um) already fills a 1,500.66 um
core, which would leave the channels and the spine no room to grow.

================================ ===========================================
Quantity                         Value
================================ ===========================================
Core side                        1,500.66 um, 397 rows
Core origin in the die           (369.60, 370.44)
Die                              2,240 x 2,240 um, 5,017,600 um2, pad-limited
Pad pitch                        80.00 um, pads abut
Core to pad cells                48.90 to 50.44 um
Keep-out in the die              x 1,570.26 to 1,870.26, y 1,571.10 to
                                 1,871.10
================================ ===========================================

The pool block stands against the west edge, with its halo on the core
edge, and keeps release 1.0's two columns, channels and spine. The
reference banks stay at the north edge above it.

======================= =============== ============= ============================
Bank                    Core x          Core y        Orientation, pins face
======================= =============== ============= ============================
Pool 0, 1 (row 1)       6.24, 563.04    151.20        MX, north into channel A
Pool 2, 3 (row 2)       6.24, 563.04    434.70        R0, south into channel A
Pool 4, 5 (row 3)       6.24, 563.04    646.38        MX, north into channel B
Pool 6, 7 (row 4)       6.24, 563.04    929.88        R0, south into channel B
Reference 1             6.24            1,179.36      MX, north into the channel
Reference 0             6.24            1,379.70      R0, south into the channel
======================= =============== ============= ============================

================================ ===============================================
Space                            Size
================================ ===============================================
Control strip, under the pool    0 to 151.20, 151.20 um
Channel A (rows 1 and 2)         342.54 to 434.70, 92.16 um
Channel B (rows 3 and 4)         837.72 to 929.88, 92.16 um
Spine between the pool columns   x 422.88 to 563.04, 140.16 um
Backs of rows 2 and 3            626.04 to 646.38, 20.34 um, no cells
Pool top to reference            1,121.22 to 1,179.36, 58.14 um
Reference channel                1,298.14 to 1,379.70, 81.56 um
Pool east edge to core edge      x 979.68 to 1,500.66, 520.98 um
Reference east edge to keep-out  x 790.72 to 1,200.66, 409.94 um
================================ ===============================================

Against the west edge, the pool block gives the region east of it, where
the resampler, the correlator and the output unit sit, about 94 um more
width than release 1.0's 100 um west strip would. The control strip is
150 um in the settings (release 1.0: 220 um), on the row grid 151.20 um.
The channels stay at 90 um and the spine at 140 um, because the trial's
global routing needed no more. The gap between the pool block and the
reference banks leaves a corridor of 50 um of rows between their halos.
The capture unit's registers are left to the placer, which puts them at
the west mouths of the pool channels, next to the converter pads.

The outline was accepted by a trial of placement and global routing on
these 397 rows, which had to leave no region above about 60%, no global
routing overflow and placed setup timing within 5% of the period. The
first floorplan passed (``runs/wombat4_compact_outline.rst``). On the
detailed placement of the layout of commit ``3f9dab6``, with its repair
buffers and spare groups, ``make region-density`` gives the cells over
the rows of each region. The rows cover 1,343,153 um2 against a
placeable area of 1,277,914 um2, so these densities read lower than the
utilization above.

================================= ========== ========== =======
Region                            Cells um2  Rows um2   Density
================================= ========== ========== =======
Pool block (spine and channels)   153,135    267,536    57.2%
East of the pool                  377,305    772,344    48.9%
South of the pool                 74,624     142,038    52.5%
North of the pool                 90,311     161,196    56.0%
Core                              695,382    1,343,153  51.8%
================================= ========== ========== =======

Pad ring
~~~~~~~~

The 20 pads of each side stand at 80 um pitch between the corner cells,
so they abut with no I/O filler, and the 70 um bond pads are 10 um apart,
above the 8.4 um that the kit recommends. The kit's DRC deck finds
contact spacing errors (Cnt.b) where one side of an IOPadIOVdd, called
its contact side here, abuts most pads. The floorplan therefore turns
each IOPadIOVdd by query from the bond order. In the DEF orientation of
its row, the contact side faces the next pad in bond order on the south,
east and north rows, and the previous pad on the west row, which runs
from north to south. The pad is mirrored when that neighbour is not a
corner, an IOPadVss or an IOPadIOVss, and the floorplan stops with an
error when neither orientation clears both joints. The bond order never
puts two IOPadVdd, or an IOPadVdd and an IOPadIOVdd, side by side, since
those joints fail the deck as well.

=============== ===== ===================== =============================
Cell            Side  Orientation           Contact side meets
=============== ===== ===================== =============================
iovdd_w0        west  FW, as its row        the north-west corner
iovdd_s0        south FN, mirrored          vss_s1 (IOPadVss)
iovdd_e0        east  W, as its row         the north-east corner
iovdd_n0        north S, mirrored           vss_n1 (IOPadVss)
=============== ===== ===================== =============================

``make pad-ring-drc`` runs the kit's deck on the ring built from the pad
cells' layout, because the sign-off's DRC reads the pad cells as black
boxes and cannot see these joints. All 84 joints of the ring are clean
(``runs/wombat4_compact_pad_ring.rst``), so no filler is needed and the
die is 2,240 um square. The locked die goal leaves room for one 1 um
sg13g2_Filler200 a side, in case a later ring needs one at a joint that
no orientation clears.

Spare groups
~~~~~~~~~~~~

In the smaller core, 24 of the 36 points of release 1.0's six by six
lattice fall on macros or within their clearances. The compact die
therefore searches a seven by seven lattice in 20 um steps, which finds
19 free points outside the pool block, and gives the correlator and the
peak unit a group each. It carries 26 groups (338 cells, 6,274 um2), as
the other levels do. No lattice group lies in the pool block, whose
channels hold the most congested gcell edges.

Power grid
----------

The core ring lies on TopMetal1 and TopMetal2, 10 um wide with 5 um between
VDD and VSS, 2 um outside the core, with VDD outside. The two rings run
side by side around the core, each wider than 5 um, and the kit's layout
rules ask for 5 um of TopMetal2 space beside a line wider than 5 um over a
parallel run of more than 50 um (TM2.bR); ``make wide-space`` checks that
rule on the final GDS (:doc:`verification`). On the south and north
sides, where the four VDD and VSS pairs stand, the ring runs on TopMetal2,
and each core supply pad has a stub of its own straight into it. A VDD
pad's stub runs on TopMetal2 from the landing over the pad's rail into the
VDD ring. The VSS rail lies nearer the core, so a VSS pad's stub runs on
TopMetal1 under the VDD ring and joins the VSS ring through an array of
TopVia2 cuts. Each stub is 28 um wide, centred in the widest stretch of the
pad that keeps 3 um from the other supply, because TopMetal1 and TopMetal2
wider than 30 um need slits. On the east and west sides the grid generator
joins the ring to the rails of every pad cell with TopMetal2 stubs (39 for
VDD and 38 for VSS on each side). It draws none on the south and north
sides, where its stubs would end 2 um short of the ring. Declaring the ring
as pins would keep those stubs unconnected, so it is not done. The power grid
stage prints each supply pad's stub and stops when one would be narrower
than 10 um or a side has no stub. It then moves the VDD and VSS pins from
the ring onto the stubs where they enter the pad cells. The drop analysis
of the sign-off feeds the grid at those pins, so the drop along the pad
rails themselves is not included. Straps of 6 um at a 60 um pitch run
north and south on TopMetal1 and east and west on TopMetal2 over the whole
core, and Metal1 rails follow the rows. Over each SRAM, Metal5 straps of
2 um at a 20 um pitch cross its Metal4 VDD!, VDDARRAY! and VSS! pins and
join the TopMetal1 straps. VDDARRAY! is on the VDD net. IOVDD and IOVSS run
only in the pad ring, joined by abutment.

Spare cells
-----------

Later metal-only changes draw on 26 groups of spare cells, 338 cells and
6,274 um2 in all, about 1% of the standard-cell area. Each group holds:

==================== ====== =====================================
Cell                 Count  Use
==================== ====== =====================================
``sg13g2_inv_2``     2      inversion, small delays
``sg13g2_nand2_2``   2      logic
``sg13g2_nor2_2``    2      logic
``sg13g2_mux2_2``    1      selects, a feedback hold
``sg13g2_buf_4``     1      a new or rebuffered net
``sg13g2_sdfrbpq_1`` 2      a register, with scan and reset
``sg13g2_tielo``     3      tie cells for the inputs above
==================== ====== =====================================

Every input, the flip-flops' clock and reset included, is tied low through
the group's tie cells (eight pins at most a tie cell), and every output is
left open. The flip-flops are not stitched into the scan chains and have no
clock. The detailed placement stage adds the groups after global placement
and before legalization, with dont_touch, so that repair neither sizes nor
removes them. Six groups sit at the mean place of a unit's registers
(sequencer and register file, resampler, correlator and peak unit, output,
capture and its FIFO, crossbar), and 20 on the free points of a 6 x 6
lattice over the core. A group keeps 20 um from the core edge and any
blockage, and 20 um in x and 50 um in y from a macro, which keeps it out of
the channels and the keep-out. The fill stage writes every spare with its
place and group to ``reports/spares.rpt``, and the integration notes give
the places.

The sign-off's structure and equivalence checks pass with the spares in
the netlist and ask for no entry, and the project's own equivalence proof
of the placed netlist still passes.

Fill
----

The GDS stage adds the seal ring and the fill after merging the cells. The
kit's generator fills TopMetal1 and TopMetal2. Activ, GatPoly and Metal1 to
Metal5 are filled by ``flow/gds.py`` in 240 um tiles, with the kit's spacing
rules, because the kit's Activ fill takes hours on this die and its metal
fill left the windows around the keep-out under the 25% density minimum.
Activ is filled with 3.2 um squares at a 4.6 um pitch, each crossed by a
1.6 um GatPoly bar that ends 0.25 um beyond it. Metal1 and Metal2 get
1.8 um squares at a 2.4 um pitch, then 1.0 um squares at 1.5 um in what is
left, and Metal3 to Metal5 get 1.4 um squares at a 2.0 um pitch, all 0.5 um
from any drawn shape. Activ and GatPoly fill stays out of the pads and
SRAMs, and Metal1 to Metal4 fill out of the SRAMs. The resulting densities
are in the run record ``runs/fill_density.rst``.

Clocking
--------

``clk`` comes in on the south side. Its pad drives one unbuffered trunk to a
root buffer (``sg13g2_buf_16``) at the nearest free site to the core centre,
which lies on pool bank 5, so the root stands 72 um north of the centre in
channel B. The tree builder is kept off the trunk, because it chains small
buffers along such a wire. It spaces the tree's buffers by load rather than
at a fixed distance, which keeps ``clk`` to 8 levels. The trees of
``adc_clk`` and ``spi_sck`` start at the test clock muxes, which select
``clk`` in scan mode.

``clk`` reaches its 4,138 register clock pins 3.79 to 3.93 ns after the pin
at the slow corner, with 138 ps of skew (``make clock-tree``). The delay
builds up as follows:

=============================================== ==============
Part                                            Delay, ns
=============================================== ==============
Board driver (``sg13g2_buf_4``) into the pad    2.00
Pad input cell                                  0.28
Trunk to the core centre and root buffer        0.38
Tree, 5 or 6 levels with a clock gate           1.08 to 1.22
=============================================== ==============

The board driver is the one the limits prescribe for every input, and most
of its delay charges the pad and its bond pad. A fixed buffer distance of
120 um gave 26 levels and 5.64 to 5.82 ns, and a root nearer the pad would
only move the same delay into the branches. ``runs/clock_insertion.rst``
gives the comparison.

The SRAM clock pins are ordinary sinks of the register tree, so that each
bank is balanced with the registers on its pins. After the tree, a bank whose
clock arrives more than 100 ps ahead of its registers gets one buffer in
front of its clock pin. The target is 150 ps either way. The ECO stage
measures it again on the extracted routed wires and stops the flow if any
bank lies outside it.

``out_clk`` is ``clk`` divided by two in the output unit, forwarded through
its pad. The constraints state the stream outputs as a two-cycle setup path
from ``clk`` to ``out_clk``.

Scan
----

Every flip-flop becomes its scan twin after the floorplan. After global
placement the flops are ordered in a serpentine over 60 um bands, west to
east and back, and cut into four chains of equal length, from ``scan_in[k]``
through the chain to the AND gate that passes it to ``scan_out[k]`` in test
mode. A chain never ends on the first stage of a synchronizer. All domains
shift on ``clk`` in test mode, so the chains cross between domains without
lockup latches.

The functional constraints switch off the checks of the scan data pins,
since ``scan_en`` is 0 there and the chains cross between asynchronous
clocks. The scan constraints time shift and capture at 40 ns, and the flow
repairs hold in scan mode once the clock tree is built, because that mode
merges the domains on one clock.
