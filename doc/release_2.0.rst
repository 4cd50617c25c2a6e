Gwydir-RX lane release 2.0
==========================

Release 2.0 is the receive lane ``rx_lane`` as built from commit 79e9e1e.
Later commits change no input of the layout. They set the bench period of
the 625 ps grade (commit 57bb7c5) and add tests, records and documents, and
``make`` builds the same layout from them. It adds a speed grade: the same layout runs
rx_clk at 625 ps (1.6 GHz), the default grade, and at the specification's
680 ps (1.47 GHz). Release 1.2 stays buildable from commit 4438b95, release
1.1 from commit 8f07586 and release 1.0 from commit e46957a, each with its
own release note.

What changed from 1.2
---------------------

* One grade variable sets the rx_clk period: make's ``GRADE`` and
  sign-off's ``grade``, 625 by default or 680. It sets the SDC's period and
  every bound of one period (the crossings' and reset inputs'
  ``set_max_delay``), picks the design file (``design_625.json`` or
  ``design_680.json``, the second made from the first by
  ``scripts/design_grade.py``), which gives the period of the bench and of
  the power workload, and sets the period of ``make bench``. The unit
  benches of the crossings take the period too and run at both grades.
* The RTL is unchanged. Synthesized and placed at 625 ps, every register
  path of rx_clk met (run record "Speed grade budget"), so no stage was
  added and the lane's latency in cycles, its throughput of 36 cycles a
  symbol and its function are those of 1.2. At 625 ps each cycle is 55 ps
  shorter, so a latency in time is 8.1% shorter.
* Synthesis keeps its target of 680 ps in both grades, because at 625 ps it
  adds 6,048 cells and 457 inverters beyond the ceilings.
* Setup repair after the clock tree and on the global routes may use SLVT
  data cells, which close 625 ps by swaps of threshold instead of about
  5,600 added cells. The SLVT share rose from 1.17% to 19.95%, under the
  specification's 25%.
* The ECO's balancing of the rx_clk regions may pad any region, which brings
  the hold skew at SS from 60.6 ps to 52.8 ps.
* The clock cells are kept out of data repair by one list in the settings.
  Barring the clock inverters from repair as well cost about 3,000 placed
  cells, so it is not applied.
* The unit benches of the crossings start each clock at a random phase,
  walk host_clk across rx_clk, and run at both grades. The FIFO bench gained
  a read check that catches a write pointer published one cycle early at
  every seed.

The function, the outline (core 276.912 x 173.070 um), the pins, the grid,
the bumps and the memories are those of 1.2. The spare cells are placed
again by the same rule, 2,197 cells in 169 clusters.

Sign-off
--------

Commit 79e9e1e was cloned into an empty folder beside the locked files and
built with ``make gds`` from an empty build folder. A first ``signoff run
signoff/rx_lane.toml -j 4 --record`` on that build failed one goal: with the
bench at exactly 625 ps the workload's throughput read 36.06 cycles a symbol
(design review row 29). Commit 57bb7c5 runs the bench of the 625 ps grade at
624 ps, and changes no input of the layout, so the same build was signed off
again at that commit. ``signoff run signoff/rx_lane.toml -j 4 --record``,
with ``tb/pending`` empty, ended after 3,677 s::

    SIGNOFF PASS rx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

With the record committed, ``make signoff`` of the release commit f482672
ran in the same clone. Nothing since the build commit is an input of the
layout, so every stage was up to date and the release bars judged the same
build, which passed them in 3,191 s::

    SIGNOFF PASS rx_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make signoff`` then ran sign-off's timing, power and ir at 680 ps on the
same build (10 passed, the figures below) and the project's own checks:
check-route, scan-shift-routed, reset-check, equivalence (EQUIVALENT),
hold-classes, area-classes, mutant-proofs, unit-mutants (7 of 7) and
gatesim-starts (440 of 440 runs from seeds 4 to 23 on both netlists). It
exited 0 after 5,094 s. This ``make signoff`` ran in the clone of the record
run, whose build folder was made from empty at the build commit, and not in
a second empty clone.

