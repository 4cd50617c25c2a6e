Area recovery
=============

Release 1.0 placed and routed 162,577 cells for a lane whose plan expected
about 57,000 at two taps. This record counts the cells by class and by unit,
gives the cause and the fix of each saving, and keeps the 1.0 figures as the
baseline.

The counts come from ``make area-classes``, which reads the synthesized
netlist ``synth.v`` and the routed netlist ``final.v`` and sorts every cell
into one class. An inverter is sorted by the cell that drives it (a flop, an
adder cell, which here means a full adder or a majority gate, or other
logic). Hold cells are the cells that hold repair named, and clock cells are
the tree's buffers and gates. A cell without a hierarchical name takes the unit
of the nearest register or memory that it feeds. ``make area-classes-fails``
runs the count on four bad netlists (two drivers on one net, a statement that
is not a cell, a cell cut off, no cells), and each must fail.

Baseline: release 1.0
---------------------

Both netlists are those of the clean build of commit e46957a, the build of
the 1.0 sign-off. Synthesis of the current main reproduces its ``synth.v``
byte for byte. The lanes' equalizers and slicers are counted together, four of
each.

Synthesized netlist, 153,070 cells and 28,599 inverters:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Inverters after a flop
     - after an adder
     - after other logic
     - Adder cells
     - Buffers
     - Other logic
     - Cells
   * - transform (``u_fft``)
     - 15,847
     - 4,612
     - 3,533
     - 5,426
     - 6,220
     - 137
     - 35,180
     - 70,955
   * - equalizers (``u_pteq``)
     - 12,132
     - 2,478
     - 1,672
     - 2,196
     - 3,138
     - 576
     - 17,704
     - 39,896
   * - slicers (``u_slicer``)
     - 7,620
     - 2,509
     - 2,025
     - 1,965
     - 3,854
     - 189
     - 16,121
     - 34,283
   * - input (``u_input``)
     - 932
     - 675
     - 32
     - 86
     - 55
     - 7
     - 1,028
     - 2,815
   * - packer, FEC side, AHB, registers, clocking
     - 1,335
     - 1,132
     - 6
     - 252
     - 20
     - 25
     - 2,346
     - 5,121
   * - total
     - 37,866
     - 11,406
     - 7,268
     - 9,925
     - 13,287
     - 934
     - 72,379
     - 153,070

Routed netlist, 162,577 cells, 30,510 inverters and 2,682 hold cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Inverters
     - Adder cells
     - Buffers
     - Clock cells
     - Hold cells
     - Other logic
     - Cells
   * - transform
     - 15,847
     - 14,240
     - 6,251
     - 876
     - 786
     - 745
     - 35,824
     - 74,569
   * - equalizers
     - 12,132
     - 7,161
     - 3,151
     - 674
     - 328
     - 669
     - 18,324
     - 42,439
   * - slicers
     - 7,620
     - 6,785
     - 3,862
     - 470
     - 248
     - 941
     - 16,437
     - 36,363
   * - input
     - 932
     - 840
     - 55
     - 114
     - 52
     - 114
     - 1,092
     - 3,199
   * - packer, FEC side, AHB, registers, clocking
     - 1,337
     - 1,484
     - 19
     - 306
     - 116
     - 213
     - 2,532
     - 6,007
   * - total
     - 37,868
     - 30,510
     - 13,338
     - 2,440
     - 1,530
     - 2,682
     - 74,209
     - 162,577

The kit's libraries in use have no multiplexer cell, so the multiplexer
column of the count reads 0 throughout and is left out here.
