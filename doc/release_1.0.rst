Gwydir-RX lane release 1.0
==========================

Release 1.0 is the receive lane ``rx_lane`` as built from commit e46957a:
RTL frozen at commit 46f7359, the flow from synthesis to GDS with the ECO
stage, and the sign-off configuration against the locked limits. Later
commits of the release add records and documents only, and ``make`` builds
the same layout from them.

Sign-off
--------

``make signoff`` on a clean clone of e46957a rebuilt every stage and passed
the project's own checks: the routed-layout checks of both modes, the
floorplan check with the die ratio, the trunk report with the skew of
rx_clk under 5% OCV, the scan shift through all 16 chains of the routed
netlist, the reset check and the proof that the routed netlist equals the
RTL. On that build the whole sign-off run
(``signoff run signoff/rx_lane.toml -j 4 --record``) ended::

    SIGNOFF PASS rx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run with the release bars on the same build
(``signoff run signoff/rx_lane.toml -j 4 --release``), which compares every
main figure with that record and allows no open item, ended after 6,239 s::

    SIGNOFF PASS rx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run record "Whole sign-off run of the closed lane" gives the figures,
and the README's targets table quotes them.

Views
-----

``make views`` builds the hand-off views from the signed-off layout into
``build/views/`` and reads each one back. None is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout, merged with the cells
     - ``rx_lane.gds``
   * - abstract
     - ``rx_lane.lef``
   * - timing models at SS and FF
     - ``rx_lane_ss.lib``, ``rx_lane_ff.lib``
   * - netlists without and with supply pins
     - ``rx_lane.v``, ``rx_lane_pg.v``
   * - parasitics at SS and FF
     - ``rx_lane_ss.spef``, ``rx_lane_ff.spef``
   * - constraints of func and shift
     - ``rx_lane_func.sdc``, ``rx_lane_shift.sdc``
   * - trunk report
     - ``trunk_report.txt``

On the build of e46957a every view was read back and each timing model came
within 0.48 ps of the lane's flat timing at its corner (run record "Hand-off
views"). The integration notes say how to use them.

Known limits
------------

* The lane has 162,577 placed cells and 26 memories, against the plan's
  85,000 and 42 at T = 6. The specification's tap rule chose T = 2 after the
  first synthesis counted three times the estimate.
* Hold cells number 2,682 against the plan's 2,000, 1,484 of them in front
  of memory inputs.
* The rx_clk skew is 54.1 ps at SS between registers joined by a path, with
  5% OCV and path pessimism removed. With the 20 ps setup uncertainty added
  it would be 74.1 ps.
* The memories' timing rests on typical-only views and their power on the
  specification's figures, so every timing figure through a memory, the
  power and the static drop are estimates. Their layouts are empty, and the
  chip's merge must supply them.
* DRC ran on the 105 windows that the deck drew, not on the whole die, and
  LVS traced metal to cell pins, since the kit has no device-level deck.
* Four mutants (5, 25, 100 and 105) survive sign-off's mutant check within
  its bars. Each is proved equal to the original for its unit only.
* The parasitics of SS and FF are equal, because the kit has one set of
  extraction rules.
