Fill density at sign-off
========================

The first full sign-off of the routed chip (TAPS = 2, 35,318 cells after
synthesis) passed every check but ``drc``, which failed the kit's density
rules only. The GDS then had the kit's metal fill on Metal1 to Metal5 and
TopMetal, and no Activ or GatPoly fill, because the kit's generator for
those two takes hours on a die of this size:

::

    FAIL  drc          3 of 11 items passed, 1825 s
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
        fail rule/AFil.g2: 1 of '... Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.' at (1985.00, 1985.00)
        fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
        fail rule/M5Fil.h: 8 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'

Metal1 to Metal4 failed the same window rule in two to four windows each,
all of them east of the pool and around the keep-out. The kit's metal fill
puts 1 um squares at a 2.5 to 3 um pitch into every gap that its 3.5 to 4 um
squares do not fit, which gives 11 to 16% in the gaps between the routed
wires and between the Metal5 straps over the SRAMs. The 300 x 300 um
keep-out holds no fill below TopMetal1 and takes 14% of the windows that
reach it.

Fix: ``flow/gds.py`` now fills Activ, GatPoly and Metal1 to Metal5 itself,
in 240 um tiles, with the spacing rules of the kit's own generators, and the
kit's generator fills TopMetal only. An Activ square of 3.2 um at a 4.6 um
pitch carries a GatPoly bar that ends 0.25 um beyond it (rule GFil.j asks
0.18). Metal1 and Metal2 take 1.8 um squares at a 2.4 um pitch and then
1.0 um squares in what is left, Metal3 to Metal5 take 1.4 um squares at a
2.0 um pitch. Activ and GatPoly fill stays 1.1 um from every device layer
and from the edges of NWell, and out of the pads and SRAMs. Metal fill
stays 0.5 um from every drawn shape and enters the pad cells' free space
but not the SRAMs below Metal5. The fill step takes about two minutes.

Densities as the sign-off's density deck printed them, and the lowest
800 um window from a scratch count over the same windows:

========== ============== ============== ============== ==============
Layer      Global before  Global after   Window before  Window after
========== ============== ============== ============== ==============
Activ      30.58%         36.15%         23.7%          29.2%
GatPoly    12.39%         15.61%         --             --
Metal1     38.88%         45.44%         21.8%          28.5%
Metal2     37.64%         44.78%         20.4%          28.7%
Metal3     45.13%         50.98%         19.6%          27.5%
Metal4     45.43%         52.80%         18.2%          30.3%
Metal5     43.79%         53.54%         19.2%          33.3%
========== ============== ============== ============== ==============

The limits are 35 to 55% globally for Activ and 15% at least for GatPoly,
25 to 65% in a window for Activ, and 35 to 60% globally and 25 to 75% in a
window for each metal. The highest metal window after the change was 59.6%
(Metal5). The sign-off run that followed gave:

::

    PASS  drc          3 of 3 items passed, 1874 s
        note: not counted: 1033 markers inside black boxes, where a bond pad meets its I/O cell

``make check-floorplan-final`` found no Activ, GatPoly or Metal1 to Metal5
shape, drawn or fill, in the keep-out. With one Metal3 fill square added to
the keep-out of a copy of the GDS, it failed:

::

    FAIL  no fill Metal3 in the keep-out (1 shapes)
    check_floorplan: 1 failures

Not checked here: the GatPoly density inside a window, which the kit has
no rule for (lowest window 10.5%), and Magic's own DRC of the fill.
