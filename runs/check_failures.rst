Checks seen to fail
===================

Both checks of the placed design were run once on inputs broken on purpose,
in a scratch copy outside the repository.

``scripts/check_floorplan.py`` on a DEF of the placed design in which pool
bank 2 was mirrored and one cell moved into the keep-out:

::

    FAIL  no cell in the keep-out 300 um square (1 found: _44659_)
    FAIL  u_core.u_pool.g_bank[2].u_bank.u_sram MX, pins face north
    FAIL  RM_IHPSG13_1P_512x32_c2_bm_bist channel of 20.3 um at y 1049.4
    check_floorplan: 3 failures

``flow/check.tcl`` with a functional SDC that names a port ``lock_n`` and
lacks the bound on ``rst_n``:

::

    Check FAIL: func constraints: get_ports lock_n matches nothing
    Check FAIL: func constraints: input rst_n has neither a delay nor a bound
    Check: func mode, 10 macros, 2 failures

and on a database with bank 3 turned and unfixed and one cell's VDD pin cut:

::

    Check FAIL: macro u_core.u_pool.g_bank\[3\].u_bank.u_sram is not fixed (PLACED)
    Check FAIL: macro u_core.u_pool.g_bank\[3\].u_bank.u_sram is turned (R90)
    Check FAIL: macros u_core.u_pool.g_bank\[2\].u_bank.u_sram and u_core.u_pool.g_bank\[3\].u_bank.u_sram overlap
    Check FAIL: macros u_core.u_pool.g_bank\[3\].u_bank.u_sram and u_core.u_pool.g_bank\[4\].u_bank.u_sram overlap
    Check FAIL: supply pin _37264_/VDD is not on a POWER net
    Check: func mode, 10 macros, 5 failures

``check_power_grid`` itself did not report the cut pin, since it checks the
connectivity of the shapes. The pin check above it does.
