Both mends in every level: four layouts again
=============================================

The snapshot read after a refused word and the stream after a capture
reset were mended in Wombat-DSA-4LP's copy of the sources only
(``runs/wombat4_lp_mends.rst``). The causes sat in ``rtl/``, which every
other level builds. Commit ``8343bb6`` moves both mends into ``rtl/``
(``wombat_spi.sv``, ``wombat_regs.sv``, ``wombat_resampler.sv`` and
``wombat_core.sv``), word for word as the two patches had them, and the
patches leave ``wombat4_lp/``. They stay, in ``rtl/``'s context, as
``tests/mends/snapshot_read.patch`` and ``tests/mends/stream_ready.patch``
for the directed tests to take out again.

Wombat-DSA-4LP's copy then comes out byte for byte as before
(``diff -r`` of ``build/wombat4_lp/src`` written before and after), so its
flow reran nothing, and its GDS, netlist and SPEF keep their digests. Only
the commit that its package names changed (``a3f0b5f``).

Directed tests
--------------

``tests/directed.py`` (was ``wombat4_lp/directed.py``) now builds every
level with its mends and with both taken out, besides the LP variants of
release 4.1. Taking the mends out of each copy gives that level's RTL
before ``8343bb6`` exactly (``diff -r`` against Wombat-DSA-4's and the LP
copy's sources of ``88b8b19``, and ``git show`` of release 1.0's four
files). ``python3 tests/directed.py --side 2``, with the script of
``0927a3c``, took 1,285 s:

========================= ===================== ======== ====== =====
Variant                   Test                  Expected Result Run s
========================= ===================== ======== ====== =====
release_1.0_no_mend       snap_after_refused    fail     fail   2.9
release_1.0_no_mend       capture_reset_stream  fail     fail   6.9
release_1.0               snap_after_refused    pass     pass   4.9
release_1.0               capture_reset_stream  pass     pass   11.0
rev2_no_mend              snap_after_refused    fail     fail   3.7
rev2_no_mend              capture_reset_stream  fail     fail   8.9
rev2                      snap_after_refused    pass     pass   5.4
rev2                      capture_reset_stream  pass     pass   13.5
wombat4_no_mend           snap_after_refused    fail     fail   2.8
wombat4_no_mend           capture_reset_stream  fail     fail   8.5
wombat4                   snap_after_refused    pass     pass   5.0
wombat4                   capture_reset_stream  pass     pass   14.5
wombat4_compact_no_mend   snap_after_refused    fail     fail   3.4
wombat4_compact_no_mend   capture_reset_stream  fail     fail   9.3
wombat4_compact           snap_after_refused    pass     pass   5.5
wombat4_compact           capture_reset_stream  pass     pass   13.9
lp_no_mend                snap_after_refused    fail     fail   4.7
lp_no_mend                capture_reset_stream  fail     fail   11.3
lp_snapshot_mend          snap_after_refused    pass     pass   6.2
lp_snapshot_mend          capture_reset_stream  fail     fail   9.5
lp_stream_mend            snap_after_refused    fail     fail   4.7
lp_stream_mend            capture_reset_stream  pass     pass   15.9
lp_both_mends             snap_after_refused    pass     pass   5.0
lp_both_mends             capture_reset_stream  pass     pass   15.8
lp_both_mends_taps2       snap_after_refused    pass     pass   5.5
lp_both_mends_taps2       capture_reset_stream  pass     pass   16.6
========================= ===================== ======== ====== =====

Each failure is the fault's own check, for example ``word 1 of the frame
across the end of a refinement, after 1 refused (pool word at 04d4): got
0xb21, expected 0xedd`` and ``capture reset at input sample 34000,
converter stopped, after the capture reset: output sample 30900 is
1958d4fd, expected 1583d2be`` on release 1.0 without its mends. The
Wombat-DSA-4C variants repeat Wombat-DSA-4's, whose sources they are.

