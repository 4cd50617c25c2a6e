Layout and sign-off of release 2.2
==================================

The two-tap lane was laid out again from the repaired RTL with the flow of
2.0, unchanged but for the ECO stage's order of reading, and signed off at
625 ps. Every build below ran on this machine from an empty build folder or
from the stage that its inputs changed.

First record run: scan inputs' hold
-----------------------------------

The first record run, on the build of 2e3fa6a, failed
slack in shift alone::

    FAIL  slack        33 of 36 items passed, 1148 s
      fail hold/shift/SS: -0.001027 ns (at least 0), scan_in[1] to u_fft.g_pair[1].u_pipe.u_first_product.u_real.part_high_inverted[12]$_DFF_P_/SI
      fail hold/shift/FF: -0.003731 ns (at least 0), scan_in[1] to ... ; 5 of 105127 endpoints miss

The flow's routed check read +6.4 ps on the same pin. The scan ports' budget
counts from the register nearest scan_clk's mean arrival, which the sign-off
procedure in the SDC picks when the SDC is read. The ECO stage and the routed
check read the SDC before the SPEF, so they picked that register on wires
without resistance. Read after the SPEF, the routed check gave -1.3 ps and
-4.1 ps, within 0.4 ps of sign-off. Both now read the SDC after the
parasitics (f928cb6), and the ECO repaired those ends. The run was stopped
after 26 minutes.

Second stop: the reset check
----------------------------

The four-state reset check on the RTL of f928cb6 did not end: its first
register read after reset waited 26 minutes for ``ahb_hreadyout``, and the
netlist run read ``ahb_hrdata`` unknown at 80.41 ns. The bridge's rx half
set its answer toggle in reset only where it differed from the request, and
counted reset cycles from an unreset value, so a reset from power-up left
both unknown at gate level. The toggle now follows the request in every reset
cycle but the wait for a performed access (b3f71aa), and a shift of ones marks
the wait (170834d). The reset check passes on the RTL and on the netlist in a
second each, and now stops any run at 900 s. The record run that had started
on f928cb6 was stopped.

Record run
----------

``signoff run signoff/rx_lane.toml -D grade=625 -j 4 --record`` on the build
of 170834d, beside the six-tap flow and then continuous integration, took
4,554 s::

    PASS  slack        36 of 36 items passed, 1080 s
    PASS  bench        18 of 18 items passed, 1357 s
    PASS  clocks       16 of 16 items passed, 2379 s
    PASS  ir           2 of 2 items passed, 3026 s
    PASS  gatesim      24 of 24 items passed, 3472 s
    PASS  drc          3 of 3 items passed, 3853 s
    PASS  mutants      2 of 2 items passed, 4131 s
    PASS  faults       3 of 3 items passed, 399 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 record (79e9e1e)
     - 2.2 record (170834d)
   * - setup at SS, func, 625 ps
     - +19.9 ps
     - +18.1 ps
   * - hold at FF, func and shift
     - +1.8 ps, +3.3 ps
     - +3.1 ps, +3.2 ps
   * - cells at synthesis, placed and routed
     - 130,942; 141,171
     - 134,160; 143,952
   * - cell area
     - 24,395 um2
     - 24,886 um2
   * - wire length
     - 716,948 um
     - 758,733 um
   * - workload power at 1.6 GHz
     - 158.1 mW
     - 160.8 mW (estimate)
   * - static drop at the bumps
     - VDD 1.66%, VSS 2.15%
     - 2.15% (estimate)
   * - mutants killed, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (survivors 6, 26, 105, 106)
   * - SLVT share
     - 19.95%
     - 18.04%

The flow's own checks on the same build: routed check 0 failed in func and
shift (func SS setup +17.7 ps, FF hold +3.2 ps), no router marker, trunk
report PASS (insertion 299.3 ps at SS, setup skew 46.8 ps and hold skew
46.0 ps at SS), scan shift through all 16 chains, reset check, equivalence
EQUIVALENT, ``make views`` PASS (every view read back, the timing models
within tolerance of flat timing), mutant proofs 4 of 4 (73 s) and unit
benches on their mutants 7 of 7 (36 s), both on the released RTL, and
``make link-taps`` (the clean link at seven taps passes, and fails with the
rounding fault). ``make gatesim-starts`` ran the release run's twelve bench
runs on both of its netlists from seeds 4 to 23: 480 of 480 passed in
1,258 s (see the run record "Gate-level simulation from random starts").
Two of the project's ceilings are
missed and listed open: 2,235 hold cells (at most 2,200) and 23,473
inverters at synthesis (at most 22,965).

Release run
-----------

``signoff run signoff/rx_lane.toml -D grade=625 -j 4 --release`` on the same
build, beside continuous integration and the 680 ps run, took 4,890 s::

    PASS  faults       3 of 3 items passed, 390 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rx_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal the record's: setup +18.1 ps at SS, hold +3.1 ps at FF,
160.79 mW.

Other grade
-----------

``make signoff-other-grade`` (sign-off's timing, power and ir at 680 ps on the
same layout) passed its 10 checks: setup +69.0 ps at SS, hold +3.1 ps (func)
and +3.2 ps (shift) at FF, drop 2.12%, and 156.78 mW on the workload, which
is 0.8 mW over the 156.0 mW of the targets and stands open.

New clone
---------

``make signoff`` of commit 7249aca, in a new empty clone with no home folder
and its own build folder, rebuilt the layout from synthesis and ran the
``--release`` run, the 680 ps run and every own check. 7249aca changes no
RTL, script or constraint of the build of 170834d. It ended with exit 0
after 8,176 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1035 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rx_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff-other-grade: PASS timing, power and ir at 680 ps
    gatesim_starts: 480 passed, 0 failed of 480 in 1109 s
    run_link_taps: PASS clean link at 7 taps
    run_link_taps: PASS the link run fails at 7 taps with fault_lms_round_down.patch

The figures equal the record's: 143,952 placed cells, setup +18.1 ps at SS,
hold +3.1 ps at FF, 160.79 mW and a drop of 2.15% at 625 ps, and setup
+69.0 ps and 156.78 mW at 680 ps. The routed check, trunk report, scan
shift, reset check, equivalence, class counts, mutant proofs and unit
benches on their mutants passed as well.
