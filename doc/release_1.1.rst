Gwydir-RX lane release 1.1
==========================

Release 1.1 is the receive lane ``rx_lane`` as built from commit a2a0ef7. It
keeps the function, the outline, the pins, the grid and the bumps of release
1.0 and recovers area. Release 1.1 is not released: its build has not had a
whole sign-off run, and it misses three of its goals. Release 1.0 stays
buildable from commit e46957a, and its figures stand in its release note.

What changed from 1.0
---------------------

* The odd pair's last transform stage, whose factor is -j on every cycle, is a
  swap and a saturating negation in place of a complex product.
* Transform stages 3 and 4 hold only the exponent bits that change and look
  their factors up behind them, so their products see constant factor bits.
* With two taps the equalizer's first tail group, the rounding constant alone,
  has no flops.
* Multipliers hold their partial products inverted, and the error power has
  a squarer in place of two general multipliers.
* Synthesis may map the half adder and the inverting majority.
* The equalizer sends each tone's index and page to the slicer five cycles
  ahead of z, so the adaptation loop is five cycles shorter (14 cycles from
  read to write-back in place of 19). The specification's loop tables and
  host windows follow, and the design review has the rows of the change's own
  review. Port values are the same for host writes in quiet windows and for
  resets that cut no symbol.

The run record "Area recovery" gives each change's share, its cause and what
did not work.

Figures of the build
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (e46957a)
     - 1.1 (a2a0ef7)
   * - cells at synthesis
     - 153,070
     - 135,630
   * - inverters at synthesis
     - 28,599
     - 23,709
   * - flops
     - 37,866
     - 34,292
   * - cells after the ECO
     - 162,577
     - 146,293
   * - utilization at the floorplan
     - 61.97%
     - 56.11%
   * - worst setup at SS after routing
     - +16.1 ps (sign-off)
     - +17.0 ps (router's extraction)
   * - worst hold at FF after routing
     - +4.1 ps (sign-off)
     - +2.3 ps before the ECO (router's extraction)

Sign-off's lock, design, bench, coverage and mutant checks passed on the RTL
of a2a0ef7 (``signoff run --only lock,design,bench,coverage,mutants``, 626 s):
eleven bench runs, coverage above its bars, and five survivors (6, 16, 26, 104
and 105) within both mutant bars. Survivor 16 holds bit 7 of a squarer's
middle stage at 0, which the bench's error power checks do not reach, and
survivor 105 inverts a slicer's compare of the look-ahead index with a host
address.

Known limits
------------

* No whole sign-off run was made on the build of a2a0ef7, so its timing,
  power, drop, DRC, LVS and equivalence are not signed off, and the freed
  area's gain in timing margin is measured only by the router's extraction.
* The cells after the ECO are 146,293, just over the goal of 146,000.
  Timing repair after the clock tree added about 3,400 cells, more than in
  release 1.0, on the factor look-up paths of transform stages 3 and 4.
* The inverters at synthesis are 23,709 against 16,000. Sign-off's register
  check follows neither registers that hold their complement nor merged ones,
  so only inversions written into the RTL can go.
* Hold cells are 2,420 against 2,000, most of them at memory
  inputs.
* The memories' timing rests on typical-only views and their power on the
  specification's figures, so figures through a memory are estimates.
