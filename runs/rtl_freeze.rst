RTL freeze and core outline
===========================

The RTL is frozen at commit ``1941a59`` (TAPS = 2), the last commit that
changed ``rtl/``. The full sign-off of the chip built from it passed (see
``signoff_full.rst``), so none of the sign-off runs, the own checks or the
mutant and coverage runs called for a further RTL change. From here on an
RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

The outline was derived from the measured cell area of that netlist at the
floorplan stage and is now a setting (``core_side`` in
``flow/settings/floorplan.tcl``):

::

    Floorplan: cells 581851 um2, macros 824120 um2, derived side 1671.5 um, core side 1674.54 um, die 2385 um (core-limited)
    Floorplan: die 2385 x 2385 um, core 1674.54 um at (355.20, 355.32), pad pitch 87.25 um, utilization 51.8 %

=========================================== ====================================
Quantity                                    Value
=========================================== ====================================
Standard cells, flip-flops at scan size     581,851 um2
Macros, 8 x 79,720 + 2 x 93,181             824,120 um2
Core side, sqrt((cells + macros) / 0.52     1,671.5 um, on 443 rows of 3.78 um:
+ 300^2)                                    1,674.54 um
Core origin in the die                      (355.20, 355.32) um
Die, core + 2 x (35 + 180 + 140), rounded   2,385 x 2,385 um (core-limited)
Pad-limited die, 20 x 80 + 2 x (180 + 140)  2,240 um, missed by 145 um a side
=========================================== ====================================

With the side set to 1,674.54 um, a fresh clone rebuilt the flow from
synthesis to GDS: its final DEF had the same SHA-256 as the signed-off one,
and KLayout's layout comparison found the two GDS files geometrically
identical (the files differ only in their time stamps).

The pad-limited die cannot be met together with a 52% core. It would need
a core of at most 1,530 um, which at 52% holds at most
0.52 x (1,530^2 - 300^2) = 1,170,468 um2 of cells and macros. The macros
alone take 824,120 um2, which leaves 346,348 um2 for the standard cells,
60% of what the smallest accepted correlator (TAPS = 2) needs.
