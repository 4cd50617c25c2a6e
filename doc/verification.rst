Gwydir-RX lane verification
===========================

The lane is verified by one self-checking testbench, ``rx_lane_tb``, which
drives the ports of ``rx_lane`` as its neighbours would and compares every
output with the reference model. The bench is written from the receive lane
specification and the lane interface document alone, and it sees the lane
only through its ports.

Testbench
---------

The bench runs the three clocks from fixed start offsets: rx_clk at the
period given by ``+period_ns`` (0.68 ns if none is given), host_clk at 1 ns
and hclk at 2.5 ns. scan_clk, ``scan_mode``, ``scan_en`` and ``scan_in`` are
held at 0. Sign-off passes the period of the grade's design file, 0.624 ns
by default and 0.68 ns with ``grade`` 680.

The default grade's bench runs at 624 ps, not at the constraints' 625 ps. At
exactly 625 ps eight rx_clk cycles are five host_clk cycles, and the
workload's throughput figure, a regression of FEC arrival times on the
symbol index within each bit-phase class of about three symbols, aliases
with the host_clk grid and reads 36.06 cycles a symbol. The same workload
reads 36.00 at 620, 624, 626, 630, 640 to 670 and 680 ps, so the lane's
throughput is 36 cycles a symbol and the excess is the measurement's. At
624 ps the bench runs 0.16% faster than the constraints, within sign-off's
1% between the workload and the constraints, and the power figure is on the
safe side.

At 680 ps the rising edges of hclk fall at 34 offsets from those of rx_clk
(every 20 ps of the cycle) and those of host_clk at 17. At exactly 625 ps
hclk would be four rx_clk cycles, so every rising hclk edge would fall
565.5 ps after a rising rx_clk edge, host_clk would meet rx_clk at five
offsets only, and the reset sweep, which steps through the hclk cycles of a
transfer, would reach one rx_clk cycle in four of each transfer between the
clocks. At the bench's 624 ps the edges walk instead: hclk meets rx_clk at
156 offsets (every 4 ps) and host_clk at 78 (every 8 ps), over 390 ns and
78 ns. The unit benches of the crossings (FIFO reset, FIFO and host path)
run at exactly 625 ps and 680 ps from random start phases (see Unit benches
at both grades).

.. list-table::
   :header-rows: 1

   * - Part
     - Behaviour
   * - ADC driver
     - launches one word 50 ps after every rising edge of rx_clk, from a
       zero-padded DMT source with a mild echo (two samples, gain 1/16)
       quantized to 8 bits. It can pause, insert gaps, and drive random
       words through a reset.
   * - AHB-Lite master
     - drives address and data phases 0.3 ns after each hclk edge,
       pipelines queued transfers back to back and waits on
       ``ahb_hreadyout``. In single-slave mode ``ahb_hready`` follows
       ``ahb_hreadyout``. In shared-bus mode another slave holds
       ``ahb_hready`` high in the first address phase after hresetn. When
       hresetn falls, the master drives IDLE at once and leaves the write
       data as it was, as a master in reset does.
   * - Bus monitor
     - part of the master. It requires the two-cycle ERROR, a zero-wait
       OKAY for IDLE and BUSY, ``ahb_hrdata`` at 0 except in the last
       cycle of a read, and ``ahb_hreadyout`` high while hresetn is low.
   * - FEC sink
     - pops words with ``fec_ready`` always high, never high, or high at
       random, and requires ``fec_data`` to hold while ``fec_valid`` is
       high and the word is not popped.
   * - Watchdog
     - fails a run that outlives its time limit. A transfer that waits
       more than 400 cycles fails and ends the run, because the bus stays
       held.

A run passes when its last line is ``BENCH PASS``. Each failed check prints a
line starting with ``BENCH FAIL`` with the rx cycle, the case and the values
expected and seen.

