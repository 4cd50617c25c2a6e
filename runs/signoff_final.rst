Whole sign-off run of the frozen lane
=====================================

``signoff run signoff/rx_lane.toml -j 4 --record`` on a clean build of commit
47ddab4 (frozen RTL of 46f7359, the ECO stage, region-by-region scan
stitching) ended::

    SIGNOFF PASS rx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its last check ended 3,914 s after the start. The figures were written to ``runs/signoff.csv``. The
memory models of this build still declared their arming flag with an initial
value; commit 839bee9 only moves that value into an initial block for the
unit benches' lint, which changes no simulation.

Between the runs
----------------

Two whole runs came between the first (see the run record on it) and this
one, and each was stopped once its failures were known, to save the
machine's time.

.. list-table::
   :header-rows: 1

   * - Run
     - What failed
     - Cause
     - Fix
   * - commit e4cc47b
     - structure: 91 loops, 91 nets with two drivers, 16 undriven scan
       inputs, 24 unread inputs; equiv: 91 outputs differ
     - Output blocking left the functional net under the output port's name
       while the port moved, and scan port nets had brackets in their names,
       so the netlist written from the layout joined the wrong nets. Eight
       AHB inputs are unread by design.
     - Nets renamed (commits 2bb4d9a, abf2ac5); the AHB inputs listed under
       ``[[allow]]`` with their reason; ``[[crossing]]`` entries from the
       run's drafts
   * - commit ae1afa2
     - structure: 16 undriven scan inputs; electrical: 90 scan enable pins at
       339 ps of slew against 320 ps at SS, and scan_clk without a port
       buffer
     - A netlist joins an input port to its net only by name; scan_en leaves
       of 20 um tiles drove a few hundred enables in the FFT; scan_clk was
       left out of port buffering as a clock.
     - Scan port nets take the port's name; 10 um tiles; scan_clk buffered
       (commits abf2ac5, 47ddab4)

In the ae1afa2 run slack, crossings, placement, grid, lvs, parasitics,
corners, coverage, equiv, exceptions, constrained, sdc, clocks, bench and
power already passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 153,070
   * - worst setup slack, every mode and corner
     - +7.7 ps
   * - worst hold slack, every mode and corner
     - +3.6 ps
   * - power on the workload
     - 160.1 mW
   * - static drop, worst rail
     - 0.67% (4.7 mV), fed over every M9 pin shape
   * - DRC
     - 0 violations on 105 of 522 windows; 110,797 markers in 16 rules that
       stock blocks break too, not judged
   * - coverage
     - 97.5% of lines, 96.6% of branches
   * - mutants
     - 28 of 30, 18 of 20 in control logic
   * - clock slew at TT
     - 27.2 ps
   * - core and die
     - 47,925.2 and 49,887.7 um2

Slack, power and drop rest on the memories' typical-only views and are
estimates. The drop in this run is fed over all 53 and 54 M9 pin shapes of
the rails, which the plan calls optimistic, so the bumps were then given as
feed points (see below).

Drop at the bumps
-----------------

``scripts/bump_sources.py`` writes the feed points of each rail, one on
every M9 stripe of the rail under each of its 16 um bumps (24 VDD and 15 VSS
bumps, 76 and 45 points), into ``signoff/rx_lane_bumps.toml``, which the
configuration includes. ``signoff run signoff/rx_lane.toml --only power,ir``
on the same build then gave::

    PASS  ir           2 of 2 items passed, 1136 s
        drop/VDD 1.6044 % (at most 3), 11.2 mV at g_lane[2].u_pteq.g_tap[1].u_coef.u_macro (142.792, 79.824)
        drop/VSS 2.3624 % (at most 3), 16.5 mV at g_lane[0].u_slicer.u_state.u_macro (164.986, 16.416)

The worst points lie at memories between bumps. This figure, not the 0.67%
of the whole run, is the one held to the specification; it is an estimate,
since the memories' power is only what their Liberty and the specification
give. The whole run itself was made before the bumps were added.

Not judged by the command
-------------------------

The command records ``clock_latency_ns`` = 0.404 and ``clock_skew_ns`` =
0.071 without a limit. Its port-skew items give a mean scan_clk arrival of
404 ps at SS in shift, so the latency figure is that of scan_clk through the
port buffer, its mux and the trees; the report does not say which clock or
corner the skew figure belongs to. The specification's limits apply to
rx_clk, which the trunk report measures from the rx_clk pin on the routed
wires without derates: 307.6 ps and 30.6 ps at SS, 197.8 ps and 28.5 ps at
FF. If the 71 ps were rx_clk's with the 5% derates applied to both ends of
the spread, it would exceed the 60 ps limit; this was not resolved.
