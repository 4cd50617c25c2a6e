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

Causes and fixes
----------------

Each change below was judged by synthesis of the whole lane with the
release's settings and counted with ``make area-classes``'s script. The
synthesized count of one text moves by up to about 2% with the order in which
synthesis meets the gates, so a step's share is its own trial's figure, and
shares under about 1,500 cells are not told apart from that spread.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Inverters
     - Cause and fix
   * - release 1.0
     - 153,070
     - 28,599
     -
   * - constant product, constant group, inverted partial products
     - 150,216
     - 27,815
     - The odd pair's last transform stage multiplies by W[32] = -j on every
       cycle, through a general complex product whose factor register held a
       constant. It is now a swap and a saturating negation on a five-stage
       delay line. With two taps the equalizer's first tail group is the
       rounding constant alone, and its 224 flops went. The multipliers hold
       their partial products inverted, which the adder cells' inverted sums
       and the flops' inverted outputs meet without inverters.
   * - factor select in transform stages 3 and 4
     - 145,654
     - 26,578
     - These stages use two or four twiddle factors, but held each 48-bit
       factor in flops, so their products saw 48 free bits. They now hold the
       one or two exponent bits that change and look the factor up behind
       them, so each product sees constant or shared factor bits.
   * - squarer for the error power
     - 140,551
     - 25,256
     - The error power squared each part with a general 17 x 17 multiplier
       in two partial products. A square needs half the partial products, and
       fits one stage.
   * - half adder and inverting majority in synthesis
     - 139,567
     - 23,958
     - Synthesis barred every cell of the weakest drive, the half adder and
       the inverting majority among them, so an adder tree restored the
       polarity of each carry with an inverter. Both cells are now free.
   * - tone loop five cycles shorter
     - 135,630
     - 23,709
     - Each equalizer held a tone's coefficient words and input signs for
       the 16 cycles from read to its error, and each slicer held z for five
       cycles while it read the tone state. The equalizer now sends the tone's
       index and page to the slicer five cycles ahead of z, so the slicer's
       reads and feedback products are done when z arrives. The lines lost
       2,700 flops (34,292 left).
   * - synthesis at high effort
     - 130,942
     - 22,965
     - Synthesis at its default effort missed the clock by 86 ps by its own
       estimate, and layout repair then added about 3,800 buffers. At high
       effort it missed by 57 ps with fewer cells, and placement and the
       tree stage added 3,136 repair buffers in place of 3,830.

The last row is the synthesis of commit 34e10eb, the build of this release.
The tree stage also repairs hold to 0 ps now (5 ps at the memories) in place
of 5 ps (15 ps), since the ECO repairs every miss on the routed wires with
sign-off's extraction. On the netlist of a2a0ef7 that took the tree stage's
hold cells from 2,165 to 2,034.

What did not work
-----------------

* Registers that hold their complement. Synthesis chose the complement for
  10,482 registers of the lane when its register policy allowed it (with
  merges of equal registers and removal of constant ones as well), which gave
  138,332 cells and 23,138 inverters on the RTL of release 1.0. Synthesis
  sets the policy for the whole lane, so the trial covered every unit at
  once. Sign-off's register check (``signoff run --only rtl`` on a layout of
  that netlist) failed: 18,870 of 36,436 registers' next states differ from
  the RTL, because it pairs each register with the RTL's by name and value.
  Complement registers are therefore not shipped, and the inversions stay in
  the RTL where a register's complement serves (delay lines, partial
  products).
* Registers equal to others or constant from reset, removed by synthesis.
  With the register policy that keeps names and polarity but lets such
  registers go, synthesis gave 141,849 cells on the RTL of release 1.0, but
  sign-off's register check failed for 4,758 of 37,099 registers, mostly
  copies of the tone metadata in the four tone lanes that were merged into
  one. The fixes above instead remove the constant registers from the RTL.
* Every cell of the weakest drive. Freeing all of them cut the inverters to
  22,993 but raised the cells to 159,071, since synthesis then spends the
  area it saves on more and smaller gates. Only the half adder and the
  inverting majority were freed.
* The factor select in transform stages 1 and 2. With eight factors in
  stage 2 the table before the product became the latest path (80 ps short by
  the synthesis estimate), and with sixteen in stage 1 135 ps short, for no
  saving beyond the spread of synthesis.
* Memory clock pins one stage earlier. Hanging each group of memories on one
  strong buffer fed from the net above its leaf, in place of a copy of the
  leaf's driver and a buffer at each pin, left the hold cells after the tree
  at 2,545 (1,448 at memory inputs), against 2,556 (1,484) in release 1.0.
  The worst hold into a memory at FF before repair read -29.2 ps, against
  -24.1 ps in release 1.0, so the memories did not come out earlier than the
  flops that launch into them. Why was not traced within this release, and
  the change was not kept.

