Spare inventory for revision 2
==============================

The first step of ``eco/patch.tcl`` lists the spare groups of release 1.0
and counts their cells against the logic of the change, before any pin is
wired. The run below is ``make eco`` at commit ``50107e8`` on the layout of
release 1.0 (``build/flow``, package sums equal to ``handoff/MANIFEST``,
``BASE CHECK PASS``). Distances are Manhattan, from a group's centre to the
centre of FLAGS bits 0, 2 and 3 (the bits on the clock net of bit 0, at
(1187.1, 1560.5) um) and to the centre of the read data registers 4, 8 and 9
(at (926.0, 815.9) um). The register file is spread over about 1,000 um by
900 um, so the change has two anchors, and a third for the gate on the
``irq`` logic, at the NAND gate that drives the ``irq`` flop (1185.6,
1555.5 um).

Every group holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``, one
``mux2_2``, one ``buf_4`` and two ``sdfrbpq_1``, and three tie cells. The
groups within 500 um of either anchor:

============ ================ ============== ================== ====================================
Group        Centre (um)      From FLAGS     From read data     Cells taken by the change
============ ================ ============== ================== ====================================
crossbar     (960.8, 867.1)   920            86                 1 flop, 1 mux, 2 nand, 2 nor, 2 inv
grid_2_4     (1071.5, 1617.5) 173            947                2 flops, 1 buf, 1 mux, 2 nand, 2 nor, 1 inv
grid_3_4     (1351.9, 1616.3) 221            1,226              1 mux, 2 nand, 1 nor
correlator   (1031.0, 1656.4) 252            946                1 mux, 2 nand
sequencer    (950.4, 1496.1)  301            705                1 mux, 1 nor
grid_1_4     (792.0, 1617.5)  452            936                none
grid_1_0     (791.7, 497.1)   1,459          453                none
grid_2_0     (1071.6, 497.1)  1,179          464                none
grid_3_5     (1351.9, 1887.0) 491            1,497              none
============ ================ ============== ================== ====================================

The change needs 26 cells: 3 flip-flops, 8 NAND2, 6 NOR2, 5 MUX2, 3
inverters and 1 BUF4. The nine groups above carry 18 flip-flops and 72
logic cells, the five nearest ones 10 flip-flops and 40 logic cells, so the
spares carry the change and revision 2 is a metal-only change. MUX2 is the
scarce kind, with one a group: the change takes the five of the five
nearest groups. A mux with one input left on its tie serves as an AND, and
a NOR2 with both inputs on one net as an inverter.

Each gate is taken, in the order of the change's list, from the nearest
group by its anchor that still has a cell of its kind. The ``irq`` gate comes
first, since its path has the least slack. The NOR that keeps an ARM at
the rise of TAIL_READY from setting SNAP has an anchor of its own, the
``cmd_arm`` flop (988.8, 1451.5 um), whose output feeds the crossbar's
bank address paths, and lands in the sequencer group 90 um away. The read
data gates (VERSION bits 8 and 9 and the merge of bit 4), the delayed copy of
TAIL_READY and its set mux go to the crossbar group, 86 um from the read
data registers, and the flag, its enable, ``irq`` and the decodes go to the
four groups north of the register file. Left after the change: 17 logic
cells and 7 flip-flops in the five groups used, and the 21 groups that the
change does not touch (full list in ``build/eco/reports/spares.rpt``).

Nets found by function
----------------------

The change reads six nets of the release that synthesis named freely
(the run of ``f7de19f``, whose targets are unchanged).
``eco/find_nets.py`` evaluates the whole routed netlist on 8,192 random
states, with the SPI addresses drawn half the time from the decoded ones,
and keeps each net whose value equals a target function on every vector:

::

    find_nets: write_04: 1 nets, 1 inverted (147 of 8192 vectors high)
    find_nets: write_06: 1 nets, 0 inverted (147 of 8192 vectors high)
    find_nets: read_is_04: 1 nets, 0 inverted (229 of 8192 vectors high)
    find_nets: read_is_06: 1 nets, 0 inverted (249 of 8192 vectors high)
    find_nets: read_event: 4 nets, 5 inverted (4088 of 8192 vectors high)
    find_nets: read_low: 0 nets, 1 inverted (482 of 8192 vectors high)

A match on random vectors is no proof. A first version also took an
inverted copy of TAIL_READY found this way; the equivalence check of the
routed ECO netlist with the revision 2 RTL failed on it (the net differs
from the copy when the capture counter reaches its tail sample, which no
random vector hit), and the change now takes TAIL_READY from its register.
The final netlist passes that proof (``runs/eco.rst``). The decode of
VERSION (read address 0x01) exists only as the read address being 0 or 1,
so the change adds the last bit and the read event itself.
