Integration notes
=================

Wombat-DSA is delivered as one flat chip in IHP SG13G2: a 120 MHz core
around ten SRAM macros, inside a ring of 80 pads with their bond pads, the
seal ring and fill. It goes into a QFN-80 package, 20 pads a side, and a
process monitor and supply clamp are added in the north-east corner of the
core at assembly. This page gives what you need for that: the hand-off
files, the pad map and bond order, the timing at the pins, the clocks and
supplies, the reset, SPI and scan sequences, and the keep-out.

Every table that ends with a "From" line is written from the build by
``make handoff-doc``, and that line names the make target or run behind
the figures and the commit of the layout's sources. The target reads the
last results of the own checks, so run ``make own-checks`` first after a
new layout. The build behind this version of the page holds the layout of
commit ``c51c312`` (the last commit that changes its sources), which
``runs/core_ring_space.rst`` signs off. The page describes release 1.0,
and the sections on the other levels give what differs for each.

Hand-off package
----------------

``make handoff`` builds the package from a clean checkout. It runs the
flow to the filled GDS and the views if they are not built yet, the pad
map, the pin timing and the bank path check, then collects the files in
``build/handoff/`` and copies them into ``handoff/``. ``make
handoff-build`` stops before the copy and leaves the checkout alone, so
that the committed ``handoff/`` can be compared with a fresh build.

=================== ========================================================== ======
File                Contents                                                   In git
=================== ========================================================== ======
``wombat.gds``      layout with seal ring and fill                             no
``wombat.v``        routed netlist with pads, scan and any spare cells         no
``wombat.spef``     parasitics, extracted with the kit's nominal rules         no
``wombat.lef``      die abstract with the pad pins                             yes
``wombat_*.lib``    timing model at the slow, typical and fast corners         yes
``wombat_*.sdc``    constraints of the functional and shift modes              yes
``pad_map.csv``     every pad in bond order, see below                         yes
``pin_timing.csv``  worst path through each group of pins, see below           yes
``bank_paths.csv``  each pool bank's read wire and slack (:doc:`bank_paths`)   yes
``MANIFEST``        commit, tool versions, and each file's size and SHA-256    yes
=================== ========================================================== ======

The netlist, GDS and SPEF are never committed (``handoff/.gitignore``), but
``MANIFEST`` holds their sizes and SHA-256 sums, so that you can tell
whether a file you received is the one that was handed off. The GDS is
written without time stamps, and two writes of the same layout give the
same bytes.

``MANIFEST`` names the last commit that changed a source of the layout
(``rtl/``, ``constraints/``, ``flow/`` or ``tools/``), marked "with local
changes" when the checkout differs from it there. The first line of the
LEF and Liberty views names the same commit. Committing the package itself
leaves that commit unchanged, so the committed files stay equal to a
rebuild. The tool versions are listed by
role: synthesis, layout, simulation, equivalence, the power grid (``grid``)
and the GDS stage. ``tools/README.rst`` says which tool fills each role.

Each Liberty view is written in a session that loads only its own corner.
The kit ships one set of extraction rules, so a single SPEF is written, and
the sign-off times the slow and fast corners with its capacitance scaled by
1.12 and 0.88.

Revision 2
----------

Revision 2 adds the snapshot flag (FLAGS bit 4, IRQ_ENABLE bit 4, VERSION
0x02NN, :doc:`interface`) with the metal and via layers alone. Pads, bond
order, outline, pins, cell places and the base layers are those of release
1.0, and the masks Metal1, Via1, Metal2, Via2 and Metal3 change. ``make
handoff FLOW=build/eco`` writes its package to ``handoff/rev2`` with the
same files and ``base_layers.txt``, the digests of the base layers, which
equal release 1.0's. Its LEF and Liberty views replace release 1.0's; the
pin timing changes by at most 0.002 ns (``handoff/rev2/pin_timing.csv``), and
``irq`` keeps 10.599 ns at the slow corner against its 12 ns budget. The
tables on this page are those of release 1.0.

Wombat-DSA-4
------------

Wombat-DSA-4 is the same chip with four correlator lanes, in a die of its
own, released as 2.0 and laid out again for release 4.2. It carries revision 2's function, and VERSION reads
0x0204, so host software tells it from release 1.0 (0x0102) and revision 2
(0x0202) by bits 7:0. A refinement pass takes 32,961 cycles, and
refinement takes a steady input of up to 1.16 MS/s without a drop
(``runs/wombat4_rate.rst``). ``make handoff FLOW=build/wombat4/flow``
writes its package to ``handoff/wombat4`` with the same files as release
1.0's, for the layout of commit ``86095e7``.

The pad map, bond order and pad cells are release 1.0's, so a board built
for release 1.0 takes it unchanged. The die is larger, so the bond pads
move outwards and apart, and the package's die attach and bond wires must
be drawn for the new die:

============================= ================= =================
Figure                        Release 1.0       Wombat-DSA-4
============================= ================= =================
Die                           2,385 x 2,385 um  2,430 x 2,430 um
Core                          1,674.54 um       1,719.90 um
Pad pitch                     87.25 um          89.50 um
VERSION                       0x0102            0x0204
Taps per cycle, pass cycles   2, 65,729         4, 32,961
Cells after synthesis         36,152            42,210
============================= ================= =================

