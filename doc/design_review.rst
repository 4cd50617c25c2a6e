Design review
=============

The lane plan was reviewed before design work by reviewers who had no part
in it and who were given only the requirements and the plan. They worked
concrete cases through it and reported the faults that they could show. A
second reading of the plan against the requirements added rows 14 to 18.
The plan was changed as each row's fix says, and the specification and the
interface document describe the changed design.

The last column names the test or run that now covers each finding, the run
in which it was seen and its result.

Most rows rest on the whole sign-off run of a clean build of commit e46957a
(see the run record "Whole sign-off run of the closed lane"), which ended
SIGNOFF PASS with 28 checks passed, and on the project's own checks that
``make signoff`` ran on the same build. Its bench check ran the eleven runs
of the lane bench on the RTL frozen at commit 46f7359. The unit benches ran
in the continuous integration of commit 705db12 on a clean clone with an
empty home folder, which passed (``.ci/run``, 2,849 s beside a sign-off run).
Figures that involve a memory rest on its typical-only views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Four 28 um reorder macros stacked in the bands need 124 um of height,
       more than the bands leave below the north clearance.
     - high
     - Reorder macros as two back-to-back pairs stacked at the FFT's east
       edge. Region boxes sized from the first synthesis.
     - Floorplan check on the first placed layout (T = 2, 26 macros, the
       reorder macros as two back-to-back pairs): pass. The same check on the
       routed layout of e46957a (``make signoff``): pass. Whole sign-off
       run of e46957a: SIGNOFF PASS, its placement and macros checks
       included.
   * - 2
     - Enable registers clocked at the trunk point sit 165 ps before the
       gated sinks, which breaks the 60 ps skew and costs setup or hold on
       the enable paths.
     - high
     - Every rx_clk sink balanced to one latency. The enable register sits
       beside its gate with no logic after it.
     - Trunk report on the routed layout of e46957a with sign-off's
       extraction (``make signoff``): insertion 320.6 ps at SS; skew between
       registers joined by a path, with 5% OCV and path pessimism removed,
       54.1 ps (setup) and 53.7 ps (hold) at SS: pass against 380 ps and
       60 ps.
       Whole sign-off run of e46957a: SIGNOFF PASS, its clock-gating checks
       in the slack item included; ``clock_skew_ns`` 0.055. The frozen
       lane's 0.071 was this skew on the build of 47ddab4, over the limit,
       and was fixed at its causes (see the run record "rx_clk skew with 5%
       OCV").
   * - 3
     - A host access meets the adaptation loop on one address: a read in the
       cycle of a write-back, a seed overwritten by the write-back, freeze
       still writing tone state, a clear of error power lost.
     - high
     - Reads deferred a cycle on a match, writes to a tone in flight held as
       an override of its write-back, freeze stops b and w only.
     - Lane bench runs host (seeds 1 and 2), with the same-address
       assertion of the macro models on in every run: pass in the bench check
       of the whole sign-off run of e46957a. Tone-lane unit bench with host
       accesses and overrides at all 36 phases: pass in the clean CI run of
       705db12.
   * - 4
     - A double buffer of tail terms is overwritten before the last update
       of its symbol.
     - high
     - Tail terms in a four-entry queue tagged with the symbol.
     - Lane bench run workload compares every FEC word with the model at
       T = 2, with new terms in every symbol: pass in the bench check of the
       whole sign-off run of e46957a. Tone-lane unit bench at T = 2, 6 and 7:
       pass in the clean CI run of 705db12.
   * - 5
     - An offset change or a valid gap breaks a fixed 36-cycle schedule:
       buffer words overwritten, or a tone read again before its write-back.
     - high
     - A symbol starts when complete and at least 36 cycles after the last
       start, and is dropped if it cannot start within 28 cycles.
     - Lane bench runs offsets (seeds 1 and 2) with the start-spacing and
       buffer assertions: pass in the bench check of the whole sign-off run
       of e46957a. Input unit bench (gaps of 1 to 40 cycles at all 288
       phases, 600 offset writes): pass in the clean CI run of 705db12. With
       alignment counted from reset, completions are at least 36 cycles
       apart, so no symbol is ever dropped.
   * - 6
     - With the lane disabled, every region's gate is closed, so host seeds
       and the enable write fall in cycles with no clock edge.
     - high
     - The bridge's rx half is ungated and opens the addressed region's gate
       a cycle before it drives it.
     - Lane bench run disabled: pass in the bench check of the whole
       sign-off run of e46957a.
   * - 7
     - One reset alone breaks the bridge: a phantom access after hresetn
       alone, a stale completion after rx_rst_n alone.
     - high
     - Each reset synchronized into the other domain and clearing both
       halves, ERROR while the rx side is in reset, a minimum reset length
       covering the round trip.
     - FIFO reset unit bench (``make unit``): rx_rst_n alone, host_rst_n
       alone and both, each held 40 ns, from random fill levels and clock
       phases, with each reset placed in every rx_clk and host_clk cycle of
       a pointer crossing, 216 cases a seed on seeds 1 to 4: no word
       duplicated, lost or invented, flags as the interface document states;
       pass (run record "FIFO resets"). Lane bench runs resets and
       reset_sweep: pass in the bench check of the whole sign-off run of
       e46957a. ``make reset-check`` on e46957a (RTL and netlist): pass.
   * - 8
     - The stock power grid cannot hold the static drop to 3% at about
       5.6 W/mm2 with 50 um bumps.
     - medium
     - Feeds across each pad, near-solid M8 and M9, M7 straps, M5 and M6
       densest over the macro rows, sized by an IR run before routing.
     - IR estimate on the placed layout with the bump feeds (``make ir``):
       1.34% at 100 mW of logic (estimate). Whole sign-off run of e46957a
       with each rail fed at its own bumps: VDD 1.65%, VSS 2.14% at
       163.6 mW, pass against 3% (estimate, memory power from the
       specification).
   * - 9
     - Chains of one clock each cannot be balanced within 5%, and stitching
       by location puts falling-edge flops behind rising-edge ones.
     - medium
     - 16 balanced chains with lock-up latches at clock changes, and
       falling-edge flops at the head of their chain.
     - Floorplan check: 16 chains of 2,362 to 2,363 flops, within 5%.
       ``make scan-shift`` on the placed lane of 93d67ce: all 16 chains pass,
       with the falling-edge flops at the head of chain 0 and three lock-up
       latches. ``make scan-shift-routed`` on the routed netlist of e46957a:
       16 chains of 2,363 to 2,364 flops, the 65 falling-edge flops at the
       head of chain 0 and 2 lock-up latches, all pass. Whole sign-off run
       of e46957a: shift slack passes at SS and FF.
   * - 10
     - The falling-edge ADC capture loses hold above about 330 ps of capture
       latency, below the 380 ps limit.
     - medium
     - A fixed delay of about 70 ps on each ADC input ahead of the capture
       flops.
     - Whole sign-off run of e46957a: hold passes at SS and FF on every
       end, the ADC inputs included (worst hold +4.1 ps at FF, estimate), and
       the ADC ports' register skew is 10.1 ps at SS. The flow adds no fixed
       delay of its own: with the capture flops at 286 to 296 ps, well below
       the 330 ps at which hold would fail, hold repair pads only the inputs
       that need it (make hold-classes: 17 hold cells at ports in all).
   * - 11
     - Choosing T by cell count alone can move the lane off 42 macros.
     - medium
     - T stays 6 unless the projection is more than 7,000 cells from
       85,000.
     - Run record of the first synthesis: 219,974 cells at T = 6, so T = 2
       by the rule. The floorplan check counts 18 + 4T macros, on the routed
       layout of e46957a too (``make signoff``): pass.
   * - 12
     - A 46-bit word read as two accesses spans two symbols, so a value
       near 2^32 reads 2^32 too large.
     - medium
     - A low-half read takes the whole word and a holding register serves
       the high half.
     - Lane bench run host polls error power across 2^32: pass in the
       bench check of the whole sign-off run of e46957a.
   * - 13
     - Two bins of one lane leave the transform in one cycle.
     - low
     - Such a pair is written as one full word.
     - FFT unit bench with the one-write and complete-pair assertions:
       pass in the clean CI run of 705db12. In this transform no pair leaves
       in one cycle.
   * - 14
     - A tone with no bits keeps adapting on the decision 0, so its taps
       decay with a time constant of about 1,000 symbols and a later bit
       swap gives it taps near 0 and wrong decisions.
     - high
     - w and b are not updated for a tone whose active bit count is 0.
     - Lane bench run swap (0-bit tones keep their coefficients and decode
       after a swap gives them bits): pass in the bench check of the whole
       sign-off run of e46957a.
   * - 15
     - A reset that falls while its clock runs reaches synchronous-reset
       flops over paths of different delay, so a macro write can see its
       address cleared while its enable is still set.
     - high
     - Every reset and every copy of a reset is passed through two flops on
       assertion as well as release, so a domain enters reset on one edge.
     - Lane bench run resets, each reset alone in traffic: pass in the
       bench check of the whole sign-off run of e46957a, whose crossings
       check also passes with every reset crossing declared. The design has
       no asynchronous reset, so timing has no such path.
   * - 16
     - An offset measured from the arrival of the host write makes the same
       offset select a different boundary each time it is written.
     - medium
     - The offset counts from the sample count since the rx reset, which is
       never restarted.
     - Lane bench run offsets writes 100, 101 and 100 and compares with
       the model: pass in the bench check of the whole sign-off run of
       e46957a. The input unit bench checks the boundary: pass in the clean
       CI run of 705db12.
   * - 17
     - A 46-bit coefficient written as two accesses can be used half
       written by a running tone, and an override of tone state discards the
       lane's new decision.
     - high
     - A low-half write only fills a holding register and the high-half
       write commits the whole word. A tone-state commit in a running lane
       replaces b only.
     - Lane bench run host (low half written alone, then committed): pass
       in the bench check of the whole sign-off run of e46957a. Tone-lane
       unit bench (tone-state commit keeps the decision): pass in the clean
       CI run of 705db12.
   * - 18
     - A transfer in the first cycle after hresetn rises meets a slave still
       held in reset by its synchronizer, gets OKAY and is lost.
     - medium
     - The slave registers every address phase without a reset. One taken
       while the slave is still in reset holds it in wait states and is
       started when the slave leaves reset.
     - Lane bench run ahb, an address phase in the first cycle after
       hresetn rises, also on a shared bus: pass in the bench check of the
       whole sign-off run of e46957a.

Review of the shortened tone loop
---------------------------------

Release 1.1 changes the architecture of the adaptation loop. The equalizer
sends each tone's index and page to the slicer five cycles ahead of z, so
the slicer reads the tone state and the table early, takes z without a
delay line, and returns the error five cycles sooner. The changed
specification was given, with the requirements and the specification before
the change, to a reviewer who had no part in it. The reviewer worked the
rereading of a tone, the host rules, freeze, the step sizes, the table and
bit swap, offset changes, resets with a look-ahead in flight, the clock gate
spans and the one-cycle path from z into the slicer, and found the two rows
below. The other cases were worked and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 19
     - The same port stimulus gives other values when a write to ``STEP``
       lands within five cycles of a tone's error, when an rx reset cuts a
       symbol after its first write-backs, or when a host read of a
       coefficient is set up in the symbol gap, because the loop now ends
       five cycles earlier.
     - low
     - None in the design. The interface rules hold with the new windows,
       and the function is the same for writes in quiet windows and resets
       that cut no symbol.
     - Lane bench runs host, resets and reset_sweep on the changed RTL
   * - 20
     - The specification's counts and lifetimes described the RTL before
       the change.
     - low
     - The loop tables, the in-flight windows and the counts were restated
       from the changed RTL and its synthesis.
     - Synthesis of the changed RTL and the lane bench

Release 1.2
-----------

Release 1.2 changes no function. It fixes when the bench's memory models
start to judge and adds spare cells, which the floorplan section of the
specification describes. The fault below was found by sign-off's gate-level
simulation of release 1.1, not by a review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 21
     - From random start 3, every run on the synthesized netlist of 1.1
       stops at the third rx_clk edge, with a read and a write of one
       address in the error power memory of tone lane 1, while the reset
       held from time zero has not yet reached the enables. The models armed
       their check on the first edge with both ports idle, which a random
       power-up state can give before reset acts.
     - high (the bench fails a lane that is correct, and a release passed
       only by the starts drawn)
     - The models arm after 16 read-clock edges in a row with both ports
       idle, more than the 4 edges that the lane needs to clear its enables
       from power-up and fewer than the 36 that its shortest reset leaves
       idle, and a run that ends unarmed fails. The check itself is
       unchanged.
     - Sign-off's gate-level simulation and ``make gatesim-starts`` (20 more
       random starts on each netlist) on the build of 1.2 and on the
       rebuilt netlists of 1.0, and the two faults of the sign-off
       configuration (see the run record "Gate-level simulation from random
       starts")

Release 2.0
-----------

Release 2.0 adds the 1.6 GHz grade on the same layout. The plan of the job
was reviewed before the work by a reviewer with no part in it, given the
requirements, the locked limits and the lane's specification, constraints
and sign-off configuration, who worked concrete cases through it. Rows 22
to 26 are those findings. The budget step found no register path that
misses at 625 ps (run record "Speed grade budget"), so the RTL is unchanged
from release 1.2 and there was no plan of RTL changes to review. The changes
are in the constraints, the design files, the benches' periods and the
flow's repair settings. Rows 27 and 28 come from the budget step itself.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 22
     - The period is in the design file and the bench scripts too. A whole
       run at 625 ps with the design file at 680 ps runs the power workload
       8.8% slow against the SDC and fails power, and the reverse breaks
       the 680 ps run.
     - high
     - One grade variable (make's ``GRADE``, sign-off's ``grade``) sets the
       SDC's period and its derived bounds, the design file
       (``design_625.json`` or ``design_680.json``, the second made from the
       first by ``scripts/design_grade.py``) and the bench's period (624 ps
       in the 625 ps grade, see row 29).
       ``make design-grades`` compares the two files and fails on a bad
       copy.
     - Sign-off's power and ir at both grades on one build (run record
       "Sign-off of release 2.0")
   * - 23
     - Added latency ahead of the equalizer breaks the four-entry tail queue
       (2-bit tag). The last tone of symbol s takes its tail entry about 2
       cycles before symbol s + 4 writes it, so one more transform stage
       (about 6 cycles) gives tones 28 to 31 the tail terms of s + 4.
     - high
     - Every latency bound is listed with its slack in the specification
       (Latency bounds). No stage was added, so the queue stays at four
       entries and every bound keeps its slack.
     - Lane bench workload with tail terms, bit-exact to the model, at
       625 ps and 680 ps, and the RTL's queue assertions
   * - 24
     - The freeze rule of 5% cannot be met at placement on ideal clocks. The
       ADC falling-edge capture reads about -48 ps at 625 ps, which no RTL
       change moves, because it closes only with the tree's insertion at the
       capture flops.
     - medium
     - The freeze is judged on register paths at SS (at least -31 ps), and
       the ADC ports after the tree at SS and FF.
     - Placed timing in the run record "Speed grade budget" (register
       paths +0.0 ps, ADC -65.8 ps on ideal clocks), and sign-off's slack
       on ``adc_*`` at SS and FF
   * - 25
     - Sign-off's record check holds the main figures within 2% of
       ``runs/signoff.csv``, which holds release 1.2's figures at 680 ps, so
       a first whole run at 625 ps without ``--record`` fails.
     - medium
     - A whole run with ``--record`` first, its record committed, then
       ``--release`` on the same build. The figures at 680 ps come from
       ``--only`` runs and have a run record of their own.
     - The release runs of 2.0
   * - 26
     - At 625 ps, 2.5 ns is exactly four rx_clk cycles, so the lane bench's
       hclk edges fall at one rx_clk phase and its reset sweep covers one
       rx_clk cycle in four of each transfer. The unit benches that sweep
       phases fixed rx_clk at 680 ps.
     - medium
     - The FIFO reset, FIFO and host path unit benches take the period and
       start each clock at a random phase, and run at both grades. The
       verification document states the lane bench's phase coverage at
       625 ps.
     - ``make unit`` at both grades, in continuous integration (group
       ``ci-lane-function``)
   * - 27
     - Synthesis at 625 ps gives 6,048 more cells and 457 more inverters
       than at 680 ps, which breaks the ceilings of 22,965 inverters and
       146,000 placed cells.
     - medium
     - Synthesis targets 680 ps in both grades, and layout closes 625 ps.
     - Synthesis and placement in the run record "Speed grade budget"
   * - 28
     - Setup repair in LVT alone closes 625 ps after the tree by adding about
       5,600 cells, 146,464 in all after the ECO.
     - medium
     - Setup repair after the tree and on the global routes may use SLVT
       data cells, under the specification's 25%.
     - The three flows in the run record "Speed grade budget", and the
       SLVT share of ``make check-route``

