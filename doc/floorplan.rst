Floorplan and clocking
======================

Wombat-DSA is one flat die: a square core around ten SRAM macros, a core
supply ring, and a ring of 80 pads with their bond pads and the seal ring
outside. This page gives the sizes as the flow builds them and how each one
is derived. ``flow/settings/floorplan.tcl`` holds the inputs, and
``flow/floorplan.tcl`` computes the rest from the synthesized netlist. All
coordinates are in um. Core coordinates count from the core's south-west
corner, die coordinates from the die's.

Core
----

The core is square and sized at 52% utilization, counting the standard
cells with every flip-flop at its scan twin's size, plus the macros, over the
core area less the keep-out:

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
it empty, the flow would derive the side anew from each netlist.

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
of the requirements is therefore missed by 145 um a side.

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

Power grid
----------

The core ring lies on TopMetal1 and TopMetal2, 10 um wide with 2 um between
VDD and VSS, 2 um outside the core, with VDD outside. On the south and north
sides, where the four VDD and VSS pairs stand, the ring runs on TopMetal2,
and each core supply pad has a stub of its own straight into it. A VDD
pad's stub runs on TopMetal2 from the landing over the pad's rail into the
VDD ring, 59 um wide. The VSS rail lies nearer the core, so a VSS pad's stub
runs on TopMetal1 under the VDD ring and joins the VSS ring through 32
TopVia2 cuts. It takes the widest stretch of the pad that keeps 3 um from
the VDD straps (30 to 48 um). On the east and west sides the grid generator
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
buffers along such a wire. The trees of ``adc_clk`` and ``spi_sck`` start at
the test clock muxes, which select ``clk`` in scan mode.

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
