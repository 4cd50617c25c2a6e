Gwydir-RX lane integration
==========================

The receive lane ``rx_lane`` is one flat ASAP7 block. It takes eight ADC
samples a cycle on rx_clk (1.6 GHz, or 1.47 GHz in the specification's
grade), demodulates one DMT stream and sends the packed bits to an FEC
decoder on host_clk, while software reaches it over an AHB-Lite slave on
hclk. Your chip places four lanes, each fed by a separate ADC with its
rx_clk. The ports and registers are given in the Gwydir-RX lane interface
document and the function in the Gwydir-RX receive lane specification. The
figures below are those of the build of commit 79e9e1e, release 2.0, from
its whole sign-off run at 625 ps and its timing, power and drop at 680 ps
(see its release note). Release 1.2's figures stand in its own release note
and in these notes at commit 04ec434, and release 1.0's at commit fbd857e.

Speed grades
------------

One layout serves both grades. Only the period of rx_clk differs; host_clk
stays at 1 ns, hclk at 2.5 ns and scan_clk at 10 ns, and the lane's latencies
in cycles, its throughput of one symbol in 36 cycles and its function are
the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6 GHz (625 ps)
     - 1.47 GHz (680 ps)
   * - symbol rate
     - 44.4 M symbols/s
     - 40.8 M symbols/s
   * - worst setup, func at SS
     - +19.9 ps
     - +74.9 ps
   * - worst hold at FF, func and shift
     - +1.8 ps, +3.3 ps
     - +1.8 ps, +3.3 ps
   * - power on the workload (estimate)
     - 158.1 mW, and about 2.6 mW more in the memories (see below)
     - 154.1 mW
   * - static drop, VDD and VSS (estimate)
     - VDD 1.66%, VSS 2.15%
     - VDD 1.64%, VSS 2.11%

``make views`` writes the hand-off views of the 625 ps grade. For the
680 ps grade, read the same views with ``constraints/rx_lane_func.sdc`` and
``RX_PERIOD_PS`` set to 680, which is how sign-off timed the figures above.
``GRADE=680`` for make builds and closes a layout of its own at 680 ps,
which is not the released one.

Outline
-------

The die is 281.232 x 175.770 um (49,432 um2), 1.6 times as wide as it is
high. The core is 276.912 x 173.070 um, 641 rows of 5,128 sites, and has the
same ratio. It was sized for 61.97% utilization at the RTL freeze and is fixed
from then on, whatever the netlist. Releases 1.1 to 2.0 fill 55.34% of it at the
floorplan, before the spare cells are placed. The core stands 2.160 um in from the west
and east edges of the die and 1.350 um (five rows) in from the north and
south edges.

The lane routes its signals on M2 to M7 and carries its supply grid on M8 and
M9, which hold no signals. Keep your wiring off the lane. The LEF abstract
gives its blockages.

Pins
----

All 269 signal pins are on the north edge, in four groups from west to east.
Within a group the pins follow the order below, each bus from its lowest bit,
and the group's clock is the easternmost pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
     - Count
     - Layer
   * - ADC
     - ``adc_data[0]`` to ``adc_data[63]``, ``adc_valid``, ``rx_rst_n``,
       ``rx_clk``
     - 67
     - M5, ``rx_clk`` on M7
   * - FEC
     - ``fec_data[0]`` to ``fec_data[63]``, ``fec_valid``, ``fec_ready``,
       ``host_rst_n``, ``host_clk``
     - 68
     - M5, ``host_clk`` on M7
   * - AHB
     - ``ahb_haddr``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hrdata``,
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``,
       ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``, ``ahb_hwrite``,
       ``hresetn``, ``hclk``
     - 99
     - M5, ``hclk`` on M7
   * - Test
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``, ``scan_en``, ``scan_mode``, ``scan_clk``
     - 35
     - M5, ``scan_clk`` on M7

The ADC pins are spread evenly over the part of the core west of the reorder
memories, above the input unit that captures them. The FEC, AHB and test
groups share the rest of the edge in proportion to their pin counts. Each pin
sits on a track of its layer (0.048 um pitch on M5, 0.064 um on M7). The
floorplan places the reorder memories from the unit areas of the netlist, so
take the exact pin positions from the LEF abstract.

