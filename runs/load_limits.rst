Load limits of revision 2 and Wombat-DSA-4LP
=============================================

The layouts with the core rings 5 um apart (``runs/core_ring_space.rst``)
failed one item of the sign-off's ``electrical`` check on two levels, each
a flip-flop output over the 300 fF load limit of its cell at the slow
corner, in both modes:

================= ============================================ ==================================
Level             Pin                                          Load, slow / typical / fast
================= ============================================ ==================================
Revision 2        ``u_core.u_crossbar.cap_tail_ready$_DFFE_    382 / 343.8 / 305.8 fF
                  PN0P_/Q``
Wombat-DSA-4LP    ``u_core.u_pool.g_bank[5].word[13]$_DFF_P_/  305 fF at slow
                  Q``
================= ============================================ ==================================

Both levels were laid out once more, each by its own scripts with one
change, and signed off.

Revision 2
----------

Cause. The change joins the new loads of a released net that has wiring
on Metal4 or above through a tap on the low layers from the old pin
nearest to them. TAIL_READY has two new loads: the copy's flip-flop, in
the crossbar's spare group, and the mux that sets SNAP, in the
sequencer's, 588 um from the tap pin. The released net alone loads its
flip-flop with 200.1 fF extracted (189.5 fF of wire); the tap's wire
brought it to 386.4 fF at the slow corner in the change's own check
below (the sign-off gave 382 fF). Nothing in the change's scripts judged
the driver once the wire was joined.

Mend (``e49fb41``). ``eco/patch.tcl`` gives a tap a spare buffer where a
free ``buf_4`` lies nearer to the tap pin than the farthest new load: the
buffer drives the new loads, and the released net gains its input alone.
On the new release 1.0 layout that buffers two of the six taps:

::

    Eco patch: tap of u_core.u_crossbar.cap_tail_ready buffered by spare_crossbar_buf_4_0 201 um from the tap pin, its 2 new loads up to 588 um away
    Eco patch: tap of u_core.u_spi.write_data\[4\] buffered by spare_grid_3_5_buf_4_0 254 um from the tap pin, its 2 new loads up to 316 um away
    Eco patch: 29 spare cells connected

The other four taps (``_24979_``, ``cmd_arm``, ``read_address[0]`` and
``net2324``, new loads 82 to 248 um from the tap pin) have no free buffer
nearer than their loads and stay as before. The routed change passes its
rule check with no violation and no antenna violation, and the base check
finds the 23 base layers of release 1.0 unchanged.

Check. ``make rev2-timing``, which ``make eco`` now runs, judges the driver
of every net that the change wires (``changed_nets.txt``, 65 nets) at the
slow, typical and fast corners and in both modes, against the cells'
Liberty limits, with the extraction scaled by 1.12, 1.0 and 0.88 as the
sign-off scales it. ``eco/judged.py`` then needs each of the three checks
of each net in one mode at least: scan enable nets are constant in the
functional mode, and the 14 nets of tie cells or without loads have none.
On the layout of ``656055c`` it failed, in both modes:

::

    Eco timing: slow func electrical u_core.u_crossbar.cap_tail_ready: capacitance 0.3864 of 0.3000 pF at u_core.u_crossbar.cap_tail_ready$_DFFE_PN0P_/Q, slew 2.4103 of 2.5074 ns at _56385_/B_N, fanout 6 of 8 loads ...: VIOLATED
    Eco timing: slow func: 1 load, slew or fanout limits exceeded on the change's nets

On the new layout every net is within its limits at every corner; the
figures nearest to a limit are:

================================= ============ ============ ============
Net (driver)                      Slow         Typical      Fast
================================= ============ ============ ============
``cap_tail_ready`` (released)     267.4 fF     241.2 fF     215.2 fF
``tail_ready_seen`` (new flop)    291.2 fF     261.4 fF     231.9 fF
``write_data[4]`` (released)      114.1 fF     104.4 fF     94.9 fF
================================= ============ ============ ============

``tail_ready_seen`` drives the gate that opens SNAP's set, in the spare
group by the ``cmd_arm`` flip-flop (1,180 um away along x and y), and the
scan chain; it stood at
297.0 fF on the previous layout and keeps 3% of its limit on this one.
The same run gives ``irq`` at 10.599 ns (slow) and 4.172 ns (fast) after
``clk``, and the registers that the change feeds at least +0.664 ns of
setup (``spi_read_data[4]``, slow) and +0.475 ns of hold (fast).
``signoff run --only electrical`` on the layout passed 19 of 19 items.

The ``irq`` lines of ``eco/timing.tcl`` now take the arrival of the path's
last point. The message of ``e49fb41`` says that this timer's path ends
have no arrival property; that holds for OpenROAD run directly, with
which the check was first tried on the old layout, and not for the
layout tool that ``make rev2-timing`` runs, whose path ends have it and
give the same 10.599 ns.

Wombat-DSA-4LP
--------------

Cause. The level's ECO repairs loads and slews on the extracted wires of
the detailed route, then runs its power recovery pass, which resized 723
cells and added 36 hold buffers here, and routes what changed. That
routing redraws nets around the resized cells and new buffers. The pool
word's net runs from its flip-flop at (1101, 1223) um to five readers
near (995, 760) um and a scan input beside it; on the routed layout it
held 274.2 fF extracted (257.7 fF of wire), 305 fF at the slow corner. A
repair after the pass but before its routing (``96278dd``) judged
estimates and left 310.1 fF.