The bond pad centres are in ``handoff/wombat4/pad_map.csv``. Each stays
105 um inside the die edge, so seen from the die's centre it lies 22.5 um
further out than on release 1.0, and 2.25 um further along its side for
every pad step from the side's middle.

Clocks, modes, supplies, the reset, SPI and scan sequences and the
keep-out are those of release 1.0. The pin timing moves by at most 0.5 ns
(stream output setup, with 3.74 ns of slack) and keeps every budget
(``handoff/wombat4/pin_timing.csv``). The status outputs (``irq``,
``lock``, ``ovf_in``, ``ovf_out``) keep +0.206 ns of setup slack against
their 12 ns budget at the slow corner, against +0.214 ns on release 1.0,
and scan input hold is +0.430 ns at the fast corner.

Power depends on what the chip does. During refinement four lanes draw
about twice the correlator's current of release 1.0 for half as long:

================================== ================= =================
Power, typical corner              Release 1.0       Wombat-DSA-4
================================== ================= =================
Workload average (sign-off)        24.9 mW           20.6 mW
Workload average (own)             23.0 mW           19.2 mW
Refinement, six passes (sign-off)  --                71.4 mW
Refinement, six passes (own)       60.1 mW           64.9 mW
================================== ================= =================

The sign-off's IR drop in the refinement window is 0.159%. The own
analysis (estimates at the typical corner) puts the grid's most loaded
via stacks in that window at 26.9% of the technology LEF's DC limit with
its 1.15 margin (``runs/core_ring_space.rst``). Release 1.0's
refinement window and Wombat-DSA-4's own workload figure are from ``make
power-compare`` on the layouts before the core rings moved apart
(``runs/mends_all_levels.rst``) and were not measured again. Wombat-DSA-4's workload average from
the sign-off's power analysis is from the layout before the mends
(``runs/wombat4_power.rst``) and was not measured again; its own workload
figure moved by less than 0.1 mW.

Wombat-DSA-4C
-------------

Wombat-DSA-4C, release 3.0, is Wombat-DSA-4 in the pad-limited die: the
same RTL and the same synthesized netlist, laid out anew in a 2,240 um die
with the pads at 80 um pitch, abutting. VERSION reads 0x0204 as on
Wombat-DSA-4, because the two dies differ only in layout, so host software
need not tell them apart. ``make handoff FLOW=build/wombat4_compact/flow``
writes its package to ``handoff/wombat4_compact`` with the same files as
release 1.0's, for the layout of commit ``86095e7``.

The pad map, bond order and pad cells are release 1.0's, so the board is
unchanged. The die is smaller, so the die attach and the bond wires must
be drawn for it:

============================= ================= ================= =================
Figure                        Release 1.0       Wombat-DSA-4      Wombat-DSA-4C
============================= ================= ================= =================
Die                           2,385 x 2,385 um  2,430 x 2,430 um  2,240 x 2,240 um
Die area                      5.688 mm2         5.905 mm2         5.018 mm2
Core                          1,674.54 um       1,719.90 um       1,500.66 um
Pad pitch                     87.25 um          89.50 um          80.00 um
VERSION                       0x0102            0x0204            0x0204
============================= ================= ================= =================

Each bond pad centre stays 105 um inside the die edge
(``handoff/wombat4_compact/pad_map.csv``). Seen from the die's centre, a
bond pad therefore lies 95 um further in than on Wombat-DSA-4 and 72.5 um
further in than on release 1.0, and 9.5 um (7.25 um) nearer the side's
middle for every pad step from it. In a package drawn for one of the
larger dies, every bond wire grows by at least those 95 or 72.5 um, and
the wires near the corners most.

Clocks, modes, supplies, the reset, SPI and scan sequences and the
keep-out are those of release 1.0. Against Wombat-DSA-4 the pin timing
moves by at most 4.4 ns (scan input setup in shift mode, 8.23 ns of
slack) and keeps every budget (``handoff/wombat4_compact/pin_timing.csv``).
The status outputs keep +0.642 ns of setup slack against their 12 ns
budget at the slow corner, against +0.206 ns on Wombat-DSA-4, after the
compact die's ECO sized their drivers for it
(``handoff/wombat4/pin_timing.csv``, ``handoff/wombat4_compact/pin_timing.csv``).

In Wombat-DSA-4's refinement window the own supply analysis reads 66.7 mW
for the compact die against 64.9 mW for Wombat-DSA-4, and its grid's most
loaded via stacks carry 31.2% of the technology LEF's DC limit, with the
analysis's 1.15 margin (estimates at the typical corner,
``runs/core_ring_space.rst``). In that window the TopMetal1 straps over
the datapath, east of the pool block (521 um wide against 647 um), carry
1.3 (VDD) and 1.5 (VSS) times the largest strap current of Wombat-DSA-4's
(0.887 and 2.696 mA against 0.703 and 1.792 mA), and no TopMetal1 piece
more than 2.6% of its limit (``python3 scripts/strap_currents.py`` on the
layouts of ``86095e7``, estimates).

Wombat-DSA-4LP
--------------

