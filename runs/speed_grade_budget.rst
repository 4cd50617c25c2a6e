Speed grade budget
==================

Release 2.0 closes the lane at rx_clk 625 ps in the frozen outline. Before
any RTL change, release 1.2's RTL (build commit 4438b95) was synthesized
and placed at 625 ps with scan flops, regional gates, 5% derate and the
specification's uncertainty, and the register paths of rx_clk were listed by
unit and class (``make path-classes``, which reports every end within 20 ps
of failing on the placed database, with the cell depth of its data path and
the share of that delay in wires). The runs were made in scratch clones of
the release 1.2 tree with the SDC at 625 ps, on the flow that release 1.2
commits.

Synthesis at 625 ps
-------------------

Synthesis at 625 ps gave more cells and inverters than at 680 ps, for a
miss that its own estimate of the layout showed::

    Note: [FLOW-040] 137016 cells, 34292 of them registers, area 24355.0; the clock of 625 ps is missed by 112 ps
    Note: [FLOW-040] 130968 cells, 34292 of them registers, area 23662.0; the clock of 680 ps is missed by 57 ps

.. list-table::
   :header-rows: 1

   * - Placed at 625 ps, ideal clocks
     - 1.2 at 680 ps
     - netlist of 625 ps
     - netlist of 680 ps
   * - cells at synthesis
     - 130,968
     - 137,016
     - 130,968
   * - inverters at synthesis (ceiling 22,965)
     - 22,965
     - 23,422
     - 22,965
   * - cells after placement and repair
     - 143,373
     - 149,517
     - 146,337
   * - cells swapped to SLVT on paths that still missed
     - 0
     - 0
     - 2,266
   * - worst register path of rx_clk
     - +22.4 ps
     - +16.4 ps
     - +0.0 ps
   * - register ends within 20 ps
     -
     - 23
     - 1,070
   * - ADC capture (judged after the tree)
     - -38.3 ps
     - -65.6 ps
     - -65.8 ps

The netlist of 625 ps breaks the inverter ceiling by 457 and, at about
6,000 more placed cells, the ceiling of 146,000 placed cells. The netlist of
680 ps meets every register path at placement, so synthesis keeps its
680 ps target in both grades (``SYNTH_PERIOD_PS`` in the Makefile) and the
layout closes 625 ps.

Register paths at placement
---------------------------

On the netlist of 680 ps placed at 625 ps, no register path of rx_clk fails
and the freeze rule (at least -31 ps at SS) holds with 31 ps to spare. The
ends within 20 ps, worst first::

    unit               class               ends failing  worst ps depth wire %  worst end
    g_lane[n].u_slicer multiplier stage     128       0       0.0    16    0.3  g_lane[2].u_slicer.u_decide.u_mult_gain_imag.part_high_inverted[23]
    u_fft              multiplier stage     403       0       0.2    16    1.2  u_fft.g_pair[1].u_pipe.g_stage[3].u_stage.g_product.u_product.u_real.part_high_inverted[18]
    u_fft              adder                 42       0       0.4    17    0.5  u_fft.g_lane[3].u_split.part_sum_q[16]
    g_lane[n].u_pteq   adder                 13       0       1.0    12    1.1  g_lane[1].u_pteq.u_filter.half_real_q[1][33]
    g_lane[n].u_slicer slicer decision       41       0       1.0    15    0.3  g_lane[1].u_slicer.u_decide.error[15]
    g_lane[n].u_slicer squarer stage         78       0       1.0    12    1.7  g_lane[2].u_slicer.u_square_imag.square_inverted[23]
    g_lane[n].u_pteq   memory input          14       0       1.1    14    0.2  g_lane[3].u_pteq.wr_data_q[0][15]
    u_input            other logic            9       0       2.3    15    1.1  u_input.fft_data[70]
    g_lane[n].u_pteq   other logic           41       0       3.1    16    1.3  g_lane[2].u_pteq.u1_step0_imag[4]
    g_lane[n].u_pteq   multiplier stage     214       0       3.8    18    0.4  g_lane[2].u_pteq.u_filter.u_mult_ir.part_low_inverted[19]
    g_lane[n].u_slicer other logic           58       0       7.1    17    0.5  g_lane[2].u_slicer.u1_step_imag[3]
    u_fft              other logic           17       0       8.2    13    1.6  u_fft.g_lane[1].u_split.odd_q[5]
    g_lane[n].u_slicer memory input          12       0      12.0    13    1.5  g_lane[3].u_slicer.power_wdata_q[31]
    path_classes: 1070 register ends in the report, 0 failing