Every reset input is held low for at least 40 ns. ``hresetn`` is asserted
and released 0.3 ns after an hclk edge, and ``rx_rst_n`` and ``host_rst_n``
are released in the middle of their clock's cycle, so that the first word
taken after a reset is known exactly. The checks are armed only after the
first resets have acted, because the lane starts from random state in gate
and mutant simulation.

Memories power up random, so every run writes each memory word that it uses
through the AHB port before it enables the lane: the active page of each
table (both pages where the run swaps), and the coefficients, tone state
and error power of every tone that carries bits. The high halves of words with a common low half are written after one
low half only, because the write holding register keeps its value between
commits. Each loaded tone then takes ``TAPS`` + 3 transfers and every
other tone one, so only ``workload`` loads all tones and the other runs load
the first eight tone indices of each lane.

Memory models
-------------

The register files' models in ``tb/macros/`` stop a run with an error when a
read and a write of one address meet on one read-clock edge, whose read data
the register file leaves undefined. The models arm that check only once the
lane's reset has acted, because the enables hold power-up values until then
and gate-level simulation starts from random state. A model arms after 16
read-clock edges in a row with both ports idle, and stays armed through later
resets. A run that ends with a model not armed fails with "read and write
check never armed", so that a port that never rests cannot skip the check.

The number 16 lies between what the lane needs to clear its enables and what
its shortest reset leaves idle:

* Every enable of a two-port memory is a flop with a synchronous reset. The
  reset pin passes two flops of its clock, so a reset held from power-up is
  seen at the third edge. The regional gate's enable register is set by the
  reset at that edge, so a gate that was closed at power-up passes the fourth
  edge, and an enable flop behind it clears there. A memory on rx_clk
  therefore sees at most 4 edges with enables from power-up.
* The FIFO reads on host_clk. Its read enable clears at the third host_clk
  edge, and its write enable at the fourth rx_clk edge, 2.72 ns or less after
  the start at 680 ps (2.5 ns at 625 ps), which is within the first 3
  host_clk edges. The FIFO also sees at most 4 such edges.
* The specification's minimum reset of 40 ns spans 58 rx_clk cycles at
  680 ps (64 at 625 ps) and 40 host_clk cycles. Every gate is open while its
  domain is in reset, so after the first 4 edges a memory sees at least 54
  idle rx_clk edges or 36 idle host_clk edges at either grade.

Any count above 4 and up to 36 would do; 16 leaves 12 edges above the
power-up bound and 20 below the shortest reset. Two faults in the sign-off
configuration show the check at work, each a patch of the tone lanes' error
power memory that leaves every stored word unchanged: an empty write at the
read address on every read, which the check stops at the first read after
reset, and a read on every edge, in reset too, which leaves the check never
armed. Both fail every bench run, and the second passes the bench's own
checks.

The scan shift simulation replaces the memories with models of the same
ports and constant read data. Shift data on the enables would keep the check
from arming, and shifting never reads a memory.

Running the bench
-----------------