Wombat-DSA-4LP, releases 4.1 to 4.3, is Wombat-DSA-4C with less power: the same
function, pins, pad map, bond order, die, bond pad positions and package,
with a changed RTL and a new layout in the same floorplan. You change
nothing on the board or in the package drawn for Wombat-DSA-4C, and host
software runs unchanged. ``make handoff FLOW=build/wombat4_lp/flow`` writes
its package to ``handoff/wombat4_lp``, for the layout sources of commit
``3c51ae2``.

Host software cannot tell the two dies apart, because VERSION reads 0x0204
on both and every register, output word and output cycle is the same.
Tell them apart by the package marking, which the assembly sets from the
order, or before assembly by the GDS, whose SHA-256 sum each package's
``MANIFEST`` gives. On a running board the core supply current during
refinement tells them apart too (below).

Power and supply currents, typical corner, in the refinement window of
the workload (six passes from 7,597,565 to 9,245,550 ns) and in the
workload's stream phase (4,243,623 to 4,289,000 ns, 1,002 samples out):

================================== ================= =================
Figure                             Wombat-DSA-4C     Wombat-DSA-4LP
================================== ================= =================
Refinement, sign-off               73.2 mW           51.8 mW
Refinement, own analysis           66.7 mW           47.5 mW
Refinement, core current (own)     48.5 mA           32.5 mA
Stream phase, own analysis         54.1 mW           49.5 mW
Stream phase, core current (own)   14.3 mA           10.4 mA
Stream phase, pads (own)           37.0 mW           37.0 mW
================================== ================= =================

The own figures are estimates from the project's supply analysis
(``make supply-em``), whose flip-flop power reads lower than the
sign-off's (``runs/wombat4_power.rst``). In the refinement window the
sign-off's IR drop is 0.16% or less on the compact die, and the own analysis puts the grid's
most loaded via stacks at 31.2% of the technology LEF's DC limit with its
1.15 margin (``runs/core_ring_space.rst``). The refinement figures are
those of both levels' layouts with the core rings 5 um apart; the stream
phase figures are from their layouts before (``runs/mends_all_levels.rst``,
``runs/wombat4_lp_mends.rst``) and were not measured again.

The pin timing report of this level (``handoff/wombat4_lp/pin_timing.csv``)
drives ``clk``, ``adc_clk`` and ``spi_sck`` with a 1 ns edge at the pin,
where the other levels' reports have the constraints' driving cell
(``sg13g2_buf_4``) charge each clock pin's bond pad metal. A board clock
source is specified by its edge at the pin, and the pad cell's delay is
the same for any edge up to its 3.5 ns limit, so you can read these
figures for any board clock whose edge at the pin is 1 ns or faster. With
that model the status outputs show +2.904 ns of setup slack at the slow
corner, near the sign-off's own figure, where Wombat-DSA-4C's report
shows +0.642 ns. Every launch from a clock pin is about 2 to 3 ns earlier
at the slow corner than in Wombat-DSA-4C's report, so input setup slack
is smaller (sample inputs +42.028 ns, SPI inputs +46.787 ns, scan inputs
+7.006 ns) and output hold slack too (stream outputs +0.826 ns slow and
+0.124 ns fast). Every budget holds. The layout keeps the compact die's
0.7 ns tighter status-output budget in its ECO, which costs nothing at
the pins.

Pads and bond order
-------------------

Bond positions are counted counter-clockwise as seen from above, starting
at the north-west corner. Position 1 is the northernmost pad of the west
side. The count runs south along the west side, east along the south side,
north along the east side and west along the north side, so positions 1 to
20 are on the west side and 61 to 80 on the north side. This is the usual
numbering of a QFN package with pin 1 in its north-west corner, so bond
position *n* can go to package pin *n*.

Coordinates are die coordinates in um, from the south-west corner of the
die, and give the centre of each 70 um bond pad. The direction is the pad
cell's: ``input`` and ``output`` for signal pads, ``power`` and ``ground``
for supply pads. The drive is the output pad's rated current, and the load
limit the largest load of its Liberty view. VDD and VSS are the 1.2 V core
supply, IOVDD and IOVSS the 3.3 V I/O supply.

.. generated pads

