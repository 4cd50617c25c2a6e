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
so the lane bench has no test for them. All four are now proved for their
unit: 5 and 25 outright, 100 with the slicer's error and bits compared only
with a valid tone, and 105 under the interface document's minimum reset.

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
       (``(host_read_go | direct_write) & sel_table`` held at 1 in the enable
       of ``g_lane[0].u_slicer.table_ce_q``)
     - Writes are unchanged. The extra reads only refresh the macro output,
       and the decision path and the host read path take the table word in
       the one cycle after their own read.
     - proved for the slicer, outputs compared where the lane reads them
   * - 105
     - ``fft_first`` not cleared by the rx reset (the reset condition held
       at 0 for ``u_input.fft_first`` alone)
     - In reset the flag can still copy a symbol's first word, but only at
       the first edge of the reset, because the capture flag that it copies
       is cleared there. At the next edge every unit that takes ``sym_start``
       is in the same reset.
     - proved for the input unit, with the reset held two edges or more

Mutant 105 holds only while the reset lasts at least two edges of rx_clk. A
pulse of ``rx_rst_n`` that the synchronizer sees at a single edge would let
the flag through as a symbol start after the reset, and ``SYMBOL_COUNT``
would count it. The interface document requires 40 ns and allows a shorter
pulse to reset only part of the lane, so the bench drives no such pulse, and
the proof assumes the same. Sign-off's proof takes every input sequence, so
this mutant will stay a survivor there.

Mutant 100 is the kind that sign-off sets aside as reads that no output uses,
but its analysis does not finish on the whole lane. The slicer's outputs do
change with it, in the cycles without a valid tone: the error and the bits
then come from whatever the macro last read. The equalizer takes the error
only for a lane write (``u1_valid``) and the packer masks every lane's bits
with its valid, so the lane reads none of them. The proof compares these
outputs with their valid, and that step from the slicer to the lane is a
reading of those two units.

The exact mutations were taken from a mutant check of commit 32b54d1
(``signoff run signoff/rx_lane.toml --only mutants --out ... -j 4``, 642 s),
which drew the same 30 and 20 mutants and again caught 28 and 18 of them, with
5, 25, 100 and 105 surviving.

Proofs
------

``tests/formal/run_mutant_proofs.sh`` runs the four proofs. It prints one
line a proof and ``4 passed, 0 failed``, and it passes only on Yosys's line
for a proven induction step, or for the slicer on ABC's line for proven
equivalence. A proof that ends undecided or at its time limit fails. Set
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
* The reset proof compares ``rx_input`` with a copy that has
  ``tests/formal/mutant_first_unreset.patch`` (mutant 105). Both copies
  share the symbol buffer's read data, and every register but ``fft_first``
  is compared as well, which makes the induction short. Both clocks of the
  unit are taken as one, as they are while the rx reset holds the input
  region's gate open. ``fft_first`` and ``sym_start`` are compared only where
  ``rst`` is low, because every unit that takes them is then in the same
  reset, and no output is compared after a reset that a single edge saw. From
  a start of zeros the outputs are equal (induction proven at a depth of 2,
  about 10 s).
* The slicer proof compares ``rx_slicer`` of lane 0 with a copy that has
  ``tests/formal/mutant_table_enable.patch`` (mutant 100). The error, the
  error's update flag and the bits are compared only with ``e_valid``, and
  every other output in every cycle. The copies share the read data of the
  three macros, which is sound because the pins that decide those data are
  compared too: the table's address in every cycle and its writes, and the
  reads and writes of the tone state and error power macros. The multipliers
  are taken as products that depend on their operands alone, the same in both
  copies for equal operands, which keeps the search to the logic around them.
  The registers outside the reach of the table's read data are compared as
  well. The registers select no fourth memory (``host_sel`` never 3), and the
  proof assumes the same. ABC's ``dprove`` proves the joined copies equal from
  a start of zeros in 563 s, most of it in property directed reachability,
  and the whole script takes 9 min 52 s.

Each proof was also run on a bad input kept in ``tests/cases``, and each
failed with a counterexample::

    STAGE_PATCH=$PWD/tests/cases/mutant_difference_bit13.patch \
    INPUT_PATCH=$PWD/tests/cases/mutant_first_set.patch \
    FIRST_PATCH=$PWD/tests/cases/mutant_first_set.patch \
    TABLE_PATCH=$PWD/tests/cases/mutant_table_no_write.patch \
        tests/formal/run_mutant_proofs.sh

``mutant_difference_bit13.patch`` inverts bit 13 of the real difference,
which the stage proof found at step 7. ``mutant_first_set.patch`` makes reset
set ``fft_first``, which the input proof found at the first reset edge and the
reset proof at step 3, where the flag is still high after the reset.
``mutant_table_no_write.patch`` leaves host writes out of the table's enable,
so a write is lost, and the slicer proof found the difference in its third
frame.

These proofs cover a unit, not the lane, and sign-off does not read them. It
still counts all four mutants as survivors, within both bars.
