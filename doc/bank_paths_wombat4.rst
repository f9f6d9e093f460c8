Pool bank read paths of Wombat-DSA-4
====================================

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
0    663, 766     995          199
1    1220, 766    438          283
2    663, 858     1060         151
3    1220, 858    503          260
4    663, 1261    1462         500
5    1220, 1261   906          562
6    663, 1353    1555         117
7    1220, 1353   998          639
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
0    228       43        1250      625       1267      1521
1    352       25        649       625       674       1044
2    196       46        1376      625       1400      1625
3    418       54        664       625       681       1135
4    1572      35        2197      625       2212      3805
5    1499      43        1707      625       1715      3475
6    144       29        2375      625       2398      2676
7    707       36        1752      625       1772      2671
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
0    6.426        0.989        4.823        5.805
1    6.688        1.003        5.410        5.805
2    6.451        1.057        4.747        5.805
3    6.112        0.992        5.372        5.805
4    6.525        1.019        4.175        5.805
5    5.487        1.024        4.573        5.805
6    5.725        1.024        4.060        5.805
7    6.451        0.924        4.355        5.805
==== ============ ============ ============ ============

The address stage starts at the bank's enable, write and address
registers. The select registers serve every bank, so the window stage
gives the same figure in every row. The check passes when every stage of
every bank has a slack of 0 ns or more and every figure of the three
tables was found.

The same figures, one row a bank with the units in the column names,
are written to ``bank_paths.csv`` beside the hand-off views in
``build/wombat4/flow/views``.

Judging a placement
-------------------

You can time the four stages before routing, on the database of
detailed placement or of global routing::

    python3 scripts/bank_paths.py --flow build/wombat4/flow --judge build/wombat4/flow/6_detail_place.odb
    python3 scripts/bank_paths.py --flow build/wombat4/flow --judge build/wombat4/flow/8_global_route.odb

Wires are estimated from the placement (clocks ideal, as the clock tree
is not yet built) or from the global routes (clocks propagated), with the
wire resistance and capacitance that the flow uses. The script prints the
four slacks and both distances of each bank, and writes them to
``build/own_wombat4/bank_paths_judge/STAGE/bank_paths.csv``. It traces no wire
and leaves this page as it is.

This page is written by ``scripts/bank_paths.py`` (``make bank-paths FLOW=build/wombat4/flow``)
from the final DEF and the SPEF of the hand-off views, so run the target
again after every new layout rather than editing the tables.
The tables above are those of the layout of commit 8343bb6,
the commit that its hand-off package names.