The near paths are the multipliers' second stages and the adders behind
them, 12 to 18 cells deep, with under 2% of their delay in wires. They are
logic-bound and met, so no RTL change has a reason in this report, no stage
is added and the latency bounds of the specification keep their slack.

Closing the layout
------------------

Three flows took the netlist of 680 ps through routing and the ECO at
625 ps (the flow's own extraction, one run each):

.. list-table::
   :header-rows: 1

   * - Flow
     - LVT setup repair
     - SLVT allowed at the tree and on the global routes
     - SLVT allowed at placement too
   * - cells after the tree's repair
     - 146,270
     - 141,049
     - 140,143
   * - cells after the ECO
     - 146,464
     - 141,206
     - 140,307
   * - SLVT share
     - 1.5%
     - 19.9%
     - 24.8%
   * - setup at SS after the ECO
     - +4.7 ps
     - +19.8 ps
     - +20.2 ps
   * - hold at FF after the ECO
     - +3.3 ps
     - +3.1 ps
     - +3.1 ps

After the tree the first timing reads -249.6 ps at SS, with the tree's
slews not yet repaired. LVT repair then closed by adding about 5,600
cells, against 3,100 in release 1.2 at the same step, and the layout then
held 5,200 cells more than release 1.2's (about 2,700 more inverters and
buffers and 2,300 more logic cells of rebuilt cones), which leaves no room
under 146,000.
With SLVT data cells open to setup repair after the tree and on the global
routes, the same paths close by threshold swaps, at 5,300 fewer cells and
15 ps more slack. Opening SLVT at placement too saves 900 more cells but
brings the share to 24.8%, too near the specification's 25% to leave room for
the ECO. The flow of release 2.0 therefore opens SLVT after the tree and on
the global routes only. Placement stays in LVT with its path-by-path SLVT
swap.

A flow that also barred the clock inverters (``CKINVDC*``) from all repair,
as the review of release 1.2 asked after one was put on a scan chain net,
placed 149,336 cells, with 4,088 repair buffers against 893, and 145,374
cells after the tree's repair. That is too near the ceiling, so the ban is
not applied, and the chain tracers' fix of release 1.2 (they follow clock
inverters) stands.

Skew after the ECO
------------------

On the flow that opens SLVT after the tree, the trunk report of the routed
layout failed the specification's skew limit at SS::

    trunk_report: ss     timer      hold  skew  -60.6 ps,  -68.6 with the 8 ps uncertainty: u_fft.g_lane[2].u_split.out_x[11]$_DFF_P_/CLK at 224.0, g_lane[2].u_pteq.x_q[0][11]$_DFF_P_/CLK at 291.6, CRPR 6
    trunk_report: FAIL hold skew 60.6 ps with OCV at SS over the limit of 60.0 ps

On the extracted wires the region means at SS were FFT 261.1 ps and
equalizer 282.4 ps. The tree stage balances the means on estimated wires,
which price the trunk's east leg lighter than extraction, and the ECO's
balancing could add a pad only to a region that the tree stage had padded.
The tree stage had padded the input, control and ungated branches but not the
FFT region, so the ECO padded only the input region. The ECO now prices a
region's first pad as the mean of the tree's pads (20.8 ps at SS, 12.6 ps at
FF) and may pad any region::

    eco: pad on input, region means ss free 267.1, input 273.3, fft 261.1, equalizer 282.4, slicer 279.9, control 275.8
    eco: pad on fft, region means ss free 267.1, input 273.3, fft 281.3, equalizer 282.4, slicer 279.9, control 275.8

.. list-table::
   :header-rows: 1

   * - Trunk report at SS
     - input pad only
     - input and FFT pads
   * - setup skew
     - 47.3 ps
     - 43.0 ps
   * - hold skew (limit 60 ps)
     - 60.6 ps
     - 52.8 ps
   * - hold cells after the ECO
     -
     - 1,973
   * - setup and hold at SS and FF (func)
     - +19.8 ps, +3.1 ps
     - +19.8 ps, +3.1 ps

What was not run
----------------

The budget runs are the flow's own timing, not sign-off's. The sign-off
figures of the build that release 2.0 commits are in the run record
"Sign-off of release 2.0".
