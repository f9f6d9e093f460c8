TopMetal2 space beside the core rings
=====================================

The kit's layout rules ask for 5.0 um of TopMetal2 space beside a line
wider than 5.0 um where the two run side by side for more than 50.0 um
(TM2.bR, a recommended rule of the kit's deck). Revision 2's GDS of commit
``d0cffa5`` broke it twice, at (1192.32, 342.32) and (1192.32, 2042.86) um,
and the sign-off's DRC did not show it.

Cause
-----

``scripts/wide_space.py`` (``make wide-space``) takes the final GDS's
TopMetal2 drawing and fill flat and reports every space under 5 um whose
parallel run is longer than 50 um and lies beside a part wider than 5 um.
On layouts of ``d0cffa5`` rebuilt in an empty build folder (release 1.0 by
``make gds views picture``, revision 2 by ``make eco``) it gave, for both:

::

    wide_space: build/flow/final/wombat.gds: 318 TopMetal2 parts wider than 5.0 um
    wide_space: miss: 2.00 um space over 1698.2 um at (1192.32, 342.32)
    wide_space: miss: 2.00 um space over 1698.2 um at (1192.32, 2042.86)
    WIDE SPACE FAIL: 2 TopMetal2 spaces under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um

The two places are the middle of the gap between the VDD and VSS rings on
the south and north sides, where the rings run on TopMetal2, 10 um wide
and 2 um apart (TopMetal2 there: 331.32 to 341.32 um and 343.32 to 353.32
um on the south side, over 1,698 um). The ring settings
(``flow/settings/grid.tcl``) are shared by every level, so every level's
layout had the same two spaces; the script was run on release 1.0's and
revision 2's layouts of ``d0cffa5`` only.

The kit's deck, run as installed with its recommended rules on
(``run_drc.py --table topmetal2``, 96 s each), gave no marker on either
GDS. Its TM2.bR measures the TopMetal2 drawing against the parts of it
wider than 5 um with KLayout's separation check. On a drawn case of two 10
um lines 2 um apart and a 10 um line 2 um from a 2 um line, all 1,000 um
long, that check reports the second pair and not the first: a wide line
beside another wide line is not reported. The sign-off's ``drc`` runs that
deck, so it passed the layouts.

``make wide-space`` is the stand-in for that one rule. It joins ``make
own-checks`` on every level, and ``tests/layout/test_wide_space.py`` (in
``make ci-model``) draws four failing and four passing cases besides two
missing inputs. Each level's sign-off plants the fault
``core_rings_close`` at a release (the south inner ring widened on
TopMetal2 to 2 um from the outer one). Run by hand on a copy of release
1.0's new GDS, it gave ``wide_space: miss: 2.00 um space over 1698.2 um
at (1192.32, 339.32)`` and ``WIDE SPACE FAIL: 1 TopMetal2 space ...``.

Change
------

``flow/settings/grid.tcl`` puts the rings 5 um apart (``core_ring_spacing
5.0``, commit ``c51c312``); their width, offset from the core and the
stubs' rules are unchanged. Every level was laid out again from the power
grid on, with its synthesis unchanged, and ``make wide-space`` passes on
all five final GDS files.

Layouts
-------

The flows' own analysis after the routing ECO and the scan ECO (slow and
fast corners, nominal extraction), each level in its own build folder:

::

    release 1.0    10_eco: setup WNS 0.757 ns, hold WNS 0.079 ns   10_scan_eco: hold WNS 0.079 ns
    Wombat-DSA-4   10_eco: setup WNS 0.749 ns, hold WNS 0.040 ns   10_scan_eco: hold WNS 0.100 ns
    Wombat-DSA-4C  10_eco: setup WNS 0.795 ns, hold WNS 0.073 ns   10_scan_eco: hold WNS 0.073 ns
    Wombat-DSA-4LP 10_eco: setup WNS 0.436 ns, hold WNS 0.094 ns   10_scan_eco: hold WNS 0.077 ns

Wombat-DSA-4LP's seven group gates keep their enables at +2.027 ns at
worst on the routed wires.

