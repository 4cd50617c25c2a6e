Clock tree and the rx_clk trunk
===============================

The tree stage (``make cts``) builds the rx_clk trunk by hand, hangs the
five regional gates on it as placement left them, builds one tree below each
gate and one for the ungated sinks, balances them all to one latency, and then
repairs setup and hold at SS and FF. The figures come from the layout of the
floorplan with the corrected memory pairs (see the run record on routing).

Trunk and gates
---------------

Placement had left the rx_clk scan mux 64 um east of the pin. The stage moves
it under the pin and puts an SLVT ``BUFx16f`` root buffer below it. The trunk
runs 87 um down M7 to the middle row, where three buffers stand at the
junction: the west leg (31.5 um of M6) to the FFT gate, the east leg
(113.6 um of M6) to the equalizer, control and slicer gates, and the root of
the ungated branch. The input gate hangs on the vertical trunk. The routed
lengths by layer are taken from ``routed.def``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Place (um)
     - Off the trunk (um)
     - Sinks
     - From the centre of its sinks (um)
   * - input
     - 104.44, 154.98
     - 0.03
     - 792
     - 57.5
   * - FFT
     - 70.74, 89.64
     - 0
     - 15,856
     - 4.4
   * - equalizer
     - 190.30, 89.64
     - 0
     - 12,149
     - 10.3
   * - slicer and statistics
     - 217.24, 89.64
     - 0
     - 8,043
     - 4.8
   * - control
     - 208.01, 89.64
     - 0
     - 295
     - 30.3

The input gate stands at the point of the trunk nearest its region, which
lies west of the trunk. Each enable register is 1.51 um from its gate. The
stage found an inverter between every register and its gate, as the QN-only
flops need, and for the input and FFT gates also a buffer that the slew
repair of placement had added::

    cts: gate input at (104.44, 154.98), 0.03 um off the trunk, 57.5 um from the centre of its 792 sinks, enable u_clocking.enable_q[0]$_DFF_P_ 1.51 um away through INVx1_ASAP7_75t_L, BUFx8_ASAP7_75t_L

The kit's width table allows no double width on M6 and M7 (0.032 um, then
0.16 um), and the router wrote the first rule, at twice width and spacing, as
tapered minimum-width wire. The trunk now has 0.16 um wire with the 0.072 um
spacing that the kit asks of wide wires. 7 um of it near pins remain
tapered.

Trees and balance
-----------------

Each macro clock pin is taken off its region net before the tree builder
runs, and is then hung on a buffer of its own beside the pin, fed from the
net that feeds the nearest leaf buffer of its region's tree. All 47 rx_clk
macro clock pins are on their region's tree.

The region trees are built from SLVT buffers. In a trial with LVT buffers the
FFT tree alone took 224 to 231 ps below its gate at SS, against 173 to 182 ps
in SLVT. The 1,623 SLVT cells are 0.9% of the cells.

The small regions come out early, so the stage pads them with SLVT
``BUFx2`` cells ahead of their gate or branch root, one at a time, while the
measured delay of a pad promises a better balance over both corners. A pad
adds 18 ps at SS and 10.6 ps at FF, while the trees scale by about 0.65
between the corners, so the padded regions stay a little early at FF.

.. list-table::
   :header-rows: 1

   * - Region mean (ps)
     - input
     - FFT
     - equalizer
     - slicer
     - control
     - ungated
     - Spread
   * - SS before padding
     - 191.5
     - 283.3
     - 283.0
     - 276.6
     - 226.4
     - 210.2
     - 91.8
   * - SS with 12 pads
     - 285.0
     - 281.2
     - 279.4
     - 272.9
     - 280.7
     - 286.9
     - 14.0
   * - FF with 12 pads
     - 174.9
     - 181.7
     - 185.0
     - 174.3
     - 178.1
     - 184.8
     - 14.0

Every cell of the three trees is then set dont_touch, and the means are the
same after repair.

Repair after the tree
---------------------

The constraints are read again with the tree built, so that the port budgets
follow it. Setup at SS started at -9.8 ps on 54 ends and hold at FF at
-33.3 ps on 2,247 ends. Most hold misses were scan paths that cross between
regions, where no common tree is shared and the 5% derates act on the whole
latency; on an earlier layout the count at FF was:

.. list-table::
   :header-rows: 1

   * - Ends that miss hold at FF
     - Count
   * - scan input, equalizer to slicer
     - 773
   * - scan input, slicer to equalizer
     - 257
   * - scan input, equalizer to FFT
     - 161
   * - memory inputs
     - about 1,000
   * - functional inputs
     - 212

With ``BUFx2`` alone hold repair added 10,692 buffers. With the kit's
``HB1xp67`` to ``HB4xp67`` delay cells freed for hold repair only, it added
5,314 on the same layout, and 4,833 on this one (151 during setup repair,
4,682 in hold repair, with a 5 ps margin and 10 ps more into the memories).

.. list-table::
   :header-rows: 1

   * - After the tree stage (ps)
     - rx_clk setup
     - rx_clk hold
     - host_clk setup / hold
     - hclk setup / hold
   * - SS
     - +8.0
     - +18.6
     - +227.8 / +30.8
     - +307.2 / +24.8
   * - FF
     - +155.9
     - +6.1
     - +354.9 / +10.6
     - +365.9 / +5.5

No end fails, and TNS is 0 in every group. The worst hold into a memory,
after the 50 ps that its view asks, is +18.4 ps at FF
(``u_fft.g_lane[1].u_reorder.u_macro/wmask_in[42]``). Paths into and out of the memories
rest on their typical-only views with a 10% derate, so these slacks are
estimates. The stage ends with 181,290 cells without taps, at a placement utilization
of 65.2%.

Trunk report
------------

``make trunk-report`` measures the late arrival of each sink's active edge
from the rx_clk pin. On the tree stage's database it routes the tree globally
first: a new session prices the unrouted trunk as thin wire, which put the
east regions 60 ps late and read 71.7 ps of skew at FF, where the routes give
24.5 ps.

.. list-table::
   :header-rows: 1

   * - Database
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - ``cts.odb``, global routes
     - 298.2
     - 25.9
     - 198.2
     - 24.5
   * - ``routed.odb``, extracted
     - 294.3
     - 26.2
     - 192.6
     - 24.0

37,088 of the 37,321 rx_clk flops (99.4%) and all 47 macro clock pins are
behind a gate. The check was seen to fail twice: with the skew limit passed
as 20 ps, and on a copy of the database in which the FFT gate's output net
was moved onto its clock input::

    trunk_report: FAIL the fft gate clocks nothing
    trunk_report: FAIL only 56.9% of rx_clk flops are behind a gate
    trunk_report: FAIL 8 of 47 macro clock pins are not behind a gate
    trunk_report: FAIL, 3 checks failed

Open
----

The 8,070 hold buffers of the tree and routing stages are four times the
plan's 2,000, mostly on scan paths between regions. Stitching the chains
region by region would remove most of them. The memories' latency rests on
the clock pin load of their typical views.

After the RTL freeze
--------------------

Three changes followed the first sign-off run (see the run record on it).

* Chains are stitched region by region. On the same RTL (57a2bbd) the hold
  buffers fell from 8,070 to 5,037 in all (2,774 at the tree stage, 2,263 at
  routing), and the buffers in front of scan inputs from 4,923 to 1,707. The
  1,702 in front of memory inputs are now the largest share.
* The host_clk and hclk trees are delayed behind their muxes to the rx_clk
  mean, so that in shift the three trees clock together. Each took 11
  buffers: 289.0 and 290.1 ps at SS against 284.8 ps for rx_clk.
* The routed lane of the frozen RTL took 2,709 hold buffers at the tree
  stage and 2,024 at routing, and the ECO stage 411 more for shift (see the
  run record on the ECO), 5,144 in all against the plan's 2,000.

``make check-route`` on the final database of a clean build of commit
ae1afa2 gives, with the trunk report on the routed wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, worst sink (ps)
     - Skew over all 37,367 sinks (ps)
     - Widest region
   * - SS
     - 294.4
     - 32.4
     - slicer, 20.7
   * - FF
     - 191.1
     - 29.9
     - slicer, 18.9

37,087 of the 37,320 rx_clk flops (99.4%) and all 47 macro clock pins are
behind one of the five gates. These figures rest on the memories'
typical-only clock pin loads and are estimates.
