Revision 2 by a metal-only change
=================================

``make eco`` at commit ``f7de19f`` built revision 2 on the routed database
of release 1.0. Three later commits changed how the base check reads the
release, the order in which the GDS writes its vias, and kept the tie cells
whose spares were all taken on their nets (the sign-off counted them as
removed cells without). The figures below are those of ``make eco`` at
``9794726``, the layout of the package, except where a section says
otherwise. It first rebuilt release 1.0 (``build/flow``) and checked it
against the released package and base:

::

    base check: 12 files of handoff/MANIFEST against build/handoff: 0 differ
    base check: 23 base layer digests compared
    BASE CHECK PASS

The spare inventory and the nets found by function are in
``eco_spares.rst``. The stage then took the FLAGS registers' clock and reset
nets by query (``build/eco/reports/patch.rpt``):

::

    u_core.u_regs.flags\[0\]$_DFF_PN0_ clock clknet_leaf_51__00409_ (6 loads) reset net5187 (8 loads)
    u_core.u_regs.flags\[1\]$_DFF_PN0_ clock clknet_leaf_85__00409_ (6 loads) reset net9146 (5 loads)
    u_core.u_regs.flags\[2\]$_DFF_PN0_ clock clknet_leaf_51__00409_ (6 loads) reset net5187 (8 loads)
    u_core.u_regs.flags\[3\]$_DFF_PN0_ clock clknet_leaf_51__00409_ (6 loads) reset net5107 (7 loads)
    clock clknet_leaf_51__00409_ and reset net5107 for SNAP and its enable
    clock clknet_leaf_85__00409_ and reset net9146 for the copy of TAIL_READY

FLAGS bits 0 to 3 sit on two leaves of the ungated ``clk`` tree and on three
reset nets, all behind the test-mode bypass. The Liberty fanout limit of 8
decides which of them take a new load: the leaf of bit 0 has room for two
flops, so SNAP and its enable go there and the delayed copy of TAIL_READY
goes on the leaf of bit 1. The reset net of bit 0 is full, so SNAP and its
enable take the reset of bit 3 through the spare BUF4 of their group.

The 26 spare cells were wired, the three new flops joined the chains
between register file flops (``cfg_scale_init[23]`` and ``cfg_settle[5]``,
62 um of link, and ``spi_read_data[3]`` and ``spi_read_data[6]``, 200 um),
and the 59 nets whose pins changed were routed again by the router's
incremental mode, with 0 violations and 0 antenna violations. No diode was
needed. Three tie cells keep their nets with no load left.

Changed masks
-------------

``eco/gds.py`` compares the top cell's own wiring and via placements with
the released GDS, takes the changed layers, and redraws metal fill only in
windows 3 um around the change (``build/eco/reports/gds.rpt``):

::

    wiring Metal2 10/0: xor 1291.30 um2
    wiring Metal3 30/0: xor 1242.22 um2
    wiring Metal4 50/0: xor 295.38 um2
    wiring Metal5 67/0: xor 71.29 um2
    vias: 1195 placed or taken out
    changed masks: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    unchanged masks: TopVia1 TopMetal1 TopVia2 TopMetal2
    fill Metal1 window 2926.7 um2: 22 squares out, 1 fill instances in
    fill Metal2 window 38814.0 um2: 1162 squares out, 96 fill instances in
    fill Metal3 window 36439.0 um2: 754 squares out, 93 fill instances in
    fill Metal4 window 11056.9 um2: 277 squares out, 25 fill instances in
    fill Metal5 window 2587.4 um2: 30 squares out, 3 fill instances in
    BASE CHECK PASS

A fill instance is one square or a row or array of them. Activ, GatPoly,
TopMetal fill and every other non-wiring layer are those of the release:
the digests of all 23 non-wiring layers of the ECO GDS equal
``eco/base_layers.txt``, and the package carries them as
``handoff/rev2/base_layers.txt``.

Nine masks change, not the five that the new wires need. The new wiring
itself stays on Metal1 to Metal3, since the touched nets are held to Metal2
and Metal3 (``eco_route_layers``) and nets that only gained loads keep their
wires. The router still rerouted neighbours to make way: 188 nets differ
from the release, 33 of them on Metal4 or Metal5 (the clock leaf of FLAGS
bit 0 among them). Three runs were judged on the routed database at
``f7de19f``:

