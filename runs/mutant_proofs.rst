Equivalence proofs of surviving mutants
=======================================

Seven mutants of the sign-off's draw survived every bench run: numbers 14,
15, 19 and 20 of the draw over all modules, and 96, 100 and 103 of the draw
in control logic. Two of them now fail a check. Mutant 15 fails the pin
check of the pool SRAM model, and mutant 19 fails the run
``test=test_mode`` (see the Mutants section of the verification document).
The sign-off makes the first check only where its configuration names that
model for the pool macro. The other five were given to
``tools/mutant_proofs.py``.

The script writes a mutant's change into a copy of the RTL and proves the
synthesized netlist of the unchanged RTL (``build/flow/synth/wombat.v``)
equal to that copy at the pins and at the SRAM pins, with ``test_mode`` and
``scan_en`` held at 0 as in the proof of the placed netlist. The first
proof of every call ties the netlist to the unchanged RTL. Only exit 0 of
the checker counts as a proof. The proofs ran on commit ``16f3820``, whose
RTL is the frozen one, with eight threads and 900 s each.

::

    python3 tools/mutant_proofs.py 14 20 15 96 100 103 --work build/mutant_proofs

    mutant proofs: mutant original: exit 0 (equivalent) after 28 s
    mutant proofs: mutant 14: exit 0 (equivalent) after 28 s
    mutant proofs: mutant 20: exit 0 (equivalent) after 28 s
    mutant proofs: mutant 15: exit 1 (NOT equivalent) after 24 s
    mutant proofs: mutant 96: exit 2 (no answer) after 377 s
    mutant proofs: mutant 100: exit 2 (no answer) after 480 s
    mutant proofs: mutant 103: exit 2 (no answer) after 554 s
    MUTANT PROOFS FAIL: 15, 96, 100, 103 not proved

Mutants 14 and 20 are equal to the RTL. Both act on the scan outputs, whose
chain tails the RTL ties low until the layout flow stitches the chains.

Mutant 15 is the bad input that shows the script failing. It holds A_REN
of pool bank 7 high, which changes a macro pin, and the checker reports the
difference.

Mutants 96, 100 and 103 gave no answer, because the checker found no
relation between the registers of the two designs. In each a register's
next state differs, but only in states that the design never reaches:

- 96 loads ``read_zero_outer`` in the cycles without an issue instead of
  those with one. Every mode change is followed by cycles without an issue
  in the new mode, so the flag holds the same value at every issue.
- 100 also clocks the correlator in idle cycles, which loads its data
  registers while their valid bits are low. When a lane finishes, another
  term of the enable is high in both designs.
- 103 leaves the reference fetch flag set after a word load. A read is
  issued at every load in both designs, and the next load comes four taps
  later, after the read has set the flag again.

Two more calls started both designs from ``rst_n`` low (``--reset``, four
ticks of reset), the second also letting registers that ``rst_n`` leaves
unset take any value after it (``--chosen-after-reset``). The checker
suggested the second after the first:

::

    python3 tools/mutant_proofs.py 96 100 103 --reset --work build/mutant_proofs_reset

    mutant proofs: mutant original: exit 0 (equivalent) after 28 s
    mutant proofs: mutant 96: exit 2 (no answer) after 673 s
    mutant proofs: mutant 100: exit 2 (no answer) after 754 s
    mutant proofs: mutant 103: exit 2 (no answer) after 804 s
    MUTANT PROOFS FAIL: 96, 100, 103 not proved

    python3 tools/mutant_proofs.py 96 100 103 --chosen-after-reset --work build/mutant_proofs_chosen

    mutant proofs: mutant original: exit 0 (equivalent) after 27 s
    mutant proofs: mutant 96: exit 2 (no answer) after 655 s
    mutant proofs: mutant 100: exit 2 (no answer) after 709 s
    mutant proofs: mutant 103: exit 2 (no answer) after 802 s
    MUTANT PROOFS FAIL: 96, 100, 103 not proved

Each of these searches ran out of its share of the budget without a
relation between the registers, so the three mutants stay listed as
weaknesses of the mutant check.

=================================== ========== ========== ============== ===============
Mutant                              From any   From reset Reset, unset   Answer
                                    state                 chosen after
=================================== ========== ========== ============== ===============
14, scan_out pad input stuck at 0   exit 0     --         --             proved
20, scan output gate pin stuck at 0 exit 0     --         --             proved
15, A_REN of bank 7 held high       exit 1     --         --             pool SRAM model
96, read_zero_outer load            exit 2     exit 2     exit 2         weakness
100, correlator clock enable        exit 2     exit 2     exit 2         weakness
103, reference fetch flag           exit 2     exit 2     exit 2         weakness
=================================== ========== ========== ============== ===============

Mutant 19 was not given to the checker. With ``test_mode`` held at 0 its
change cannot show, so a proof would say nothing, and the test mode run
catches it. The proofs of 14 and 20 hold ``test_mode`` at 0 as well, and
were not run with it free.
