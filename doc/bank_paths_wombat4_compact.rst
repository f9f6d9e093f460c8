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
0    584, 713     638          276
1    1141, 713    485          426
2    584, 805     694          97
3    1141, 805    577          391
4    584, 1208    1097         50
5    1141, 1208   980          272
6    584, 1300    1189         109
7    1141, 1300   1072         106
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
0    322       351       578       325       846       1218
1    465       291       617       325       690       1276
2    200       314       575       325       834       1137
3    849       211       702       325       744       1725
4    110       1447      1532      325       1981      2213
5    365       571       1347      325       1360      1923
6    152       1324      1441      325       1983      2287
7    131       177       1915      325       2004      2207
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
0    5.952        0.696        5.131        6.455
1    6.184        0.720        5.420        6.455
2    6.445        0.659        5.352        6.455
3    6.517        0.726        5.291        6.455
4    6.482        0.594        4.870        6.455
5    6.477        0.693        4.887        6.455
6    6.395        0.613        4.798        6.455
7    6.434        0.750        4.735        6.455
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
The tables above are those of the layout of commit e00b485,
the commit that its hand-off package names.
