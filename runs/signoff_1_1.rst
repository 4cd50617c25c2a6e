Whole sign-off run of the 1.1 build
===================================

Two whole runs of ``signoff run signoff/rx_lane.toml -j 4 --record`` were
made for release 1.1. The first, on a clean build of commit 9e41266 (``make
gds`` into an empty build folder), ended after 3,931 s::

    SIGNOFF FAIL rx_lane (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of layout, timing, power and drop passed. The one failure is the
gate-level simulation of the synthesized netlist from one random start,
described below. Commit 8f07586 then ordered the scan chains leaf by leaf in
the clock tree stage (run record "Hold buffers"), ``make gds`` redid the
stages from the tree on, and the second run, on that build and with the
failure listed in ``tb/pending``, ended after 3,850 s::

    SIGNOFF OPEN rx_lane (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Continuous integration on a clean clone of commit 657ea69 then rebuilt the
flow from synthesis in an empty folder and gave the same layout figures (139,118
cells, 2,142 hold cells, the same 1,415 hops between leaves, +16.1 ps of
setup at SS by ``make check-route``). The run's figures are in
``runs/signoff.csv``. No run with the release bars was
made, because ``tb/pending`` still holds open rows.

Gate-level simulation from power-up
-----------------------------------

Sign-off runs the eleven bench runs on the synthesized and the final netlist,
each from all ones and from three random starts. In both runs all 44 runs on
the final netlist passed. On the synthesized netlist, which is the same in
both builds, every run from random start 3 stopped at the same point::

    [2000] %Error: fakeregfile_32x46.sv:39: Assertion failed in rx_lane_tb.dut.u_g_lane[1].u_slicer.u_errpow.u_macro:
      read and write of address 27 on one edge

The time is that of the third rx_clk edge, while ``rx_rst_n`` has been low
since time zero. The lane's reset reaches its logic through a two-flop
synchronizer, so the synchronous resets of the memory enables act on the
third edge, and until then the enables follow the power-up state. The bench's
memory model arms its read-and-write check on the first edge at which both
ports are idle, which a random power-up state can give on edge 1 or 2. A
read and a write of one address on the next edge then stop the run.

The first build's simulation binaries were run again on the ``disabled`` run
from random starts 4 to 10. On the synthesized netlist start 9 stopped the
same way at the second edge (``[1000]``, the error power memory of tone lane
0), and the other starts passed. On the final netlist all seven passed. So
2 of 10 random starts fail on the synthesized netlist and none of 10 on the
final netlist. Release 1.0 has the same reset scheme and the same enable
registers, and its netlists happened to pass with the starts drawn.

Nothing in the lane can keep the enables idle before its reset acts without
a path from the asynchronous reset pin to the memory enables, which would
change when a reset takes effect at the ports, and this release changes no
function. The bench and its memory models are locked. The failure therefore
stands in ``tb/pending`` with this cause, and the lane is not signed off.
With that row, ``signoff run --only gatesim`` on the build of 9e41266 (its
own output folder) ended ``SIGNOFF PARTIAL ... open: gatesim``, with the same
eleven runs failing from start 3, and the second whole run gave the same
eleven failures under the row.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (e46957a)
     - 1.1, first run (9e41266)
     - 1.1 (8f07586)
   * - cells at synthesis
     - 153,070
     - 130,942
     - 130,942
   * - placed and routed cells
     - 162,577
     - 139,372
     - 139,118
   * - registers
     - 37,866
     - 34,292
     - 34,292
   * - cell area
     - 27,672.8 um2
     - 24,402.7 um2
     - 24,378.4 um2
   * - wire length
     - 808,380 um
     - 732,914 um
     - 722,800 um
   * - worst setup, func at SS
     - +16.1 ps
     - +14.8 ps
     - +16.3 ps
   * - worst hold, func and shift at FF
     - +4.1 ps
     - +3.3 ps
     - +3.3 ps
   * - worst setup, shift at SS
     - 
     - +265.8 ps
     - +329.0 ps
   * - power on the workload
     - 163.6 mW
     - 154.6 mW
     - 154.5 mW
   * - static drop at the bumps, VDD and VSS
     - 1.65%, 2.14%
     - 1.64%, 2.13%
     - 1.64%, 2.12%
   * - worst slew, func at SS, against 320 ps
     - 
     - 283.7 ps
     - 297.1 ps
   * - mutants caught, all and control
     - 
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - DRC violations on the windows drawn
     - 0
     - 0
     - 0

On the build of 8f07586 the power splits into 99.5 mW in the memories
(their Liberty views and the specification's figures), 32.3 mW sequential,
15.2 mW switching, 13.4 mW in the clock network and 3.6 mW leakage. Power and drop rest on the memories'
typical-only views and the specification's memory power, and are estimates.

The scan enable's leaf buffers, which an earlier run of the same netlist
failed on (78 enable pins of one leaf at 326.3 ps of slew against 320 ps at
SS), are now SLVT from the ECO stage, and the worst slew in both modes is
297.1 ps at a regional gate's enable register on the build of 8f07586.

Sign-off's ``clock_skew_ns`` is 62.5 ps in both runs. It is the spread of
scan_clk's arrivals in shift at FF (192.9 to 255.3 ps in the timing of that
mode on the build of 8f07586), over all three trees, which only the 100 MHz
shift clock spans. In the same run the arrivals of rx_clk in func spread by
21.6 ps at SS and 25.3 ps at FF. The specification's 60 ps is a limit on
rx_clk, which the trunk report measures between registers joined by a path
(48.6 ps setup and 47.8 ps hold at SS with 5% OCV and path pessimism removed,
on the build of 8f07586). The clock skew
record's reading of the 1.0 figure as rx_clk's does not hold for this run.

Mutant survivors are 6, 16, 26, 104 and 105 in both runs, as on the
function run of the same RTL. The unit benches now catch 6, 16 and 105 (``make unit-mutants``),
but the locked lane bench does not, so sign-off still counts them.

What was not run
----------------

* The run with the release bars, since ``tb/pending`` is not empty.
* DRC covered the 105 windows of 522 that the deck drew.