``python3 wombat4/lossless_rate.py`` on the mended Wombat-DSA-4 gives the
same highest lossless rate during refinement as before, 1.1625 MS/s
(1.1660 MS/s drops samples).

Release 1.0, Wombat-DSA-4 and Wombat-DSA-4C
-------------------------------------------

Each was laid out by a new run of its flow from synthesis, with its
floorplan, settings and scripts unchanged, three side by side, in about
four minutes each. Wombat-DSA-4C's synthesis is Wombat-DSA-4's byte for
byte (``cmp`` of the two netlists). The flows' own analysis:

::

    release 1.0   9_detail_route: setup WNS 0.693 ns, TNS 0.00 ns (slow), hold WNS 0.091 ns (fast)
    release 1.0   10_scan_eco: setup WNS 5.970 ns, TNS 0.00 ns (slow), hold WNS 0.074 ns (fast)
    Wombat-DSA-4  9_detail_route: setup WNS 0.889 ns, TNS 0.00 ns (slow), hold WNS 0.092 ns (fast)
    Wombat-DSA-4  10_scan_eco: setup WNS 6.789 ns, TNS 0.00 ns (slow), hold WNS 0.071 ns (fast)
    Wombat-DSA-4C 9_detail_route: setup WNS 0.701 ns, TNS 0.00 ns (slow), hold WNS 0.081 ns (fast)
    Wombat-DSA-4C 10_scan_eco: setup WNS 5.476 ns, TNS 0.00 ns (slow), hold WNS 0.097 ns (fast)

``make handoff`` rebuilt the three packages, and ``signoff run
signoff/LEVEL.toml --record -j 8`` ran on each, three side by side, in 47
to 54 minutes (release 1.0's at ``9905248``, the other two at
``40f3929``):

::

    SIGNOFF PASS wombat: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS wombat4: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS wombat4_compact: 31 passed; not applicable: frozen, levels, record

============================== ============== ============== ============== ============== ============== ==============
Figure                         Release 1.0,   Release 1.0,   Wombat-DSA-4,  Wombat-DSA-4,  Wombat-DSA-4C, Wombat-DSA-4C,
                               before         after          before         after          before         after
============================== ============== ============== ============== ============== ============== ==============
Cells at synthesis             35,284         36,152         42,379         42,210         42,379         42,210
Setup WNS, slow corner         +0.838 ns      +0.580 ns      +0.628 ns      +0.887 ns      +0.441 ns      +0.672 ns
Hold WNS, fast corner          +0.062 ns      +0.032 ns      +0.054 ns      +0.049 ns      +0.045 ns      +0.083 ns
Power (typical)                24.74 mW       24.80 mW       71.23 mW       71.75 mW       73.95 mW       72.82 mW
IR drop, worst rail            0.052%         0.047%         0.139%         0.162%         0.151%         0.148%
Utilization, sizing and final  31.8%, 35.0%   32.0%, 35.5%   33.3%, 36.4%   33.3%, 36.4%   51.7%, 57.0%   51.6%, 56.7%
Mutants, all and control       28/30, 17/20   28/30, 17/20   28/30, 17/20   28/30, 17/20   28/30, 17/20   28/30, 17/20
============================== ============== ============== ============== ============== ============== ==============

Power is in the workload for release 1.0 and in the refinement window for
the two four-lane dies. The worst hold of each is in shift mode (on
release 1.0 from ``u_core.u_reset.dp_rst`` to the scan input of
``u_core.u_spi.address[0]``); in function mode the three read +0.071,
+0.077 and +0.087 ns. The mutant survivors are those of the earlier layouts (14, 20,
96, 100 and 103). ``make -k check-floorplan-final own-checks`` passed on
each:

================================ ================== ================== ==================
Own check                        Release 1.0        Wombat-DSA-4       Wombat-DSA-4C
================================ ================== ================== ==================
Scan chains, all shift           1,130 x 3, 1,131   1,205 x 4          1,205 x 4
SRAM clock pins                  -107 to +2 ps      -89 to +19 ps      -91 to +34 ps
``clk`` insertion delay, skew    3.88-4.02 ns, 144  3.85-4.00 ns, 150  3.97-4.15 ns, 185
Bank latency, routed netlist     9,999 reads, 0     9,999 reads, 0     9,999 reads, 0
                                 late or early      late or early      late or early
