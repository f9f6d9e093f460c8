Wombat-DSA-4LP: lossless input rate and capture waits
=====================================================

Window reuse frees most bank cycles of a pass, so a capture write waits
less. During refinement the lossless input rate is set by the ring's room
(1,915 samples over six passes), not by the waits, and stays where it was.
Both were measured again on the level's RTL (``wombat4_lp/power.patch`` of
commit ``d780dde``).

Capture waits
-------------

``wombat4_lp/capture_wait.py`` runs every bench run with a probe bound to
the crossbar (``wombat4_lp/probes/capture_wait.sv``) that counts the cycles
in which a capture write is blocked, in a pass and in a stream, and the
longest run of them. The bench's verdict must be BENCH PASS in every log.

::

    python3 wombat4_lp/capture_wait.py
    python3 wombat4_lp/capture_wait.py --source build/wombat4/src --folder build/wombat4/capture_wait

=========================================== ============= ============== ================= ===================
Run                                         Pass waits 4C Pass waits 4LP Longest in a pass Longest in a stream
=========================================== ============= ============== ================= ===================
``test=workload``                           1,166         116            4 / 1             0 / 0
``test=refinement``                         1,438         144            4 / 1             0 / 0
``test=streams``                            4,337         423            5 / 1             1 / 1
``test=case,case=not_settled_steady_input`` 1,027         106            4 / 1             0 / 0
``test=resets``                             0             0              0 / 0             1 / 1
=========================================== ============= ============== ================= ===================

The longest waits are given as Wombat-DSA-4C / Wombat-DSA-4LP.

The crossbar's assertions (at most 5 cycles in a pass, 1 in a stream) hold
on both. A pass now makes a capture write wait at most one cycle, at a
lag group's first window or when a shift of 2 and the write want the same
bank. The stream's bound of one cycle is unchanged, since a stream issues
a window every fourth cycle either way.

Lossless rate
-------------

``python3 wombat4/lossless_rate.py --source build/wombat4_lp/src
--folder build/wombat4_lp/rate`` generates the same cases as for
Wombat-DSA-4 (``runs/wombat4_rate.rst``) and runs them on the level's RTL.
The run below took a copy of ``build/wombat4_lp/src`` as its source, as
did the capture wait run:

================ ======= ========== ====== ======== ==============
Rate (MS/s)      Spacing clk (ns)   Passes Overflow Cycles a pass
================ ======= ========== ====== ======== ==============
1.1171           11      8.333      6      no       32,960
1.1590           10      7.860      6      no       32,963
1.1625           10      7.883      6      no       32,959
1.1660           10      7.907      6      yes      32,961
1.2288           10      8.333      6      yes      32,960
================ ======= ========== ====== ======== ==============

The highest lossless rate is 1.1625 MS/s and 1.1660 MS/s drops samples,
as on Wombat-DSA-4 and Wombat-DSA-4C: every row of the table above is the
same as there.

Not checked: the waits and the rate on the routed netlist, and rates
between the bisection's steps.
