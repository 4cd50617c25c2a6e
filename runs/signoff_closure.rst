Whole sign-off run of the closed lane
=====================================

``make signoff`` on a clean clone of commit e46957a rebuilt every stage from
synthesis to GDS (29 minutes), and then ran the project's own checks. The
whole sign-off run followed on the same build as
``signoff run signoff/rx_lane.toml -j 4 --record``, since a run with the
release bars compares its figures with the record and so cannot write it.
It ended, after 6,445 s::

    SIGNOFF PASS rx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. The run with ``--release`` on the same build is
given under Release below.

Figures
-------

Figures that involve a memory rest on its typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func at SS
     - +16.1 ps (``g_lane[2].u_pteq.tail_q[2][6]`` into the tail multiplier)
   * - hold slack, func and shift at FF
     - +4.1 ps (a line of the FFT's output swap)
   * - shift setup and hold at SS
     - +322.3 ps, +20.0 ps
   * - ``clock_skew_ns``, ``clock_latency_ns``
     - 0.055 (rx_clk, func, SS), 0.396 (scan_clk mean arrival in shift)
   * - power on the workload
     - 163.6 mW, of which 99.5 mW in the memories and 19.1 mW in the clock
   * - static drop, each rail fed at its own bumps
     - VDD 1.65% (11.5 mV), VSS 2.14% (15.0 mV)
   * - DRC
     - 0 violations on 105 of 522 windows; 109,752 markers in 16 rules
       that stock blocks break too, not judged
   * - coverage, lines and branches
     - 97.5%, 96.6%
   * - mutants, all and control
     - 28 of 30, 18 of 20 (survivors 5, 25, 100, 105)
   * - cells
     - 153,070 synthesized, 162,577 placed and routed, 26 memories
   * - die, core, utilization
     - 281.232 x 175.770 um, 276.912 x 173.070 um, 65.0% at the end
   * - wire, vias
     - 808,380 um on M2 to M7, 1,449,554 vias, 0 router violations

Own checks on the same build
----------------------------

All passed in ``make signoff``:

::

  check_route: ok   162577 cells without macros, taps and fill: 161045 LVT, 0 RVT, 1532 SLVT; SLVT 0.94%, limit 25.0%
  check_route: ok   func ss setup worst 9.5 ps ... 0 failing ends
  check_route: ok   func ff hold  worst 3.7 ps at u_ahb.transfer_wdata[8]$_DFFE_PP_/D, 0 failing ends
  check_route: ok   shift ff hold  worst 3.2 ps at g_lane[0].u_pteq.coef_line[12][57]$_DFF_P_/SI, 0 failing ends
  check: ok   die 281.232 x 175.770 um, 1.600:1
  trunk_report: ss     timer      setup skew   54.1 ps,   74.1 with the 20 ps uncertainty
  trunk_report: PASS
  scan_shift: all 16 chains shift the sequence, zeros and ones through with the expected shift
  reset_check: PASS every output known after reset, except where memory contents reach it
  equivalence: EQUIVALENT (exit 0)
  hold_classes: 2682 hold cells

The project's timer reads the same extraction as sign-off but is not the same
timer, so its worst setup (9.5 ps) and sign-off's (16.1 ps) differ on
different paths.

Worst paths
-----------

The ten worst setup ends of rx_clk in func at SS, from the project's timer on
sign-off's SS parasitics of this build:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - End
     - Class
   * - 9.5, 12.6, 13.8
     - FFT pair 1, stage 5: ``part_high[21]``, ``[19]``, ``[23]`` of the
       twiddle product
     - multiplier, first partial-product stage
   * - 14.7, 15.1, 16.4
     - FFT pair 0, stage 4: ``part_high[20]``, ``[21]``, ``[17]``
     - the same
   * - 15.3
     - FFT pair 0, stage 4: ``part_low[19]``
     - the same
   * - 16.0
     - equalizer lane 2, tail multiplier ``part_high[19]``
     - the same, in the equalizer
   * - 16.7
     - FFT pair 0, stage 3: ``u_imag.part_low[22]``
     - the same
   * - 16.9
     - FFT lane 1 real split: ``part_high[21]``
     - the same

Every one is the first stage of a pipelined multiplier: a registered factor
fans out into the partial-product selection (AO33, AO222), then two full
adders and the carry logic into the stage register. Logic depth limits it:
in the excerpt below the data takes 608 ps from the clock pin through the
flop and 13 cells, against a capture clock that arrives 48 ps before the
launch clock under the derates, 26 ps of which come back as path pessimism.

::

  Startpoint: u_fft.g_pair[1].u_pipe.g_stage[5].u_stage.g_product.factor[10]$_DFF_P_
    312.4 ^ ...factor[10]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
   65.4  377.8 ^ ...factor[10]$_DFF_P_/QN
   66.7  455.7 v _186684_/Y (AO33x2_ASAP7_75t_L)
   62.1  545.3 v _206303_/Y (AO222x2_ASAP7_75t_L)
   53.1  616.2 ^ _241574_/SN (FAx1_ASAP7_75t_L)
   72.7  717.1 v _253594_/SN (FAx1_ASAP7_75t_L)
   31.8  920.9 v _277466_/Y (XOR2x1_ASAP7_75t_L)
        920.9   data arrival time
        930.4   data required time (capture clock 943.9, uncertainty -20.0, CRPR +25.7, setup -19.3)
          9.5   slack (MET)

The worst hold ends at FF, by class:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slack (ps)
     - Class
     - Limited by
   * - func
     - 3.7 to 7.1
     - AHB input ports into ``transfer_wdata`` and ``early_addr``
     - the port's minimum input delay of 0 from the mean hclk arrival,
       against a capture register 22 ps later than that mean; one delay cell
       each
   * - func, shift
     - 4.1 to 5.1
     - direct flop-to-flop hops in the FFT's delay lines and multipliers
     - the skew between neighbouring leaves of the FFT tree
   * - func
     - 11.1 to 11.5
     - FEC interface skid and capture registers, mostly into scan inputs
     - direct hops between host_clk leaves
   * - shift
     - 3.2, 4.0
     - ``scan_in`` ports into the first flop of a chain
     - the port's minimum input delay of 0 from the mean scan_clk arrival

::

  Startpoint: ahb_hwdata[8] (input port clocked by hclk)
   158.0  158.0   clock network delay (propagated)
     0.0  158.0 v input external delay
    14.0  172.6 v input3734/Y (BUFx2_ASAP7_75t_L)
    14.0  186.6 v _193888_/Y (AO32x1_ASAP7_75t_L)
    10.4  197.0 v hold24755/Y (HB1xp67_ASAP7_75t_L)
          197.1   data arrival time
   180.4  180.4   clock network delay (propagated)
     8.0  188.4   clock uncertainty
     5.0  193.4   library hold time
           3.7   slack (MET)

Release
-------

The run with the release bars on the same build,
``signoff run signoff/rx_lane.toml -j 4 --release``, compared the 18 main
figures with the record written above and allows no open item. It ended
after 6,239 s::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

DRC ran on the 105 windows that the deck drew, not on the whole die. LVS
traced the GDS's metal and vias to the cells' pins, since the kit has no
device-level deck, and the memories are black boxes with no layout. The
memories' timing and power come from typical-only views and the
specification's figures.
