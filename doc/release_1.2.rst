Gwydir-RX lane release 1.2
==========================

Release 1.2 is the receive lane ``rx_lane`` as built from commit 4438b95.
Later commits add records and documents only, and ``make`` builds the same
layout from them. It is the area of release 1.1 with spare cells added, and
it is signed off. Release 1.1 stays buildable from commit
8f07586 and release 1.0 from commit e46957a, each with its own release note.

What changed from 1.1
---------------------

* The bench's memory models arm their check of a read and a write of one
  address after 16 read-clock edges in a row with both ports idle, in place
  of the first such edge, and a run that ends with a model not armed fails.
  The lane clears its memory enables within 4 edges of power-up and its
  shortest reset leaves at least 36 idle edges (see the verification
  document). The check and its message are unchanged. Two faults in the
  sign-off configuration show the check stopping a run and failing a run in
  which it never armed.
* The placement stage fixes 172 clusters of 13 spare cells, 2,236 cells in
  all, denser where the logic is dense and clear of the macros and the rx_clk
  trunk. The specification's floorplan section and the integration notes
  give their plan and use.
* The scan shift simulation uses memories with constant read data, since
  shift data on the enables would keep the models' check from arming.
* The chain tracers follow the clock inverters that repair may put on a
  chain.
* ``make gatesim-starts`` runs the bench on both netlists from 20 random
  starts beyond sign-off's three, and ``area-classes`` and ``hold-classes``
  fail above the ceilings of this release.

The function, the outline (core 276.912 x 173.070 um), the pins, the grid
and the bumps are those of 1.1. The RTL is unchanged.

Sign-off
--------

Commit 4438b95 was cloned into an empty folder and built with ``make gds``
from an empty build folder. ``signoff run signoff/rx_lane.toml -j 4
--record`` on that build, with ``tb/pending`` empty, ended after 3,833 s::

    SIGNOFF PASS rx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

With the record committed, the same build passed the release bars, which
allow no open item and hold the main figures within 2% of the record::

    SIGNOFF PASS rx_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A clean ``make signoff`` of commit 04ec434, in an empty clone with an empty
build folder, rebuilt every stage, ran the release bars and then the
project's own checks, and exited 0 after 4,773 s: ``SIGNOFF PASS rx_lane: 30
passed``, with check-route, scan-shift-routed, reset-check, equivalence
(EQUIVALENT), hold-classes (1,956 within 2,200), area-classes (22,965 within
22,965), mutant-proofs, unit-mutants (7 of 7) and gatesim-starts (440 of 440)
all passing.

The bench passed on the synthesized and the final netlist from all ones,
from sign-off's three random starts and from 20 more (``make
gatesim-starts``, 440 of 440 runs). The run record "Gate-level simulation
from random starts" gives these runs and those of release 1.0. On the same
build the project's own checks passed: ``make check-route`` (both modes),
``check-floorplan`` with the spare cells by region, ``scan-shift-routed``
(16 chains, the spare flops on none), ``reset-check``, ``equivalence``
(EQUIVALENT), ``check-fails`` (22 of 22), ``hold-classes``,
``area-classes``, ``trunk-report`` and ``views``, and on the same RTL
``make bench``, ``unit`` and ``unit-mutants``.

Figures of the build
--------------------

The figures come from the whole sign-off run above, except the inverters,
hold cells and spare cells (``make area-classes``, ``hold-classes`` and
``check-floorplan``) and the clock figures (``make trunk-report``), all on
the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (e46957a)
     - 1.1 (8f07586)
     - 1.2 (4438b95)
   * - cells at synthesis
     - 153,070
     - 130,942
     - 130,942
   * - inverters at synthesis
     - 28,599
     - 22,965
     - 22,965
   * - placed and routed cells, spare cells included
     - 162,577
     - 139,118
     - 141,243
   * - spare cells
     - none
     - none
     - 2,236 in 172 clusters
   * - hold cells after routing
     - 2,682
     - 2,142
     - 1,956
   * - worst setup, func at SS
     - +16.1 ps
     - +16.3 ps
     - +24.8 ps
   * - worst hold at FF, func and shift
     - +4.1 ps
     - +3.3 ps
     - +3.1 ps, +1.3 ps
   * - power on the workload
     - 163.6 mW
     - 154.5 mW
     - 153.5 mW, the spare cells 0.12 mW of it
   * - static drop, VDD and VSS
     - 1.65%, 2.14%
     - 1.64%, 2.12%
     - 1.64%, 2.12%
   * - rx_clk insertion and skew at SS
     - 320.6 ps, 54.1 ps
     - 304.9 ps, 48.6 ps
     - 293.4 ps, 54.3 ps (hold), 47.3 ps (setup)
   * - SLVT share
     - 0.94%
     - 1.12%
     - 1.17%
   * - gate-level simulation
     - passed from the starts drawn
     - failed from random start 3
     - passed from all ones and 23 random starts

With the corrected memory models, the rebuilt netlists of release 1.0 also
pass from all ones and 23 random starts (528 runs). Each timing model of
``make views`` came within 0.11 ps of the lane's flat timing.

Known limits
------------

* Five mutants (6, 16, 26, 104 and 105) survive sign-off's mutant check
  within its bars. The unit benches catch 6, 16 and 105, and 26 and 104 are
  proved equal to the original for their unit only.
* The memories' timing rests on typical-only views and their power on the
  specification's figures, so every timing figure through a memory, the
  power and the static drop are estimates.
* DRC ran on the windows that the deck drew, not on the whole die, and LVS
  traced metal to cell pins, since the kit has no device-level deck.
* The spare cells have been placed and timed, but no metal-only change has
  been made with them yet.
* Size. The lane has 26 memories at T = 2, against the plan's 42 at T = 6,
  as in releases 1.0 and 1.1.
