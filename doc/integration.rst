Integration notes
=================

Wombat-DSA is delivered as one flat chip: the core, ten SRAM macros and an
80-pad ring with seal ring and fill. This page lists what you need to place
it in a QFN-80 package and to add the process monitor and supply clamp at
assembly.

Hand-off views
--------------

``make views`` builds every view from a clean checkout. The GDS lies in
``build/flow/final/`` and the rest in ``build/flow/views/``:

============== ==========================================================
View           Contents
============== ==========================================================
GDS            ``wombat.gds``, with seal ring and fill
LEF            ``wombat.lef``, the die abstract with its pad pins
Liberty        ``wombat_slow.lib``, ``wombat_typ.lib``, ``wombat_fast.lib``,
               each written in a session with only its own corner loaded
netlist        ``wombat.v``, the routed netlist with pads and scan
SPEF           ``wombat.spef``, extracted with the kit's nominal rules
SDC            ``wombat_func.sdc``, ``wombat_shift.sdc``
============== ==========================================================

The table of each pool bank's DOUT-to-crossbar distance and read-path
slack on the routed chip is in :doc:`bank_paths`.

The kit ships one set of extraction rules, so a single SPEF is written. The
sign-off times the slow and fast corners with that capacitance scaled by
1.12 and 0.88.

Pad map and bond order
----------------------

Twenty pads stand on each side. Each side is listed in its own direction,
which the table gives, so the order is not one continuous turn round the
die. Pad cells are 80 by 180 um with 180 um corners, and each has a 70 um
bond pad outside it.

===================== ================================================================================
Side                  Pads in bond order
===================== ================================================================================
West, north to south  IOVDD, ``adc_data[15:8]``, ``adc_clk``, ``adc_strobe``, ``adc_data[7:0]``, IOVSS
South, west to east   VDD, VSS, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, VSS, IOVDD,
                      ``clk``, ``rst_n``, IOVSS, VDD, VSS, ``irq``, ``lock``, ``ovf_in``, ``ovf_out``,
                      VDD, VSS
East, south to north  ``out_data[0:7]``, ``out_clk``, ``out_strobe``, ``out_data[8:15]``, IOVSS, IOVDD
North, west to east   VDD, VSS, ``scan_in[0:3]``, VDD, VSS, IOVDD, ``test_mode``, ``scan_en``, IOVSS,
                      ``scan_out[0:3]``, VDD, VSS, VDD, VSS
===================== ================================================================================

The core supply (VDD, VSS) is 1.2 V nominal, and the I/O supply (IOVDD,
IOVSS) is 3.3 V nominal. Every output pad is rated for 10 pF on the board.

Process monitor corner
----------------------

The north-east corner of the core, 300 by 300 um, is empty on every layer
up to Metal5, fill included. The TopMetal1 and TopMetal2 supply grid runs
over it, so the monitor and clamp can reach VDD and VSS from above.

Clocks and test
---------------

Drive ``clk`` from a 120 MHz source with the 250 ps uncertainty that the
timing budget assumes. ``adc_clk`` comes from the converter and ``spi_sck``
from the host. For scan, hold ``test_mode`` at 1, shift with ``scan_en`` at
1 on ``clk`` at up to 25 MHz, and capture with ``scan_en`` at 0. The four
chains run from ``scan_in[k]`` to ``scan_out[k]``.