Bank paths, worst stage          +0.950 ns          +0.924 ns          +0.901 ns
Select wire, longest             2,397 um           2,375 um           2,683 um
Supply, worst via stack (1.15)   25.5%              27.3%              31.5%
Own supply analysis, window      22.87 mW workload  65.24 mW           66.36 mW
Pad ring DRC on the final GDS    268 joints clean   248 joints clean   84 joints clean
================================ ================== ================== ==================

``make utilization`` gives release 1.0 32.0% at sizing, 33.7% placed and
35.5% final, and Wombat-DSA-4 33.3%, 35.0% and 36.4%; both stay in
``signoff/pending`` with these figures, since their outlines are as
released. Wombat-DSA-4C reads 51.6%, 54.3% and 56.7%.

The own supply analysis of Wombat-DSA-4C in the workload's stream phase
(``python3 scripts/supply_em.py --flow build/wombat4_compact/flow --run
test=workload --window 4243623 4289000``, for the integration notes'
comparison with Wombat-DSA-4LP) gives 54.14 mW, 36.99 mW of it in the
pads, and 14.30 mA of core current (55.0 mW and 15.0 mA on release 3.0's
layout).

Revision 2
----------

Revision 2 is a metal change on release 1.0's routed database, so it was
made again on the new one by ``make eco``. The release's nets are found
by function and its spares by place, yet four steps had assumed the old
layout. Each failure and its fix, in the order met:

- ``patch.tcl, 355 can't read "found(read_low_n)"``: the new netlist
  carries the read-address decode in one polarity only. A spare inverter
  by the flags now makes the inverted copy when find_nets gives none.
- ``[ERROR DRT-0073] No access point for spare_sequencer_mux2_2_0/X``: a
  held Metal2 wire of ``_15298_``, a net with wiring on Metal4 and above,
  runs over the whole width of the spare's output pin. A spare is now
  passed over when no 0.2 um square over one of the pins that its gate
  uses stays one spacing clear of such wiring (tried every 40 nm). A first
  version that passed over every spare crossed by such a net sent the
  read-data gates up to 645 um from their anchor, and its sign-off failed
  setup into ``spi_read_data[4]`` by 1.603 ns.
- Route violations in the joined wiring: two shorts where the router had
  used room around a tap pin that the released wiring fills again once
  joined, an overlap of a tap wire along a released one, a tie of two vias
  on one pin 420 nm apart and a dead-end bridge. ``eco/finish.tcl`` now
  routes again, with every other net held, the nets of the change that
  meet the joined wiring (``_25029_`` and ``eco_snap_set``), and writes the
  DEF as well as the database: the first sign-off had read the unmended
  DEF and failed ``routing`` on those shorts. ``eco/splice.py`` cuts a
  tap wire back to where a released wire ends, and leaves out a tap via
  on the same track as a released via of the pin within 450 nm, with its
  pads, bridging only where a tap wire starts at it.
- Clocking: the copy of TAIL_READY, taken 238 um from its anchor, was
  clocked from a FLAGS leaf through a long tap on Metal2 and Metal3 (487
  ps edge at typical, against 150 ps), and that leaf, so loaded, clocked
  ``flags[1]`` late enough for a -0.041 ns hold miss at its scan input in
  shift mode. Each new flop now takes the leaf of the same tree whose
  buffer is nearest to it with room under the fanout limit
  (``clknet_leaf_87`` 93 um from SNAP and its enable, ``clknet_leaf_53``
  24 um from the copy of TAIL_READY).

