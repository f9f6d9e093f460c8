Supply stubs into the south and north pads
==========================================

To let the sign-off read the pad cells, the core supply pins had been moved
from the whole core ring to the places where the grid's stubs enter the pad
ring, and ``-pins {TopMetal1 TopMetal2}`` had been taken off the grid. The
first full sign-off then read every check of the grid as passed, with the
drop analysis fed at 78 VDD and 76 VSS pin shapes.

A check of where those pins lay showed that all of them were on the east and
west sides. Without ``-pins`` the grid generator draws stubs from the core
ring into the east and west pads only, so the ring met the pad ring nowhere
on the south and north sides, where the eight supply pairs stand. Current
from those pads then had to run along the pad rails around the corners, a
path that neither the grid check nor the drop analysis sees, since both stop
at the pins. Counts of VDD and VSS shapes that reach into a pad cell, after
``pdngen``:

============ ================== ==================
Side         Without ``-pins``  With ``-pins``
============ ================== ==================
South        0 and 0            32 and 38
West         40 and 39          40 and 39
North        0 and 0            32 and 38
East         40 and 39          40 and 39
============ ================== ==================

Fix: the power grid stage declares the ring as pins again, which makes the
generator draw the stubs on all four sides, and then replaces those pins by
pins on the stubs inside the pad cells, as before. It prints the stubs by
side and stops when a side has none, which the layout without ``-pins``
fails:

::

    Grid: VDD enters the pad ring at stubs by side: south 32 west 40 north 32 east 40
    Grid: VSS enters the pad ring at stubs by side: south 38 west 39 north 38 east 39

Pins only on the supply pads themselves were tried first. The stubs come at
the strap pitch and do not meet the supply pads in particular, so none of
the eight VDD pads held a stub, and the pins stay on every stub.

The drop stayed the same to the microvolt. The worst points lie in the
middle of the core, and the 10 um TopMetal ring is close to one potential
whichever of its sides is fed, so the figure did not show the missing stubs.
Detailed routing and the ECO ended with no violation on the new stubs.

=================================== ================= =================
Figure (sign-off)                   Before            After
=================================== ================= =================
VDD feed, pin shapes                78                144
VSS feed, pin shapes                76                154
Static drop VDD                     0.065% (0.78 mV)  0.065% (0.78 mV)
Static drop VSS                     0.068% (0.81 mV)  0.068% (0.81 mV)
Router violations                   0                 0
=================================== ================= =================

Not included in either figure: the drop along the pad cells' own rails
between a supply pad and the stubs, which the sign-off leaves out with the
pads' own current.

Correction
----------

The south and north stubs counted above never reached the core ring. In
the final DEF of this layout each of them ends 2 um short of the ring and
touches only the pad rails, so the grid analysis of the supply current
check gives them no current. All core current still entered at the east
and west stubs. The ``-pins`` option had only kept the unconnected stubs,
which is also why the drop did not change. The power grid stage now draws a
stub from every core supply pad into its ring and declares no pins on the
ring, as the run record Supply pad currents describes.
