Gwydir-RX lane release 2.1
==========================

Release 2.1 is release 2.0 with the statistics counters changed in metal
alone. It starts from 2.0's final database, built from commit 79e9e1e, and
the change is made by ``make eco-counters`` on that database. The release
commit is ab3fa2f; later commits add records and documents only. The 2.0
sources (``rtl/``,
``flow/``, ``constraints/``, ``signoff/rx_lane.toml`` and the locked files)
are unchanged, so ``make gds`` still builds 2.0's layout and
``signoff/rx_lane.toml`` still signs it off. Release 2.0 also stays
buildable from commit f482672, release 1.2 from 4438b95, 1.1 from 8f07586
and 1.0 from e46957a.

The fault in 2.0
----------------

2.0's register unit cleared ``DROPPED_WORDS``, ``DROPPED_SYMBOLS`` and
``SYMBOL_COUNT`` on any write and ``STATUS.overflow`` on a write of 1, and a
host clear won over an event in the same cycle. Software that reads a
counter and then writes it to clear it loses every event between the two
accesses: a register write's data phase is 7 hclk cycles, about 17 ns,
which is about ten dropped words at the packer's peak in an overrun. A word
dropped in the cycle of a ``STATUS`` clear was counted in ``DROPPED_WORDS``
but left ``overflow`` at 0. The bench cases of 2.1, run on 2.0's RTL, show
both::

    SYMBOL_COUNT polled by read then write: 28 of 85 events lost (reads 56, final 1)
    DROPPED_WORDS polled by read then write in an overrun: 36 polls (34 nonzero) add up to 432, 39 left after them, 695 events, 224 lost
    STATUS write of 1 in the cycle of a dropped word (offset -132): overflow reads 0 after it

What changed
------------

* A read of one of the three counters returns its count and clears it in
  the register unit's DECODE cycle, the cycle that answers the read. An
  event in that cycle counts into the next interval (the counter holds 1).
  A write to the counters is answered OKAY and does nothing, so software
  written for 2.0 loses no event either. The dropped counters still
  saturate, ``SYMBOL_COUNT`` still wraps, and the lane reset wins.
* A word dropped in the cycle of a write of 1 to ``STATUS`` leaves
  ``overflow`` at 1.
* A read whose answer an ``hresetn`` cuts off after the register unit took
  it has cleared its count, and that count is lost (interface document,
  section Registers; integration notes, section Resets).
* Everything else is that of 2.0: the data path, the other registers, the
  throughput of 36 cycles a symbol, the latencies and both grades.

The RTL change is ``eco/counters/rx_regs.patch``, with the bench, model and
unit-bench changes beside it, applied by ``make eco-sources`` to copies in
``build/rx_lane_eco/src``. ``signoff/rx_lane_eco.toml`` signs off the change
with the lane's limits (locked again as ``rx_lane_eco.limits.toml``), a
``[frozen]`` table against 2.0's final DEF and goals of no added, removed,
moved or resized cell and at most 38 rerouted nets. Its fault puts 2.0's
counters back into the patched copy, and the bench fails on it.

The change in the layout
------------------------

Twelve spare cells of 2.0's layout carry the change, found by kind and
distance outside the control and AHB clusters: two NAND2, four NOR2 and six
AO22, seven in the equalizer region and five in the slicer region, in seven
clusters (list and functions in the run record "Counter change in metal on
the 2.0 layout"). Three existing pins move from the register write to the
new read decode, and the data pins of bit 0 of each counter and of
``overflow`` move to the new AO22 outputs. The 38 nets whose connections
change are routed on M2 to M5 with every other net held, and no other net
has a new wire. The old and new wires of those nets touch M1 to M6; V6,
M7, V7, M8, V8 and M9 are unchanged. 2,185 spare cells are left (1.48%), in
every region.

Sign-off
--------

Commit b6d6c19 was cloned into an empty folder beside the locked files,
2.0's layout built from an empty build folder, and the change made on it.
Its start digest equals that of a second clean build of 2.0, and the final
DEF, netlist and database of the two builds are identical byte for byte.
``signoff run signoff/rx_lane_eco.toml -j 4 --record`` on that build passed
29 checks, with the frozen check and every goal, and wrote the record of 16
figures (commit 0534d62). Its fault check could not copy the project
because the disk was full. Run again on its own, the fault check showed
that the two faults of the memory models patch ``rtl/`` while 2.1's design
reads the patched copy; each now remakes the copy as its build step
(commit df8b268), after which all three faults are caught. The details are
in the run record "Counter change in metal on the 2.0 layout".

On the same build sign-off's timing, power and ir at 680 ps passed (10
checks), ``make views`` passed in 91 s with 2.1's views, each timing model
within tolerance of flat timing, and the project's own checks passed:
``eco-check-route`` (0 failed in func and shift, 12 used spares on their
nets, 2,185 left), ``eco-scan-shift`` (16 chains), ``eco-reset-check``,
``eco-equivalence`` (EQUIVALENT), ``eco-differences`` (65 points, all in the
changed registers), ``eco-differences-fails`` and ``eco-fails`` (6 of 6).
The bench of 2.1 passed its 12 runs at 625 and 680 ps, and failed on 2.0's
RTL and on the fault; the unit benches of 2.1 passed.