The change at ``6f01d81`` takes 27 spare cells (one inverter more than on
the old release) 164 to 443 um from their anchors, and joins six tapped
nets with 0 route and 0 antenna violations, without a second routing
round in the finish step. It changes Metal1, Via1,
Metal2, Via2 and Metal3 only, with the 23 base layer digests equal to the
new release's (``eco/base_layers.txt``, written from the new release GDS
by ``eco/base_check.py --write``). The copy of TAIL_READY now joins scan
chain 1, so the chains are 1,130, 1,131, 1,132 and 1,131
(``CHAIN_LENGTHS`` in the Makefile). ``signoff run --only
slack,clocks,electrical,routing`` passed on it before the full run.
``make rev2-timing`` gives ``irq`` at 10.545 ns (slow) and 4.207 ns (fast)
against 12 ns, and at least +0.604 ns of setup into the read data at the
slow corner. ``test=snap`` passes on the routed netlist from four random
starts (``eco/netlist_snap.py``) and with SDF delays at the slow and fast
corners (``eco/netlist_sdf.py``). ``make rev2-mutants`` catches revision
1 and all ten hand mutants of the change on the mended RTL (11 of 11,
control passing). That script writes revision 2's sources again at its
start, with the same content, and did so while the recorded sign-off
below ran its last checks.

``make handoff FLOW=build/eco`` rebuilt the package, and ``signoff run
signoff/wombat_rev2.toml --record -j 8`` at ``dca9d7c`` passed in 46
minutes, beside the own checks:

::

    PASS  frozen       12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: ... synth_cells=35335 ... power_mw=24.825 ... setup_slack_ns=0.44227 hold_slack_ns=0.032084 ...
    SIGNOFF PASS wombat_rev2: 32 passed; not applicable: levels, record

The frozen check finds no cell, placement, pin, outline, base layer or
mask from Via3 up changed against the new release 1.0, and the goals give
0 cells added, removed, resized or moved.

=============================== ============== ==============
Figure                          Revision 2,    Revision 2,
                                release 1.1.1  release 4.2
=============================== ============== ==============
Spare cells taken               26             27
Setup WNS, slow corner          +0.474 ns      +0.442 ns
Hold WNS, fast corner           +0.062 ns      +0.032 ns
Workload power (typical)        24.78 mW       24.82 mW
``irq`` from ``clk``, slow      10.175 ns      10.545 ns
Scan chains                     1,131, 1,130,  1,130, 1,131,
                                1,132, 1,131   1,132, 1,131
=============================== ============== ==============

The first run of the change on the new release, before the fixes above,
failed ``slack`` (setup -1.603 ns into ``spi_read_data[4]``, 3 endpoints,
-2.351 ns in all), ``electrical`` (``cap_tail_ready`` at 326.8 fF against
300), ``clocks`` (267 ps edge at a spare flop) and ``routing`` (two
shorts). The second failed ``slack`` (hold -0.041 ns in shift mode at the
scan input of ``flags[1]``) and ``clocks`` (487 ps edge); both were
stopped once their failures were known.

``make -k check-floorplan-final own-checks FLOW=build/eco`` passed: base
check, scan shift through chains of 1,130, 1,131, 1,132 and 1,131, no
unknown output after reset, the bank latency test (9,999 reads, 0 late or
early), bank paths (worst stage +0.950 ns, as release 1.0), clock tree
(SRAM clock pins -107 to +2 ps) and supply currents (workload 22.88 mW,
worst via stack 25.5% with the 1.15 margin). ``make pad-ring-drc-final
FLOW=build/eco`` gave ``PAD RING DRC PASS: 268 joints clean``, as on
release 1.0.

Wombat-DSA-4LP
--------------

``signoff run signoff/wombat4_lp.toml --record`` on the unchanged layout,
with its package naming ``8343bb6``, gave ``SIGNOFF PASS wombat4_lp: 31
passed``, with every recorded figure equal to release 4.1's (power 52.001
mW, setup +0.205 ns, hold +0.037 ns). ``make bank-paths`` wrote its bank
page again for the commit that the package names, with the same tables.

Make signoff
------------