Wombat-DSA-4's first new layout (``c51c312``) failed ``make clock-tree``:
pool banks 2, 3, 6 and 7 had their clock pins -176, -179, -174 and -163
ps from a register on their pins, against 150 ps. The tree stage had put
them -44 to -68 ps from their registers' mean, on the placement's
estimate, inside the 100 ps at which it delays an SRAM clock; once routed,
each bank's 75 registers spread over about 150 ps. A trial with a 50 ps
threshold at the tree stage delayed seven banks and one reference macro
by about 100 ps and left bank 1 at +172 ps, so it was dropped. ``wombat4/flow/eco.tcl`` (commit
``86095e7``) runs release 1.0's ECO and then, on the routed and extracted
wires, delays each macro whose clock pin lies more than 150 ps before a
register on its pins by one cell, routes it, and stops the flow unless
every macro then lies within 150 ps of all its registers. It delayed banks
2, 3, 6 and 7, and ``make clock-tree`` then reads -139 to +96 ps. The
compact die and Wombat-DSA-4LP run their own ECO over release 1.0's and
are unchanged by it; their packages name ``86095e7`` with the same GDS,
netlist and parasitics.

Revision 2's change was made again on release 1.0's new layout
(``make eco``). It stopped twice, and ``34c9668`` mends both:

- ``patch.tcl, 162 no net among clknet_leaf_31__00409_ has room for 1 more
  loads``: the copy of TAIL_READY started from a FLAGS clock net other
  than bit 0's, and the only one had 8 loads. It now takes bit 0's where
  no other has room; each new flop then takes the nearest leaf with room
  (``clknet_leaf_96`` 56 um from SNAP and its enable, ``clknet_leaf_86``
  32 um from the copy of TAIL_READY).
- ``finish.tcl, 74 the joined wiring breaks the routing or antenna
  rules``: a Via1 cut spacing and three ties on ``write_data[4]`` at the
  tap pin ``_45838_/B1``, where the tap's Via1 (1157.275, 1835.19) and the
  released one (1157.28, 1834.98) land on one pin 5 nm off one track.
  ``eco/splice.py`` leaves out a tap Via1 less than a cut's width off the
  track of a released Via1 of the pin within 450 nm; other via levels
  keep the exact-track rule.

The change takes 27 spare cells, joins six tapped nets with 0 route and 0
antenna violations, and changes Metal1, Via1, Metal2, Via2 and Metal3 only
(``eco/gds.py``: every other mask unchanged), with the 23 base layer
digests written again from the new release GDS. The scan chains are
1,130, 1,131, 1,132 and 1,131 as before. ``make rev2-timing`` gives +0.696
ns at worst into the read data and ``irq`` at 10.599 ns against 12 ns at
the slow corner.

Own checks
----------

``make -k check-floorplan-final own-checks`` passed on every new layout
(Wombat-DSA-4's after its ECO's delays), ``make wide-space`` among them:

================================ =========== =========== ============ ============= ==============
Own check                        Release 1.0 Revision 2  Wombat-DSA-4 Wombat-DSA-4C Wombat-DSA-4LP
================================ =========== =========== ============ ============= ==============
Scan chains, all shift           1,130 x 3,  1,130,      1,205 x 4    1,205 x 4     1,212, 1,213,
                                 1,131       1,131,                                 1,212, 1,213
                                             1,132,
                                             1,131
SRAM clock pins, ps              -128 to +27 -128 to +27 -139 to +96  -85 to +40    -121 to +49
``clk`` insertion delay, ns;     3.93-4.11;  3.94-4.12;  3.91-4.12;   4.05-4.21;    4.17-4.36;
skew, ps                         175         180         209          155           186
Bank latency, routed netlist,    9,999       9,999       9,999        9,999         65,725
reads, none late or early
Bank paths, worst stage          +0.927 ns   +0.926 ns   +0.872 ns    +0.882 ns     +0.912 ns
Select wire, longest             2,009 um    2,009 um    2,672 um     1,814 um      2,321 um
Own supply analysis              23.01 mW    23.03 mW    64.87 mW     66.71 mW      47.47 mW
                                 workload    workload    window       window        window
Worst via stack (1.15 margin)    20.4%       20.4%       26.9%        31.2%         31.2%
Wide-line space                  pass        pass        pass         pass          pass
================================ =========== =========== ============ ============= ==============

``make utilization`` reads 32.0% at sizing, 33.8% placed and 35.3% final
on release 1.0, 33.3%, 35.0% and 36.4% on Wombat-DSA-4 (both pending as
before, with these figures), 51.6%, 54.4% and 57.0% on Wombat-DSA-4C and
52.3%, 55.0% and 56.9% on Wombat-DSA-4LP.