==== ===== ================ ========= ========= ============== =================== ===================
Pos. Side  Pin or supply    Direction Drive, mA Load limit, pF Pad cell            Bond pad centre, um
==== ===== ================ ========= ========= ============== =================== ===================
1    west  ``IOVDD``        power                              sg13g2_IOPadIOVdd   105.0, 2021.0
2    west  ``adc_data[15]`` input                              sg13g2_IOPadIn      105.0, 1934.0
3    west  ``adc_data[14]`` input                              sg13g2_IOPadIn      105.0, 1847.0
4    west  ``adc_data[13]`` input                              sg13g2_IOPadIn      105.0, 1760.0
5    west  ``adc_data[12]`` input                              sg13g2_IOPadIn      105.0, 1672.0
6    west  ``adc_data[11]`` input                              sg13g2_IOPadIn      105.0, 1585.0
7    west  ``adc_data[10]`` input                              sg13g2_IOPadIn      105.0, 1498.0
8    west  ``adc_data[9]``  input                              sg13g2_IOPadIn      105.0, 1411.0
9    west  ``adc_data[8]``  input                              sg13g2_IOPadIn      105.0, 1323.0
10   west  ``adc_clk``      input                              sg13g2_IOPadIn      105.0, 1236.0
11   west  ``adc_strobe``   input                              sg13g2_IOPadIn      105.0, 1149.0
12   west  ``adc_data[7]``  input                              sg13g2_IOPadIn      105.0, 1062.0
13   west  ``adc_data[6]``  input                              sg13g2_IOPadIn      105.0, 974.0
14   west  ``adc_data[5]``  input                              sg13g2_IOPadIn      105.0, 887.0
15   west  ``adc_data[4]``  input                              sg13g2_IOPadIn      105.0, 800.0
16   west  ``adc_data[3]``  input                              sg13g2_IOPadIn      105.0, 713.0
17   west  ``adc_data[2]``  input                              sg13g2_IOPadIn      105.0, 625.0
18   west  ``adc_data[1]``  input                              sg13g2_IOPadIn      105.0, 538.0
19   west  ``adc_data[0]``  input                              sg13g2_IOPadIn      105.0, 451.0
20   west  ``IOVSS``        ground                             sg13g2_IOPadIOVss   105.0, 364.0
21   south ``VDD``          power                              sg13g2_IOPadVdd     364.0, 105.0
22   south ``VSS``          ground                             sg13g2_IOPadVss     451.0, 105.0
23   south ``spi_sck``      input                              sg13g2_IOPadIn      538.0, 105.0
24   south ``spi_cs_n``     input                              sg13g2_IOPadIn      625.0, 105.0
25   south ``spi_mosi``     input                              sg13g2_IOPadIn      713.0, 105.0
26   south ``spi_miso``     output    16        4.21           sg13g2_IOPadOut16mA 800.0, 105.0
27   south ``VDD``          power                              sg13g2_IOPadVdd     887.0, 105.0
28   south ``VSS``          ground                             sg13g2_IOPadVss     974.0, 105.0
29   south ``IOVDD``        power                              sg13g2_IOPadIOVdd   1062.0, 105.0
30   south ``clk``          input                              sg13g2_IOPadIn      1149.0, 105.0
31   south ``rst_n``        input                              sg13g2_IOPadIn      1236.0, 105.0
32   south ``IOVSS``        ground                             sg13g2_IOPadIOVss   1323.0, 105.0
33   south ``VDD``          power                              sg13g2_IOPadVdd     1411.0, 105.0
34   south ``VSS``          ground                             sg13g2_IOPadVss     1498.0, 105.0
35   south ``irq``          output    30        4.53           sg13g2_IOPadOut30mA 1585.0, 105.0
36   south ``lock``         output    30        4.53           sg13g2_IOPadOut30mA 1672.0, 105.0
37   south ``ovf_in``       output    30        4.53           sg13g2_IOPadOut30mA 1760.0, 105.0
38   south ``ovf_out``      output    30        4.53           sg13g2_IOPadOut30mA 1847.0, 105.0
39   south ``VDD``          power                              sg13g2_IOPadVdd     1934.0, 105.0
40   south ``VSS``          ground                             sg13g2_IOPadVss     2021.0, 105.0
41   east  ``out_data[0]``  output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 364.0
42   east  ``out_data[1]``  output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 451.0
43   east  ``out_data[2]``  output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 538.0
44   east  ``out_data[3]``  output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 625.0
45   east  ``out_data[4]``  output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 713.0
46   east  ``out_data[5]``  output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 800.0
47   east  ``out_data[6]``  output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 887.0
48   east  ``out_data[7]``  output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 974.0
49   east  ``out_clk``      output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 1062.0
50   east  ``out_strobe``   output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 1149.0
51   east  ``out_data[8]``  output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 1236.0
52   east  ``out_data[9]``  output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 1323.0
53   east  ``out_data[10]`` output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 1411.0
54   east  ``out_data[11]`` output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 1498.0
55   east  ``out_data[12]`` output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 1585.0
56   east  ``out_data[13]`` output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 1672.0
57   east  ``out_data[14]`` output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 1760.0
58   east  ``out_data[15]`` output    16        4.21           sg13g2_IOPadOut16mA 2280.0, 1847.0
59   east  ``IOVSS``        ground                             sg13g2_IOPadIOVss   2280.0, 1934.0
60   east  ``IOVDD``        power                              sg13g2_IOPadIOVdd   2280.0, 2021.0
61   north ``VSS``          ground                             sg13g2_IOPadVss     2021.0, 2280.0
62   north ``VDD``          power                              sg13g2_IOPadVdd     1934.0, 2280.0
63   north ``VSS``          ground                             sg13g2_IOPadVss     1847.0, 2280.0
64   north ``VDD``          power                              sg13g2_IOPadVdd     1760.0, 2280.0
65   north ``scan_out[3]``  output    16        4.21           sg13g2_IOPadOut16mA 1672.0, 2280.0
66   north ``scan_out[2]``  output    16        4.21           sg13g2_IOPadOut16mA 1585.0, 2280.0
67   north ``scan_out[1]``  output    16        4.21           sg13g2_IOPadOut16mA 1498.0, 2280.0
68   north ``scan_out[0]``  output    16        4.21           sg13g2_IOPadOut16mA 1411.0, 2280.0
69   north ``IOVSS``        ground                             sg13g2_IOPadIOVss   1323.0, 2280.0
70   north ``scan_en``      input                              sg13g2_IOPadIn      1236.0, 2280.0
71   north ``test_mode``    input                              sg13g2_IOPadIn      1149.0, 2280.0
72   north ``IOVDD``        power                              sg13g2_IOPadIOVdd   1062.0, 2280.0
73   north ``VSS``          ground                             sg13g2_IOPadVss     974.0, 2280.0
74   north ``VDD``          power                              sg13g2_IOPadVdd     887.0, 2280.0
75   north ``scan_in[3]``   input                              sg13g2_IOPadIn      800.0, 2280.0
76   north ``scan_in[2]``   input                              sg13g2_IOPadIn      713.0, 2280.0
77   north ``scan_in[1]``   input                              sg13g2_IOPadIn      625.0, 2280.0
78   north ``scan_in[0]``   input                              sg13g2_IOPadIn      538.0, 2280.0
79   north ``VSS``          ground                             sg13g2_IOPadVss     451.0, 2280.0
80   north ``VDD``          power                              sg13g2_IOPadVdd     364.0, 2280.0
==== ===== ================ ========= ========= ============== =================== ===================

