Antenna rules, stricter reading
===============================

The sign-off's antenna check and the kit's antenna deck count a protection
diode for a gate wherever the diode joins the gate's net, also where only a
higher metal joins them. On a partially built wafer, while the lower
metals are etched, such a diode does not yet protect the gate. This run
reads the kit's antenna deck with that credit taken away: a gate's ratio
counts as met only where a diode lies on the net at the metal being judged.
The copy of the deck was made at run time from the kit's deck and is not
part of the repository.

Run
---

KLayout in batch mode, 4 threads, on the filled GDS of the layout of
commit ``2defa07`` (the release layout, SHA-256 ``0290a994cd036821...``),
top cell ``wombat``. It took 17 minutes and 2.7 GB.

Result
------

All 31 rule categories (Ant.a to Ant.i, each metal and via from Metal1 to
TopMetal2) came back with no item: no gate of the chip exceeds the kit's
ratios when only diodes on its own net at that layer count. The flow's
antenna repair after global routing (``flow/global_route.tcl``, diodes at a
ratio margin of 30%) and the kit's SRAM LEF, which carries antenna areas
for every macro pin, leave nothing to repair.

The GDS holds the kit's layouts of the standard cells, pad cells, bond pads
and SRAMs, merged by ``flow/gds.py``, so the deck traces the nets into the
output pads and the SRAMs as drawn, which the sign-off's own antenna check,
working from LEF gate areas, does not (README, What the checks leave out).
This is a single probe run; it is not part of ``make own-checks`` and was
not seen to fail on a bad input.
