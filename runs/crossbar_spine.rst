Crossbar registers in the spine
===============================

The plan puts the crossbar's select registers in the spine between the pool
columns. In the signed-off layout of commit ef56a4a the placer had put them
next to the resampler's window registers, up to 1,576 um (x plus y) from a
DOUT pin. Two layouts were compared, both with the spare cells, the new
supply stubs and the clock tree of commit d6803d5 (no fixed buffer
distance):

- free placement (``crossbar_in_spine 0``, as committed);
- a region that holds the 128 select registers (``win_data``) and the 88
  address, enable and write registers of the banks in the spine, in a band
  320 um high around the middle of the pool, die x 877.68 to 1,005.84 and
  y 899.57 to 1,219.57 um (``crossbar_in_spine 1``).

Each was run to global route with ``make global_route`` in a checkout of
its own, and judged at detailed placement and global route with
``python3 scripts/bank_paths.py --judge build/flow/STAGE.odb``. Slack is the
worst setup slack at the slow corner of the stage in each bank, with
parasitics estimated from placement or from the global routes.

Global route
------------

==== ================= ================= ================= ================= =============== ===============
Bank Address, ns       DOUT, ns          Select, ns        Window, ns        Select dist, um Address dist, um
     free / spine      free / spine      free / spine      free / spine      free / spine    free / spine
==== ================= ================= ================= ================= =============== ===============
0    6.569 / 3.386     1.013 / 0.908     4.991 / 3.280     6.121 / 4.943     1011 / 691      242 / 656
1    6.563 / 5.413     1.041 / 0.935     5.467 / 3.009     6.121 / 4.943     454 / 778       351 / 685
2    6.651 / 5.087     1.003 / 0.984     5.161 / 3.208     6.121 / 4.943     1081 / 599      221 / 578
3    6.453 / 4.733     0.979 / 0.978     5.569 / 2.884     6.121 / 4.943     524 / 686       277 / 603
4    6.427 / 5.543     0.940 / 0.990     4.634 / 2.696     6.121 / 4.943     1484 / 819      515 / 347
5    6.437 / 5.835     0.913 / 0.999     4.928 / 2.545     6.121 / 4.943     927 / 747       51 / 332
6    6.479 / 5.760     0.897 / 0.917     4.520 / 2.584     6.121 / 4.943     1576 / 911      630 / 425
7    6.429 / 5.479     0.900 / 0.996     4.903 / 2.418     6.121 / 4.943     1020 / 840      514 / 447
==== ================= ================= ================= ================= =============== ===============

At detailed placement the DOUT stage read 0.970 to 1.015 ns free and 0.893
to 1.023 ns with the region, and the select stage 4.34 to 5.50 ns free and
4.72 to 5.54 ns with the region. Global routing with the region reported
1,442 congested cells (3,294 tracks over), against 1,351 (2,576) free.

Routed
------

The region was also carried to the routed layout with three settings of
the tree builder's buffer distance, and the free placement with the same
three. The region layout without a buffer distance still had the supply
grid of commit ef56a4a and no scan-mode ECO, which do not touch the clock
tree. ``make clock-tree`` read them as follows (slow corner, no derates):

================= ====================== ========== ==================================
Placement, buffer ``clk`` insertion, ns  Skew, ps   Pool SRAM clock pin to registers
================= ====================== ========== ==================================
region, 120 um    5.742 to 6.649         907        -698 to +199 ps, 8 banks outside
region, 240 um    4.680 to 5.048         368        -256 to +136 ps, 4 banks outside
region, none      3.740 to 4.259         519        -250 to +174 ps, 7 banks outside
free, 120 um      4.960 to 5.218         258        -103 to +70 ps
free, 240 um      4.832 to 4.986         154        -87 to +82 ps
free, none        3.787 to 3.925         138        -85 to +19 ps
================= ====================== ========== ==================================

With the region the crossbar's registers are the latest sinks of ``clk``
(up to 6.65 ns with a 120 um spacing, where the earliest is 5.74 ns), and
the address registers, now away from their banks, lie on another branch
than the SRAM clock pins they serve. The window is 150 ps.

Decision
--------

The free placement is kept. The binding stage, DOUT into the bank output
register, is the same in both, the region takes 2 to 3 ns from the other
stages, and it breaks the SRAM clock balance in every routed layout. The
cost of the free placement is the select wire, which the specification now
states with its slack. The region stays in the flow, switched off.

Not run: detailed routing and sign-off of the region layout beyond the
clock tree check, and a region holding the select registers alone, which
reached global route with the DOUT stage at 0.855 ns and the select stage at
2.98 ns.
