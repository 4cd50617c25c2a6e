rx_clk skew with 5% OCV
=======================

The specification holds rx_clk to 380 ps of insertion and 60 ps of skew at
SS with 5% OCV. Until this record the trunk report measured the spread of
late arrivals on the clock-tree database with estimated wires (30.6 ps at SS
on the build of 47ddab4), and the whole sign-off run of 47ddab4 recorded
``clock_skew_ns`` = 0.071 without naming its clock.

What the 71 ps is
-----------------

The trunk report now asks the timer for the skew of rx_clk between launch
and capture registers that a path joins, at each corner, with the
constraints' 5% derates and path pessimism removal, on the routed layout and
the parasitics that sign-off extracts. The timer's own report adds the clock
uncertainty of the check, and its worst pair at first was a regional gate's
enable check, which is the plan's one-cycle path into a gate clocked early on
the trunk. The report leaves that check out and gives the skew with and
without the uncertainty.

Sign-off's ``clock_skew_ns`` follows the larger of the setup and hold skew of
rx_clk in func at SS, without the uncertainty: on the clean build of e46957a
it records 55.0 ps where the trunk report gives 54.1 ps (setup) and 53.7 ps
(hold), the difference being the two timers' own. On the build of 32b54d1,
whose layout matches that of 47ddab4, the trunk report on sign-off's
extraction gives:

::

  ss     all          37367    277.8             331.4     53.6
  ss     timer      setup skew   59.1 ps,   79.1 with the 20 ps uncertainty
  ss     timer      hold  skew  -72.3 ps,  -80.3 with the 8 ps uncertainty:
         u_clocking.u_rx_reset.q$_DFF_P_/CLK at 249.5,
         g_lane[2].u_slicer.state_ren_q$_DFF_P_/CLK at 329.7, CRPR 7.8

So the 71 ps of the frozen lane's record was the hold skew of rx_clk at SS
in func, from the ungated branch to a late slicer register, and it was over
the specification's 60 ps. The earlier trunk report had missed it, because it
took the spread of late arrivals only and priced the wires with the router's
own extraction (30.6 ps).

Causes and fixes
----------------

Three causes set the skew, each found in the trunk report's regions and a
walk of the slicer tree with the latency of every buffer.

* A slicer branch late by 15 ps. The memories' clock pins were hung, after
  the tree was built, on the input net of the nearest leaf buffer. Six memory
  buffers on one such net made it 106 um long, and its leaves and memories
  arrived at 308 to 320 ps against 298 to 300 ps for the rest of the region.
  Each group of memories near one leaf now has its own copy of the leaf's
  driver, fed one level up.
* A reorder memory late by 30 ps. Its clock buffer copied the nearest leaf,
  which was a BUFx4. The buffer at each memory clock pin is now one BUFx12f.
* The east leg of the trunk late by about 15 ps. The router's own extraction
  priced the wide trunk wires lighter than OpenROAD's extractor, which
  sign-off uses, and the tree stage balanced the regions on estimated wires.
  On sign-off's parasitics the equalizer, slicer and control regions arrived
  at 303 to 312 ps and the input region at 283 ps, and the timer's hold skew
  at SS read 62.4 ps. The ECO stage now extracts the routed layout as
  sign-off does and, before its hold repair, adds a pad buffer ahead of a
  padded region's gate while the spread of the region means shrinks. It took
  three (input, ungated branch, FFT).

Before and after
----------------

Figures in ps at SS, trunk report on the routed layout. The first column
rests on the router's extraction, the others on sign-off's; 7f4c0ee was
measured on the router's extraction only.

.. list-table::
   :header-rows: 1

   * - Figure
     - 32b54d1, router's extraction
     - 32b54d1
     - e46957a
   * - insertion, latest sink
     - 324.9
     - 331.4
     - 320.6
   * - spread of late arrivals, all sinks
     - 43.7
     - 53.6
     - 29.7
   * - timer's setup skew, 5% OCV, CRPR
     - 51.6
     - 59.1
     - 54.1
   * - timer's hold skew, 5% OCV, CRPR
     - 59.5
     - 72.3
     - 53.7
   * - sign-off's ``clock_skew_ns``
     - 
     - 71 (47ddab4)
     - 55.0

The build of 7f4c0ee, with the memory groups and the strong memory clock
buffers but before the ECO read sign-off's extraction, gave 29.8 ps of spread
and 48.8 ps and 50.4 ps of skew on the router's extraction.

On the clean build of e46957a (``make signoff``), the trunk report gives:

::

  corner region       sinks      min     mean      max     skew   macros
  ss     all          37367    290.9             320.6     29.7
  ff     all          37367    180.8             216.8     35.9
  ss     timer      setup skew   54.1 ps,   74.1 with the 20 ps uncertainty
  ss     timer      hold  skew  -53.7 ps,  -61.7 with the 8 ps uncertainty
  ff     timer      setup skew   39.2 ps,   59.2 with the 20 ps uncertainty
  ff     timer      hold  skew  -48.9 ps,  -56.9 with the 8 ps uncertainty
  PASS

The worst setup pair runs from the FFT region's late tail (316.2 ps) to an
equalizer register at 254.3 ps early arrival, and the worst hold pair from
the input unit's ``fft_first`` (254.7 ps) to the FFT's tail queue
(316.2 ps). Both are within the 60 ps, with 6 ps to spare, and the whole
sign-off run of e46957a records ``clock_skew_ns`` = 0.055. Counted with the
uncertainty, the setup figure would be 74.1 ps; the report judges the skew
without it, as sign-off does.

The report also bounds each region's skew over every pair of its sinks,
crediting only the gate's own output as the common path (at SS: input 18.7,
FFT 35.6, equalizer 36.7, slicer 37.2, control 14.6, ungated 56.1 ps). The
skew of a region's own paths cannot exceed its bound.

Not done
--------

The within-region spread (15 to 20 ps in the FFT, equalizer and slicer
trees) was left as the tree builder made it. The regions are balanced by
whole pad buffers of about 16 ps at SS, so their means stay up to 14 ps apart
at SS and 25 ps at FF.