Because all pins face north, the four lanes can stand side by side with one
wiring channel north of them.

Supply
------

The lane's supply pins are its M9 straps. They run north to south over the
core, 1.6 um wide, VDD and VSS alternating 2.6 um apart, so each rail has a
strap at a 5.2 um pitch. The grid below them reaches down to the cell rails
and the memory pins inside the lane (see the run record "Power grid and
static drop"), so you connect the bumps to the M9 straps and nothing else.

The chip's bumps are one VDD and one VSS pad of 16 um at a 50 um pitch in
each direction, the two arrays offset by 25 um. The lane's drop was solved
with each rail fed only where its straps cross the pads of that rail, with
the pads in these places from the lane's lower left die corner:

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres (um)
     - Pads over the lane
     - Feed points on M9
   * - VDD
     - x = 12.5 + 50i, y = 12.5 + 50j
     - 24 (six columns, four rows)
     - 76
   * - VSS
     - x = 37.5 + 50i, y = 37.5 + 50j
     - 15 (five columns, three rows)
     - 45

The feed points are written from the final DEF by ``make bump-sources``; the
builds of commits e46957a, 9e41266, 8f07586, 4438b95 and 79e9e1e give the same points. Place each lane with a VDD pad centre 12.5 um east and
12.5 um north of its lower left corner. A lane pitch that is a multiple of
50 um, such as 300 um, keeps all four lanes on that alignment. Any other
alignment moves the feed points and needs a new drop run.

The static drop limit is 3% per rail (21 mV at 0.7 V) from the supply to the
cells, and the drops of the chip and the lane add. The lane takes its measured
drop out of the 3%, and the chip's grid, bumps and package must stay within
the rest, at the load of all four lanes.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop in the lane
     - Worst point
     - Left for the chip
   * - VDD
     - 1.66% (11.6 mV)
     - a coefficient memory of tone lane 2, at (141.3, 79.8) um
     - 1.34% (9.4 mV)
   * - VSS
     - 2.15% (15.0 mV)
     - a tone-state memory of tone lane 0, at (163.7, 16.4) um
     - 0.85% (6.0 mV)

These figures come from the drop analysis of the whole sign-off run of
commit 79e9e1e at 625 ps, with the feed points above and the lane drawing
158.1 mW on the workload (about 226 mA at 0.7 V). They are estimates,
because the memories' power is the specification's for 1.47 GHz. At 1.6 GHz
the memories draw about 2.6 mW more (29.6 mW scaled by 680/625), which raises
each drop by about 1.6% of its value (the drop scaled by the total power),
to VDD 1.69% and VSS 2.18% as an estimate of its own. The worst points lie at memories between pads. VSS has fewer pads over the lane
than VDD, which leaves it the smaller share for the chip.

Clocks
------

Each clock enters at its pin on M7 and passes a scan mux before its tree.
rx_clk runs as a trunk on M6 and M7 to five regional gates, and host_clk and
hclk have small trees near their pins, each delayed to the mean latency of
rx_clk so that the three trees clock together in shift.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Mean latency at the registers, SS
     - Mean latency at the registers, FF
     - What your top balances to it
   * - rx_clk
     - 625 ps (680 ps)
     - 20 ps, 8 ps
     - 260.4 ps; 293.4 ps to the latest sink, skew 43.0 ps (setup) and 52.8 ps (hold)
     - 176.0 ps; 204.2 ps to the latest sink
     - nothing inside the lane (route it with its ADC bus)
   * - host_clk
     - 1 ns
     - 30 ps, 8 ps
     - 246.7 ps
     - 149.8 ps
     - the host_clk flops of the FEC decoder
   * - hclk
     - 2.5 ns
     - 75 ps, 8 ps
     - 238.6 ps
     - 150.2 ps
     - the hclk flops of the bus fabric
   * - scan_clk
     - 10 ns
     - 75 ps, 8 ps
     - 372.2 ps, in shift
     - 237.2 ps, in shift
     - whatever drives ``scan_in`` and ``scan_en`` and takes ``scan_out``

The mean latencies are those of the port budget items of the whole sign-off
run of commit 79e9e1e, from each clock's pin to the mean arrival at the
registers of its ports, on extracted wires with the 5% derates. They are the
same in both grades. The latest sink and the skew of rx_clk come from the
trunk report on the same build (see the run records "rx_clk skew with 5%
OCV" and "Speed grade budget"). The skew is that between registers joined by
a path, with path pessimism removed and without the uncertainty. Sign-off's
own ``clock_skew_ns`` (64.3 ps) is the spread of scan_clk over all three
trees in shift at FF, not a figure of rx_clk.

rx_clk comes with the ADC data, and the ADC budget counts from the rx_clk edge
at the lane's pin. The lane absorbs its insertion delay, so you balance
rx_clk to nothing inside the lane. Route each lane's rx_clk alongside its ADC
bus so that clock and data reach the pins with the relation that the ADC
launches them with.

The FEC, AHB and scan budgets count from the mean arrival of their clock at
the lane's registers, which is the arrival at the pin plus the latency in the
table. Clock the chip's flops on host_clk and hclk at that time. If they are
clocked earlier or later, the difference comes off the budget at one side of
the port and off hold at the other.

Port budgets
------------

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a
10 fF load. All ports except rx_clk, host_clk and hclk meet a buffer at the
lane's edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget, maximum and minimum
     - Counted from
   * - ``adc_data``, ``adc_valid``
     - func
     - input delay 306 ps and 30 ps
     - the rx_clk edge at the pin
   * - ``fec_ready``
     - func
     - input delay 450 ps and 0
     - the mean arrival of host_clk
   * - ``fec_data``, ``fec_valid``
     - func
     - output delay 400 ps and 0
     - the mean arrival of host_clk
   * - AHB inputs (``ahb_hsel`` to ``ahb_hready``)
     - func
     - input delay 1,375 ps and 0
     - the mean arrival of hclk
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - func
     - output delay 1,250 ps and 0
     - the mean arrival of hclk
   * - ``rx_rst_n``, ``host_rst_n``, ``hresetn``
     - func
     - one rx_clk period (625 ps or 680 ps) from the pin to the first
       synchronizer flop, hold not checked
     - no clock
   * - ``scan_in``, ``scan_en``
     - shift
     - input delay 4 ns (40% of the period) and 0
     - the mean arrival of scan_clk
   * - ``scan_out``
     - shift
     - output delay 4 ns and 0
     - the mean arrival of scan_clk
   * - ``scan_mode``
     - both
     - static, held low in func and high in shift
     -

A maximum input delay is the latest that your data may reach the pin after
the reference edge, and a maximum output delay is the part of the cycle left
for your wire and your flop's setup. A minimum of 0 means that the data
changes no earlier than the reference edge. At an output, your wire and any
lateness of your flop's clock against that edge must then cover its hold.

The ADC budget is the ADC's launch window. Its data are valid from 306 ps
after the rx_clk edge at the pin until 30 ps after the next edge. The lane
captures them on the falling edge of rx_clk and retimes them onto the rising
edge.

Resets
------

Each clock domain has an active-low reset: ``rx_rst_n`` for rx_clk,
``host_rst_n`` for host_clk and ``hresetn`` for hclk. Each is passed through
two flops of its domain on assertion as well as release, and copied into the
domains that share a crossing with it. Hold each reset input low for at least
40 ns (16 cycles of hclk) with all three clocks running. A shorter pulse may
be ignored or may reset only part of the lane.

The three resets need no order, and each may be asserted alone at any time
with the effects given in the Gwydir-RX lane interface document, section
Resets. At power-up you can bring the lane up as follows:

1. Start rx_clk, host_clk and hclk.
2. Hold all three resets low for at least 40 ns. Release ``hresetn``
   synchronously to hclk, as AHB requires, and drive IDLE on the bus while it
   is low. ``rx_rst_n`` and ``host_rst_n`` can be released at any point of
   their clock's cycle.
3. Expect AHB transfers to be answered ERROR until the hclk domain sees the
   release of ``rx_rst_n``. Both edges of ``rx_rst_n`` pass two rx_clk flops
   and then two hclk flops, so the hclk domain sees a change at the second
   hclk edge after the second rx_clk edge that samples it. An address phase
   sampled after that edge is answered by the new state. At either grade,
   one sampled at the 2nd hclk edge after the pin or earlier sees the old
   state, and one at the 5th or later sees the new state.
4. Write each memory word that the lane will use (bit and gain tables,
   coefficients, tone state and error power of the loaded tones). The
   memories power up unknown and no reset clears them.
5. Set the enable bit of ``LANE_CTRL``.

Until a reset has passed its synchronizer, which takes two edges of its
clock, the logic behind it keeps its power-up state. In the first edges after
power-up the memory enables can therefore be random, and a memory may be
read and written at one address on one edge. This leaves only memory words
that step 4 writes anyway.

The first ADC word taken after ``rx_rst_n`` rises is the one launched at the
second rising edge of rx_clk at which ``rx_rst_n`` is high. ``fec_valid``
rises with the first word written after the FIFO leaves reset.

The statistics counters (``DROPPED_WORDS``,
``DROPPED_SYMBOLS`` and ``SYMBOL_COUNT``) are cleared by reading them, in
the rx_clk cycle that answers the read. Poll them by reads alone. If
``hresetn`` falls after the lane has answered a read but before the answer
reaches the bus, that read's count is lost, because the counter was cleared
when the answer was taken. Software that keeps totals should therefore
treat a bus reset in mid-read as a gap in its statistics. Writes to the
counters are answered OKAY and ignored, so drivers written for release 2.0,
which read a counter and then wrote it to clear it, lose no event.

Scan
----

The lane has 16 scan chains, chain k from ``scan_in[k]`` to ``scan_out[k]``.
Drive the test ports as follows:

.. list-table::
   :header-rows: 1

   * - Port
     - func
     - shift
   * - ``scan_mode``
     - low
     - high: scan_clk at all three clock muxes, all regional gates open
   * - ``scan_en``
     - low
     - high while the chains shift
   * - ``scan_clk``
     - low
     - up to 100 MHz
   * - ``scan_in``
     - low
     - chain data
   * - rx_clk, host_clk, hclk
     - running
     - low
   * - functional inputs
     - in use
     - held still
   * - resets
     - in use
     - released (high)

The functional outputs are gated with the inverse of ``scan_mode``, so they
stay low in shift. ``scan_out`` is gated with ``scan_en`` and stays low while
``scan_en`` is low. Both gates are added at scan stitching, so a simulation
of the RTL shows the functional outputs live in shift. The shift constraints
leave ``scan_en`` free, so they also time capture on scan_clk at 10 ns, with
the functional inputs held and the outputs blocked. At-speed capture is not
timed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Falling-edge flops
     - Lock-up latches
     - Shift (scan_clk cycles)
     - Returned
   * - 0
     - 2,140
     - 65
     - 0
     - 2,139
     - as driven
   * - 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - 2,140
     - 0
     - 0
     - 2,140
     - as driven
   * - 3, 7, 11
     - 2,141
     - 0
     - 0
     - 2,141
     - inverted
   * - 15
     - 2,141
     - 0
     - 2
     - 2,141
     - inverted

The chains are those that ``make scan-shift-routed`` traced on the routed
layout of commit 79e9e1e and shifted through its final netlist in the
simulator: all 16 chains passed. The two
lock-up latches of chain 15 stand where it changes clock tree.

The kit's scan flops have only an inverted output, so a chain with an odd
number of flops returns its data inverted. The 65 falling-edge flops that
capture the ADC stand at the head of chain 0 and take a bit in the cycle it
is driven, which makes that chain's shift one cycle shorter than its flop
count. The synchronizer flops and the memories are on no chain, and the
memories' enables follow the chain contents while they shift,
so your patterns must treat the memory outputs as unknown.

The chains of the four lanes are independent. If you join chains of two lanes,
put a lock-up latch between them, because the lanes' scan_clk trees are not
balanced against each other. The order of the flops in each chain is traced
from the routed layout by ``make scan-shift-routed``, and you need it to map
patterns.

Spare cells
-----------

The lane carries 169 clusters of spare cells (2,197 cells, 1.6% of the
placed cells) for metal-only changes. Each cluster is named
``spare_REGION_NN`` after the clock region of the flops around it (input,
fft, equalizer, slicer, control, host or ahb), and each cell after its kind:

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances
     - Use
   * - ``NAND2x1``
     - ``_nand2_0``, ``_nand2_1``
     - NAND, or AND and OR with the inverters
   * - ``NOR2x1``
     - ``_nor2_0``, ``_nor2_1``
     - NOR
   * - ``INVx2``
     - ``_inv_0``, ``_inv_1``
     - inversion, the multiplexer's select
   * - ``BUFx2``
     - ``_buf_0``
     - a buffer or a delay on a hold miss
   * - ``AOI22x1``, ``OAI22x1``
     - ``_aoi22_0``, ``_oai22_0``
     - two-level logic
   * - ``XOR2x1``
     - ``_xor2_0``
     - parity and comparison
   * - ``AO22x1``
     - ``_ao22_0``
     - a two-input multiplexer with ``_inv_1`` on its select
   * - ``SDFHx1``
     - ``_flop_0``
     - a register, clocked by its region's tree
   * - ``TIELOx1``
     - ``_tie``
     - drives the cluster's tie net ``spare_REGION_NN_low``

Clusters stand one to three to a tile of about 23 x 22 um, more where the
logic is dense: 64 in the FFT region, 61 in the equalizer, 38 in the slicer
and statistics region, 2 each in the input and host regions and one each in
the control and AHB regions. None stands within 4 um of a macro or of the
rx_clk trunk. The cells are fixed and, but for the flops, dont_touch, so
placement, repair and the ECO stage leave them as they are.

Every input of a cluster is on its tie net and every output is open. To use a
cell, move its input pins from the tie net to the functional nets and
connect its output, then reroute the nets that changed. A spare flop already
hangs on a leaf of its region's tree and is timed. Its scan enable and scan
input are tied low, so it is on no chain. Leave it so, or stitch it in and
add a shift cycle to its chain. An ECO's own sign-off configuration lists
the cells that it uses under the ``[frozen]`` table's except list, for example
``spare_fft_07_*``.

Sign-off needs no setting for the spare cells. Its structure check judges
the lane's ports and nets, and an open output or a cell input on a tie net is
neither a constant output nor an unread input there. The spare flops' data
pins are tied, so they start no path and need no constraint.

Views
-----

``make views`` builds every view from the final layout into ``build/views/``
and reads each one back: the layout in KLayout, the abstract, netlists,
parasitics and constraints in the layout tool, and each timing model in the
timer. It fails on a view that is missing, empty or unreadable. No view is
committed, so build them from the commit that you take.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Contents
   * - layout
     - ``rx_lane.gds``
     - none
     - the lane merged with the standard cells' layouts, as sign-off judged
       it. The three memory cells are empty, because the memories ship no
       layout, so your merge must supply them.
   * - abstract
     - ``rx_lane.lef``
     - none
     - the die as SIZE, the 269 signal pins on M5 and M7 at the north edge,
       VDD and VSS pins on the M9 straps, and blockages of M1 to M8 over the
       whole die (M8 holds the lane's own supply straps)
   * - timing model
     - ``rx_lane_ss.lib``
     - SS
     - port timing of the lane, written in a session that reads the slow
       corner alone
   * - timing model
     - ``rx_lane_ff.lib``
     - FF
     - the same at the fast corner, from a separate session
   * - netlist
     - ``rx_lane.v``
     - none
     - for timing and simulation
   * - netlist with supply pins
     - ``rx_lane_pg.v``
     - none
     - VDD and VSS on each cell, for LVS and power-aware checks
   * - parasitics
     - ``rx_lane_ss.spef``, ``rx_lane_ff.spef``
     - SS and FF
     - the routed wires as sign-off extracts them. The kit has one set of
       extraction rules, so both files hold the same values.
   * - constraints
     - ``rx_lane_func.sdc``, ``rx_lane_shift.sdc``
     - both
     - plain SDC with every figure resolved, which your timer reads alone
   * - trunk report
     - ``trunk_report.txt``
     - SS and FF
     - rx_clk insertion, spread and skew by region on the routed wires

The timing models were written from the func constraints without their
port driving cells, because the model writer would otherwise count the
driver of the clock pin into every arc. Their clock-to-output arcs leave the
derates out, while the setup and hold arcs include them, so time the
``rx_lane`` cell under the same 5% derates as the func constraints. The reset inputs carry no arcs, since they are
bounded by a maximum delay without a clock, and ``scan_out`` has no timing in
the func models. ``make views`` compares each model's setup, hold and
clock-to-output at the ADC, FEC and AHB ports with the lane's own flat timing
at the same corner and fails beyond 3 ps.

What rests on an estimate
-------------------------

The three memory types (``fakeram7_64x21``, ``fakeregfile_32x46`` and
``fakeregfile_64x64``) have a typical-only timing view, which the lane uses at
both corners with a derate of 10% in place of the 5% of the cells. All
timing figures that involve a memory are therefore estimates. This covers the
paths into and out of the memories, the 50 ps of hold that each memory input
asks, and the clock latencies, which include the memories' clock pin loads.
The Liberty views carry these estimates into your timing.

The memories' power is the specification's, 1.1 mW for each
``fakeregfile_32x46``, 1.6 mW for each ``fakeregfile_64x64`` and 0.6 mW for
each ``fakeram7_64x21``, 29.6 mW for the 26 memories of a lane at 1.47 GHz,
to which sign-off adds what their Liberty views state (101.5 mW in the
memories in all at 625 ps). The specification gives no figure at 1.6 GHz.
Scaled by 680/625 the memories would draw about 2.6 mW more, which sign-off
does not add, so the power at 1.6 GHz is given with that shortfall as an
estimate of its own. The lane's 158.1 mW at 625 ps and 154.1 mW at 680 ps on
the workload (whole sign-off run of commit 79e9e1e and its run at 680 ps) and
the drop figures rest on them and are estimates.

Six-tap lane (release 3.0)
--------------------------

The six-tap lane is built in two levels: the tone lane block ``rx_tone_lane``, hardened once, and
the top ``rx_lane``, which places it four times. Its ports, registers and bench are those of the
lane, and ``CONFIG`` reads 6. The specification's section on the six-tap lane gives the block's
ports, its budgets, the pin window and the outline rule. Build it with the ``t6-`` targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make t6-block``
     - the block from synthesis to its routed layout, GDS and views in ``build/t6/rx_tone_lane``
   * - ``make t6-top-gds``
     - the top on the block's views, to its routed layout and merged GDS in ``build/t6/rx_lane_t6``
   * - ``make t6-function``
     - sign-off's lock, design, bench and mutant checks of both levels
   * - ``make t6-check-floorplan t6-check-route t6-scan-shift-routed``
     - the project's floorplan, routed and scan shift checks of both levels
   * - ``make t6-block-equivalence t6-top-equivalence``
     - each level's final netlist proved equal to its RTL, the lanes compared at their pins at the top

The top's GDS holds the block's layout, merged from ``build/t6/rx_tone_lane/final.gds``, so take
both from one build. The block's timing views are written one corner to a session from its
constraints without the port driver and without the pin window, and the top's trunk is balanced
against the insertion delays of the block's two clock ports that the views step writes to
``views/clock_pins.txt``. A block rebuilt with other trees needs the top's tree built again.

Your chip's supply must feed the top's M9 straps, which join the blocks' M8 straps by vias. The
drop limit is shared: 1.2% inside the block, fed at its M8 straps, and 1.8% at the top from the
bumps.
