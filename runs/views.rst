Hand-off views
==============

``make views`` on the clean build of e46957a, after ``make signoff``, wrote
every view into ``build/views/`` and read each one back in 202 s:

::

  views: rx_lane.gds                     188638118 bytes
  views: rx_lane.lef                         48196 bytes
  views: rx_lane.v                        21859290 bytes
  views: rx_lane_ff.lib                     603294 bytes
  views: rx_lane_ff.spef                 233567851 bytes
  views: rx_lane_func.sdc                   105640 bytes
  views: rx_lane_pg.v                     26737422 bytes
  views: rx_lane_shift.sdc                   56453 bytes
  views: rx_lane_ss.lib                     596707 bytes
  views: rx_lane_ss.spef                 233567851 bytes
  views: trunk_report.txt                     3106 bytes
  views: PASS, every view read back, in 202 s

The netlists hold 162,603 cells with the 26 memories, without fill, decap and
tap cells, and 271 ports. The written SDC, read alone with the netlist, gives
the same slack in every path group as the source constraints (rx_clk setup
+9.483 ps and hold +22.140 ps at SS in func, scan_clk hold +20.310 ps at SS in
shift).

Timing models against flat timing
---------------------------------

Each Liberty model was written in a session with its corner alone, from the
func constraints without their driving cell, on the parasitics of sign-off's
extraction. The check times a wrapper of the model and the routed lane at the
same corner and compares every port figure. Figures in ps, worst port of each
kind and the largest difference over all ports of that kind; they rest on the
memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - SS flat
     - SS model
     - SS largest difference
     - FF flat
     - FF model
     - FF largest difference
   * - ADC (65)
     - setup
     - -223.51
     - -223.51
     - 0.01
     - -144.05
     - -144.05
     - 0.00
   * - ADC (65)
     - hold
     - 316.34
     - 316.34
     - 0.01
     - 202.65
     - 202.65
     - 0.01
   * - fec_ready
     - setup
     - 31.70
     - 31.70
     - 0.00
     - 1.65
     - 1.65
     - 0.00
   * - fec_ready
     - hold
     - 210.35
     - 210.36
     - 0.01
     - 131.54
     - 131.54
     - 0.00
   * - FEC outputs (65)
     - clock to output, late
     - 508.96
     - 509.38
     - 0.48
     - 289.29
     - 289.53
     - 0.25
   * - FEC outputs (65)
     - clock to output, early
     - 381.77
     - 381.69
     - 0.14
     - 219.90
     - 219.71
     - 0.20
   * - AHB inputs (55)
     - setup
     - 305.38
     - 305.38
     - 0.06
     - 132.35
     - 132.35
     - 0.04
   * - AHB inputs (55)
     - hold
     - 222.12
     - 222.12
     - 0.01
     - 146.89
     - 146.89
     - 0.01
   * - AHB outputs (34)
     - clock to output, late
     - 520.64
     - 521.11
     - 0.47
     - 303.62
     - 303.86
     - 0.24
   * - AHB outputs (34)
     - clock to output, early
     - 378.88
     - 378.80
     - 0.14
     - 224.68
     - 224.48
     - 0.20

Both corners pass against the 3 ps tolerance (880 figures each). An input's
setup figure is how long before the clock pin's edge the port asks its data
to arrive, and its hold figure how long after the edge the data must stay;
the ADC's setup figure is negative because its flops capture on the falling
edge, behind the clock tree. The eight AHB inputs that the lane does not read
have no arc on either side.

Bad inputs
----------

``make views-check-fails`` on the same views passed 9 of 9: a model with one
arc of ``fec_valid`` moved by 20 ps and one without the hold arc of
``fec_ready``, an abstract without its VSS pin, a netlist without the
``fakeram7_64x21`` memories, a SPEF without the ``fec_valid`` net (against
the layout and against the other corner), an SDC with a variable and without
``fec_valid``'s output delays, and a layout of 100 x 100 um each failed with
their own message.
