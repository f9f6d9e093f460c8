Early sign-off of the constraints
=================================

``signoff run --early`` judged both modes' constraints on the placed DEF,
with ideal clocks and no parasitics. It ran in a scratch copy with a
temporary ``design.json``, since the repository had none yet.

With the configuration as committed, the pad cells had no timing view, so no
clock passed the ``clk`` pad and almost every register read as unclocked:

::

    fail views: 2 cells or macros on signal nets have no Liberty view: sg13g2_IOPadIn, sg13g2_IOPadOut16mA
    fail clock/func: 4820 register clock pins have no clock
    fail endpoints/func: 15162 endpoints are unconstrained

The sign-off's kit lists the standard cells alone, so the pads' Liberty must
come in as ``extra_lib`` of each corner. With three ``[[corner]]`` entries
that add the kit's I/O Liberty files (slow 1.08 V and 3.0 V at 125 C, typical
1.2 V and 3.3 V at 25 C, fast 1.32 V and 3.6 V at -40 C), the same run passed:

::

    PASS  exceptions   3 of 3 items passed
        note: not proved here, and so in need of the project's proof or assertion: the multicycle paths ... wombat_func.sdc:43, wombat_func.sdc:45
    PASS  constrained  19 of 19 items passed
        note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          20 of 20 items passed
    figures: timed_endpoints=22868 exceptions=21 excepted_endpoints=2930
    SIGNOFF PARTIAL wombat (not signed off)

The multicycle paths to ``out_clk`` rest on the testbench's assertion that
the output registers change only after a rising edge of ``out_clk``. Not
run: any check of the whole sign-off, which needs the routed layout in the
configuration's ``files`` and the corners above.
