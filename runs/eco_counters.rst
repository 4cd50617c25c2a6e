Counter change in metal on the 2.0 layout
=========================================

Release 2.1 changes the statistics counters of the register unit (see the
Gwydir-RX lane interface document, section Registers) on the layout of
release 2.0, with spare cells and new wires only. The 2.0 sources stay as
they are: ``make`` still builds 2.0's database, and the change is the script
``make eco-counters`` on that database. The RTL change is the patch
``eco/counters/rx_regs.patch``, which make applies to a copy of the RTL.

Start
-----

The change starts from 2.0's final database, ``build/rx_lane/eco.odb``,
after 2.0's own hold and slew ECO stage, the database that 2.0's GDS is
written from. Two clean builds of commit 79e9e1e's flow, in two empty
clones, gave the same digest of its netlist and placement
(``make eco-start-digest``), and their final DEF, netlist and database are
identical byte for byte::

    start_digest: /var/cache/gwydir/r20/build/rx_lane/eco.odb 7388592c03406b8d724f4d76612acaef6dbc6f7f87050ceaabda3a16426254fa
    start_digest: /var/cache/gwydir/r21/build/rx_lane/eco.odb 7388592c03406b8d724f4d76612acaef6dbc6f7f87050ceaabda3a16426254fa

The digest is committed as ``eco/counters/start.sha256``, and the change
stops on any other start. ``make eco-fails`` moves one cell of the start by
a site and sees it stop::

    eco: FAIL the start build/rx_lane_eco/cases/moved/start.odb has digest 158a2626..., not the released layout's 7388592c...

The patch
---------

The patched RTL was synthesized (``make eco-synth``) and the changed
registers' cones compared with the 2.0 netlist. Each counter's clear is one
gate that ORs the register write of its address with the lane reset, and
bit 0 of each counter and ``STATUS.overflow`` each end in one gate before
the flop. So the change needs a read decode in place of the write decode,
taken to the three clear gates, and an OR into the four flops' data, for an
event in the cycle of a clear and for an overflow in the cycle of a
``STATUS`` clear:

.. list-table::
   :header-rows: 1

   * - Function
     - Logic
     - Spare cell
     - Distance to its pins
   * - read_upper_miss
     - NAND2 of the two upper-address terms of ``in_registers``
     - spare_equalizer_42_nand2_1
     - 3.3 um
   * - read_state_miss
     - NAND2 of DECODE and not ``command_write``
     - spare_equalizer_42_nand2_0
     - 2.2 um
   * - read_decode
     - NOR2 of the two above
     - spare_equalizer_42_nor2_0
     - 0.6 um
   * - read_live
     - NOR2 of not ``command_live`` and not ``req_valid``
     - spare_equalizer_44_nor2_1
     - 10.4 um
   * - register_read
     - AO22 used as AND2 (B inputs stay on the tie)
     - spare_equalizer_42_ao22_0
     - 7.8 um
   * - words_set
     - NOR2 of the inverted clear and inverted event of ``DROPPED_WORDS``
     - spare_slicer_15_nor2_1
     - 13.6 um
   * - words_bit0
     - AO22: old data of bit 0 or words_set, each with the reset inactive
     - spare_equalizer_41_ao22_0
     - 14.6 um
   * - symbols_set
     - NOR2, as words_set, for ``DROPPED_SYMBOLS``
     - spare_equalizer_41_nor2_1
     - 2.2 um
   * - symbols_bit0
     - AO22, as words_bit0
     - spare_slicer_15_ao22_0
     - 12.1 um
   * - count_set
     - AO22 used as AND2 of the clear and the symbol event
     - spare_equalizer_43_ao22_0
     - 20.0 um
   * - count_bit0
     - AO22, as words_bit0, for ``SYMBOL_COUNT``
     - spare_slicer_23_ao22_0
     - 17.4 um
   * - overflow_set
     - AO22: old data of ``overflow`` or the word-drop event, each with the
       reset inactive
     - spare_slicer_05_ao22_0
     - 24.7 um

The script ``eco/counters/connect.tcl`` names each net it reads and checks
it against the pin that drives it, then takes for each gate the nearest
unused spare of its kind outside the control and AHB clusters (those regions
have one cluster each). Three existing pins move from the register write
(``net7009``) to ``eco_register_read``: the A1 pins of the clear gates of
``DROPPED_WORDS`` and ``DROPPED_SYMBOLS`` and the A3 pin of that of
``SYMBOL_COUNT``. The D pins of ``dropped_words[0]``, ``dropped_symbols[0]``,
``symbol_count[0]`` and ``overflow`` move to the new AO22 outputs.