``make -k signoff`` in a fresh clone of ``320c5ae``, with an empty build
folder and HOME, rebuilt all five levels from synthesis, revision 2's
change included, with every package equal to the committed one, gave
SIGNOFF PASS and passing own checks on each, every ``record`` within 2%,
and ended with exit 0 after 9,967 s (``runs/make_signoff.rst``).

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 6 --out
build/signoff/release_LEVEL`` ran at ``2cf5f12`` on the four new layouts,
two or three side by side (CI's fresh-clone run and ``make power-compare``
shared the machine for part of the time). Each plants the own checks'
faults in copies of the project and needs each to turn its check from pass
to fail, and checks every recorded figure against ``runs/signoff.csv``:

================ ============ ========== ============ ============ ============ =========== ===========
Level            Verdict      Faults     Setup WNS    Hold WNS     Power        Wall time   Peak memory
================ ============ ========== ============ ============ ============ =========== ===========
Release 1.0      PASS, 32     8 of 8     +0.580 ns    +0.032 ns    24.80 mW     53 min      6.1 GB
Revision 2       PASS, 33     1 of 1     +0.442 ns    +0.032 ns    24.82 mW     29 min      8.0 GB
Wombat-DSA-4     PASS, 32     8 of 8     +0.887 ns    +0.049 ns    71.75 mW     51 min      6.9 GB
Wombat-DSA-4C    PASS, 32     8 of 8     +0.672 ns    +0.083 ns    72.82 mW     48 min      6.5 GB
================ ============ ========== ============ ============ ============ =========== ===========

Each ended with ``SIGNOFF PASS`` and with ``rebuilt`` (the committed
package against a fresh one) and ``record`` passing; not applicable were
``frozen`` and ``levels`` (``levels`` only on revision 2). Revision 2's
one fault is its base check's (a changed base layer, ``BASE CHECK
FAIL``). The eight faults of the others are a bypassed scan flop, the
overflow flag without its reset, swapped and unrouted bank outputs, a
resistive SRAM clock, a single-cut Via1 in the grid, a fill square in the
keep-out and a mirrored pool bank, each caught by its own check with the
message its configuration names; the compact die's are written for its
flow folder by ``wombat4_compact/faults.py`` (``tests/faults/wombat4_compact``). Peak memory is the largest resident set
of one process of the run (``/usr/bin/time -v``).

Own power figures of the integration notes
------------------------------------------

``make -j2 power-compare`` at ``2cf5f12`` on the layouts of ``8343bb6``
(own analysis, typical corner, estimates; via stacks with the 1.15
margin):

================================== ============ ============ =====================
Run                                Own power    Pads         Worst grid via stack
================================== ============ ============ =====================
Release 1.0, refinement window     60.08 mW     8.51 mW      24.7% VDD, 28.4% VSS
Wombat-DSA-4, workload average     19.19 mW     8.81 mW      16.2% VDD, 16.7% VSS
================================== ============ ============ =====================

On the layouts before the mends they read 59.9 and 19.2 mW
(``runs/wombat4_power.rst``). ``python3 scripts/strap_currents.py --em
build/own_LEVEL/supply_em --def build/LEVEL/flow/final/wombat.def`` on the
refinement-window runs of the own checks above:

============== ============== ========== ============================ ============================
Level          Datapath width Net        Largest strap current        Mean of the straps' largest
============== ============== ========== ============================ ============================
Wombat-DSA-4   647 um         VDD, VSS   0.707 mA, 1.804 mA           0.436 mA, 0.585 mA
Wombat-DSA-4C  521 um         VDD, VSS   0.878 mA, 2.677 mA           0.521 mA, 0.804 mA
============== ============== ========== ============================ ============================

The compact die's most loaded TopMetal1 piece carries 2.58% of its limit
(VSS, ``supply_em.csv``).

Not run or not covered
----------------------

- The directed tests still leave out a capture reset in STATE 1 or 2
  followed by LOCK, streams longer than 65,536 samples, busy ended by STOP
  or a datapath reset in mid-frame, and a stream that would resume more
  than 400 µs after the capture reset.
