Full sign-off of the routed chip
================================

The sections First run and Final run below are the first sign-off, on the
layout of commit ef56a4a. The section Layout of 2defa07 is the sign-off of
the layout after the spare cells, the supply stubs and the new clock tree.

``signoff run signoff/wombat.toml --out build/signoff/wombat -j 8`` ran on
the routed, filled GDS of the TAPS = 2 netlist (35,318 cells, 4,521 flops),
in both modes at the slow, typical and fast corners. A whole run took 34 to
43 minutes, most of it in ``drc``, ``gatesim`` and ``mutants``.

An earlier run had stopped with errors in every layout, timing, logic and
deck check, because the DEF and netlist held ``bondpad_70x70`` cells that
the sign-off's kit views did not list. The ``[platform]`` lists of the
configuration now name the technology, cell, I/O and bond pad LEF and GDS
files that the flow uses, the ports sit on the pad cells' pad pins on
Metal5, and the core supply pins on the grid's stubs into the pad ring.

First run
---------

Every check but two passed. ``drc`` failed on the kit's density rules alone
(see ``fill_density.rst``), and ``record`` failed because
``runs/signoff.csv`` did not exist yet:

::

    FAIL  drc          3 of 11 items passed, 1825 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for wombat: run once with --record, and commit it
    SIGNOFF FAIL wombat (not signed off): 28 passed; failed: drc, record

Two changes followed: the GDS stage fills Activ, GatPoly and Metal1 to
Metal5 itself (``fill_density.rst``), and the power grid stage draws supply
stubs into the pads of all four sides (``grid_pad_stubs.rst``). The flow was
then rebuilt from synthesis, since the procedure that measures the SRAM
clock pins moved into the shared flow procedures and the ECO stage now
checks it on the extracted routed wires.

Final run
---------

The run after the changes, with ``--record``, wrote ``runs/signoff.csv``
and ended:

::

    PASS  drc          3 of 3 items passed, 1874 s
    PASS  lvs          23 of 23 items passed, 1076 s
    PASS  ir           2 of 2 items passed, 1381 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wombat: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A plain run on the same build followed and compared its figures with that
file. It took 43 minutes, since other jobs shared the machine:

::

    PASS  drc          3 of 3 items passed, 2564 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS wombat: 30 passed; not applicable: frozen, rebuilt, levels, faults

======================= ===================== ===================== ======================
Figure                  Slow (1.08 V, 125 C)  Typical (1.2 V, 25 C) Fast (1.32 V, -40 C)
======================= ===================== ===================== ======================
func setup WNS          +0.354 ns             +3.543 ns             +5.118 ns
func hold WNS           +0.236 ns             +0.142 ns             +0.084 ns
shift setup WNS         +8.142 ns             +12.416 ns            +13.661 ns
shift hold WNS          +0.236 ns             +0.136 ns             +0.075 ns
======================= ===================== ===================== ======================

No endpoint has negative slack, so TNS is 0 in every mode and corner. The
worst functional setup path runs from the SPI read synchronizer
(``u_regs.u_spi_sync.stage2[1]``) to ``u_regs.spi_read_data[9]``, and the
worst hold path in both modes ends at pool bank 2's write data.

================================= ========================================
Other figure                      Value
================================= ========================================
Clock latency, skew, slew         4.00 ns, 181 ps, 58 ps (typical)
Port skew                         121 ps
Router violations, opens, shorts  0, 0, 0
DRC markers (main and density)    0, and 1,033 Pad.fR markers inside the
                                  pad cells, which the sign-off does not
                                  count
LVS                               142,810 instances, 42,422 nets and 60
                                  ports compared, no fault
Static drop                       VDD 0.065% (0.78 mV), VSS 0.068%
                                  (0.81 mV), limit 3%