Twelve spares are used, seven in the equalizer region and five in the
slicer region, from seven clusters. 2,185 spare cells are left (1.48% of the
placed cells), in every region: the floorplan check with the used-spare list
reads::

    check: ok   2185 spare cells in 169 clusters, 1.48% of 147924 placed cells; clusters by region: input 2, fft 64, equalizer 61, slicer 38, control 1, host 2, ahb 1
    check: ok   12 used spares on their listed nets, left out of the count

Equivalence
-----------

``make eco-equivalence`` proves the changed netlist equal to the patched
RTL::

    equivalence: EQUIVALENT (exit 0)
    equivalence: 2794 points, 99 outputs and 2680 macro pins; 34943 register bits of the RTL, 34468 of the netlist

``make eco-differences`` pairs the registers of the 2.0 and 2.1 netlists by
name. 2.0's netlist is proved equal to 2.0's RTL by its release runs, and
the two differ at the counters and ``STATUS`` alone::

    equivalence: 65 points differ, in u_regs.dropped_symbols, u_regs.dropped_words, u_regs.overflow, u_regs.symbol_count
    equivalence: PASS every difference is in the changed registers

A direct proof of the changed netlist against 2.0's RTL was tried first. It
ended INCONCLUSIVE after its 300 s budget, with no relation found between
the registers, so the comparison is made against 2.0's netlist instead.

Routing
-------

An incremental route on the whole database moves neighbours and the rx_clk
trunk. The change therefore routes in a scratch session read from the
connected DEF (``eco/counters/route.tcl``), in which every net but the 38
whose connections change is made special, with its wires as special wires,
so that the router sees them as fixed shapes. The 38 nets are the 12 new
outputs, 19 existing nets that gain or lose a pin and the tie nets of the
seven clusters used. They are routed on M2 to M5, with no violation left.
Their wiring is then spliced into the connected DEF (``splice.py``), and the
database is read back from it.

``compare_wires.py`` then compares the wires of every net with the start:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - nets rerouted
     - 38, exactly the nets whose connections change; no clock net
   * - layers that the changed nets' old or new wires touch
     - M1 to M6 and V1 to V5 (only ``_037635_``, the symbol event, had
       an old wire on M6)
   * - layers unchanged
     - V6, M7, V7, M8, V8, M9
   * - new wires' top layer
     - M5

Sign-off's frozen check compared the final DEF with 2.0's and found no
change in base layers, clock tree, pins, pin order, outline or the held
layers, with 0 cells added, removed, moved or resized and 38 nets rerouted.

Timing
------

The new logic lies on paths from the register unit's command registers to
bit 0 of the counters. Its worst path is now the design's worst setup path
at 625 ps, from ``command_addr[3]`` through the read decode, the clear of
``SYMBOL_COUNT``, its bit-0 logic and count_bit0. The layout's own timing on
the extracted wires (``make eco-timing``), before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - rx_clk setup at SS, 625 ps
     - +19.8 ps (transform multiplier)
     - +15.1 ps (``symbol_count[0]``)
   * - rx_clk setup at SS, 680 ps
     - +74.8 ps
     - +70.1 ps
   * - hold at FF, func and shift
     - +3.2 ps (layout), unchanged
     - +3.2 ps
   * - ``symbol_count[0]`` setup at SS, 625 / 680 ps
     - +177.2 / +232.2 ps
     - +15.1 / +70.1 ps
   * - ``dropped_words[0]``
     - +154.0 / +209.0 ps
     - +44.6 / +99.6 ps
   * - ``dropped_symbols[0]``
     - +130.7 / +185.7 ps
     - +27.1 / +82.1 ps
   * - ``overflow``
     - +292.7 / +347.7 ps
     - +127.6 / +182.6 ps
   * - hold at FF into those four flops
     - +32.1 to +47.4 ps
     - +65.5 to +74.9 ps

The rx_clk trunk report on the changed layout gives the same insertion delay
(293.4 ps at SS) and skew (43.0 ps setup, 52.8 ps hold at SS) as 2.0. Four
sink latencies of the slicer and free groups moved by 0.1 ps, from the
coupling of new wires beside unchanged clock wires.

Sign-off
--------

