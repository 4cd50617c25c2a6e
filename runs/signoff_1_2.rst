Whole sign-off run of the 1.2 build
===================================

Commit 4438b95 was cloned into an empty folder and built with ``make gds``
from an empty build folder (10 minutes). Its final netlist and DEF were the
same, byte for byte, as those of the incremental build on which the spare
cells were developed. ``signoff run signoff/rx_lane.toml -j 4 --record`` on
that build ended after 3,833 s::

    SIGNOFF PASS rx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``tb/pending`` was empty. The run wrote its figures to ``runs/signoff.csv``.
Gate-level simulation passed all 88 runs (eleven bench runs on the
synthesized and the final netlist, from all ones and three random starts),
and both faults were caught by the bench::

    fault_power_same_address  caught by bench:run/test=workload: ... u_errpow: read and write of address 0 on one edge
    fault_power_never_idle    caught by bench:run/test=workload: ... u_errpow.u_macro: read and write check never armed

With that record committed, the same build was run again with the release
bars (``signoff run signoff/rx_lane.toml -j 4 --release``), which allow no
open item and compare the main figures with ``runs/signoff.csv``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rx_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A clean ``make signoff`` of commit 04ec434, in an empty clone with an empty
build folder, rebuilt every stage, ran the release bars and then the
project's own checks, and exited 0 after 4,773 s: ``SIGNOFF PASS rx_lane: 30
passed``, with check-route, scan-shift-routed, reset-check, equivalence
(EQUIVALENT), hold-classes (1,956 within 2,200), area-classes (22,965 within
22,965), mutant-proofs, unit-mutants (7 of 7) and gatesim-starts (440 of 440)
all passing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (8f07586)
     - 1.2 (4438b95)
   * - placed cells (sign-off, taps and fill left out)
     - 139,118
     - 141,243
   * - spare cells
     - none
     - 2,236 (1.58% of the placed cells)
   * - cells at synthesis, inverters at synthesis
     - 130,942, 22,965
     - 130,942, 22,965
   * - hold cells after the ECO
     - 2,142
     - 1,956
   * - worst setup, func at SS
     - +16.3 ps
     - +24.8 ps
   * - worst hold at FF, func and shift
     - +3.3 ps in both
     - +3.1 ps, +1.3 ps
   * - shift setup at SS
     - +329 ps
     - +276 ps
   * - power on the workload
     - 154.5 mW
     - 153.5 mW, of which the spare cells 0.12 mW
   * - static drop, VDD and VSS
     - 1.64%, 2.12%
     - 1.64%, 2.12%
   * - cell area
     - 24,378.4 um2
     - 24,501.4 um2
   * - wire length
     - 722,800 um
     - 713,034 um
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - DRC markers judged, windows drawn
     - 0, 105
     - 0, 105

Power, drop and every timing figure through a memory are estimates, because
the memories' views are typical only. The spare cells' power is the sum of
their instances in the run's power report: 0.116 mW in the spare flops'
clock pins and 2.2 uW of leakage at the power corner. The clock buffers
that the tree added for the 172 spare flops are not counted in it.

The placement with the spare cells moved the worst setup path and gave 24.8
ps at SS in place of 16.3, and it needed 186 fewer hold cells after the ECO.
The worst hold in shift fell from 3.3 to 1.3 ps at FF. The flow's own check
read +3.2 ps at FF in both modes on its extraction, so sign-off's extraction
takes about 2 ps more from the tightest shift path; the ECO's hold margin of
3 ps still covered it.

Sign-off's ``clock_skew_ns`` figure, 69.4 ps, is the spread of scan_clk's
sinks in shift at FF, as in release 1.1 (62.5 ps); the specification's 60 ps
limit is on rx_clk, whose skew the trunk report gives as 47.3 ps for setup
and 54.3 ps for hold at SS. The clocks check passed all 16 items.

Not run in this record: the whole die in DRC (105 of 522 windows), and any
analysis beyond the corners of the sign-off configuration.
