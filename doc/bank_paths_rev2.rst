Pool bank read paths of revision 2
==================================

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
0    663, 766     1036         192
1    1220, 766    479          268
2    663, 858     1128         72
3    1220, 858    572          274
4    663, 1261    1531         584
5    1220, 1261   974          561
6    663, 1353    1624         688
7    1220, 1353   1067         646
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
0    221       20        1267      655       1274      1607
1    324       21        581       655       598       1089
2    106       25        1185      655       1199      1427
3    410       31        620       655       639       1196
4    1112      27        1887      655       1905      3061
5    1691      30        1442      655       1460      3200
6    1185      22        2009      655       2020      3250
7    1241      36        1900      655       1918      3208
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
0    6.213        0.988        4.592        6.077
1    6.608        0.996        5.038        6.077
2    6.280        0.994        4.563        6.077
3    6.531        1.003        5.030        6.077
4    6.105        1.043        3.973        6.077
5    6.241        1.031        4.382        6.077
6    5.753        0.936        3.871        6.077
7    5.933        0.926        4.335        6.077
==== ============ ============ ============ ============

The address stage starts at the bank's enable, write and address
registers. The select registers serve every bank, so the window stage
gives the same figure in every row. The check passes when every stage of
every bank has a slack of 0 ns or more and every figure of the three
tables was found.

The same figures, one row a bank with the units in the column names,
are written to ``bank_paths.csv`` beside the hand-off views in
``build/eco/views``.

Judging a placement
-------------------

You can time the four stages before routing, on the database of
detailed placement or of global routing::

    python3 scripts/bank_paths.py --flow build/eco --judge build/eco/6_detail_place.odb
    python3 scripts/bank_paths.py --flow build/eco --judge build/eco/8_global_route.odb

Wires are estimated from the placement (clocks ideal, as the clock tree
is not yet built) or from the global routes (clocks propagated), with the
wire resistance and capacitance that the flow uses. The script prints the
four slacks and both distances of each bank, and writes them to
``build/own_rev2/bank_paths_judge/STAGE/bank_paths.csv``. It traces no wire
and leaves this page as it is.

This page is written by ``scripts/bank_paths.py`` (``make bank-paths FLOW=build/eco``)
from the final DEF and the SPEF of the hand-off views, so run the target
again after every new layout rather than editing the tables.
The tables above are those of the layout of commit e49fb41,
the commit that its hand-off package names.