========================================== ============ ===================
Routing of the change                      Nets changed Masks changed
========================================== ============ ===================
Touched nets routed anew on Metal2-Metal5  105          Metal1 to Metal5
Touched nets held to Metal2-Metal3         205          Metal1 to Metal5
Same, nets that only gained loads kept     197          Metal1 to Metal5
========================================== ============ ===================

Holding every other net as fixed special wiring in a scratch session and
splicing only the new wiring back is the way to keep Metal4, Via3, Via4 and
Metal5 as released. It was not done, and stays an open item of release 1.1.

Timing
------

The first sign-off timing run of the ECO (``--only timing,logic``) failed:
setup by 0.187 ns into ``spi_read_data[9]`` and slew on seven pins. Two new
gates had taken the inverted read event from the net driven by the weak
XNOR that makes it, 359 um away, and the long wires slowed the release's own
read data paths through that gate. The change now inverts the read event
locally with a spare inverter fed from the positive read event, whose
driver only feeds two gates. The second run passed every timing and logic
check.

======================= ============== ==============
Figure                  Release 1.0    Revision 2
======================= ============== ==============
Setup slack (ns)        +0.838         +0.497
Hold slack (ns)         +0.062         +0.062
``irq`` at slow (ns)    10.175         10.175
``irq`` at fast (ns)    4.031          4.031
======================= ============== ==============

``irq`` is the latest arrival at the pin after the ``clk`` edge at its
pad, against the 12 ns budget (``eco/timing.tcl``, extraction scaled by
1.12 and 0.88 as the sign-off does). Its register, clock and output net are
unchanged, so only its data input moved. The slack into every register that
the change feeds:

================================ ============= ============ ============ ===========
Register (D)                     Setup, slow   Hold, slow   Setup, fast  Hold, fast
================================ ============= ============ ============ ===========
``snap_flag``                    3.413         1.137        6.633        0.399
``snap_enable``                  5.665         1.329        7.327        0.464
``tail_ready_seen``              6.306         1.316        7.452        0.428
``irq``                          1.193         1.427        5.843        0.508
``spi_read_data[4]``             2.328         1.004        6.190        0.365
``spi_read_data[8]``             2.054         1.021        6.071        0.363
``spi_read_data[9]``             1.151         0.999        5.860        0.359
================================ ============= ============ ============ ===========

Release 1.0 had 2.106, 2.725, 2.771 and 1.562 ns of setup at the slow corner
into ``irq`` and ``spi_read_data[4]``, ``[8]`` and ``[9]``. The worst setup
of the chip (+0.497 ns) is not in the change.

Proofs and own checks
---------------------

The routed ECO netlist of ``9794726`` is proved equal to the revision 2 RTL
by the project's own proof (``tools/equiv.py --sources build/rev2/src``,
59 s, ``EQUIV PASS``) and by the sign-off's ``equiv`` (against the
resynthesized revision 2 RTL) and ``rtl`` checks (``release_rev2.rst``).
Every own check passed on the ECO layout of ``f7de19f`` (``make own-checks
FLOW=build/eco``), and again in the clean rebuild (``release_rev2.rst``):

==================== ================================================================
Check                Result on revision 2
==================== ================================================================
scan-shift           chains of 1131, 1130, 1132 and 1131 flops (release 1130, 1130,
                     1130, 1131), each delays by its length
reset-unknowns       every output known after reset, RTL and netlist
bank-latency         every bank reads in four cycles on the routed netlist
bank-paths           ``doc/bank_paths_rev2.rst``
clock-tree           ``clk`` 4,141 sinks, insertion 3.786 to 3.929 ns, skew 143 ps
supply-em            every supply pad and grid via within its limit
==================== ================================================================

``make rev2-netlist-snap`` ran ``test=snap`` on the routed ECO netlist from
four start states (``REV2_NETLIST PASS``). Like the sign-off's gate-level
simulation it uses the cells' Liberty functions without delays. A run with
delays from the extracted parasitics was not made, so timing of the new
logic rests on the static timing above.