``tests/run_bench.sh`` (``make bench``) builds the bench with Verilator into
``build/bench`` and runs each run with the ``+period_ns`` of the grade's
design file added, as the sign-off does. ``GRADE`` picks the grade, 625 by
default. It prints one line a run and a final count of passed and
failed runs. Give it run arguments (for example ``"+test=host +seed=3"``)
to run only those. The bench includes the files ``tb/rx_lane_tb_*.svh``, so
the folder ``tb`` is on the include path.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Rules checked
   * - ``+test=workload``
     - All 127 data tones loaded with 2 to 6 bits, adaptation on, 200
       symbols at full rate. Tap 1 starts small but not zero (multiplier
       values of 5 on the real part and -7 to 9 on the imaginary part), so
       the tail terms reach z. Every FEC word is compared with the model, the
       decisions with the sent symbols, the error power of every loaded tone
       and the coefficients, tone state and counters with the model at the
       end.
     - Symbols and tones, Equalizer, Adaptation, Bit loading and packing,
       one symbol every 36 cycles
   * - ``+test=resets``
     - Each reset alone in traffic and during a transfer, each reset alone
       for exactly 40 ns, all three together for exactly 40 ns. A word,
       a transfer and a pop are offered in the first cycle after each
       reset. Then an rx reset of 40 ns in each of the 36 cycles of the
       symbol period while streaming, each followed by three symbols that
       are compared word for word. Adaptation is frozen so that the symbols
       a reset cuts short leave no trace in the coefficients.
     - Resets table of the interface document: first ADC word at the second
       edge, ERROR until hclk sees the rx release, FIFO emptied,
       ``fec_valid`` low, words lost to a host reset uncounted, register
       reset values, no symbol or tone left behind by an rx reset at any
       point of the schedule
   * - ``+test=reset_sweep``
     - hresetn and then rx_rst_n asserted in each cycle of one table write
       and of one 46-bit commit. Then, with the lane disabled and idle,
       rx_rst_n falling 0 to 13.8 ns after the address phase, in 600 ps
       steps and held 40 ns, over 48 coefficient commits and 24 each of
       tone state commits, error power clears (commits of 0), table writes,
       error power low-half reads and ``STEP`` writes.
     - A transfer answered OKAY has run once, one answered ERROR has not
       run, one cut off by hresetn has run once or not at all, and none
       runs again after the next write. A cut commit or table write changed
       its word exactly when it was answered OKAY, a cut read answered OKAY
       returns the word, and ``STEP`` holds its reset value after the reset
   * - ``+test=host``
     - Reads at every symbol phase with adaptation on, seeds and error power
       clears against adaptation and with freeze on, a low half written
       alone and committed later, a tone state commit in each lane while
       the lane is enabled and idle, error power preset below 2^32 and
       polled, and error power saturating.
     - 46-bit words, Where requests meet: no seed or clear lost, reads
       never torn, commits whole, a commit to an enabled lane writes b and
       keeps the decision
   * - ``+test=offsets``
     - OFFSET steps of one to 35 words and of one to seven samples either
       way, the same value again, 100 then 101 then 100, and ``adc_valid``
       gaps of 1 to 40 cycles at several symbol phases.
     - Alignment, Symbol schedule, first symbol after an OFFSET write frozen
   * - ``+test=fifo``
     - The reader stalled until the FIFO overflows, then drained, then
       stalling at random.
     - FIFO and FEC port: 64 words held, ``DROPPED_WORDS``,
       ``STATUS.overflow`` (W1C), empty port, stream with the dropped words
       missing
   * - ``+test=swap``
     - Tones without bits on page 0 and with two bits on page 1, swaps while
       idle and while streaming, a second request while one is pending,
       the inactive page written and the active page read while streaming,
       ``SYMBOL_COUNT`` cleared between two symbol starts.
     - Bit loading and packing, tones without bits keep their
       coefficients, bit swap against the slicer and the packer
   * - ``+test=disabled``
     - Register reset values and unlisted bits, every memory type and both
       table pages written and read with the lane disabled, the shared
       holding registers, then streaming, and host accesses with the lane
       disabled in mid-run.
     - Registers, Memory map, 46-bit words (whole tone state while
       disabled)
   * - ``+test=ahb``
     - Sizes other than a word, unaligned and unmapped addresses, taps from
       ``TAPS`` to 15, a write to ``CONFIG``, OFFSET above 287, IDLE and BUSY,
       back-to-back transfers, transfers in the first cycle after hresetn
       with and without a shared ``ahb_hready``, refused writes while
       streaming.
     - AHB-Lite port: ERROR in two cycles with no effect, zero-wait OKAY
       for IDLE and BUSY
   * - ``+test=link``
     - A clean 64-QAM link: 45 sample units a level on tones 1 to 127,
       zero-padded symbols through the channel 1 + 0.22 z^-1 - 0.08 z^-2,
       nb = 6 and g = 186414, tap 0 seeded with 1/H and everything else
       zero, ``OFFSET`` 0. First 600 symbols at ``STEP`` 0xA8, then, after a
       reset of all three domains, 2,000 symbols at 0x88 with two taps and
       9,000 with more.
     - Adaptation: every FEC word equals the bits sent, no sample clips,
       the error power of the first and last 12 symbols is reported and
       read against the model, and the tail taps of eight tones stay within
       300 of 0

