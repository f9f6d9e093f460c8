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

Sequential proofs of 96, 100 and 103
------------------------------------

The mutant check was repeated first, to take the three mutants' text from
the sign-off's own list. ``signoff run signoff/wombat.toml --only mutants
-j 4 --out build/mutants2/sig`` ran on the working tree on top of commit
``6746a17`` (RTL and bench as released) and gave the same survivors:

::

    PASS  mutants      2 of 2 items passed, 511 s
      survivor 96 (control): rtl/wombat_resampler.sv:311: u_core.u_resampler.issue inverted as the
        condition of 'if (issue) begin', in the logic of u_core.u_resampler.read_zero_outer
      survivor 100 (control): rtl/wombat_correlator.sv:61: '|sum_done' inverted in 'res_valid |
        step_valid | (|product_valid) | (|sum_done)', in the logic of u_core.u_correlator.clock_enable
      survivor 103 (control): rtl/wombat_reference.sv:147: u_core.u_reference.load_word stuck at 0
        in 'load_word & fetched', in the logic of u_core.u_reference.fetched

None of the three can be seen at the pins in a reachable run, so no bench
check was written. 96 needs a pass to start while the snapshot streams,
which the sequencer never does, because it starts a pass only from its
wait and apply phases. 100 differs in the cycles where the correlator's
clocks differ, and there only data registers whose valid bits are low
change, except after a STOP that lands just after the last tap of a half,
when the peak unit has already stopped collecting. 103 needs a tap taken
within two cycles of a word load, or while the first word is fetched, and
the resampler gives no output in the first 12 cycles of a pass.

``scripts/mutant_sequential.py`` compares the original unit with the
mutated one, side by side on the same free inputs, from ``rst_n`` low.
Both power up alike, the SRAM read data is shared, and each gated flop is
modelled as a flop on ``clk`` with the gate's enable. Yosys builds the
model and SymbiYosys proves it by k-induction (Yosys-SMTBMC with Yices).
The proofs ran on the same tree, with two processes at a time. Each proof
assumes a contract on the unit's inputs, and the helper
invariants that close the induction are proved with it. A first try with
ABC's PDR on a model with the clock gates as latches (103 only) had not
converged after 15 minutes at frame 282 and was stopped.

::

    python3 scripts/mutant_sequential.py 103 96 --work build/mutants2/seq_final --depth 3 --wall 500
    mutant sequential: mutant 103: PASS after 1 s, 12 registers a unit
    mutant sequential: mutant 96: PASS after 8 s, 61 registers a unit
    MUTANT SEQUENTIAL PASS: 103, 96
    python3 scripts/mutant_sequential.py 100 --work build/mutants2/seq --depth 6 --wall 900
    mutant sequential: mutant 100: TIMEOUT after 902 s, 25 registers a unit

The script was seen to fail on bad inputs:

- 103 without its contract and helpers fails at step 8. The mutated unit's
  ``tap_data`` differs while ``tap_ready`` is high, after taps were taken
  while the first word was fetched.
- 96 without its contract fails at step 4, where a pass starts during the
  snapshot stream and the mutated flag is 1 at the first issue of the pass.
- 103 with the contract but without helpers gives no answer at depth 12
  (the induction step fails on a state that is not reached).

The first version of 96 also compared the Farrow stages and the output
samples. Its induction step ran out of the 1,200 s budget on the Farrow
multipliers, so the proof now stops at the window registers. The first
version of 100 failed its induction step on a state with the last tap held
in lane 0 across idle cycles, which no pass reaches. A helper now ties
that tap to the take in the cycle before, after which neither the base
case nor the induction step finished in 900 s.

======= ================================================ ============ ===================
Mutant  Contract                                         Result       Answer
======= ================================================ ============ ===================
96      no ``pass_start`` while the snapshot streams     PASS, 8 s    weakness
100     the take after tap 1023 or 2047 is in the next   TIMEOUT      weakness
        cycle unless the pass is stopped or reset
