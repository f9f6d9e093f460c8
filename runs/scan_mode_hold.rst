Hold in scan mode
=================

In scan mode the clock muxes put the ``adc_clk`` and ``spi_sck`` domains on
``clk``, and ``scan_en`` and ``rst_n`` reach every flip-flop. The flow had
repaired hold in functional mode only, so the routed design, timed with the
scan constraints, missed hold widely:

::

    shift setup 6.560 hold -1.355 (fast) -3.102 (slow), hold TNS -50.4 ns (fast)
    u_core.u_reset.u_adc_sync.stage2$_DFF_PN0_/RESET_B   -1.35 (VIOLATED)
    u_core.u_spi.shift_out[7]$_DFF_PN0_/RESET_B          -0.79 (VIOLATED)
    u_core.u_reset.u_cs_sync.stage1$_DFF_PN0_/D          -0.64 (VIOLATED)

Before any repair in this mode the clock tree stage showed -1.74 ns at the
fast corner, mostly on ``scan_en`` into the SCE pins and on the scan inputs.

Two changes followed. A stage after the clock tree (``flow/scan_hold.tcl``)
reads the scan constraints and repairs hold in that mode. And the scan
constraints now bound ``rst_n`` and ``spi_cs_n`` like the functional ones do,
with a 16 ns delay limit and no hold check at the pin: both clear registers
asynchronously in this mode too, and the tester holds them still around the
clock edges.

============================== ========== ==========
Figure (routed, extracted)     Before     After
============================== ========== ==========
Scan setup WNS (slow)          +6.560 ns  +5.213 ns
Scan hold WNS (fast)           -1.355 ns  +0.058 ns
Scan hold WNS (slow)           -3.102 ns  +0.196 ns
Functional setup WNS (slow)    -0.181 ns  -0.138 ns
Functional hold WNS (fast)     +0.090 ns  +0.094 ns
============================== ========== ==========

The "after" column is from the current netlist, which the RTL changed in
between by 70 cells.

The routed design is not repaired again in scan mode: the ECO stage reads the
functional constraints only, so a routed hold miss in scan mode would show
only at sign-off.