``host`` runs with seeds 1 and 2, which choose the tones, the steps, the
gap lengths and the symbol phases. ``offsets`` without a seed runs seed 1
and then, after a reset of all three domains, seed 2, each with the
generator of its seed.

``make link-taps`` runs ``link`` at seven taps, the largest count that the
specification accepts (``LINK_TAPS`` picks another). It builds a copy of
``rtl/`` whose lane has that many taps, with ``RX_TAPS`` set to match in the
bench, and then the same copy with ``tests/cases/fault_lms_round_down.patch``,
which drops the round bit of the w and b steps. The first run must pass and
the second must fail. The target runs in ``make signoff``, since each build
takes about ten minutes.

Statistics counters
-------------------

The run ``+test=counters`` (``tb/rx_lane_tb_counters.svh``) checks the
counters' rules of the interface document, section Registers:

.. list-table::
   :header-rows: 1

   * - Case
     - Rule checked
   * - ``SYMBOL_COUNT`` polled 36 times while streaming, once at each symbol
       phase, by reads and by a read then a write; ``DROPPED_WORDS`` polled
       the same way in an overrun with every tone loaded;
       ``DROPPED_SYMBOLS`` polled four times each way
     - the reads plus the final value add up to the model's events since
       the rx reset
   * - a sparse bit-loading page that makes one word and one drop a
       symbol, with a read of ``DROPPED_WORDS`` and ``STATUS``, a read of
       ``SYMBOL_COUNT`` and a write of ``STATUS`` each swept over the
       cycles around the drop and the symbol start
     - an event in the cycle of a clearing read counts into the next
       interval; a drop in the cycle of a ``STATUS`` clear leaves
       ``overflow`` at 1
   * - writes of non-zero values to the three counters
     - answered OKAY, no effect
   * - hresetn swept over a read of a counter
     - a read answered before the reset cleared its count; one whose answer
       the reset lost also cleared it, and the next read starts after it
   * - rx and host resets in mid-read
     - the Resets table of the interface document
   * - the ledger of every read since the rx reset, checked after each case
     - no event is lost between reads

Saturation at 0xFFFF and the 32-bit wrap are too far for the lane bench's
time budget, which may not reach inside the lane either. The host unit bench
(``tests/unit/rx_host_tb.sv``) forces the counters near both and reads them
there, and sweeps hresetn over a clearing read. The FIFO-reset unit bench
takes a read's value off its expected drop count.

The sign-off fault ``tests/cases/fault_counters_cleared_by_write.patch``
clears the counters on any write, with the clear winning over an event, and
``STATUS.overflow`` on a write of 1 over a drop. The two-tap and the six-tap
top configurations both name it, and the bench must fail on it.

Two weaknesses are known. A read clears only when the register unit
acknowledges it (``command_live`` and ``req_valid`` in its DECODE cycle),
but no bench can withdraw a request in that cycle: the bridge's reset
copies arrive on hclk edges, and the unit's hresetn sweep saw 60 reads
acknowledged and cleared, 4 that left the count and none withdrawn at
DECODE. A hand-made mutant without that term therefore survives both
benches. And the twelve runs take about 60 s in all at 625 ps and 120 s at
six taps, over the 40 s that sign-off's bench check asks for: the clean-link
run takes 23 s and 67 s of them.

Six-tap lane (release 3.0)
--------------------------

