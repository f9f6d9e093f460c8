Pool bank read paths
====================

Every pool bank is read through the same four registers: the crossbar's
address register, the bank output register beside the DOUT pins, the
crossbar's eight-way select register and the resampler's window register.
Each stage has one clock cycle, so a read takes four cycles from every
bank, and the farthest bank sets the wire that the select stage must
cross. The table gives, for each bank of the routed chip, where its DOUT
pins lie, how far the select registers that they feed are placed, the
routed wire between them, and the worst setup slack of each stage at the
slow corner (1.08 V, 125 C) with the extracted parasitics and the 5%
derates of the functional constraints.

==== ============ ========= ========= ========= ========= ========= ========= =========
Bank DOUT pins    Wire to   Select    Wire to   Wire to   Slack     Slack     Slack
     (x, y) um    output    registers select,   select,   address   DOUT to   output
                  register, at most,  at most,  mean, um  to bank,  output,   register to
                  um        um        um                  ns        ns        select, ns
==== ============ ========= ========= ========= ========= ========= ========= =========
0    663, 766     123       1011      1480      854       6.024     0.977     4.315
1    1220, 766    46        454       663       243       6.522     0.847     4.939
2    663, 858     124       1081      1367      860       6.350     0.907     4.467
3    1220, 858    52        524       663       243       6.571     0.828     5.015
4    663, 1261    131       1484      1690      1301      6.374     0.946     3.779
5    1220, 1261   64        927       1270      919       6.419     0.989     4.156
6    663, 1353    122       1576      1904      1394      6.538     0.956     3.720
7    1220, 1353   50        1020      1459      1005      6.377     0.973     4.128
==== ============ ========= ========= ========= ========= ========= ========= =========

Places are die coordinates of the mean of the bank's 32 DOUT pins. The
select distance is measured in x plus y from a DOUT pin to the select
register of each of the four window words that its bit feeds. The wire
is followed along the routed segments of each net on the worst path of
every bit, from the DOUT pin through the bank output register to each
select register, which gives 128 paths a bank.

This page is written by ``scripts/bank_paths.py`` (``make bank-paths``)
from the final DEF and the SPEF of the hand-off views, so run the target
again after every new layout rather than editing the table.
The table above was written at commit ef56a4a,
from the layout that the build folder held then.
