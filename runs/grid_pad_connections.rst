Core ring to pad ring
=====================

The core supply pads stand on the south and north sides. Each pad cell,
supply or signal, carries the VDD rail on TopMetal1 18 um deep and the VSS
rail nearer the core, and the rails join around the die by abutment. The
core ring must therefore be strapped into the pad rails on every side, above
all on the south and north ones.

The layout tool's grid generator planned these straps but drew them on the
east and west sides only. The same grid definition in
OpenROAD drew TopMetal2 straps into every pad cell on all four sides. The
counts are supply shapes of VDD beyond 30 um outside the core, after
``pdngen``:

========= ============ ============
Side      Layout tool  OpenROAD
========= ============ ============
North     0            16
South     0            16
East      39           20
West      40           20
========= ============ ============

Moving the ring to 4 um from the pads (``-pad_offsets``) did not help, nor
did naming the pad layers or swapping the ring layers. On the north and south
sides the straps have to run north and south on TopMetal2, across its
preferred direction, which that generator does not draw. The tool is named
in ``tools/README.rst``.

Fix: the power grid stage runs in OpenROAD, which reads the DEF of the scan
stage and writes a DEF that placement reads back. Both VDD and VSS then pass
``check_power_grid``, and the router found no violation on the pad straps.
Not checked: the static drop at the pads, which only the sign-off's ``ir``
check measures.

Correction
----------

The north and south stubs that OpenROAD draws with this grid definition end
2 um short of the core ring and join it nowhere, so the counts above did not
show a connection. The stage still runs in OpenROAD, but the supply pads of
those sides are now joined by stubs that the stage draws itself. With them
the stage also gives the same supply pad stubs in the layout tool. The run
record Supply pad currents gives the details.