103     a tap is taken only when one is ready            PASS, 1 s    weakness
======= ================================================ ============ ===================

The three stay listed as weaknesses. The proofs of 96 and 103 rest on
contracts that are not proved, and 100 has no answer. A proof of the
contracts needs invariants that count a pass's samples across the
sequencer, the resampler, the reference unit and the peak unit. They were
not written. 103's contract is the reference unit's own assertion, which
every bench run checks in simulation. The contracts of 96 and 100 are not
asserted in the RTL, so no run checks them. Bounded checks from reset
cannot reach them either, because a pass takes about 65,700 cycles.

Wombat-DSA-4LP
--------------

The sign-off's draw on Wombat-DSA-4LP's RTL (``wombat4_lp/power.patch``)
left six survivors: 14 and 20 as before, 97, 102 and 104, the same
changes as 96, 100 and 103 in the level's numbering, and 101, which is
new: the resampler loads ``win_shift`` in cycles without a request. The
runs below took a copy of ``build/wombat4_lp/src`` and of the level's
synthesized netlist, on four threads.

::

    python3 tools/mutant_proofs.py 14 20 15 --sources LP_SOURCES --netlist LP_SYNTH_NETLIST --threads 4 --wall 600
    original: exit 0 after 17 s; 14: exit 0 after 18 s; 20: exit 0 after 17 s; 15: exit 1 (not equivalent) after 33 s

The release's default was run again (original and 14, exit 0).

``scripts/mutant_sequential.py`` now turns every clock gate of a unit,
not only the unit's own, into an enable on its flops, reads the RTL with
``proc -norom`` (a case statement made into a ROM started free and
different in the two copies of the induction step, so that even a unit
compared with itself gave no answer), and can compare two units wired
together. The models of 96, 100 and 103 are otherwise as before, and 96
and 103 pass again (8 s and 1 s).

=============== ========================================== ============ ====================
Mutant          Compared                                   Result       Answer
=============== ========================================== ============ ====================
101             resampler: every output and window         PASS, 11 s   unobservable, no
                register, ``win_shift`` where ``win_req``               contract
                is high
101-crossbar    resampler and crossbar wired as in the     PASS, 37 s   unobservable, no
                core: bank pins, ``win_data``, snapshot                 contract
                data, capture outputs, every resampler
                output but the shift
97              as 96                                      PASS, 10 s   weakness
104             as 103                                     PASS, 1 s    weakness
102             as 100, with the TAPS - 1 outputs after a  TIMEOUT,     weakness
                last tap in consecutive cycles             602 s
=============== ========================================== ============ ====================

The two proofs of 101 leave out ``res_sample`` and ``out_sample``, whose
Farrow multipliers ran the induction out of 600 s. A separate Yosys run
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``) on the two
resamplers with the ``win_shift`` port removed proved all 1,686
equivalence cells in 2.4 s, and left two unproved with the port kept; it
ran in a scratch folder and is not part of the script. With
``--plant-fault`` (the shift loaded one too high at every request) both
101 proofs fail at step 4, and the pair without helpers fails at step 6
on the bank pins.

For 102 the contract of 100 is too weak at four lanes. A bounded check
from reset (control outputs, depth 12) found a trace that meets it: after
the last tap two outputs follow, the outputs pause, and lane 2 finishes
in a cycle where no other term of the enable is high, so the mutated unit
loses ``corr_valid``. The contract now also asks for the TAPS - 1 outputs
after a last tap to come in consecutive cycles, which is 100's contract
at TAPS = 2. The bounded check with it passes to depth 16 (5 s), and the
full proof timed out after 602 s (after 901 s with 100's contract). The
hand-over gate's enable contains the unit's, so it adds no case to the
argument. None of the contracts is proved, so 97, 102 and 104 stay
weaknesses, and 101 is answered by the proofs above.