On the same build sign-off's timing, power and ir groups at 680 ps passed
(``-D grade=680``, run record "The 680 ps grade on the 625 ps layout"), and
the project's own checks passed: ``make check-route`` (both modes, SLVT
19.95%), ``check-floorplan`` with the spare cells by region,
``trunk-report``, ``scan-shift-routed`` (16 chains of 2,140 or 2,141 flops,
the 169 spare flops on none), ``reset-check``, ``equivalence`` (EQUIVALENT),
``check-fails`` (22 of 22), ``hold-classes`` (1,973 within 2,200),
``area-classes`` (22,965 within 22,965) and ``views`` (each timing model
within 0.5 ps of flat timing at SS and FF, against a tolerance of 3 ps). On
the same RTL ``make unit`` and ``make bench`` passed at both grades, and the
FIFO unit bench caught all 26 of its mutants (53 runs, ``--mutants``).

Figures of the build
--------------------

The figures come from the whole sign-off run at 625 ps and the run at
680 ps, except the inverters, hold cells and spare cells (``make
area-classes``, ``hold-classes`` and ``check-floorplan``) and the clock
figures (``make trunk-report``), all on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (4438b95) at 680 ps
     - 2.0 (79e9e1e) at 625 ps
     - 2.0 at 680 ps
   * - cells at synthesis
     - 130,942
     - 130,942
     - the same
   * - inverters at synthesis
     - 22,965
     - 22,965
     - the same
   * - placed and routed cells, spare cells included
     - 141,243
     - 141,171
     - the same
   * - spare cells
     - 2,236 in 172 clusters
     - 2,197 in 169 clusters
     - the same
   * - hold cells after routing
     - 1,956
     - 1,973
     - the same
   * - SLVT share
     - 1.17%
     - 19.95%
     - the same
   * - worst setup, func at SS
     - +24.8 ps
     - +19.9 ps
     - +74.9 ps
   * - worst hold at FF, func and shift
     - +3.1 ps, +1.3 ps
     - +1.8 ps, +3.3 ps
     - +1.8 ps, +3.3 ps
   * - power on the workload
     - 153.5 mW
     - 158.1 mW, about 160.7 mW with the memories' shortfall
     - 154.1 mW
   * - static drop, VDD and VSS
     - 1.64%, 2.12%
     - VDD 1.66%, VSS 2.15%
     - VDD 1.64%, VSS 2.11%
   * - rx_clk insertion and skew at SS
     - 293.4 ps, 47.3 ps (setup), 54.3 ps (hold)
     - 293.4 ps, 43.0 ps (setup), 52.8 ps (hold)
     - the same
   * - gate-level simulation
     - passed from all ones and 23 random starts
     - passed from all ones and three random starts (22 of 22 runs); 440 of 440 more starts
     -
   * - throughput
     - 36
     - 36.00, bench at 624 ps
     -

The latency in cycles of every path through the lane is that of release
1.2, given in the specification and the interface document. In time it is
8.1% shorter at 1.6 GHz.

Known limits
------------

* The bench of the 625 ps grade runs at 624 ps, because at exactly 625 ps
  the locked bench's throughput figure aliases with the host_clk grid
  (design review row 29). Every other check of the bench also ran at
  624 ps, 0.16% faster than the constraints.
* The memories' power is the specification's for 1.47 GHz at both grades,
  so the power and drop at 1.6 GHz are given with the memories' shortfall
  of about 2.6 mW as an estimate of their own.
* The SLVT share is 19.95%, under the specification's 25%, and the leakage
  at the typical corner rose to 3.9 mW (estimate).
* The lowest hold slack is +1.8 ps (func at FF), at an AHB input.
* Five mutants survive sign-off's mutant check within its bars, as in 1.2.
  The unit benches catch 6, 16 and 105, and 26 and 104 are proved equal to
  the original for their unit only.
* The memories' timing rests on typical-only views, so every timing figure
  through a memory, the power and the static drop are estimates.
* DRC ran on the windows that the deck drew, not on the whole die, and LVS
  traced metal to cell pins, since the kit has no device-level deck.
* The clock inverters are not barred from data repair, which cost about
  3,000 placed cells at 625 ps; the chain tracers follow them.
* Size. The lane has 26 memories at T = 2, against the plan's 42 at T = 6,
  as in every release.