Mend (``3c51ae2``). ``wombat4_lp/flow/eco.tcl`` repairs once more after
the ECO's detailed route and extraction, at the flow's ECO margins (15%
on load and slew), then legalizes, routes what changed, extracts again,
and stops on a setup or hold miss. The flow's log:

::

    10_eco: setup WNS 0.436 ns, TNS 0.00 ns (slow), hold WNS 0.094 ns (fast)
    [INFO RSZ-0039] Resized 46 instances.
    [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
    Eco: repair on the routed wires, setup 0.436 to 0.436 ns, hold 0.094 to 0.094 ns

The pool word's net now carries 42.7 fF extracted, to a buffer and the
scan input. ``signoff run --only electrical`` on the layout passed 19 of
19 items.

Own checks
----------

``make -k check-floorplan-final own-checks`` passed on both new layouts:
scan shift, outputs after reset, bank latency, bank paths, clock tree,
supply currents and wide-line space. Revision 2's four chains are 1,130,
1,131, 1,132 and 1,131 flip-flops and its base check passes;
Wombat-DSA-4LP's are 1,212 and 1,213, its SRAM clock pins lie -121 to
+47 ps from their registers, its utilization is 56.9%, and in the
refinement window the own analysis reads 47.47 mW with the most loaded
via stacks at 31.24% of the DC limit with its 1.15 margin (estimates at
the typical corner). ``make pad-ring-drc-final`` found 268 joints clean
on revision 2's final GDS and 84 on Wombat-DSA-4LP's.

Sign-off
--------

``signoff run --record`` on each new layout, side by side with the
release runs of the other levels, SIGNOFF PASS on both:

================= =========== ========== ========== ========== ========== ======================
Level             Commit      Setup WNS  Hold WNS   Power      IR drop    Checks
================= =========== ========== ========== ========== ========== ======================
Revision 2        ``acf818f`` +0.670 ns  +0.067 ns  24.967 mW  0.053%     32 passed, ``frozen``
                                                    workload              among them
Wombat-DSA-4LP    ``9519fe7`` +0.338 ns  +0.053 ns  51.825 mW  0.114%     31 passed
                                                    refinement
================= =========== ========== ========== ========== ========== ======================

``electrical`` passed 19 of 19 items on each. Revision 2's setup is
0.020 ns and its hold 0.004 ns below those of the change of ``656055c``;
its worst setup path runs through the change, from
``u_core.u_spi.read_address[0]`` to ``u_core.u_regs.spi_read_data[4]``
(``make rev2-timing`` gives +0.664 ns for it). Wombat-DSA-4LP's
figures moved by less than 0.001 ns and 0.001 mW; its power stays 12.4%
under the goal of 59.16 mW. The figures are in ``runs/signoff.csv`` (the
commit names in the table are those that wrote them).

Release runs
------------

``signoff run --release`` on the layouts with the core rings 5 um apart,
each after its level's record run, with ``core_rings_close`` among the
planted faults for the first time:

================= =========== ================ ======================================
Level             Commit      Verdict          Faults of the own checks
================= =========== ================ ======================================
Release 1.0       ``656055c`` SIGNOFF PASS, 32 9 of 9 caught
Wombat-DSA-4      ``656055c`` SIGNOFF PASS, 32 9 of 9 caught
Wombat-DSA-4C     ``656055c`` SIGNOFF PASS, 32 9 of 9 caught
Revision 2        ``9a2d915`` SIGNOFF PASS, 33 2 of 2 caught (``eco_core_rings_close``,
                                               ``eco_base_changed``)
================= =========== ================ ======================================

The three ran side by side from 14:29 and took 100 to 108 minutes each,
``gatesim`` alone 66 minutes with the machine's load average near 20; the
working tree held the new changes of revision 2 and Wombat-DSA-4LP, which
touch none of these layouts' sources. ``rebuilt`` and ``record`` passed
on each, every figure as recorded. ``core_rings_close`` widens the south inner
core ring on TopMetal2 in a copy of the final GDS until it lies 2 um from
the outer one, and ``make wide-space`` stopped on it each time:

::

    core_rings_close: the command exited with 2 and printed 'WIDE SPACE FAIL: 1 TopMetal2 space under 5.0 um'

The first release run of revision 2 (from 16:46) was ended by the
machine's out-of-memory killer after ``lvs``, its 28th check, while the
clean ``make signoff`` and Wombat-DSA-4LP's release run ran beside it; it
had failed nothing. It was started again at 18:52 and passed at 19:55
(``gatesim`` 58 minutes), with ``rebuilt``, ``frozen``, its six goals and
``record`` passing.

Wombat-DSA-4LP's first release run (from 17:17) passed every check but
``faults``: ``bank_dout_unrouted`` ended with exit 2 without its message,
since the bank page script found no commit (``git log: fatal: bad
object HEAD``) in the fault's copy of the project. The sign-off copied
the project for its faults at 18:51:45, the second at which two commits
of the working tree were made, so the copy's history was incomplete;
the other eight faults were caught. It was started again at 19:16 and
stopped at 20:12, in ``gatesim`` of the routed netlist after 27 passing
checks, so that the session could end between runs; Wombat-DSA-4LP's
release run on this layout is still to be made.
