Repairs of the lane's RTL: LMS rounding, answers through an rx reset, counters
==============================================================================

Three faults of units that the two-tap and the six-tap lane share were mended
at their cause, each with a bench case that fails on the RTL before the mend
and passes after it. The runs below are the lane bench (``tests/run_bench.sh``)
on this machine, at commit cdf0c48 for the "before" columns and at the merge
10158f8 for the "after" columns unless a line says otherwise.

LMS steps biased towards minus infinity
---------------------------------------

Every LMS step was shifted with ``>>>``, which rounds towards minus infinity.
A step of -1 to -2^mu becomes -1 and one of 0 to 2^mu - 1 becomes 0, so a
coefficient at its right value still moved down by one LSB on about half the
symbols until the error pulled it back. On a clean link that drift grew until
decisions failed. The steps of w and b are now rounded to nearest, with halves
away from zero (specification, section Adaptation). The round bit is found
beside the shift and enters the coefficient add as its carry, so no stage and
no cycle count changed.

The bench run ``+test=link`` sends a zero-padded DMT stream of 64-QAM on tones
1 to 127 through h = 1 + 0.22z^-1 - 0.08z^-2, with tap 0 seeded to 1/H and
every other coefficient at 0, and requires every FEC word to equal the bits
sent and the tail taps to stay within 300 of 0.

.. list-table::
   :header-rows: 1

   * - Phase
     - Before, T = 2
     - Before, T = 6
     - After, T = 2 and T = 6
   * - ``STEP`` 0xA8, 600 symbols
     - 4,439 of 7,143 words wrong, tail tap 403
     - 4,308 of 7,143 words wrong, tail tap 498
     - no wrong word
   * - ``STEP`` 0x88, 2,000 symbols (T = 2) or 9,000 (T = 6)
     - 0 of 23,812 wrong, tail tap 948 (fails the 300 bound)
     - 161 of 107,156 wrong, tail tap 3,267
     - no wrong word; tail taps within 29 of 0 (T = 2) and 161 (T = 6)

The "before" runs used copies of the old RTL and model in a build folder. The
word totals count 762 bits a symbol in 64-bit words.

At T = 7, the largest tap count that the specification accepts, ``make
link-taps`` builds a copy of the RTL whose lane has seven taps (46 memories)
and runs the link there, then the same copy with
``tests/cases/fault_lms_round_down.patch``, which drops the round bit of the
w and b steps and so restores the old rounding. On the RTL of 170834d:

.. list-table::
   :header-rows: 1

   * - Phase, T = 7
     - With the fault
     - RTL
   * - ``STEP`` 0xA8, 600 symbols
     - 4,638 of 7,143 words wrong, tail tap 467, error power of 12
       symbols from 24.2e6 to 2.2e9
     - no wrong word, tail taps within 25 of 0
   * - ``STEP`` 0x88, 9,000 symbols
     - 270 of 107,156 words wrong, tail tap 3,349
     - no wrong word, tail taps within 145 of 0

The run on the RTL took 68 s and each build about 10 minutes at four jobs.
With the fault the bench also reports the error power against the model
(41 failures).

ERROR answers for writes that were performed
--------------------------------------------

An rx reset that fell while a host write was on its way back was answered
ERROR although the word had been written. Three places caused it: the
bridge's rx half set its error flag in reset even when its OKAY answer was
still crossing into hclk, the hclk half answered ERROR as soon as it saw the
rx reset, and a port that wrote at the reset's first edge lost its
acknowledge there. The rx half now waits up to three reset cycles for the
acknowledge of a request that reached the register unit and answers with it,
and changes its error flag only with its answer toggle. The hclk half always
waits for the answer. The register unit and the ports keep an acknowledge that
arrives at the first edges of the reset. An rx reset of one or two edges, which
withdrew a request and left the bus waiting, now gets that request answered
ERROR.

The run ``+test=reset_sweep`` cuts each kind of access with ``rx_rst_n``
falling 0 to 13.8 ns after the address phase in 600 ps steps, held 40 ns, with
the lane disabled and idle (T = 2 at 624 ps):

.. list-table::
   :header-rows: 1

   * - Access
     - Before: OKAY, ERROR, word changed
     - After: OKAY, ERROR, word changed
   * - coefficient commit (48)
     - 0, 48, 19
     - 19, 29, 19
   * - tone state commit (24)
     - 0, 24, 9
     - 9, 15, 9
   * - error power clear (24)
     - 0, 24, 10
     - 10, 14, 10
   * - table write (24)
     - 0, 24, 10
     - 10, 14, 10

After the mend every OKAY answer is a changed word and no ERROR answer left a
change, at T = 6 too (18 of 48 coefficient commits and 9 of 24 of each other
kind answered OKAY). Register writes and clearing reads cannot be seen from the
ports after an rx reset, which clears them, so the host unit bench checks them
on the register unit's own signals. It fails in 8 of 8 runs on the old RTL.
With the ports' two lines reverted alone, the sweep still fails on coefficient,
error power and table writes, but not on tone state writes, which the unit
bench's ports reach 0 to 2 times a run.

Counters kept from release 2.0
------------------------------

The register unit in ``rtl/`` had 2.0's counters, and release 2.1's rule
stood only as a patch of a copy, so the six-tap top kept counters that a
read does not clear. The register unit, bench, model and host unit bench now
carry 2.1's rule, and the counters run passes at two and six taps. The fault
``tests/cases/fault_counters_cleared_by_write.patch`` restores the old clears
for sign-off in both configurations.

What was not run here
---------------------

The "before" figures of the sweep at six taps and of the counters case on the
six-tap top were not recorded. Coverage, mutants, timing and the gate-level
bench on the new logic come with the layout and its sign-off runs.