After: build of commit 34e10eb
------------------------------

``make area-classes`` on the clean build of 34e10eb:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 synthesized
     - 1.1 synthesized
     - 1.0 routed
     - 1.1 routed
   * - flops
     - 37,866
     - 34,292
     - 37,868
     - 34,294
   * - inverters after a flop
     - 11,406
     - 9,744
     - 11,496
     - 9,884
   * - inverters after an adder
     - 7,268
     - 5,671
     - 7,190
     - 5,632
   * - inverters after other logic
     - 9,925
     - 7,550
     - 11,824
     - 9,429
   * - adder cells
     - 13,287
     - 12,309
     - 13,338
     - 12,316
   * - buffers
     - 934
     - 985
     - 2,440
     - 2,546
   * - clock cells
     - 5
     - 5
     - 1,530
     - 1,296
   * - hold cells
     - 0
     - 0
     - 2,682
     - 2,356
   * - other logic
     - 72,379
     - 60,386
     - 74,209
     - 61,619
   * - cells
     - 153,070
     - 130,942
     - 162,577
     - 139,372

By unit, routed:

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 cells
     - 1.1 cells
     - 1.1 flops
     - 1.1 inverters
     - 1.1 hold cells
   * - transform
     - 74,569
     - 60,918
     - 15,341
     - 10,889
     - 764
   * - equalizers
     - 42,439
     - 38,034
     - 9,988
     - 6,362
     - 601
   * - slicers
     - 36,363
     - 31,548
     - 6,696
     - 5,541
     - 660
   * - input
     - 3,199
     - 3,010
     - 932
     - 792
     - 92
   * - packer, FEC side, AHB, registers, clocking
     - 6,007
     - 5,862
     - 1,337
     - 1,361
     - 239
   * - total
     - 162,577
     - 139,372
     - 34,294
     - 24,945
     - 2,356

Shares of the saving at synthesis (22,128 cells): constant product,
constant group and inverted partial products 2,854; factor select 4,562;
squarer 5,103; half adder and inverting majority 984, on a separate trial of
the same text; the shorter loop 3,937; high effort 4,688. The spread of
synthesis blurs shares under about 1,500 cells.

The routed lane has 139,372 cells, 6,628 under the goal of 146,000. The
inverters (22,965 at synthesis) and the hold cells (2,356) miss their
targets, and stand in ``tb/pending``. Of the hold cells, 1,158 stand at
memory inputs (1,484 in release 1.0) and 426 on scan hops within a region.
The memories ask for 50 ps of hold, about one hold cell's delay more than a
flop's clock-to-output at FF, although their clock pins already come 8 to 18
ps before their regions' means at SS (trunk report of the routed build). The
rx_clk skew on that build is 48.1 ps at SS with 5% OCV and path pessimism
removed (54.1 ps in release 1.0), and the insertion at most 304.0 ps.

Build of the release candidate
------------------------------

Two layout steps follow this count. Commit 91f909c makes the scan enable's
leaf buffers SLVT in the ECO, because sign-off's extraction gave one leaf of
78 enable pins 326.3 ps of slew at SS against 320 ps. Commit 8f07586 orders
each scan run leaf by leaf after the tree is built (run record "Hold
buffers"). The netlist at synthesis is the same. ``make gds`` at 8f07586
redid the stages from the tree on over the clean build of 9e41266, whose
earlier stages have the same inputs. ``make area-classes`` on that build gives 130,942 cells and 22,965 inverters at synthesis,
as above, and ``make hold-classes`` gives 2,142 hold cells after the ECO in
place of 2,356.

Hold cells took three attempts, none of which reached 2,000:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hold cells after the ECO
     - Cause addressed
   * - tree stage repairs hold to 0 ps (5 ps at the memories), commit 34e10eb
     - 2,356
     - margin padded at the tree that the ECO would have repaired anyway
   * - memory clock pins one stage earlier, on the RTL of release 1.0
     - 2,545 after the tree against 2,556 (not routed)
     - memories clocked no earlier than their launching flops
   * - scan runs ordered by leaf, commit 8f07586
     - 2,142
     - scan hops between two leaves of one region

What is left is memory write data (993 cells), whose 50 ps of hold exceed a
flop's clock-to-output at FF by about one hold cell, and hold between regions
(397), where the slicer and equalizer trees come about 18 ps later than the
input and FFT trees at FF.
