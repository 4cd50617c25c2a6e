Hold cells by class
===================

The frozen lane carried 5,859 hold cells after its ECO stage, against the
plan's 2,000. ``make hold-classes`` counts the cells that hold repair named
after each stage that adds them (clock tree, routing, and the two ECO runs),
and sorts each one by the pin at the end of its chain: a memory input, a scan
input, a flop's data input in the same clock region as its launching flop or
in another, an input or output port, or other logic.

Before: build of 32b54d1
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12

   * - Class
     - after the tree
     - after routing
     - after the ECO
   * - memory inputs (all pins)
     - 1,657
     - 1,659
     - 1,660
   * - scan shift within a region
     - 438
     - 1,436
     - 1,621
   * - functional, flop to flop within a region
     - 280
     - 1,027
     - 1,242
   * - functional, flop to flop between regions
     - 290
     - 773
     - 968
   * - ports
     - 10
     - 205
     - 212
   * - other (logic, between clocks, scan between regions)
     - 117
     - 153
     - 156
   * - total
     - 2,792
     - 5,253
     - 5,859

The routing stage added 2,461 cells, although no end missed hold on the
global routes (worst hold +21.1 ps at SS and +0.7 ps at FF before its repair).
The repair's own log gives the cause: 2,342 ends that met hold were padded
"for coupling and variation", because the stage asked for a margin of 0 ps and
the repair pads every end near that margin unless told to keep nothing in
hand. Those cells land in the classes of the ends that were closest to 0 ps,
so they grew every class but the memory inputs, which the tree stage had
already taken to a 15 ps margin.

Fixes
-----

* Routing repairs only the ends that miss hold. The final ECO stage now
  repairs func hold on the extracted wires before it repairs shift, so a few
  picoseconds lost between the global routes and the extracted wires are
  mended where they are seen, with the routed cells locked. The ECO reads the
  parasitics of OpenROAD's extractor, as sign-off does.
* The macros' clock pins no longer load the leaf nets of their region (see
  the trunk report record): each group of macros has its own copy of its
  leaf's driver. This moved the macro clock pins of the FFT and slicer
  regions up to 30 ps earlier, towards the flops that launch into them.

After: build of e46957a
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Class
     - after the tree
     - after routing
     - after the func ECO
     - after the shift ECO
   * - memory inputs, write data
     - 1,149
     - 1,149
     - 1,149
     - 1,149
   * - memory inputs, addresses and enables
     - 335
     - 335
     - 335
     - 335
   * - scan shift within a region
     - 442
     - 443
     - 443
     - 443
   * - functional, flop to flop between regions
     - 308
     - 322
     - 323
     - 407
   * - functional, flop to flop within a region
     - 253
     - 254
     - 254
     - 254
   * - other (logic, between clocks, ports, scan between regions)
     - 69
     - 75
     - 76
     - 94
   * - total
     - 2,556
     - 2,578
     - 2,580
     - 2,682

The routing stage now adds 22 cells. The func ECO times the layout on the
extraction that sign-off uses, which showed 42 ends below 0 ps at FF (worst
-3.8 ps) that the router's own extraction had not; after the ECO's balancing
of the clock regions (see the clock skew record) 7 ends were left and took 2
cells. The shift ECO takes 102, most of them between regions, where the three
trees meet under scan_clk. The build of 7f4c0ee, before the ECO read sign-off's
extraction, ended at 2,638.

What remains
------------

The memory inputs hold 1,484 of the 2,682 cells: 1,149 on the 1,204
write-data pins, about one delay cell a pin, and 335 on the address and
enable pins. The memories ask for 50 ps of hold at every corner and the
specification adds 8 ps of hold uncertainty, while a scan flop's
clock-to-output at FF is 33 to 50 ps. The tree stage keeps 10 ps more at the
memories because their timing rests on a typical view only, so each
flop-to-memory path needs 15 to 30 ps of delay: one HB1 or HB2 cell. Pulling
the memories' clock pins earlier would spare these cells, but the
specification's 60 ps skew covers the memories' clock pins with the flops,
and the trunk report leaves only about 6 ps of it unused at SS.