Commit b6d6c19 was cloned into an empty folder beside the locked files,
2.0's layout built from an empty build folder (``make gds``, 9 min 12 s),
and the change made on it. Before the bench patch was final, sign-off's
logic, timing, layout and deck groups ran on that build (22 passed, with the
frozen check above), and its timing, power and ir at 680 ps (10 passed).
With the patches complete, ``signoff run signoff/rx_lane_eco.toml -j 4
--record`` ran on the same build, beside continuous integration and the
680 ps run, for 4,586 s::

    PASS  frozen       11 of 11 items passed, 482 s
    PASS  slack        36 of 36 items passed, 1312 s
    PASS  gatesim      24 of 24 items passed, 3724 s
    PASS  mutants      2 of 2 items passed, 4550 s
    PASS  goals        11 of 11 items passed, 0 s
    ERROR faults       0 of 3 items passed, 1 s
            error fault_power_never_idle: the project could not be copied: [Errno 28] No space left on device
    SIGNOFF FAIL rx_lane_eco (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The machine's disk had filled with old build folders; they were removed.
The fault check, run again on its own, then caught the fault of the 2.0
counters but not the two faults of the memory models::

    fail fault_power_same_address: no item of bench went from pass to fail

Those patches change ``rtl/rx_slicer.sv``, and 2.1's design reads the
patched copy in ``build/rx_lane_eco/src``, so the bench ran on unfaulted RTL
and passed. Each of them now has ``make eco-sources`` as its build step,
which copies the faulty RTL and applies the counter patches again
(commit df8b268). The record of 16 figures that the run wrote was committed
(commit 0534d62):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 record
     - 2.1 record
   * - setup slack, func at SS
     - +19.9 ps
     - +15.3 ps (``command_addr[3]`` to ``symbol_count[0]``)
   * - hold slack at FF
     - +1.8 ps (``ahb_haddr[6]``)
     - +1.8 ps, the same path
   * - workload power at 1.6 GHz
     - 158.1 mW
     - 158.05 mW
   * - cells at synthesis
     - 130,942 (2.0 RTL)
     - 130,491 (patched RTL, sign-off's reference for the equivalence)
   * - wire length
     - 716,948 um
     - 717,381 um
   * - bench cycles a symbol
     - 36
     - 36

The other figures of the whole run: static drop VDD 1.66% and VSS 2.15%,
coverage 97.5% of lines and 96.5% of branches, mutants 27 of 30 and 18 of 20
(the same five survive as in 2.0, now numbered 6, 16, 26, 105 and 106; the
four drawn in the register unit are caught or proved equivalent), gate-level
simulation of all twelve runs on both netlists from all ones and three
random starts, ``rtl`` with 31,147 registers proved and the rest, in the
multipliers, on random runs, DRC 0 markers on the drawn windows, and LVS
with 0 opens and 0 shorts.

Release runs
------------

With the record and the fault fix committed, the release commit ab3fa2f was
cloned into a new empty folder beside the locked files, and ``make
signoff`` ran there from an empty build folder. A first start at commit
4b38f4a stopped after 617 s, because the change's build folder did not yet
exist when its stamp was written; ab3fa2f makes it first, and ``make
signoff`` was started again in the same clone, keeping the 2.0 stages that
it had built. It built 2.0's layout, the change and the synthesis of the
patched RTL, and then ran:

* ``signoff run signoff/rx_lane_eco.toml -j 4 --release``: SIGNOFF PASS,
  31 passed, with record 18 of 18, faults 3 of 3, frozen 11 of 11 and goals
  11 of 11;
* sign-off's timing, power and ir at 680 ps on the same layout: 10 passed,
  setup +70.3 ps at SS, hold +1.8 ps at FF, 154.08 mW, drop VDD 1.64% and
  VSS 2.11%;
* ``eco-checks``: routed checks 0 failed in func and shift, 2,185 spare
  cells left and 12 used on their listed nets, trunk report PASS, scan
  shift through all 16 chains, the reset check on the patched RTL and the
  changed netlist, ``eco-equivalence`` EQUIVALENT, ``eco-differences``
  65 points all in the changed registers, and its bad input;
* ``eco-fails`` 6 of 6, ``hold-classes`` 1,973 within 2,200,
  ``area-classes`` (22,965 inverters at synthesis), ``mutant-proofs``,
  ``unit-mutants`` and ``gatesim-starts`` 480 of 480 (the twelve runs on both netlists from
  seeds 4 to 23);
* 2.0's configuration, ``signoff run signoff/rx_lane.toml -j 4 --release``,
  on the rebuilt start: SIGNOFF PASS, 30 passed, with record 18 of 18, so the
  rebuilt start is signed off with figures within 2% of 2.0's record.

``make signoff`` exited 0 after 9,920 s. Continuous integration
(``.ci/run`` with an empty home, on a clean clone of commit b709e5b) passed
in 1,702 s beside it.

What failed on the way
----------------------

The first connection run stopped with ODB-0370, because the spares and
their tie nets are dont_touch against repair; the script now clears the flag
on each spare it takes and on that spare's tie net. The first proof against
2.0's RTL was inconclusive, as above.
The first ``make signoff`` of the release stopped after 617 s: in an empty
build folder nothing had made ``build/rx_lane_eco`` before the change's
stamp was written. The stamps of the change now make the folder first.
