Gwydir-RX lane release 2.2
==========================

Release 2.2 is the two-tap lane laid out again from RTL that mends three
faults of release 2.1. It has the same outline, pins, memories, grades, ports
and registers as 2.0 and 2.1, and the function of the reference model, whose
LMS steps now round without bias. Its layout is built by ``make gds`` from
commit 170834d. Release 2.1 stays buildable from commit ab3fa2f, where
``make signoff`` builds 2.0's layout and the metal-only change on it, and
release 2.0 from f482672. The scripts and patches of 2.1's change stay in
``eco/counters/``, outside the build, since 2.2's register unit has the rule
that they patched in.

What changed
------------

* Every LMS step of w and b is rounded to nearest, with halves away from
  zero, in place of a shift that rounded towards minus infinity
  (specification, section Adaptation). With the old rounding a settled
  coefficient drifted by one LSB every other symbol, and a clean link lost
  data at every tap count; at ``STEP`` 0xA8 4,439 of 7,143 FEC words were
  wrong after 600 symbols. The cycle counts and the throughput are
  unchanged.
* A host transfer that an rx reset cuts off is answered OKAY when its access
  was performed and ERROR when it was not (interface document, sections
  AHB-Lite port and Resets). 2.1 answered all of them ERROR, although 19 of
  48 cut coefficient commits had written their word.
* The statistics counters keep 2.1's rule (cleared by their read, writes
  ignored, an overflow kept over a ``STATUS`` clear), now in the register
  unit itself, so that every configuration built from main has it.

The run record "Repairs of the lane's RTL" gives each fault with the bench's
figures before and after. The four-state reset check found two more faults
of the first repair of the bridge, an answer toggle and a reset-cycle count
that a reset from power-up left unknown, which held the first register read
after reset for ever; both were mended before the layout.

Sign-off
--------

``signoff run signoff/rx_lane.toml -j 4 --record`` on the build of
170834d gave SIGNOFF PASS, with 29 checks passed and the record of 16
figures written to ``runs/signoff.csv`` (commit 70a1072). Slack passed all
36 items, the bench 18 of 18 with 36.00 cycles a symbol, the gate-level
bench 24 of 24, coverage, mutants (28 of 30, and 18 of 20 in the control
logic), crossings, equivalence, electrical, clocks, drop, DRC, LVS, goals
and the three faults. ``signoff run signoff/rx_lane.toml -j 4 --release`` on
the same build then gave SIGNOFF PASS, with 30 checks passed and the record
18 of 18, so 2.2 is signed off at 625 ps.

On the same build the project's own checks passed: the routed check (0
failed in func and shift), the trunk report, scan shift through all 16
chains, the four-state reset check on the RTL and the netlist, equivalence
of the final netlist with the RTL, ``make views`` and the unit benches at
both grades. The mutant proofs (4 of 4) and the unit benches on their
mutants (7 of 7) passed on the released RTL, the bench passed from 20 more
random starts on both netlists of the release run (480 of 480), and the
clean link passed at seven taps. The hold-cell and inverter counts are over their ceilings and
stand open (see below).

``make signoff`` of commit 7249aca in a new empty clone with no home folder
then rebuilt the layout from its synthesis and ran every check again. It
ended with exit 0 after 8,176 s. The ``--release`` run gave SIGNOFF PASS
(30 passed, record 18 of 18) with the record's figures (setup +18.1 ps at
SS, hold +3.1 ps at FF, 160.79 mW), the 680 ps run passed its 10 checks
(setup +69.0 ps, 156.78 mW), and every own check passed, the bench from 20
more random starts with 480 of 480 runs. That commit changes no RTL, script
or constraint of 170834d's build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (ab3fa2f)
     - 2.2 (170834d)
   * - worst setup, func at SS, 625 ps
     - +15.3 ps
     - +18.1 ps
   * - worst hold at FF, func and shift
     - +1.8 ps, +3.3 ps
     - +3.1 ps, +3.2 ps
   * - cells at synthesis, placed and routed
     - 130,491; 141,171
     - 134,160; 143,952
   * - inverters at synthesis (ceiling 22,965)
     - 22,965
     - 23,473, open
   * - hold cells after routing (ceiling 2,200)
     - 1,973
     - 2,235, open
   * - SLVT share (at most 25%)
     - 19.95%
     - 18.04%
   * - workload power at 1.6 GHz and 1.47 GHz
     - 158.1 mW; 154.1 mW
     - 160.8 mW; 156.8 mW (estimates)
   * - static drop at the bumps, worst rail
     - 2.15%
     - 2.15% (estimate)
   * - rx_clk insertion and skew at SS
     - 293.4 ps; 43.0 ps (setup), 52.8 ps (hold)
     - 299.3 ps; 46.8 ps (setup), 46.0 ps (hold) (trunk report)
   * - throughput
     - 36.00
     - 36.00, bench at 624 ps

Known limits
------------

* 2,235 hold cells after routing, against the ceiling of 2,200 that the
  specification's timing plan sets, and 23,473 inverters at synthesis,
  against release 1.2's 22,965. The repairs add logic to the LMS update and
  the bridge, and the ECO now repairs the ports against the reference that
  sign-off picks. Both stand in ``tb/pending`` with these figures.
* Sign-off's timing, power and ir at 680 ps passed on the same layout (10
  checks; setup +69.0 ps at SS, hold +3.1 ps at FF, drop 2.12%), but the
  workload draws 156.8 mW at 1.47 GHz, 0.8 mW over the 156.0 mW of the
  targets (estimate). It stands in ``tb/pending``.
* The bench's twelve runs take about 60 s at 625 ps, over the 40 s that
  sign-off's bench check asks for (a note, not a failure). The clean-link run
  takes 23 s of them.
* The survivors of sign-off's mutant check are 6, 26, 105 and 106. The unit
  benches catch 6 and 106, and ``make mutant-proofs`` proves 26 and 105 equal
  to the original for their unit.
* The power, drop and every timing figure through a memory rest on the
  typical-only memory views and are estimates. The bench of the 625 ps grade
  runs at 624 ps. DRC ran on the windows that the deck drew.
