Scan paths between clocks in functional mode
============================================

After stitching, functional mode timed the scan data pins (SCD) of the scan
flip-flops, although ``scan_en`` is 0 there by case analysis: the Liberty
setup check on SCD carries no condition on SCE. The chains are stitched by
place and cross between ``clk``, ``adc_clk`` and ``spi_sck``, so the timer
paired asynchronous clocks with edges 0.1 ns apart:

::

    Startpoint: u_core.u_spi.shift_out[10]$_DFF_PN0_ (clock spi_sck)
    Endpoint:   u_core.u_reset.u_adc_sync.stage1$_DFF_PN0_/SCD (clock adc_clk)
    11800.000   clock spi_sck (rise edge)
    11800.100   clock adc_clk (rise edge)
                -1.532   slack (VIOLATED)

The scan inputs were also unconstrained endpoints in functional mode, and an
earlier fix with a false path from ``scan_in[*]`` covered those alone.

Fix: the functional constraints disable the CLK to SCD checks of the scan
flip-flops (``set_disable_timing`` on their library cells), with the reason
written above it. Scan mode keeps them and times shift and capture at 40 ns.
The false path on ``scan_in`` went, since it then matched no path.

============================== ========== ==========
Figure                         Before     After
============================== ========== ==========
Placed WNS (slow)              -0.826 ns  +0.696 ns
Routed WNS after extraction    -1.532 ns  -0.131 ns
Worst endpoint after routing   SCD        ``lock``
============================== ========== ==========
