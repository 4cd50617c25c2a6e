The 680 ps grade on the 625 ps layout
=====================================

The layout of release 2.0 is built and signed off at rx_clk 625 ps. The
specification's grade, 680 ps, runs on the same layout, so sign-off's timing,
power and ir groups were run on that layout with the grade's variable
(``make signoff-other-grade``, which is part of ``make signoff``)::

    signoff run signoff/rx_lane.toml -D grade=680 -j 4 --only timing,power,ir --out build/signoff/rx_lane_680

With ``grade`` at 680 the SDC sets rx_clk and every bound of one period to
680 ps, and sign-off reads ``design_680.json``, so the bench's power workload
runs rx_clk at 0.68 ns. The power check confirms that the two agree::

    the workload test=workload runs rx_clk at 0.68 ns, and the mode func signs it off at 0.68 ns

Runs
----

The run was made twice: first on a scratch build of the release's flow
(before the build commit), whose final DEF, netlist and ECO database are
identical, byte for byte, to those of the clean build of commit 79e9e1e, and
then by ``make signoff`` of the release commit f482672 on that clean build,
right after its whole run at 625 ps. Both ended with the same figures::

    SIGNOFF PARTIAL rx_lane (not signed off): 10 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, rebuilt, levels, goals, faults, record
    figures: power_mw=154.07 period_ns=0.68 setup_slack_ns=0.074924 hold_slack_ns=0.001797 timed_endpoints=1.7454e+05 exceptions=21 excepted_endpoints=224 max_delays_ns=0.68

.. list-table::
   :header-rows: 1

   * - Figure at 680 ps
     - Release 1.2 (4438b95)
     - Release 2.0 layout
   * - setup, func at SS
     - +24.8 ps
     - +74.9 ps
   * - setup, func at FF
     -
     - +139.4 ps
   * - hold, func at FF
     - +3.1 ps
     - +1.8 ps
   * - hold, shift at FF
     - +1.3 ps
     - +3.3 ps
   * - power on the workload (limit 156.0 mW)
     - 153.5 mW
     - 154.1 mW, of which 3.9 mW leakage
   * - static drop, VDD and VSS (limit 3%)
     - 1.64%, 2.12%
     - 1.64%, 2.11%
   * - slack, electrical, clocks, sdc, constrained, exceptions, corners,
       parasitics, power, ir
     - passed
     - passed

The layout closed at 625 ps has 55 ps more margin at 680 ps than release
1.2 had. Its power at 1.47 GHz is 0.6 mW above release 1.2's, within the
ceiling: the SLVT cells of the 625 ps repair raise the leakage at TT, and
the lane has 72 fewer cells than release 1.2 but more of them are upsized.
The memory figures rest on the typical-only views and the specification's
memory power, so the power, the drop and every timing figure through a
memory are estimates.