From ``make pad-map`` (``pad_map.csv`` of the hand-off, 80 pads), for the layout of commit c51c312.

.. end of generated pads

Every signal port has a pad of its own. Inputs use ``sg13g2_IOPadIn``. The
status outputs (``irq``, ``lock``, ``ovf_in``, ``ovf_out``) use the 30 mA
output pad, and the other outputs the 16 mA one. Every output is timed into
10 pF on the board. That is above the load limit of its pad's Liberty view,
but inside the range of the pad's delay tables.

Timing at the pins
------------------

The constraints state the board's side of every interface. Inputs are
driven by an ``sg13g2_buf_4`` and outputs load 10 pF. Port delays count
from the clock's edge at its own pin.

=============================== =========================================================
Pins                            Budget
=============================== =========================================================
``adc_data``, ``adc_strobe``    change 0 to 32 ns after the rising edge of ``adc_clk``
``spi_mosi``, ``spi_cs_n``      change 0 to 45 ns (45% of the period) after ``spi_sck`` rises
``spi_miso``                    needed by the host 45 ns before the next rising edge of
                                ``spi_sck``
``irq``, ``lock``, ``ovf_in``,  valid within 12 ns of the rising edge of ``clk``
``ovf_out``
``out_data``, ``out_strobe``    needed 7.5 ns before the rising edge of ``out_clk`` that
                                samples them, into 10 pF. Each word is launched two ``clk``
                                cycles earlier.
``scan_en``, ``scan_in``,       16 ns each way at the 40 ns scan clock (shift mode)
``scan_out``
=============================== =========================================================

The margin in the table below is the slack of the worst path through each
group at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, with
the clocks propagated through the routed tree, 5% derates and the setup
uncertainty of 250 ps. A positive setup margin is the time by which the
board may be later than its budget, and a positive hold margin the time by
which it may be earlier.

.. generated timing

========================================== ===== ===== ======== ======== ================
Pins                                       Mode  Check Slow, ns Fast, ns Worst pin, slow
========================================== ===== ===== ======== ======== ================
``adc_data[*]``, ``adc_strobe``            func  setup +43.640  +47.003  ``adc_data[6]``
``adc_data[*]``, ``adc_strobe``            func  hold  +1.722   +0.751   ``adc_data[14]``
``spi_mosi``, ``spi_cs_n``                 func  setup +48.870  +52.587  ``spi_mosi``
``spi_mosi``, ``spi_cs_n``                 func  hold  +2.387   +0.899   ``spi_mosi``
``spi_miso``                               func  setup +44.377  +50.697  ``spi_miso``
``spi_miso``                               func  hold  +8.673   +3.156   ``spi_miso``
``irq``, ``lock``, ``ovf_in``, ``ovf_out`` func  setup +0.214   +7.277   ``ovf_out``
``irq``, ``lock``, ``ovf_in``, ``ovf_out`` func  hold  +9.009   +3.274   ``irq``
``out_data[*]``, ``out_strobe``            func  setup +3.254   +6.558   ``out_data[2]``
``out_data[*]``, ``out_strobe``            func  hold  +2.923   +0.988   ``out_data[15]``
``scan_en``, ``scan_in[*]``                shift setup +12.760  +19.715  ``scan_en``
``scan_en``, ``scan_in[*]``                shift hold  +0.463   +0.225   ``scan_in[0]``
``scan_out[*]``                            shift setup +11.892  +19.140  ``scan_out[0]``
``scan_out[*]``                            shift hold  +8.925   +3.269   ``scan_out[3]``
========================================== ===== ===== ======== ======== ================

No margin is negative.

The status outputs' clock-to-out from the ``clk`` pin, against 12 ns:

====== =============== ====================
Corner Earliest, ns    Latest, ns
====== =============== ====================
slow   9.059 (``irq``) 11.536 (``ovf_out``)
fast   3.324 (``irq``) 4.473 (``ovf_in``)
====== =============== ====================

From ``make pin-timing`` (``pin_timing.csv`` of the hand-off, ``build/flow/reports/pin_timing.rpt``), for the layout of commit c51c312.

.. end of generated timing

The figures come from ``scripts/pin_timing.tcl``, one session for each mode
and corner, on the final DEF with the SPEF of the package. The slow and
fast corners scale the SPEF's capacitance by 1.12 and 0.88, as the sign-off
does. The full paths are in ``build/flow/pin_timing/``.

Note that this SPEF gives every port net the metal of its bond pad and of
the pad cell's pad pin, over 1 pF at nominal. The board driver of the
constraints (``sg13g2_buf_4``) charges that slowly, and the time it takes
at the ``clk`` pin delays every launch from ``clk``. The clock-to-out
figures include it, so they are pessimistic for a board that drives
``clk`` harder. The sign-off extracts the layout afresh and passes every
path under the same constraints, so a negative margin here is this
analysis's figure, to be weighed against your own board's clock driver.

Clocks
------

Drive ``clk`` from a 120 MHz source. The timing budget assumes 250 ps of
setup uncertainty and 50 ps of hold uncertainty on every clock.
``adc_clk`` (12.288 MHz) comes from the converter with its data, and
``spi_sck`` (at most 10 MHz) from the host. Both are asynchronous to
``clk``. ``out_clk`` is ``clk`` divided by two and leaves through its own
pad, so the receiver samples ``out_data`` and ``out_strobe`` on it.

The insertion delay below runs from each clock pin to the clock pins of the
registers and SRAMs that it reaches, at the slow corner with the extracted
wires and without derates. The skew is the spread of those arrivals.

.. generated clocks

=========== ========== ========= ======== ======== ========
Clock       Clock pins Least, ns Mean, ns Most, ns Skew, ps
=========== ========== ========= ======== ======== ========
``clk``     4138       3.934     4.031    4.110    175
``adc_clk`` 311        3.308     3.411    3.440    132
``spi_sck`` 82         3.315     3.334    3.375    61
=========== ========== ========= ======== ======== ========

From ``make clock-tree`` (``build/own/clock_tree/clock_tree.csv``, slow corner), for the layout of commit c51c312.

.. end of generated clocks

Supplies and power
------------------

The core supply enters through four VDD and four VSS pads on each of the
south and north sides, and the I/O supply through one IOVDD and one IOVSS
pad on each side. The supply pads' rails join by abutment around the ring,
and the core ring on TopMetal1 and TopMetal2 is tied into the pad rails on
all four sides.

The currents below are the DC currents of each supply pad at the workload,
typical corner. They are estimates: the grid is solved with the pad ring as
ideal sources, and the kit gives no current rating for its supply pads, so
the limit is derived from the pad's LEF metal. In that model the core
current reaches the grid from the pads nearest the straps' entries into the
ring, so some core pads carry almost none (:doc:`verification`, Supply
currents).

.. generated supply

==== ========= ===================== =========== ========= ======
Pos. Net       Pad                   Current, mA Limit, mA Use, %
==== ========= ===================== =========== ========= ======
1    ``IOVDD`` u_pad_iovdd_w0.u_cell 0.00        2730      0.00
20   ``IOVSS`` u_pad_iovss_w0.u_cell 0.00        2730      0.00
21   ``VDD``   u_pad_vdd_s0.u_cell   2.28        747       0.30
22   ``VSS``   u_pad_vss_s0.u_cell   2.87        747       0.38
27   ``VDD``   u_pad_vdd_s1.u_cell   1.24        747       0.17
28   ``VSS``   u_pad_vss_s1.u_cell   0.92        747       0.12
29   ``IOVDD`` u_pad_iovdd_s0.u_cell 0.89        2730      0.03
32   ``IOVSS`` u_pad_iovss_s0.u_cell 0.90        2730      0.03
33   ``VDD``   u_pad_vdd_s2.u_cell   1.22        747       0.16
34   ``VSS``   u_pad_vss_s2.u_cell   0.84        747       0.11
39   ``VDD``   u_pad_vdd_s3.u_cell   2.44        747       0.33
40   ``VSS``   u_pad_vss_s3.u_cell   2.55        747       0.34
59   ``IOVSS`` u_pad_iovss_e0.u_cell 1.76        2730      0.06
60   ``IOVDD`` u_pad_iovdd_e0.u_cell 1.77        2730      0.06
61   ``VSS``   u_pad_vss_n3.u_cell   2.37        747       0.32
62   ``VDD``   u_pad_vdd_n3.u_cell   2.13        747       0.29
63   ``VSS``   u_pad_vss_n2.u_cell   0.49        747       0.07
64   ``VDD``   u_pad_vdd_n2.u_cell   0.90        747       0.12
69   ``IOVSS`` u_pad_iovss_n0.u_cell 0.00        2730      0.00
72   ``IOVDD`` u_pad_iovdd_n0.u_cell 0.00        2730      0.00
73   ``VSS``   u_pad_vss_n1.u_cell   0.96        747       0.13
74   ``VDD``   u_pad_vdd_n1.u_cell   1.34        747       0.18
79   ``VSS``   u_pad_vss_n0.u_cell   2.64        747       0.35
80   ``VDD``   u_pad_vdd_n0.u_cell   2.10        747       0.28
==== ========= ===================== =========== ========= ======