Scan shift within a region (443) and functional paths within a region (254)
are direct flop-to-flop connections whose capture flop sits on a later leaf
of the same tree, by up to the region's spread of 7 to 20 ps at SS. A scan
input asks for about 7 ps of hold at FF after a clock-to-output of about
33 ps, so a hop needs a cell once its capture clock is some 20 ps later than
its launch. Paths between regions (407) see the difference between region
means as well, which the ECO brings within 14 ps at SS and 25 ps at FF, and
in shift the three trees meet under scan_clk.

The figures rest on the memories' typical-only timing views and are
estimates. Commands: ``make hold-classes``, which ``make signoff`` runs, on the
clean build of e46957a; the counts before came from the same script on the
build of 32b54d1.

Release 1.1: build of 34e10eb
-----------------------------

The tree stage now repairs hold to 0 ps, and to 5 ps at the memories, in
place of 5 ps and 15 ps, since the ECO repairs every remaining miss on the
routed wires with sign-off's extraction. The netlist of release 1.1 has 2,700
fewer flops in the tone loops and none of the constant product registers.
``make hold-classes`` on the clean build of 34e10eb:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Class
     - after the tree
     - after routing
     - after the func ECO
     - after the shift ECO
   * - memory inputs, write data
     - 910
     - 910
     - 910
     - 910
   * - memory inputs, addresses and enables
     - 247
     - 247
     - 248
     - 248
   * - scan shift within a region
     - 426
     - 426
     - 426
     - 426
   * - functional, flop to flop between regions
     - 227
     - 238
     - 301
     - 388
   * - functional, flop to flop within a region
     - 277
     - 277
     - 277
     - 277
   * - other (logic, between clocks, ports, scan between regions)
     - 86
     - 86
     - 88
     - 107
   * - total
     - 2,173
     - 2,184
     - 2,250
     - 2,356

The total is 2,356 against the plan's 2,000, which stays open. The memory
inputs take 1,158 cells (1,484 in release 1.0). Which of the changes brought
that drop was not traced. On this build the memories' clock pins come 8 to
18 ps before their regions' means at SS. A trial that hung each group of memories on one buffer a stage
above its leaf left the count after the tree unchanged (run record "Area
recovery").

Scan runs ordered by leaf: build of 8f07586
-------------------------------------------

On the build of 9e41266 every one of the 426 hold cells on scan hops within
a region sat between two flops on different leaves of the tree. The chains
are stitched by location before the tree exists, so 8,767 hops joined two
leaves, and the skew between leaves of one region (up to about 20 ps at FF)
then asked for a hold cell on some of them. The clock tree stage now orders
each run of a chain that stays in one region and on one edge leaf after
leaf, nearest first, keeping the run's flops, its entry and its exit, so the
chains keep their lengths, lock-up latches and ends. That left 1,415 hops
between leaves and removed 28 repair buffers and inverters that only served
old hops. ``make hold-classes`` on the build of 8f07586 (its stages from
the tree on, over the clean build of 9e41266):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Class
     - after the tree
     - after routing
     - after the func ECO
     - after the shift ECO
   * - memory inputs, write data
     - 993
     - 993
     - 993
     - 993
   * - memory inputs, addresses and enables
     - 254
     - 254
     - 254
     - 254
   * - scan shift within a region
     - 46
     - 46
     - 46
     - 46
   * - functional, flop to flop between regions
     - 245
     - 252
     - 313
     - 397
   * - functional, flop to flop within a region
     - 337
     - 337
     - 337
     - 337
   * - other (logic, between clocks, ports, scan between regions)
     - 93
     - 93
     - 95
     - 115
   * - total
     - 1,968
     - 1,975
     - 2,038
     - 2,142

The hold cells fell by 214. The scan class fell by 380, but a hold cell
that sits on a flop's output before it branches counts in the class of its
first load, so 143 cells that the scan hops shared with memory inputs and
functional loads now show in those classes. ``make scan-shift-routed``
traced the 16 chains of 2,140 or 2,141 flops on this layout and shifted
through all of them.

The total stays over 2,000. Most of what the ECO adds (144 of 174) is hold
between regions: the tree stage and the ECO balance the region means with
pads, but the slicer and equalizer trees stay about 18 ps later than
the input and FFT trees at FF (ECO log: input 184.3, FFT 191.2, equalizer
198.5, slicer 202.6 ps), so paths from the transform into the tone lanes
need delay at FF. A faster slicer and equalizer tree would be the next step.
