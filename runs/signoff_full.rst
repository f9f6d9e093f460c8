Full sign-off of the routed chip
================================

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