The six-tap lane runs the same bench. Its tap count comes from the bench define ``RX_TAPS``, which
the six-tap design file sets to 6 and whose default of 2 keeps the two-tap bench as it was; the
model runs at ``taps = 6``. Every run of the bench passes on the six-tap RTL (11 of 11, 36.00 cycles
a symbol, 23 s of runs), and the two-tap bench passes unchanged. The tone lane block is tested where
it stands: sign-off's bench and gate-level runs of ``rx_tone_lane`` simulate the lane with the four
copies, the block as its netlist and the rest as RTL, and power is taken from ``g_lane[0]``.

The RTL's checks arm on the first cycle of reset. From the all-ones start of the gate-level runs the
FFT queue's underflow check fired in the first cycle before the reset had reached it, which failed
22 of 22 runs of the block. Armed by the first cycle of reset, they still fired in 11 of the top's 22
runs from random starts, where a random reset armed them for one cycle before its synchronizer was
clocked. They now arm after four cycles of reset, and both levels pass 22 of 22.

The unit bench of the block's host ports (``make t6-unit``) writes six taps of one tone and reads
them back to back through the equalizer port, does the same for tone state and error power through
the slicer port, and counts the acknowledges. It passes on the RTL (40 checks) and fails on a copy
with both requests registered (16 checks fail, 14 of them data, and the wrapper's assertion fires),
as the design review asks.

.. list-table::
   :header-rows: 1

   * - Check, sign-off's function group
     - ``rx_tone_lane``
     - ``rx_lane_t6``
   * - bench runs
     - 15 of 15 items
     - 17 of 17 items
   * - mutants, all
     - 26 of 30 (bar 85%)
     - 28 of 30, one more proved equal
   * - mutants, control
     - 18 of 20 (bar 70%)
     - 18 of 20, two more proved equal
   * - gate-level runs
     - 22 of 22
     - 22 of 22

The block's survivors are 19 (a constant bit of the error clip), 23 (a partial product input of the
gain multiplier), 28 (bit 4 of the clear mask's index), 29 (a lost reset of the equalizer's valid
line), 101 (the direct write's meeting with an arriving tone) and 102 (bit 4 of the host index into
the error power flight flags). The top's are 8 (the butterfly's clip constant, caught by the
butterfly's unit bench in 2.x), 25 (the queue's push without its first flag), 102 (the reset of the
input unit's first flag) and 107 (a countdown of the reorder's read control). Each is owed a better
test; none has one yet.

Use of the model
----------------

The model processes a symbol in full as soon as its last word is taken, at
the cycle the schedule gives it, while the lane takes up to about 130 cycles
more. The bench therefore feeds the model each taken word with its rx cycle
and makes host writes that change the processing only in a quiet window:
``adc_valid`` is held low for at least 16 cycles, and for writes to
memories, ``STEP`` or the freeze bit, until 240 cycles after the last
symbol start. The model is updated when the write has been answered, so
the effect time of the write is exact. A bit swap needs no quiet window. The
word that would complete the next symbol is held back only while the
``BIT_SWAP`` write is still open.

The expected FEC words are the model's words in order. Where the bench
cannot know the exact moment a host write lands (seeds against
adaptation), the bits of the seeded tones are masked out of the comparison,
and the tones are read back into the model in the next quiet window. A tone
depends on its own words only, so the other tones are still compared
exactly. Around a host reset and after a FIFO overflow a contiguous run of
words may be missing, bounded by the words made before the reset ended or
counted by ``DROPPED_WORDS``.

A read made while the lane adapts must return one of the last 12 values
that the model gave the word after a symbol. This detects a torn read and a
read that returns a value the word never held.

``FIGURE cycles_per_symbol`` is the slope of the arrival time at the FEC
port of the word that holds each symbol's last bit against the symbol
number, over the 200 symbols of ``workload``. Symbols whose last bits sit at
one place in their words share an intercept, so the wait for the bits that
complete a word does not bias the slope. ``workload`` also prints
``workload_start_ns`` and ``workload_end_ns``, which bound the streaming
part for power analysis.

What is not covered
-------------------

