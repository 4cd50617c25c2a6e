Gwydir-RX lane release 1.1
==========================

Release 1.1 is the receive lane ``rx_lane`` as built from commit 8f07586.
Later commits add records and documents only, and ``make`` builds the same
layout from them. The release keeps the function, the
outline, the pins, the grid and the bumps of release 1.0 and recovers area:
139,118 placed cells in place of 162,577. Release 1.1 is not released and
not signed off. Its whole sign-off run left one check open, the gate-level
simulation of the synthesized netlist from one random power-up start, and
two of its own targets stay missed after three attempts each. Release 1.0
stays buildable from commit e46957a, and its figures stand in its release
note.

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
* Synthesis may map the half adder and the inverting majority, and runs at
  high effort.
* The equalizer sends each tone's index and page to the slicer five cycles
  ahead of z, so the adaptation loop is five cycles shorter (14 cycles from
  read to write-back in place of 19). The specification's loop tables and
  host windows follow, and the design review has the rows of the change's own
  review. Port values are the same for host writes in quiet windows and for
  resets that cut no symbol.
* The clock tree stage repairs hold to 0 ps (5 ps at the memories) in place
  of 5 ps (15 ps), since the ECO repairs every miss on sign-off's extraction.
* The ECO stage swaps the scan enable's leaf buffers to SLVT, because one
  leaf of 78 enable pins reached 326 ps of slew at SS against 320 ps on
  sign-off's extraction.
* The clock tree stage orders each run of a scan chain within one region
  leaf by leaf, which took the hops between two leaves from 8,767 to 1,415
  and the hold cells after the ECO from 2,356 to 2,142.
* Unit benches of the butterfly and the squarer, and a tone lane case of host
  accesses around a look-ahead, catch three mutants that the lane bench does
  not reach (``make unit-mutants``).

The run record "Area recovery" gives each change's share, its cause and what
did not work.

Sign-off
--------

``make gds`` rebuilt commit 9e41266 from an empty build folder, and
``signoff run signoff/rx_lane.toml -j 4 --record`` on that build failed only
the gate-level simulation of the synthesized netlist from one random start.
With that failure listed in ``tb/pending``, ``make gds`` at 8f07586 redid the
stages from the clock tree on over that build, and the same run on the result
ended after 3,850 s (a clean rebuild of the flow in continuous integration
gave the same cells, hold cells and slack)::

    SIGNOFF OPEN rx_lane (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run record "Whole sign-off run of the 1.1 build" gives both runs, the
failure and the figures. No run with the release bars was made, because
``tb/pending`` holds open rows. On the build of 8f07586 the project's own
checks passed: ``make check-route``, ``check-floorplan``,
``scan-shift-routed``, ``reset-check``, ``equivalence``, ``check-fails``,
``hold-classes``, ``area-classes``, ``trunk-report``, ``views`` and
``views-check-fails``. ``make mutant-proofs`` and ``make unit-mutants`` ran
on the same RTL.

Figures of the build
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (e46957a)
     - 1.1 (8f07586)
   * - cells at synthesis
     - 153,070
     - 130,942
   * - inverters at synthesis
     - 28,599
     - 22,965
   * - flops
     - 37,866
     - 34,292
   * - placed and routed cells
     - 162,577
     - 139,118
   * - hold cells after routing
     - 2,682
     - 2,142
   * - utilization at the floorplan
     - 61.97%
     - 55.34%
   * - worst setup, func at SS
     - +16.1 ps
     - +16.3 ps
   * - worst hold at FF, both modes
     - +4.1 ps
     - +3.3 ps
   * - power on the workload
     - 163.6 mW
     - 154.5 mW
   * - static drop, VDD and VSS
     - 1.65%, 2.14%
     - 1.64%, 2.12%
   * - rx_clk insertion and skew at SS
     - 320.6 ps, 54.1 ps
     - 304.9 ps, 48.6 ps
   * - SLVT share
     - 0.94%
     - 1.12%

The 1.1 figures come from the sign-off run above, except the inverters,
hold cells and utilization (``make area-classes``, ``make hold-classes``,
``make check-floorplan``) and the clock figures (``make trunk-report``), all
on the same build. The freed area lowered the utilization but bought no
setup margin, because the worst paths are the transform's first products,
whose depth is set by their logic. The figures of the clean build of
9e41266, before the scan order by leaf, are in the run record.

``make views`` built every hand-off view from this layout and read each one
back. Each timing model came within 0.47 ps of the lane's flat timing at SS
and 0.24 ps at FF.

Known limits
------------

* Sign-off's gate-level simulation fails on the synthesized netlist from
  random start 3 (2 of 10 random starts fail on the build of 9e41266, none
  of 10 on its final netlist). The lane's reset acts on the third rx_clk edge, after its two-flop
  synchronizer, and the locked bench's memory models arm their check of a
  read and write of one address on the first edge with both ports idle. The
  reset scheme is that of release 1.0.
* Inverters at synthesis are 22,965 against 16,000. Sign-off's register
  check follows neither registers that hold their complement nor merged
  ones, so only inversions written into the RTL could go.
* Hold cells are 2,142 against 2,000, after three attempts. 993 stand at
  memory write data, whose 50 ps of hold exceed a flop's clock-to-output at
  FF by about one hold cell, and 397 between regions, where the slicer and
  equalizer trees come about 18 ps later than the input and FFT trees at
  FF.
* Five mutants (6, 16, 26, 104 and 105) survive sign-off's mutant check
  within its bars. The unit benches catch 6, 16 and 105, and 26 and 104 are
  proved equal to the original for their unit only.
* The memories' timing rests on typical-only views and their power on the
  specification's figures, so every timing figure through a memory, the
  power and the static drop are estimates.
* DRC ran on the 105 windows that the deck drew, not on the whole die, and
  LVS traced metal to cell pins, since the kit has no device-level deck.
