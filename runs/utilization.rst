Utilization: one measure for every level
========================================

Release 1.0 and Wombat-DSA-4 were sized with the macros counted in the
52%: cells and macros over the core less the keep-out. The specification
now states utilization once, as the standard cells at scan size over the
placeable area, the core less the macros with their halos (6 um east and
west, 4 um north and south) and the 300 um keep-out. Each level missed
52% under the other formula, and the CI floorplan check, which used the old
one, failed the compact die at 70.2%.

``scripts/utilization.py`` (``make utilization``) and the utilization item
of ``scripts/check_floorplan.py`` (``make check-floorplan``, in CI) now
share one computation. The placeable area subtracts the union of the macro
boxes grown by their halos and clipped to the core, and the keep-out, so an
overlap counts once. The figure at sizing comes from the synthesized
netlist with every flip-flop at its scan twin's size and agrees with the
floorplan log on every level. It must lie within one point of the 52%
target, and a placed or final layout between 51% and 62%. A miss passes
only where the level has its row in ``signoff/pending``, and a row that
stands with nothing missing fails.

Figures
-------

``python3 scripts/utilization.py --flow FOLDER`` on each level's build:

================= ============ ========= ====== ====== ===================
Level             Placeable    At sizing Placed Final  Old measure, sizing
================= ============ ========= ====== ====== ===================
Release 1.0       1,830,018    31.8%     33.6%  35.0%  51.8%
Revision 2        1,830,018    31.8%     (1.0)  35.0%  51.8%
Wombat-DSA-4      1,983,989    33.3%     35.0%  36.4%  51.8%
Wombat-DSA-4C     1,277,914    51.7%     54.4%  57.0%  68.7%
================= ============ ========= ====== ====== ===================

Areas are in um2. Release 1.0 is the layout of 2defa07, Wombat-DSA-4 that
of 05a95ba (their GDS sums equal the committed manifests), and
Wombat-DSA-4C that of 3f9dab6. Revision 2 keeps release 1.0's placement and
row. Release 1.0 and Wombat-DSA-4 stand in ``signoff/pending``
(``utilization_release``, ``utilization_wombat4``), since their outlines
are released and stay.

Seen failing
------------

Each bad input below was written by a script into a scratch folder of the
build, and each run ended with a FAIL line:

======================================================= ===============================================
Input                                                   Result
======================================================= ===============================================
Compact die with pool bank 1 moved onto bank 0          placeable +85,445 um2 (one halo box), 48.5% at
                                                        sizing, 50.9% placed, FAIL
Settings with ``core_utilization 0.45``                 51.7% outside 44 to 46%, FAIL
``signoff/pending`` without ``utilization_release``     release 1.0 misses with no row, FAIL
Target set to 0.32, so that release 1.0 passes          the row still stands, FAIL
Flow folder with no DEF                                 FAIL
Every ``buf_1`` of the compact placement upsized to     63.1% above 62%, FAIL, in both scripts
``buf_16``
Release 1.0's DEF copied outside its flow folder        33.6% with no level and no row, FAIL
(no level, so no row applies)
======================================================= ===============================================

The committed check before this change, run on the compact placement,
failed at 70.2% on the old measure, which is the fault that the change
removes.