* A symbol drop. Every symbol takes 36 valid words, so two completions are
  always at least 36 cycles apart and every symbol starts one cycle after
  its completion. No port sequence reaches the drop rule of the Symbol
  schedule section, and the bench only checks that ``DROPPED_SYMBOLS``
  stays at the model's 0 across offset writes at every phase and gaps.
* Counter saturation and wrap (``DROPPED_WORDS`` at 65,535 and
  ``SYMBOL_COUNT`` at 2^32), which need far longer runs and cannot be
  preset.
* The moment a seed lands against an adapting tone, which the bench bounds
  by the largest update of one symbol instead of predicting it.
* A host write and a counter increment in the same cycle, which the ports
  cannot aim at.
* Scan shift and the clock gates in test mode.
* Whether a register write or a clearing read that an rx reset cuts off
  was performed, since the reset clears its target. The host path unit
  bench checks it against the register unit's own signals.
* The internal properties that the specification asks to be asserted
  (every buffer word read before it is overwritten, two reads of a tone at
  least 36 cycles apart, the read-to-write distance of every tone). The
  bench sees only the ports, so it catches their violation through the FEC
  stream, the read-back words and the macro models' check of a read and a
  write of one address on one edge.

Unit benches at both grades
---------------------------

The unit benches of the crossings (FIFO reset, FIFO and host path) take the
rx_clk period from ``+rx_period_ps`` and their scripts run every seed at
625 ps and at 680 ps. You can name other periods in ``RX_PERIODS``. Each
clock starts at a random phase drawn from the seed, and the phases are
chosen so that no two clocks have an edge in the same time step. The FIFO
reset bench and the FIFO bench stretch one host_clk cycle in 50 by 1 ps, so
the rising edge of host_clk meets every picosecond of the rx_clk cycle in
each run (within 6.2 us at 625 ps and 2.0 us at 680 ps), and a run fails if
any offset was missed. The host path bench keeps one relative phase for a
whole run, so its four seeds see four host_clk and four hclk offsets at each
grade. The input bench has rx_clk alone and runs once.

The FIFO bench also checks that every RAM read is of a slot whose word was
written before the write pointer that allowed the read was sampled, and it
pulses the write side's reset over a word's room check while the reader is
idle. With random phases alone, a write pointer published one cycle early
(the mutant ``early_publish`` of ``tests/unit/run_input_packer.sh
--mutants``) was caught at some seeds only, because it shows in one rx_clk
cycle. It now fails with ``FAIL phantom`` at seeds 1 to 8 at both grades.

Project checks beyond sign-off
------------------------------

Three make targets check what the sign-off run does not. Each exits non-zero
on a failure and prints one line a chain, an output or a failed run. Their
results and runs on broken inputs are kept in the run records on scan shift,
on the reset check and on the gate-level starts.

* ``make scan-shift`` traces the 16 chains in the placed database (set
  ``SCAN_DB`` for another, such as the routed one), writes the netlist with
  its chains, and shifts a sequence of its own, then all zeros and all ones,
  through every chain of the whole netlist in shift mode. Each
  ``scan_out[k]`` must return its ``scan_in[k]`` after exactly the chain's
  shift, inverted where the chain has an odd number of flops, and the
  functional outputs must stay low. ``SCAN_NETLIST`` points it at another
  netlist.
* ``make gatesim-starts`` repeats every bench run of the last whole sign-off
  run on its synthesized and final netlists from 20 more random starts
  (seeds 4 to 23), with the commands that sign-off leaves beside its logs.
  A run passes when it exits 0, its last line from the bench is
  ``BENCH PASS`` and no line reports a failure, an error or a failed
  assertion. ``make gatesim-starts-fails`` shows it failing on stand-in runs
  with a late error, a bench failure from one seed and a crash.