``python3 scripts/strap_currents.py`` on Wombat-DSA-4's and the compact
die's supply runs: the TopMetal1 straps over the compact die's datapath
carry at most 0.887 mA (VDD) and 2.696 mA (VSS), against 0.703 and 1.792
mA on Wombat-DSA-4 (estimates at the typical corner).

``make pad-ring-drc-final`` (the kit's deck on the ring clipped from the
final GDS, with the core rings and 20 um of the core) passed on release
1.0 and revision 2 (268 joints clean), Wombat-DSA-4 (248), Wombat-DSA-4C
(84) and Wombat-DSA-4LP (84).

Sign-off
--------

``make handoff`` rebuilt each level's package, and ``signoff run
signoff/LEVEL.toml --record`` ran on each new layout, three or four side
by side with 4 to 8 jobs each:

::

    SIGNOFF PASS wombat: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS wombat4_compact: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS wombat4: 31 passed; not applicable: frozen, levels, record
    SIGNOFF FAIL wombat4_lp (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, record
    SIGNOFF FAIL wombat_rev2 (not signed off): 31 passed; failed: electrical; not applicable: levels, record

=============== =========== =========== ========== ========= ==============
Level           Setup WNS   Hold WNS    Power      IR drop   Mutants
=============== =========== =========== ========== ========= ==============
Release 1.0     +0.854 ns   +0.066 ns   24.95 mW   0.053%    28/30, 17/20
Revision 2      +0.690 ns   +0.071 ns   24.97 mW   0.053%    28/30, 17/20
Wombat-DSA-4    +0.833 ns   +0.088 ns   71.36 mW   0.159%    28/30, 17/20
Wombat-DSA-4C   +0.339 ns   +0.060 ns   73.17 mW   0.159%    28/30, 17/20
Wombat-DSA-4LP  +0.338 ns   +0.053 ns   51.83 mW   pass      pass
=============== =========== =========== ========== ========= ==============

Setup is the worst in function mode at the slow corner, hold the worst of
both modes at the fast corner, power at the typical corner (the workload
for release 1.0 and revision 2, the refinement window for the four-lane
levels), and IR drop the worst rail. Wombat-DSA-4's sign-off ran on the
layout with its ECO's SRAM clock delays. Two earlier record runs of it,
on the layout of ``c51c312``, were stopped: the first once its clock tree
check failed, the second when the ECO's delays were taken up.

Wombat-DSA-4LP's run (layout of ``86095e7``) failed one item of
``electrical`` in both modes: ``u_core.u_pool.g_bank[5].word[13]$_DFF_P_/Q``
drives 305 fF at the slow corner against 300 fF. Its figures were written
to ``runs/signoff.csv``; its report was overwritten by the next run, so
the table gives no IR figure for it. The level's ECO runs a power
recovery pass after release 1.0's repair; a repair of loads and slews at
the flow's ECO margins after that pass (``96278dd``) gave 310.1 fF on the
same pin (``signoff run --only electrical``), so it was taken back
(``37b24a3``) and the level keeps the layout of ``86095e7``: a new run of
its flow at ``37b24a3`` gave the same GDS, netlist and parasitics, and its
package now names ``37b24a3``.

Revision 2's first record run failed ``gatesim``: the routed netlist's
``test=streams`` run from seed 3 had no verdict after 20 minutes, at
13.07 ms of simulated time, while the machine's load average stood near
21 on 15 cores, and ``test=snap`` was then not run. Both runs failed
``electrical`` on one pin: ``u_core.u_crossbar.cap_tail_ready$_DFFE_PN0P_/Q``
drives 382 fF at the slow corner, 343.8 fF at the typical and 305.8 fF at
the fast, against 300 fF, in both modes. That net is one of the six that
the change taps: its two new loads (the copy of TAIL_READY and a gate of
the read data) are reached through a tap 274 um from the flip-flop. The
second run, with the machine less loaded, passed every other check,
``gatesim`` among them, and its ``frozen`` check and its four goals (no
cell added, removed, resized or moved) passed. Revision 2's layout with
the rings 5 um apart is therefore not signed off; the change's scripts
would have to buffer or shorten that tap.

A release run of release 1.0 (``signoff run --release``) was started and
stopped after its bench to free the machine for the record runs; no
release run was made on the new layouts.
