Mutants on the lane bench
=========================

Sign-off's mutant check was run on commit 46f7359 together with the lock,
design, bench and coverage checks, at 4 cores::

    signoff run signoff/rx_lane.toml --only lock,design,bench,coverage,mutants -j 4

All five checks passed, and the mutant check took 533 s. It caught 28 of the
30 mutants drawn over all modules and 18 of the 20 drawn in control logic.
One more mutant of the first draw (the register decode's ``in_registers``
condition held at 0) was proved to change no output and was replaced, as the
check does.
Coverage reached 97.5% of lines and 96.6% of branches in the same run.

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - 485f26a
     - 26 of 30
     - 16 of 20
     - 8
   * - 7659e5e, with three better tests
     - 27 of 30
     - 18 of 20
     - 5
   * - 46f7359
     - 28 of 30
     - 18 of 20
     - 4

The draw follows the text of each expression, and commit 46f7359 rewrote the
delay lines. The former mutant 0 (a control stage of the odd pair's stage 0
that reset did not clear) is no longer drawn, so mutants 6 and 106 of the
earlier runs are now numbered 5 and 105. Mutants 25 and 100 kept their
numbers. The four survivors are the ones argued in the earlier record, and
each argument was checked again against the current RTL.

Survivors
---------

No port sequence that the interface document allows can show any of the four,
so the lane bench has no test for them. Two of them are now proved for their
unit, and the other two rest on a reading of the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port sees it
     - Evidence
   * - 5
     - bit 13 of the part sum inverted in stage 5 of the odd pipeline, after
       the real parity term is taken off
     - Every word of that stage is multiplied by W[32] = (0, -16384). The
       part sum goes only into the product with the real part of the factor,
       so that product is 0 whatever the part sum holds.
     - proved for the stage
   * - 25
     - symbol queue pushed on ``fft_first`` alone
     - ``fft_first`` and ``fft_valid`` are set in one block of the input unit
       with one reset, and ``fft_first`` is high only with ``fft_valid``, so
       both terms of the push are always equal.
     - proved for the input unit
   * - 100
     - lane 0's table macro enabled in every cycle
     - Writes are unchanged. The extra reads only refresh the macro output,
       and the decision path and the host read path take the table word in
       the one cycle after their own read.
     - reading
   * - 105
     - ``fft_first`` not cleared by the rx reset
     - In reset the flag can still copy a symbol's first word, but only at
       the first edge of the reset, because the capture flag that it copies
       is cleared there. At the next edge every unit that takes ``sym_start``
       is in the same reset.
     - reading

Mutant 105 holds only while the reset lasts at least two edges of rx_clk. A
pulse of ``rx_rst_n`` that the synchronizer sees at a single edge would let
the flag through as a symbol start after the reset, and ``SYMBOL_COUNT``
would count it. The interface document requires 40 ns and allows a shorter
pulse to reset only part of the lane, so the bench drives no such pulse.
Sign-off's proof takes every input sequence, so this mutant will stay a
survivor.

Mutant 100 is the kind that sign-off sets aside as reads that no output uses,
but its analysis does not finish on the whole lane.

Proofs
------

``tests/formal/run_mutant_proofs.sh`` runs both proofs with Yosys's SAT
induction in about 10 s. It prints one line a proof and ``2 passed, 0
failed``, and it passes only on Yosys's line for a proven induction step. Set
``BUILD_DIR`` to keep its files away from ``build/formal``. The equivalence
checker takes only a netlist as its candidate, so it could not compare the
two RTL copies.

* The stage proof builds a miter of ``rx_fft_stage`` with ``STAGE = 5`` and
  ``ODD = 1`` against a copy with ``tests/formal/mutant_part_total.patch``
  applied, which makes exactly the change of mutant 5. From a start of
  zeros, the outputs of the two copies are equal in every cycle (induction
  proven at a depth of 6).
* The input proof takes ``rx_input`` with the symbol buffer macro as a box,
  so that its read data are free, and both clocks as free inputs. From a
  start of zeros, ``fft_first`` is never high while ``fft_valid`` is low
  (induction proven at a depth of 1).

Each proof was also run on a bad input kept in ``tests/cases``, and each
failed with a counterexample::

    STAGE_PATCH=$PWD/tests/cases/mutant_difference_bit13.patch \
    INPUT_PATCH=$PWD/tests/cases/mutant_first_set.patch \
        tests/formal/run_mutant_proofs.sh

``mutant_difference_bit13.patch`` inverts bit 13 of the real difference,
which the stage proof found at step 7. ``mutant_first_set.patch`` makes reset
set ``fft_first``, which the input proof found at the first reset edge. A copy
of the input unit with the reset of ``fft_first`` removed (mutant 105) is not
proved either, and its run stops at the limit of 24 steps.

These proofs cover a unit, not the lane, and sign-off does not read them. It
still counts all four mutants as survivors, within both bars.
