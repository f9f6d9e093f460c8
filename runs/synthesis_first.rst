First synthesis at full size
============================

The first synthesis ran as soon as the RTL's file list appeared, on the whole
chip with its pads and the ten SRAMs, with ``TAPS`` = 4 as the RTL sets it.
The netlist keeps every register of the RTL under its name, so its count is
the one that layout and sign-off see.

============================== ==========================================
Figure                         Value
============================== ==========================================
Cells                          42,050
Registers                      5,154
Area, pads and macros included 2,581,748 um2
Worst slack                    -1.87 ns, ideal clocks, no repair
Estimate after layout          clock missed by 0.29 ns
============================== ==========================================

Of the 42,050 cells, 80 are pads and 10 SRAMs. The rest are 41,960 standard
cells, among them 1,641 buffers, 3,370 inverters and 40 clock gates, with
605,628 um2 of area. That is 31% over the planned 32,000 cells and well under
the locked ceiling of 64,000. ``TAPS`` was not changed here: no count at the
other candidates was made, so the choice that the plan asks for (the value
nearest 32,000 among 2, 3, 4, 5, 6 and 8) is still open. At 42,000 cells it
would point to a smaller ``TAPS``.

The latest path by ideal clocks ran through the resampler's final rounding,
``(h0 * 10923 + 32768) >> 16``, in one cycle:

=========================== ============================================
Start                       ``u_core.u_resampler.h0[1][3]``
End                         ``u_core.u_resampler.rounded[1][14]``
Logic depth                 33 cells
Arrival, required           9.70 ns, 7.83 ns (slow corner, ideal clock)
=========================== ============================================

The correlator's products (``line_q`` to ``product_imag``) and the peak
unit's squares missed by up to 1.6 ns on the same terms. Placement closed all
of these with repair (placed WNS +0.98 ns, see ``runs/runs.rst``), so no RTL
change was needed for timing.

Floorplan from this netlist
---------------------------

With every flip-flop at its scan twin's size the cells came to 680,627 um2.

::

    Floorplan: cells 680627 um2, macros 824120 um2, derived side 1727.4 um, core side 1727.46 um, die 2438 um (core-limited)

C = sqrt((680,627 + 824,120) / 0.52 + 300^2) = 1,727.4 um, above the 1,530 um
that a pad-limited die allows, so the die grew to C + 710 = 2,438 um.

Later netlists
--------------

Later RTL changes gave 42,239 cells and then 42,309 cells, both with 4,810
registers. The current netlist has 658,934 um2 of standard cells with scan,
C = 1,715.2 um, rounded to 1,716.12 um, and a die of 2,427 um.