The first whole sign-off run at 625 ps added row 29.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 29
     - With the bench at exactly 625 ps the workload's throughput reads
       36.06 cycles a symbol and sign-off's goal of 36 fails. Eight rx_clk
       cycles are five host_clk cycles, and the bench's regression of FEC
       arrival times, over about three symbols a bit-phase class, aliases
       with the host_clk grid. The same workload reads 36.00 at 620, 624,
       626, 630, 640 to 670 and 680 ps.
     - medium (a figure of the locked bench, not of the lane)
     - The 625 ps design file runs the bench at 624 ps (``period_ns``),
       0.16% faster than the constraints and within sign-off's 1%, with
       ``target_ns`` at 625 ps.
     - The whole sign-off runs of release 2.0 (run record "Sign-off of
       release 2.0")

The plan of release 2.1, a change of the statistics counters in metal on the
2.0 layout, was reviewed in the same way and added rows 30 to 34.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 30
     - A read that clears while a write still clears leaves 2.0's software,
       which reads a counter and then writes it, losing the events between
       the two accesses, about ten words an overrun.
     - high
     - Writes to the counters do nothing; a read clears in the cycle that
       answers it, and an event of that cycle counts into the next
       interval.
     - The lane bench's run ``+test=counters`` (patched bench): each counter
       polled by read and by read then write at every phase while streaming
       and in an overrun, with the sum of the reads against the model's
       events. It fails on 2.0's RTL (224 of 695 dropped words lost) and
       passes on 2.1's at 625 and 680 ps.
   * - 31
     - An incremental route moves neighbours and the rx_clk trunk, while the
       frozen check of the clock tree compares only cells, places and sinks,
       and the margins are small (hold +1.8 ps at FF, hold skew 52.8 of
       60 ps at SS).
     - high
     - Only the nets whose connections change are routed, in a session where
       every other net is held as special wiring; the ``nets_rerouted`` goal
       and the held layers V6 to M9 bound the change.
     - ``make eco-counters`` (38 nets rerouted, no other wire changed), the
       frozen check and goals, the trunk report and sign-off's timing at
       both grades on the changed layout (run record "Counter change in
       metal on the 2.0 layout")
   * - 32
     - Continuous integration had 188 s left, less than the routed checks of
       a second database take.
     - medium
     - Release 2.1's CI ran the function and routed checks of 2.1 only. The
       two-tap lane is now laid out from main's RTL, and CI runs its function
       checks with coverage and mutants, its unit benches and its flow through
       detailed routing, the ECO stage and GDS with the routed checks.
     - ``.ci/run`` on a clean clone with an empty home (the README gives its
       time)
   * - 33
     - Sign-off's lock fails on a configuration that has no locked limits
       file of its own name.
     - medium
     - The lane's limits are locked again as ``rx_lane_eco.limits.toml``,
       which ``signoff/rx_lane_eco.toml`` includes.
     - ``signoff run signoff/rx_lane_eco.toml --only lock``, in CI and in
       the whole runs
   * - 34
     - The floorplan check fails every used spare and still counts it as a
       spare.
     - medium
     - The change writes the list of the spares that it used, with the net
       of each pin; the check holds them to it, leaves them out of the spare
       share and still requires unused spares in every region.
     - ``make eco-check-route`` on the changed layout (2,185 spares left,
       12 used on their listed nets), and ``make eco-fails`` with a used
       spare left off the list

Lesser points of the review were settled in the specification: the FIFO
reset copy's lead of 250 ps, the gate enable margin of about 325 ps and the
ADC half-cycle path of 312.5 ps (Period budget), the ADC input delay that
hold needs at 380 ps of insertion (ADC capture), and the hold-buffer rule
against the ceiling of 2,200 hold cells (Hold buffers). The locked memory
powers are for 1.47 GHz, so the power and drop figures at 1.6 GHz add the
memories' shortfall as an estimate of their own. The faults' patches still
apply, because the RTL is unchanged. The duplicated ``set_dont_use`` of the
clock cells in the tree stage is removed. Barring the clock inverters from
data repair cost about 3,000 placed cells, so it is not applied (row 28's
run record). For 2.1, ``make eco-equivalence`` and ``make eco-reset-check``
read the patched RTL and the changed netlist, the spares are taken from the
2.0 database rather than from the counts of release 1.2, and a change that
metal alone could not time would have fallen back to an ECO that adds only
the cells it needs.

The plan of release 3.0, the six-tap lane in two levels, was reviewed in the same way, with
sign-off's help on levels, layout, timing and function, and added rows 35 to 37.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 35
     - A register on ``host_req`` or ``host_ack`` at the block boundary starts each access twice: a
       read of tap 2 and then of tap 3 of one tone returns tap 2's word for the second, and every
       later answer on that port lags by one access.
     - high
     - The handshake passes the boundary without a register; the data ports are registered, and the
       wrapper asserts that each acknowledge answers an open request that has had none.
     - The wrapper's assertion in every bench run; the unit bench of the block's host ports
       (``make t6-unit``: taps 0 to 5 and tone state and error power read back to back), which
       fails on a copy with both requests registered (14 data checks, 4 acknowledge checks and the
       assertion fail there)
   * - 36
     - No run times a block's two clock trees against the top's arrivals at its two ports: a 10 ps
       difference at FF leaves the hops between the equalizer's and the slicer's trees about 8 ps
       short of hold, first seen by flat timing after both levels are routed.
     - high
     - The block's constraints time every path against any offset of its two ports within 8 ps (a
       source latency window on the clock, the form sign-off takes); the top's trunk builds the two
       branches alike and holds each copy's ports within the window at SS and FF; the 60 ps skew is
       shared between the block's spread, the window and the top.
     - The block's sign-off timing with the window; the port differences of the top's tree stage
       (3.5 to 3.7 ps at SS, 0.5 to 0.6 ps at FF) and of the trunk report over both levels; the
       flat timing script in both modes at SS and FF
   * - 37
     - A plan whose continuous integration runs only function checks and early sign-off lands a
       block with a router violation, or a top that cannot route the 180-bit tail queue to four
       copies, green.
     - high
     - CI routes the block and writes its views, routes the top on them, proves both levels'
       netlists equal to their RTL, runs ``--early`` at both levels and the function checks with
       coverage and mutants at both levels, beside the two-tap lane's function checks and flow,
       in four groups side by side.
     - ``.ci/run`` on a clean clone with an empty home, its time recorded on the first six-tap build

Lesser points of the review are settled in the specification's section on the six-tap lane:
``ahead``, ``z`` and the error run inside a tone lane and are no block ports; no boundary register
stands in the adaptation loop, and the equalizer and slicer spans grow by one cycle each within
their bounds of 180 and 190 cycles (the bench passes at six taps); the floorplan check prints both
utilization figures and holds the 62% one; both levels got a stronger grid than 2.x's, the block's
drop was measured on its first placement (1.20% VDD and 1.24% VSS on the timer's power, 0.80% and
0.82% in sign-off on the workload); the insertion budget has a line for the stage from each gate to
its four ports; and the trunk report lists the hold-skew pairs from the top into each block.
