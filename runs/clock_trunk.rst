Clock trunk from the pad to the core centre
===========================================

The root buffer of ``clk`` stands at the core centre, about 900 um from the
clock pad on the south side. The first tree put nine buffers on that one
wire, eight of them ``sg13g2_buf_2``, and the tree then had 35 levels and
5.19 to 5.29 ns of latency, with 103 ps of skew:

::

         0.452 ^ u_pad_clk.u_cell/p2c (sg13g2_IOPadIn)
         0.607 ^ clkbuf_0_clock_root10411/X (sg13g2_buf_16)
         ...
         2.174 ^ u_clock_root10679/X (sg13g2_buf_16)

After extraction the status outputs, which must switch within 12 ns of the
``clk`` pin, missed by 1.2 ns:

::

    Endpoint: ovf_out (output port clocked by clk)
    2.148   clk (in), 1.868 pF of pad and bond pad on the board's driver
    4.770   u_pad_ovf_out.u_cell/pad, 11.6 pF
    -1.208  slack (VIOLATED)

Fix: the tree builder skips the trunk (``set_cts_config -skip_nets``), so the
pad drives the root buffer over one wire.

============================== ============= =============
Figure                         Before        After
============================== ============= =============
``clk`` latency (slow)         5.19-5.29 ns  4.36-4.45 ns
Routed WNS after extraction    -1.208 ns     -0.603 ns
============================== ============= =============

The status outputs still miss by up to 0.18 ns after the routed ECO (see
``runs/runs.rst``). What is left is the board's ``sg13g2_buf_4`` driving
1.87 pF at the ``clk`` pin (2.15 ns), the tree (about 2.2 ns after the root),
and the 16 mA output pads driving 10 pF (4.7 ns). A tree with useful skew
(``-useful_skew 0.4``) gave the same routed slack, so it was not kept.
Stronger output pads for ``irq``, ``lock``, ``ovf_in`` and ``ovf_out``
(``sg13g2_IOPadOut30mA``, in the RTL's pad wrapper) are the next step.