* ``make reset-check`` runs the RTL and the synthesized netlist from
  power-up in four states with all three resets held for the specification's
  minimum, and requires every output to be known from then on, except
  ``ahb_hrdata`` while a memory word is read and ``fec_data`` while
  ``fec_valid`` is low.
  ``RESET_OVERRIDE`` names a folder of RTL files that replace those of the
  same name, and ``RESET_RUNS`` selects ``rtl``, ``netlist`` or both.

Mutants that change no port
---------------------------

On the RTL of release 1.1 (commit a2a0ef7) sign-off's mutant check drew
other mutants where the text changed, and left five survivors within both
bars (``signoff run --only lock,design,bench,coverage,mutants``). Survivors
26 and 104 are mutants 25 and 105 below, drawn again under new numbers, and
their unit proofs still pass. The whole sign-off runs of commits 9e41266
and 8f07586 left the same five. The other three are weaknesses of the bench,
not proved harmless. Unit benches now fail on each of them, but sign-off's
mutant check runs only the lane bench, which does not reach them, so it
still counts all three as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - State
   * - 6: bit 9 of the constant in ``in_b[31:16] == 16'h8000`` inverted, in
       a butterfly of stage 3
     - The clip correction of the part sum, which moves from the imaginary
       pair of 32767 and -32768 to the pair of 32767 and -32256. The bench's
       symbols bring neither pair to that butterfly.
     - Killed in unit. The butterfly bench fails on the part sum of every
       operand pair with either imaginary pair (``make unit-mutants``), and
       the FFT bench's random butterfly check fails on it too. Sign-off
       still counts it as a survivor.
   * - 16: bit 7 of the middle stage of an error squarer held at 0
     - The error power of tones whose squared error has bit 7 set
     - Killed in unit. The squarer bench fails on every input whose square
       has bit 7 set (``make unit-mutants``), and the tone lane bench fails
       on its error power reads. Sign-off still counts it as a survivor,
       because the lane bench's error power reads do not reach it.
   * - 105: the compare of the look-ahead index with a host address inverted
     - When a host access to a tone state counts as meeting a tone in flight
     - Killed in unit, with either compare inverted. The tone lane bench's
       accesses aimed at a look-ahead fail with a commit that lands while its
       tone is in flight, and with one still open after the lane went idle
       (``make unit-mutants``). Sign-off still counts it as a survivor,
       because the lane bench does not aim a host access at a look-ahead.

Unit benches for the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three unit benches of ``make unit`` reach the three survivors. Each checks
its unit against the specification's arithmetic or its rules for requests
that meet.

.. list-table::
   :header-rows: 1

   * - Bench
     - Case
     - Expected from
   * - ``tests/unit/rx_butterfly_tb.sv``
     - ``rx_fft_butterfly`` alone, every combination of 14 edge values
       (among them -32768, -32256 and 32767) in the four parts, then 50,000
       random operand pairs
     - half(a, b) of the specification for the sum and the difference, and
       the sum of the difference's parts for the part sum
   * - ``tests/unit/rx_square_tb.sv``
     - ``rx_square`` with all 2^17 inputs in counting order and again in a
       scattered order
     - a·a, three cycles later
   * - ``tests/unit/rx_tone_lane_tb.sv``
     - 116 single tone state accesses, each aimed at one phase of a symbol,
       before the random run: commits with the lane enabled and disabled and
       reads, started three cycles before a tone's look-ahead to two cycles
       after it, for tones 0, 1, 6, 11, 20 and 31, and commits to tones 0
       to 3 started at the look-ahead of tone 20. The lane goes idle after
       each symbol.
     - Where requests meet. A commit to a tone in flight, or to one read in
       the cycle of the commit, lands at the tone's write-back and no
       earlier. Any other commit lands at the next cycle in which the write
       port is free, which the bench bounds by failing an access still open
       10 cycles after the lane went idle. That leaves room for the read and
       the write of a commit that keeps the decision.