From ``make supply-em`` (``build/own/supply_em/supply_em.csv``, estimates at the typical corner), for the layout of commit c51c312.

.. end of generated supply

The power at the sustained workload of the top-level testbench comes from
the sign-off's power check, at the typical corner with the activity of the
routed netlist:

.. generated power

===================== ======= =======
Figure                Corner  Value
===================== ======= =======
Power at the workload typical 24.8 mW
===================== ======= =======

From the sign-off's ``power`` check, recorded in ``runs/signoff.csv``, for the layout of commit c51c312.

.. end of generated power

Reset sequence
--------------

The resets are specified in :doc:`interface` (Resets). At power-up:

1. Hold ``rst_n`` low for at least 326 ns (four ``adc_clk`` periods) with
   ``clk`` and ``adc_clk`` running. Hold ``test_mode``, ``scan_en`` and
   ``scan_in`` low.
2. Release ``rst_n``. It is synchronized into ``clk`` and ``adc_clk``
   inside the chip, so its release needs no timing against either clock.
3. Hold ``spi_cs_n`` high for at least 100 ns. The SPI framing stays in
   reset until the core has seen ``spi_cs_n`` high, and a frame that
   starts 100 ns or more after ``rst_n`` rises is decoded.
4. Load the reference chirp and the configuration over SPI, then arm the
   capture with CTRL.ARM.

The first strobe on ``adc_strobe`` three ``adc_clk`` edges after ``rst_n``
rises is taken as an I word. The capture and datapath resets (CTRL.CAP_RESET
and CTRL.DP_RESET) are timed by the chip itself and need nothing at the
pins.

SPI
---

The register port is SPI mode 0: ``spi_sck`` idles low, and both sides
sample on its rising edge, most significant bit first. A frame starts when
``spi_cs_n`` falls and ends when it rises. Its first byte is the command,
with bit 7 set for a read and the register address in bits 6 to 0. A write
frame carries 16-bit words straight after the command. A read frame has
one turnaround byte, after which the chip sends 16-bit words for as long as
the frame lasts. The address advances after each word, except at REF_DATA
and SNAP_DATA. ``spi_sck`` runs at up to 10 MHz. :doc:`interface` (SPI,
Registers) gives the frame timing, the registers and the ordering rules.

Scan
----

For scan, hold ``test_mode`` at 1, which gives every clock domain ``clk``
and bypasses the reset synchronizers. Shift with ``scan_en`` at 1 and
``clk`` at up to 25 MHz, and capture with ``scan_en`` at 0. Each chain runs
from ``scan_in[k]`` to ``scan_out[k]``, and ``scan_out`` is held at 0 while
``test_mode`` is 0. In scan mode ``rst_n`` and ``spi_cs_n`` still clear
registers asynchronously, so the tester must hold them still around the
clock edges. The chains measured by the scan shift simulation on the routed
netlist are:

.. generated scan

============== =============== ==========
Input          Output          Flip-flops
============== =============== ==========
``scan_in[0]`` ``scan_out[0]`` 1130
``scan_in[1]`` ``scan_out[1]`` 1130
``scan_in[2]`` ``scan_out[2]`` 1130
``scan_in[3]`` ``scan_out[3]`` 1131
============== =============== ==========

From ``make scan-shift`` (``build/own/scan_shift/run.log``), for the layout of commit c51c312.

.. end of generated scan

Keep-out for the process monitor
--------------------------------

The north-east corner of the core is kept free for the process monitor and
supply clamp. It holds no cell and no shape on Activ, GatPoly or Metal1 to
Metal5, fill included: the layout carries routing blockages on Metal1 to
Metal5 there, and the GDS the kit's no-fill markers (datatype 23) on
Activ, GatPoly and Metal1 to Metal5. TopMetal1 and TopMetal2 are not free.
The core grid's straps cross the corner on both, together with the kit's
TopMetal fill, so the monitor and clamp can take VDD and VSS from the
TopMetal1 straps through TopVia1. Remove the TopMetal fill over the
corner where your cells need the space, and keep the straps.

.. generated keepout

================== ======================================
Item               Value
================== ======================================
Die                2,385.00 x 2,385.00 um
Keep-out, x        1,729.74 to 2,029.74 um
Keep-out, y        1,729.86 to 2,029.86 um
Routing blockages  Metal1, Metal2, Metal3, Metal4, Metal5
Placement blockage yes
================== ======================================

Supply straps across the keep-out, by their centre lines (x for north-south, y for east-west):

========= ======= =========== ========= ================================================
Layer     Net     Runs        Width, um Centres, um
========= ======= =========== ========= ================================================
TopMetal1 ``VDD`` north-south 6         1,780.20, 1,840.20, 1,900.20, 1,960.20, 2,020.20
TopMetal1 ``VSS`` north-south 6         1,750.20, 1,810.20, 1,870.20, 1,930.20, 1,990.20
TopMetal2 ``VDD`` east-west   6         1,780.32, 1,840.32, 1,900.32, 1,960.32, 2,020.32
TopMetal2 ``VSS`` east-west   6         1,750.32, 1,810.32, 1,870.32, 1,930.32, 1,990.32
========= ======= =========== ========= ================================================

