Revision 2 by a metal-only change
=================================

``make eco`` at commit ``50107e8`` built revision 2 on the routed database
of release 1.0; its package is ``handoff/rev2``. Later commits change only
documents and run records. It first rebuilt release 1.0
(``build/flow``) and checked it against the released package and base:

::

    base check: 12 files of handoff/MANIFEST against build/handoff: 0 differ
    base check: 23 base layer digests compared
    BASE CHECK PASS

The spare inventory and the nets found by function are in
``eco_spares.rst``. The stage then took the FLAGS registers' clock and reset
nets by query (``build/eco/logs/eco_patch.log``):

::

    u_core.u_regs.flags\[0\]$_DFF_PN0_ clock clknet_leaf_51__00409_ (6 loads) reset net5187 (8 loads)
    u_core.u_regs.flags\[1\]$_DFF_PN0_ clock clknet_leaf_85__00409_ (6 loads) reset net9146 (5 loads)
    u_core.u_regs.flags\[2\]$_DFF_PN0_ clock clknet_leaf_51__00409_ (6 loads) reset net5187 (8 loads)
    u_core.u_regs.flags\[3\]$_DFF_PN0_ clock clknet_leaf_51__00409_ (6 loads) reset net5107 (7 loads)
    clock clknet_leaf_51__00409_ for SNAP and its enable, clknet_leaf_85__00409_ for the copy of TAIL_READY
    reset of all three from a buffer on net5107

FLAGS bits 0 to 3 sit on two leaves of the ungated ``clk`` tree and on three
reset nets, all behind the test-mode bypass. The Liberty fanout limit of 8
decides which of them take a new load: the leaf of bit 0 has room for two
flops, so SNAP and its enable go there and the delayed copy of TAIL_READY
goes on the leaf of bit 1. The reset net of bit 3 has room for one load, the
spare BUF4 that resets all three new flops.

The 26 spare cells were wired and the three new flops joined the chains
between register file flops (``cfg_settle[0]`` and ``cfg_scale_init[22]``,
91 um of link, and ``spi_read_data[5]`` and ``spi_read_data[8]``, 221 um).
Three tie cells keep their nets with no load left.

Routing on five masks
---------------------

The new wiring needs Metal1 to Metal3 only. Release 1.1 at ``5fd66b5``
changed nine masks all the same, because the router moved neighbouring
nets on Metal4 and Metal5 to make way. The router has no setting that holds
a net's wiring: it moves ``dont_touch`` nets too, and it reroutes part of
any net that it extends, upper layers included. It does leave the wiring of
a net marked special as it is, as fixed metal. The stage is built on that:

- Every net that the change does not touch is marked special while the
  router runs, so its wires stay exactly as released.
- Nets below Metal4 whose wires cross a spare cell taken (36) are left free
  to make way to its pins, on Metal1 to Metal3. If a new net still has to
  leave Metal2 and Metal3, it is routed again with the held nets below
  Metal4 that have a pin within 20 um of its pins free as well.
- A released net with wiring on Metal4 or above that only gains loads is
  reached through a tap. The new loads and the old pin nearest to them go on
  a net of their own, the released net is drawn as fixed metal from the
  release's wiring (``eco/wiring.py``) with a 0.3 um hole at that pin, and
  the tap is routed on Metal2 and Metal3 to the pin. ``eco/splice.py`` then
  joins the tap's wires to the released wiring of the net, leaving out the
  tap's via where it lands on the released via of the same pin, and
  ``eco/finish.tcl`` reads the joined design and checks it again.
- A released net with such wiring must not lose a pin, since routing it
  anew would change its upper wires, and the stage stops if one does. The
  change is chosen so that none does, and it prefers nets below Metal4
  for the scan enables, the irq input (below) and the reset, which one
  buffer gives all three flops.

The log of the stage:

