Correlator size at the first synthesis
======================================

The correlator's lane count ``TAPS`` sets the chip's size. The rule is to
take the value that comes nearest 32,000 cells among those whose pass time
meets 35,000 × 4 / ``TAPS`` cycles (2, 3, 4, 5, 6 and 8). Each value was
synthesized from the same RTL (commit ``5b3158f``) with the flow's
synthesis script at the slow corner. Logic cells leave out buffers, tie
cells, the 80 pads and the ten macros, as the size check counts them.

====== ======== ============ ========== ============= ================ =============
TAPS   Cells    Logic cells  Registers  Area (um2)    Pass (cycles)    Budget
====== ======== ============ ========== ============= ================ =============
2      36,322   34,584       4,514      2,496,654     about 65,730     70,000
3      39,208   37,638       4,662      2,529,082     45,251           46,667
4      42,239   39,971       4,810      2,567,946     32,961           35,000
5      44,321   41,806       4,958      2,597,907     26,819           28,000
6      48,438   46,385       5,106      2,634,517     22,723           23,333
====== ======== ============ ========== ============= ================ =============

The area includes pads and macros. ``TAPS`` = 8 was not synthesized,
because it can only be larger than 6. The pass times come from the
datapath's unit bench on the generated cases.

``TAPS`` = 2 comes nearest 32,000 and meets its budget with 6% to spare,
so the chip uses it. Each lane costs about 3,000 cells, not the 2,200 that
the plan estimated, because the kit has no full-adder cell and each
16 × 8 complex multiplier is built from gates. The resampler also came out
near 13,800 cells against 7,000 planned, for the same reason.

Two consequences follow. PASS_CYCLES grew to 20 bits, since a pass no
longer fits 16. The lossless input rate during refinement halves to about
550 kS/s, because the passes take twice as long, and the six-pass test case
at a steady input rate now runs at 512 kS/s.
