Pool bank read paths of Wombat-DSA-4C
=====================================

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
0    584, 713     808          229
1    1141, 713    352          211
2    584, 805     818          94
3    1141, 805    445          270
4    584, 1208    1220         563
5    1141, 1208   848          599
6    584, 1300    1313         114
7    1141, 1300   940          665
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
0    242       201       1262      791       1283      1710
1    219       36        699       791       717       1161
2    162       93        1256      791       1273      1572
3    319       57        732       791       749       1276
4    1693      26        2275      791       2289      3993
5    1610      31        1674      791       1691      3432
6    125       87        2683      791       2732      2915
7    1382      102       1984      791       2002      3435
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
0    6.307        0.901        4.755        6.105
1    6.481        0.996        5.122        6.105
2    6.492        0.985        4.718        6.105
3    6.455        0.991        5.059        6.105
4    5.854        0.934        4.030        6.105
5    5.736        1.005        4.388        6.105
6    5.844        0.972        3.884        6.105
7    6.417        0.967        4.275        6.105
==== ============ ============ ============ ============

The address stage starts at the bank's enable, write and address
registers. The select registers serve every bank, so the window stage
gives the same figure in every row. The check passes when every stage of
every bank has a slack of 0 ns or more and every figure of the three
tables was found.

The same figures, one row a bank with the units in the column names,
are written to ``bank_paths.csv`` beside the hand-off views in
``build/wombat4_compact/flow/views``.

Judging a placement
-------------------

You can time the four stages before routing, on the database of
detailed placement or of global routing::

    python3 scripts/bank_paths.py --flow build/wombat4_compact/flow --judge build/wombat4_compact/flow/6_detail_place.odb
    python3 scripts/bank_paths.py --flow build/wombat4_compact/flow --judge build/wombat4_compact/flow/8_global_route.odb

Wires are estimated from the placement (clocks ideal, as the clock tree
is not yet built) or from the global routes (clocks propagated), with the
wire resistance and capacitance that the flow uses. The script prints the
four slacks and both distances of each bank, and writes them to
``build/own_wombat4_compact/bank_paths_judge/STAGE/bank_paths.csv``. It traces no wire
and leaves this page as it is.

This page is written by ``scripts/bank_paths.py`` (``make bank-paths FLOW=build/wombat4_compact/flow``)
from the final DEF and the SPEF of the hand-off views, so run the target
again after every new layout rather than editing the tables.
The tables above are those of the layout of commit 8343bb6,
the commit that its hand-off package names.