With the record and the fault fix committed, the release commit ab3fa2f was
cloned into a new empty folder beside the locked files, and ``make
signoff`` ran there from an empty build folder. A first start at commit
4b38f4a stopped after 617 s, because the change's build folder did not yet
exist when its stamp was written; ab3fa2f makes it first, and ``make
signoff`` was started again in the same clone, keeping the 2.0 stages that
it had built. It built 2.0's layout, the change and the synthesis of the
patched RTL, and then ran:

* ``signoff run signoff/rx_lane_eco.toml -j 4 --release``: SIGNOFF PASS,
  31 passed, with record 18 of 18, faults 3 of 3, frozen 11 of 11 and goals
  11 of 11;
* sign-off's timing, power and ir at 680 ps on the same layout: 10 passed,
  setup +70.3 ps at SS, hold +1.8 ps at FF, 154.08 mW, drop VDD 1.64% and
  VSS 2.11%;
* ``eco-checks``: routed checks 0 failed in func and shift, 2,185 spare
  cells left and 12 used on their listed nets, trunk report PASS, scan
  shift through all 16 chains, the reset check on the patched RTL and the
  changed netlist, ``eco-equivalence`` EQUIVALENT, ``eco-differences``
  65 points all in the changed registers, and its bad input;
* ``eco-fails`` 6 of 6, ``hold-classes`` 1,973 within 2,200,
  ``area-classes`` (22,965 inverters at synthesis), ``mutant-proofs``,
  ``unit-mutants`` and ``gatesim-starts`` 480 of 480 (the twelve runs on both netlists from
  seeds 4 to 23);
* 2.0's configuration, ``signoff run signoff/rx_lane.toml -j 4 --release``,
  on the rebuilt start: SIGNOFF PASS, 30 passed, with record 18 of 18, so the
  rebuilt start is signed off with figures within 2% of 2.0's record.

``make signoff`` exited 0 after 9,920 s. Continuous integration
(``.ci/run`` with an empty home, on a clean clone of commit b709e5b) passed
in 1,702 s beside it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (79e9e1e)
     - 2.1
   * - cells added, removed, moved, resized
     -
     - 0 each (frozen check)
   * - base layers, clock tree, pins, pin order, outline
     -
     - unchanged (frozen check)
   * - nets rerouted
     -
     - 38, the nets whose connections change; no clock net
   * - layers unchanged
     -
     - V6, M7, V7, M8, V8, M9
   * - spare cells used
     - 0
     - 12 (2 NAND2, 4 NOR2, 6 AO22; equalizer 7, slicer 5)
   * - spare cells left
     - 2,197 (1.56%)
     - 2,185 (1.48%), in every region
   * - worst setup, func at SS, 625 ps and 680 ps
     - +19.9 ps, +74.9 ps
     - +15.3 ps, +70.3 ps
   * - worst hold at FF
     - +1.8 ps
     - +1.8 ps (func), +3.3 ps (shift)
   * - workload power, 1.6 GHz and 1.47 GHz
     - 158.1 mW, 154.1 mW
     - 158.1 mW, 154.1 mW (estimates; at 1.6 GHz about 160.7 mW with the
       memories' shortfall)
   * - static drop, VDD and VSS, 625 ps
     - 1.66%, 2.15%
     - 1.66%, 2.15% (estimates)
   * - rx_clk insertion and skew at SS
     - 293.4 ps; 43.0 ps (setup), 52.8 ps (hold)
     - 293.4 ps; 43.0 ps, 52.8 ps (trunk report)
   * - throughput
     - 36.00
     - 36.00, bench at 624 ps
   * - equivalence
     - final netlist equal to the RTL
     - changed netlist equal to the patched RTL; against 2.0's netlist,
       65 points differ, all in the three counters and ``overflow``

The figures of 2.1 at 625 ps come from its record run, those at 680 ps from
sign-off's timing, power and ir on the same layout. The latencies in cycles
are 2.0's. The new logic sits on paths from the register unit's command
registers to bit 0 of the counters; the worst of them is now the lane's
worst setup path at 625 ps (run record, section Timing).

Known limits
------------

* The metal-only target is met; no cell was added. The spare cells used
  were chosen by distance, and the worst path through them leaves +15.3 ps
  at 625 ps, 4.6 ps less than 2.0's worst.
* A read of a counter clears only when the register unit acknowledges it
  (``command_live`` and ``req_valid`` in its DECODE cycle). No bench can
  withdraw a request in that cycle, so a hand-made mutant without that
  condition survives both benches; the condition is untested.
* A read whose answer an ``hresetn`` cuts off has cleared its count, and
  that count is lost.
* The bench's twelve runs took 41 to 45 s in all on a loaded machine, over
  the 40 s that sign-off's bench check asks for (a note, not a failure).
* Saturation and the 32-bit wrap are checked in the host unit bench only.
* The record run's fault check failed for want of disk space, and was run
  again on its own; the whole ``--record`` run itself therefore ended
  SIGNOFF FAIL, with every other check passed.
* The power, drop and every timing figure through a memory rest on the
  typical-only memory views and are estimates, as in 2.0. The bench of the
  625 ps grade runs at 624 ps, as in 2.0. DRC ran on the drawn windows and
  LVS traced metal to cell pins.
* A direct proof of the changed netlist against 2.0's RTL was inconclusive
  within its budget, so the changed registers are shown against 2.0's
  netlist, which 2.0's release runs proved equal to its RTL.
* ``--release`` was not run separately on the record run's build: the
  release bars were applied by ``make signoff`` to a fresh build of the
  release commit in a new clone.
