Pool bank read paths of Wombat-DSA-4LP
======================================

Every pool bank is read along the same chain: the crossbar's address
register, the SRAM, the bank output register beside the DOUT pins, the
crossbar's eight-way select register and the resampler's window
register. Each of the four stages of the chain takes one clock cycle, so
a word from any bank reaches the window register four cycles after its
address is issued. The farthest bank sets the wire that the select stage
must cross. The tables below give, for each bank of the routed chip,
where its DOUT pins lie, how far the crossbar registers on its read are
placed, the routed wire of each stage and the worst setup slack of each
stage. Timing is at the slow corner (1.08 V, 125 C), with the extracted
parasitics and the 5% derates of the functional constraints.

Placement
---------

All figures are in um.

==== ============ ============ ============
Bank DOUT pins    Select       Address
     (x, y)       registers    registers
                  from DOUT,   from A_ADDR,
                  at most      at most
==== ============ ============ ============
0    584, 713     782          56
1    1141, 713    409          232
2    584, 805     823          103
3    1141, 805    502          262
4    584, 1208    1226         453
5    1141, 1208   905          544
6    584, 1300    1319         115
7    1141, 1300   997          693
==== ============ ============ ============

Places are die coordinates of the mean of the bank's 32 DOUT pins.
Distances are measured in x plus y between pin centres: from each DOUT
pin to the select register of each of the four window words that its
bit feeds, and from each of the bank's nine address registers to its
A_ADDR pin.

Wire
----

All figures are in um.

==== ========= ========= ========= ========= ========= =========
Bank Address   DOUT to   Output    Select    DOUT to   Whole
     register  output    register  register  select    read
     to A_ADDR register  to        to
                         select    window
==== ========= ========= ========= ========= ========= =========
0    110       74        1859      963       1892      2137
1    283       126       879       963       899       1418
2    162       69        1774      963       1796      2081
3    334       95        877       963       894       1498
4    1443      32        2154      963       2174      4038
5    1555      186       2217      963       2233      3957
6    124       54        2286      963       2300      2481
7    1304      78        2158      963       2179      3579
==== ========= ========= ========= ========= ========= =========

Wire is followed along the routed segments of each net on the worst
path of every bit, and each column gives the longest of the bank's bit
paths: 9 address bits, 32 DOUT bits and 128 select and window paths
(each DOUT bit to each window word). DOUT to select is the longest chain
from a DOUT pin through the output register to a select register. The
whole read adds the longest address wire to the longest chain from a
DOUT pin on to the window register.

Setup slack
-----------

All figures are in ns.

==== ============ ============ ============ ============
Bank Address      DOUT to      Output       Select
     registers to output       register to  register to
     bank         register     select       window
==== ============ ============ ============ ============
0    6.164        1.038        4.322        6.134
1    6.447        1.018        4.867        6.134
2    6.433        0.947        4.215        6.134
3    6.397        0.977        4.831        6.134
4    5.832        1.029        3.578        6.134
5    5.867        0.745        4.069        6.134
6    6.004        0.974        3.743        6.134
7    6.413        0.968        4.025        6.134
==== ============ ============ ============ ============

The address stage starts at the bank's enable, write and address
registers. The select registers serve every bank, so the window stage
gives the same figure in every row. The check passes when every stage of
every bank has a slack of 0 ns or more and every figure of the three
tables was found.

The same figures, one row a bank with the units in the column names,
are written to ``bank_paths.csv`` beside the hand-off views in
``build/wombat4_lp/flow/views``.

Judging a placement
-------------------

You can time the four stages before routing, on the database of
detailed placement or of global routing::

    python3 scripts/bank_paths.py --flow build/wombat4_lp/flow --judge build/wombat4_lp/flow/6_detail_place.odb
    python3 scripts/bank_paths.py --flow build/wombat4_lp/flow --judge build/wombat4_lp/flow/8_global_route.odb

Wires are estimated from the placement (clocks ideal, as the clock tree
is not yet built) or from the global routes (clocks propagated), with the
wire resistance and capacitance that the flow uses. The script prints the
four slacks and both distances of each bank, and writes them to
``build/own_wombat4_lp/bank_paths_judge/STAGE/bank_paths.csv``. It traces no wire
and leaves this page as it is.

This page is written by ``scripts/bank_paths.py`` (``make bank-paths FLOW=build/wombat4_lp/flow``)
from the final DEF and the SPEF of the hand-off views, so run the target
again after every new layout rather than editing the tables.
The tables above are those of the layout of commit 8343bb6,
the commit that its hand-off package names.