::

    tap _12556_: 1 new loads at _57394_/A1, 67 um away
    tap _25152_: 1 new loads at _55811_/X, 164 um away
    tap _26346_: 1 new loads at _57030_/A1, 95 um away
    tap u_core.u_crossbar.cap_tail_ready: 2 new loads at _56601_/B1, 260 um away
    tap u_core.u_regs.cmd_arm: 1 new loads at _31375_/C, 70 um away
    tap u_core.u_spi.read_address\[0\]: 1 new loads at _57082_/B, 105 um away
    tap clknet_leaf_51__00409_: 2 new loads at u_core.u_regs.ref_pointer\[0\]$_DFFE_PN0P_/CLK, 98 um away
    tapped nets: 7, 323 shapes held, 21 cut at the tap pins
    nets held: 41519, free beside the spares taken: 36
    Eco finish: route violations: 0
    Eco finish: antenna violations: 0

The router's own count at the end of the first session (three minimum-area
faults on Metal2, one on Metal3) includes the held copies of the tapped
nets, which the hole at each tap pin cuts into pieces. The check of the
joined wiring finds none, and neither does the sign-off's ``routing`` or
``drc`` check. No diode was needed.

``eco/gds.py`` compares the top cell's own wiring and via placements with
the released GDS, takes the changed layers, and redraws metal fill only in
windows 3 um around the change (``build/eco/reports/gds.rpt``):

::

    wiring Metal2 10/0: xor 1419.60 um2
    wiring Metal3 30/0: xor 1448.59 um2
    vias: 871 placed or taken out
    changed masks: Metal1 Via1 Metal2 Via2 Metal3
    unchanged masks: Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
    fill Metal1 window 1129.7 um2: 4 squares out, 0 fill instances in
    fill Metal2 window 40109.9 um2: 1132 squares out, 103 fill instances in
    fill Metal3 window 40157.1 um2: 1005 squares out, 113 fill instances in
    BASE CHECK PASS

A fill instance is one square or a row or array of them. Activ, GatPoly,
TopMetal fill and every other non-wiring layer are those of the release:
the digests of all 23 non-wiring layers of the ECO GDS equal
``eco/base_layers.txt``, and the package carries them as
``handoff/rev2/base_layers.txt``. ``doc/layout_rev2_change.png``
(``make eco``, ``eco/picture.py``) shows the wiring drawn on Metal2 (red)
and Metal3 (green) over a dimmed outline of the chip, with the SRAMs, the
register file's cells, the spare groups taken and a scale.

================================================ ============ ================================
Routing of the change                            Nets changed Masks changed
================================================ ============ ================================
Release 1.1 (``5fd66b5``)                        188          Metal1 to Metal5, Via1 to Via4
Neighbours held, nets that gain loads extended   62           Metal1 to Metal5, Via1 to Via4
Neighbours held, taps (``50107e8``)              65           Metal1 to Metal3, Via1, Via2
================================================ ============ ================================

The sign-off's ``frozen`` check now keeps Via3, Metal4, Via4, Metal5 and the
four top layers as released (``signoff/wombat_rev2.toml``).

Logic
-----

``irq``'s flop keeps its released D net, whose wiring reaches Metal4. SNAP
enters through input A of the NAND2 that drives that net, whose own net
lies below Metal4. A spare mux holds that input low while the SNAP
interrupt is due (select on the inverted SNAP term, the other input on its
tie), so the NAND's output is the old next state or SNAP. The first form
of this, a NAND2 and an inverter from two groups, left 0.34 ns of setup into
``irq``. The mux, taken first from the group nearest to the ``irq`` logic,
leaves 0.81 ns.

A bench probe found that an ARM accepted at the very edge where
TAIL_READY rises left SNAP set one cycle later, while the new capture ran.
The set now also masks ``cmd_arm`` (the accepted ARM one cycle later), in
the RTL patch and as one NOR2 on the select of the set mux. The NOR2 is
anchored at the ``cmd_arm`` flop and sits in the sequencer group, 90 um
away. Placed first in grid_1_0, it hung a 677 um tap on ``cmd_arm``, whose
output feeds the crossbar's bank address paths, and the sign-off's setup
slack fell to +0.024 ns on them. A first version took an inverted
TAIL_READY found by
``eco/find_nets.py`` for that NOR2. The equivalence proof failed on it
(``_25942_`` is an AOI21 that equals the inverted TAIL_READY only while
another term is 0, which no random vector broke), and the NOR2 now reads the
delayed copy and ``cmd_arm``.

Timing
------

