Grid vias beside the reference banks
====================================

The first detailed route ended with seven violations, all on VDD and all on
TopVia1 at x 1,242.3 um, just east of the reference banks (east edge
1,239.52 um):

::

    violation type: Cut Short      srcs: net:VDD  bbox = (1242.2700, 1976.7300) - (1242.5100, 1977.0300) on Layer TopVia1
    violation type: Cut Spacing    srcs: net:VDD  bbox = (1242.2700, 1856.1900) - (1242.5100, 1856.2700) on Layer TopVia1
    violation type: Minimum Cut    srcs: net:VDD  bbox = (1242.2700, 1795.2900) - (1242.6900, 1795.7100) on Layer TopVia1

The rows ended 2 um from the macro, where the SRAM grid's Metal5 straps end
too, so the via stacks from the TopMetal1 strap down to the rails landed on
the ends of those straps, and the router could not clear them in four
rounds. ``repair_pdn_vias -all`` removed none of them.

Fix: the rows stay 6 um clear of the sides of every macro (``macro_halo``),
so that no rail ends under the SRAM grid.

============================== ========== ==========
Figure                         Before     After
============================== ========== ==========
Router violations              7          0
============================== ========== ==========