``make unit-mutants`` (``tests/unit/run_mutants.sh``) runs these benches on
the RTL, where each must pass, and then on a copy of ``rtl/`` with each
mutant's patch from ``tests/cases`` applied, where each must fail with its
expected check. A patch that does not apply or changes nothing, a failed
build and a failure without the expected check all fail the target. The tone
lane bench runs one configuration there (TAPS 2, seed 3), past the slicer's
own assertions, so that the bench's checks and not an assertion in the
changed RTL must catch the mutant. The target takes under a minute at four
jobs (46 to 59 s in three runs from an empty build folder). It runs in
``make signoff`` and not in ``make ci``, which keeps continuous integration
within its time. ``MUTANTS`` may name some of the patches, without ``.patch``,
to run only those.

.. list-table::
   :header-rows: 1

   * - Patch
     - Mutant
     - Bench
     - First failing check
   * - ``mutant_butterfly_clip_bit9.patch``
     - 6
     - butterfly
     - part sum of a (-32768, 32767) b (-32768, -32768): 32768, expected
       32767
   * - ``mutant_square_bit7.patch``
     - 16, in both squarers
     - squarer
     - square of 12: 16, expected 144
   * - ``mutant_ahead_op_addr.patch``
     - 105, ``ahead_index == op_addr[4:0]`` of the request in progress
     - tone lane
     - commit to tone 0 with the lane disabled, started a cycle before its
       look-ahead, lands while the tone is in flight
   * - ``mutant_ahead_host_index.patch``
     - 105, ``ahead_index == host_index[4:0]`` of a request as it starts
     - tone lane
     - commit to tone 0 with the lane disabled, started in the cycle of its
       look-ahead, lands while the tone is in flight

Before the aimed accesses, the slicer's own assertion that no word is read
again before its override is written stopped the tone lane bench on both
mutants early in its random run. Past that assertion, the bench's own checks
failed on the ``host_index`` compare in three of its four configurations and
passed the ``op_addr`` compare in all four, because a commit left waiting for
the tone's next write-back still leaves the host's b in the word.

The section below is that of release 1.0.

Release 1.0 survivors
~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutant check of commit 46f7359 leaves four survivors that its
proof does not settle in time (28 of 30 and 18 of 20 caught). None of them
changes a port under any legal input, so the bench has no test for them.
Each is proved equal to the original unit by ``make mutant-proofs``, which
fails on the bad input of each proof kept in ``tests/cases/`` and fails on a
proof that does not finish. Mutants 5, 25 and 105 are proved by induction on
their unit, mutant 100 by a sequential equivalence proof of the slicer (about
ten minutes on the RTL of release 1.0 and about one on that of release 1.1,
where the squarer's product is left free as the multipliers' are; continuous
integration leaves it out and says so). The
proofs cover their unit, not the lane, and sign-off does not read them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port sees it
     - Settled by
   * - 5: bit 13 of the part sum inverted in stage 5 of the odd pipeline
     - That stage multiplies every word by W[32] = (0, -16384). The part sum
       is multiplied only by the real part of the factor, which is 0.
     - unit proof of ``rx_fft_stage``
   * - 25: symbol queue pushed on ``fft_first`` alone
     - ``fft_first`` and ``fft_valid`` come from flops of one block with
       one reset, and ``fft_first`` is high only with ``fft_valid``.
     - unit proof of ``rx_input``
   * - 100: table macro of lane 0 enabled in every cycle
     - The extra reads only refresh the macro output. The slicer and the
       host read path take the table word exactly one cycle after their own
       read, so nothing uses the extra data.
     - unit proof of ``rx_slicer``, with the outputs compared where the lane
       reads them (the error and bit outputs on a valid tone)
   * - 105: ``fft_first`` not cleared by the rx reset
     - The capture flag that it copies is cleared at the first edge of the
       reset, so it can differ only in the first cycle of a reset. Every
       unit that takes ``sym_start`` is held in the same reset then, for any
       reset of the specification's minimum length. A reset seen at a single
       edge, which the interface document does not allow, would let one extra
       symbol start.
     - unit proof of ``rx_input`` with the reset held for two edges or
       more