Power at the workload             27.1 mW, 7.7 mW of it in the pads
Utilisation (sign-off's measure)  52.6%
Wire length, vias                 2.135 m, 324,568
================================= ========================================

Scan capture in shift mode
--------------------------

``constraints/wombat_shift.sdc`` holds ``test_mode`` at 1 and leaves
``scan_en`` free, with an input delay of 0 to 16 ns on ``clk``. The shift
mode therefore times both the scan data pins (``scan_en`` = 1) and the
functional data pins that capture sees with ``scan_en`` = 0, where the clock
muxes put every domain on ``clk``. At the fast corner 4,516 D pins and all
4,521 scan data pins have a hold check. The former crossings between the
domains, now same-edge paths on one clock, are all met:

::

    hold  0.082298  u_core.u_spi.u_ack_sync.stage1/D                        from u_core.u_regs.spi_read_ack/Q
    hold  0.097484  u_core.u_spi.shift_out[0]/D                             from u_core.u_regs.spi_read_data[0]/Q
    hold  0.124436  u_core.u_capture_fifo.u_overflow_sync.stage1/D          from u_core.u_capture_fifo.overflow_toggle/Q
    hold  0.131251  u_core.u_capture_fifo.u_write_pointer_sync.stage1[2]/D  from u_core.u_capture_fifo.write_gray[2]/Q

The worst hold path of the mode is a scan data pin
(``u_resampler.step[11]/SCD`` from ``u_crossbar.bank_write[4]``, +0.075 ns),
and the worst functional data pin in it has +0.082 ns.

Left out or only noted
----------------------

- The drop along the pad cells' own rails, and the pads' own current.
- Antenna rules on the inputs of the output pads and bond pads, whose LEF
  has no gate area.
- Inside the pad cells, SRAMs and I/O fillers, which DRC and LVS read as
  the kit's black boxes.
- Seven mutants survived (scan output gates, a clock mux input, bank 7's
  write enable and three control conditions). They belong to the
  testbench's coverage and are listed in the run's notes.

Layout of 2defa07
-----------------

The spare cells, the stubs from every core supply pad and the clock tree
without a fixed buffer distance (commit ``d6803d5``) were signed off first
at commit ``e180aad``. Every timing, logic and layout check passed, and
three failed:

::

    FAIL  electrical   17 of 19 items passed, 120 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_crossbar.snap_data[25]$_DFF_P_/D 2.643 ns (at most 2.507)
    FAIL  drc          3 of 5 items passed, 1880 s
        fail rule/Slt.c.TM1: 8 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (434.10, 326.66) ...
        fail rule/Slt.c.TM2: 8 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (364.00, 311.41) ...
    ERROR faults       0 of 1 items passed, 4 s
        error pool_bank_mirrored: the command fails without the fault: make: *** [Makefile:155: check-floorplan] Error 1

The causes and fixes, all in commit ``2defa07``:

- The flow read that net's slew on the nominal extraction, under its
  limit. The routed ECO now repairs slew and load with 15% margins, which
  resized one cell and added one buffer there.
- The supply stubs were 30 to 59 um wide. They are now 28 um, under the
  width at which the top metals need slits.
- The floorplan check counted the 52 spare flip-flops as flip-flops left
  off the scan chains. It now leaves out those whose clock is tied.

``signoff run signoff/wombat.toml --record --out build/signoff/wombat -j 8``
at commit ``b17319c`` (layout of ``2defa07``, hand-off views committed)
then ended:

::

    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 87 s
    PASS  slack        39 of 39 items passed, 89 s
    PASS  lvs          23 of 23 items passed, 1339 s
    PASS  ir           2 of 2 items passed, 1740 s
    PASS  mutants      2 of 2 items passed, 1940 s
    PASS  drc          3 of 3 items passed, 1987 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 5 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wombat: 31 passed; not applicable: frozen, levels, record

======================= ===================== ===================== ======================
Figure                  Slow (1.08 V, 125 C)  Typical (1.2 V, 25 C) Fast (1.32 V, -40 C)
======================= ===================== ===================== ======================
func setup WNS          +0.838 ns             +3.624 ns             +5.184 ns
func hold WNS           +0.210 ns             +0.116 ns             +0.071 ns
shift setup WNS         +9.768 ns             +12.140 ns            +13.500 ns
shift hold WNS          +0.210 ns             +0.116 ns             +0.062 ns
======================= ===================== ===================== ======================

================================= ========================================
Other figure                      Value
================================= ========================================
Static IR drop                    VDD 0.052% (0.62 mV), VSS 0.047%
Power at the workload (typical)   24.74 mW, 7.70 mW of it in the pads
Clock latency, skew (typical)     2.15 ns, 221 ps
Port skew                         130 ps
Cells (standard, um2)             641,323
Wire length                       2,124,595 um
Mutants                           26 of 30, 17 of 20 in control logic
Coverage                          99.6% of lines, 98.9% of branches
================================= ========================================

The sign-off's power is lower than the 27.08 mW of the first sign-off
because the new tree has fewer and smaller clock buffers. Its clock latency
is a typical-corner figure, where ``make clock-tree`` gives 3.79 to 3.93 ns
at the slow corner.

Not covered by this run: the release bars and the project's faults that
run only at a release (``runs/release.rst``).