From the final DEF (``build/flow/final/wombat.def``), for the layout of commit c51c312.

.. end of generated keepout

``out_data[14]`` and ``out_data[15]`` face the keep-out on the east side.
Their wires run south of it, in the gap between the core and the pads.

Spare cells
-----------

The spare cells for metal-only changes are listed by the layout flow in
``build/flow/reports/spares.rpt``, one line a cell: ``spare``, the
instance, its master, its x and y in um and its group. ``make handoff-doc``
writes the table below from that report, with the count, kinds and extent
of each group, in die coordinates. Six groups sit on the registers of a
unit (named after it) and 20 on a lattice over the core (``grid_column_row``,
counted from the south-west). Every input, the flip-flops' clock and reset
included, is tied low through the group's ``sg13g2_tielo`` cells, and every
output is open, so a change reconnects only metal: cut the tie net at the
pins it uses and route the new nets on Metal2 and above. The spare
flip-flops are in no scan chain. :doc:`floorplan` (Spare cells) gives the
rules that place them.

.. generated spares

26 groups, 338 cells. Every group holds ``sg13g2_buf_4`` x 1, ``sg13g2_inv_2`` x 2, ``sg13g2_mux2_2`` x 1, ``sg13g2_nand2_2`` x 2, ``sg13g2_nor2_2`` x 2, ``sg13g2_sdfrbpq_1`` x 2, ``sg13g2_tielo`` x 3.

========== ===== ============ ============
Group      Cells x, um        y, um
========== ===== ============ ============
capture    13    384 to 447   639 to 658
correlator 13    1045 to 1107 1652 to 1656
crossbar   13    942 to 1019  820 to 828
grid_0_0   13    493 to 557   495 to 499
grid_0_4   13    494 to 558   1610 to 1618
grid_1_0   13    775 to 837   495 to 495
grid_1_4   13    775 to 837   1614 to 1618
grid_2_0   13    1055 to 1117 495 to 495
grid_2_4   13    1055 to 1121 1610 to 1618
grid_3_0   13    1335 to 1397 495 to 495
grid_3_4   13    1332 to 1397 1614 to 1618
grid_3_5   13    1335 to 1397 1886 to 1886
grid_4_0   13    1615 to 1677 495 to 495
grid_4_1   13    1612 to 1679 771 to 779
grid_4_2   13    1615 to 1677 1055 to 1055
grid_4_3   13    1615 to 1677 1334 to 1334
grid_4_4   13    1614 to 1677 1610 to 1622
grid_4_5   13    1610 to 1679 1882 to 1890
grid_5_0   13    1885 to 1947 495 to 495
grid_5_1   13    1883 to 1952 775 to 782
grid_5_2   13    1885 to 1947 1055 to 1058
grid_5_3   13    1885 to 1958 1334 to 1342
grid_5_4   13    1885 to 1947 1614 to 1614
output     13    1844 to 1907 1406 to 1425
resampler  13    1515 to 1575 971 to 975
sequencer  13    945 to 1004  1459 to 1470
========== ===== ============ ============

From the layout flow's spare cell report (``build/flow/reports/spares.rpt``), for the layout of commit c51c312.

.. end of generated spares

Not checked
-----------

The sign-off passes on this layout, with one open item of the floorplan,
listed in ``signoff/pending``:

- The die is core-limited, 2,385 um against the pad-limited 2,240 um of
  the requirements, because a 52% core around the ten SRAMs needs
  1,674.54 um and the pad ring leaves room for 1,530 um.

The crossbar's select registers stand beside the resampler rather than in
the spine of the plan, so the longest DOUT-to-select wire is about twice the
plan's 800 um. The specification takes that wire, and the stage keeps more
than 4 ns of slack (:doc:`bank_paths`, :doc:`floorplan` Crossbar
placement).

The following are not covered by any check:

- The drop along the pad cells' own rails. The supply pad currents and
  their limits are estimates, since the kit gives no rating.
- Inside the pad cells, SRAMs and I/O fillers, which DRC and LVS read as
  the kit's black boxes, and the sign-off's antenna rules on the inputs of
  the output pads and bond pads, whose LEF has no gate area. A single
  probe run of the kit's antenna deck, read more strictly, found no
  violation on the whole GDS (``runs/antenna_strict.rst``); it is not
  repeated by any check.
- Any extraction corner of its own. The slow and fast corners scale the
  nominal capacitance by 1.12 and 0.88.
- Glitches on clocks and resets in the equivalence proofs, which hold
  ``scan_en`` and ``test_mode`` at 0. Three mutants of the sign-off's draw
  survive with neither a catching run nor a proof (:doc:`verification`,
  Proofs and weaknesses).
- The pin timing above, which is this page's own analysis and not part of
  the sign-off. Where it shows a negative margin, the pin misses its budget
  in that analysis.
- The package, the bond wires and the board. Every figure stops at the bond
  pad.