``make rev2-timing`` runs ``eco/timing.tcl`` on the final DEF and the SPEF
of the hand-off views, with the extraction scaled by 1.12 and 0.88 as the
sign-off does. Since ``e49fb41`` it also runs at the typical corner and in
mode ``shift``, judges the load, slew and fanout of every net that the
change wires, and runs as part of ``make eco`` (``runs/load_limits.rst``).
The figures below are those of this record's layout. ``irq`` is the latest arrival at the pin after the ``clk``
edge at its pad, against the 12 ns budget. Its register, clock and output
net are unchanged:

======================= ============== ==============
Figure                  Release 1.0    Revision 2
======================= ============== ==============
``irq`` at slow (ns)    10.175         10.175
``irq`` at fast (ns)    4.031          4.031
======================= ============== ==============

The slack into every register that the change feeds:

================================ ============= ============ ============ ===========
Register (D)                     Setup, slow   Hold, slow   Setup, fast  Hold, fast
================================ ============= ============ ============ ===========
``snap_flag``                    3.372         1.631        6.621        0.563
``snap_enable``                  5.511         1.474        7.280        0.505
``tail_ready_seen``              6.307         1.309        7.452        0.426
``irq``                          0.808         1.191        5.710        0.427
``spi_read_data[4]``             1.322         1.002        5.881        0.364
``spi_read_data[8]``             2.081         1.026        6.080        0.364
``spi_read_data[9]``             1.148         1.003        5.860        0.360
================================ ============= ============ ============ ===========

Release 1.0 had 2.106, 2.725, 2.771 and 1.562 ns of setup at the slow corner
into ``irq`` and ``spi_read_data[4]``, ``[8]`` and ``[9]``. The sign-off's
figures for the whole chip are in ``release_rev2.rst``.

Proofs and own checks
---------------------

The routed ECO netlist is proved equal to the revision 2 RTL by the
project's own proof (``tools/equiv.py --sources build/rev2/src``, about
35 s, ``EQUIV PASS``) and by the sign-off's ``equiv`` and ``rtl`` checks.
Every own check passed on this layout in the clean rebuild (``make -k
signoff-rev2``, ``release_rev2.rst``):

==================== ================================================================
Check                Result on revision 2
==================== ================================================================
scan-shift           chains of 1131, 1130, 1132 and 1131 flops (release 1130, 1130,
                     1130, 1131), each delays by its length
reset-unknowns       every output known after reset, RTL and netlist
bank-latency         every bank reads in four cycles on the routed netlist
bank-paths           ``doc/bank_paths_rev2.rst``
clock-tree           ``clk`` 4,141 sinks, insertion 3.786 to 3.943 ns, skew 156 ps
supply-em            every supply pad and grid via within its limit
==================== ================================================================

The clock skew rose from 143 ps (release 1.1) because SNAP and its enable take their
clock through the tap from the clock pin of ``ref_pointer[0]``, 98 um away.

Snap test on the routed netlist
-------------------------------

``make rev2-netlist-sdf`` and ``make rev2-netlist-snap`` ran at
``8c9e62b`` on this layout:

=================================== ============================== ===========
Run                                 Result                         Wall time
=================================== ============================== ===========
SDF, slow corner (max of triples)   ``BENCH PASS``                 72 s
SDF, fast corner (min of triples)   ``BENCH PASS``                 67 s
No delays, all ones and seeds 1-3   ``BENCH PASS`` four times      172 s
=================================== ============================== ===========

The two corners ran side by side, on four threads each. Both SDF files
matched all 40,244 cells and applied every IOPATH,
INTERCONNECT and timing check entry. 40,233 instances are annotated in
full and the ten SRAMs in part. The simulator reported 10 negative timing
check sets at the slow corner that it could not satisfy together, and
none at the fast corner; the run does not judge these. The timing check
violations are all of the excused kinds:

::

    slow: 292 timing check violations, 0 of them in the first reset, 292 at synchronizer inputs and 0 at flops held by rst_n
    fast: 115 timing check violations, 24 of them in the first reset, 90 at synchronizer inputs and 1 at flops held by rst_n

The one at a held flop is a setup check at the ``irq`` flop during the last
``rst_n`` pulse of the test, with its reset pin already low and its output
already 0. Before that kind was excused, the fast corner failed on it.
Every SNAP edge, the ARM at the set and the ARM at the rise included, was
hit at the first try.
