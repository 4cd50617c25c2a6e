Spare cells
===========

The 1.1 layout had no spare cells, so no change could ever be made to it in
metal alone. The placement stage now fixes clusters of spare cells after
the scan chains are stitched and before repair (``flow/spares.tcl``), as the
floorplan section of the specification describes, and ``check-floorplan``
counts them by region.

Placement
---------

The core is cut into 12 x 8 tiles. The placed cell area over the free area
of a tile, whose mean over the core was 0.63, decides one, two or three
clusters; the keep-outs are the macros with 4 um and the rx_clk trunk with
4 um on each side. Each cluster's region is that of the clock net of most
flops within 12 um, and the control and AHB regions, which won no tile, got
one cluster at the middle of their flops::

    spares: fft 65 clusters, 845 cells
    spares: input 2 clusters, 26 cells
    spares: equalizer 60 clusters, 780 cells
    spares: host 2 clusters, 26 cells
    spares: slicer 41 clusters, 533 cells
    spares: ahb 1 clusters, 13 cells
    spares: control 1 clusters, 13 cells
    spares: 2236 spare cells in 172 clusters of 13, mean tile density 0.63

The first trial clusters had two flops each, 2,380 cells (1.7%); one flop a
cluster keeps the clock load of the spares to 172 sinks. On the routed
layout ``check-floorplan`` reads::

    check: ok   2236 spare cells in 172 clusters, 1.51% of 147996 placed cells; clusters by region: input 2, fft 65, equalizer 60, slicer 41, control 1, host 2, ahb 1

The count there includes the tap cells, which sign-off's cell count leaves
out. On a copy of the layout before the ECO with the spare cells removed, the
check fails as it should (``make check-fails``, 22 of 22 cases)::

    check: FAIL no spare cluster in region input
    check: FAIL 0 spare cells are 0.00% of 145601 placed cells

The placer's repair left the clusters alone and warned once a stage that
the 172 tie cells hold too many pins (RSZ-9918), which is intended: each tie
cell holds the 24 inputs of its cluster.

A chain that the tracers lost
-----------------------------

The first routed build with spare cells failed ``make scan-shift-routed``:
chain 7 ended after 1,375 of its 2,141 flops. The chain was whole. The
placement had moved, and setup repair in the clock tree stage had buffered
one chain net with an inverter pair whose second cell was a clock inverter
(``CKINVDCx16``), which the chain tracers of ``scan_chains.tcl``,
``check_floorplan.tcl`` and ``scan_reorder.tcl`` did not follow. They now
follow clock inverters too, and all 16 chains of 2,140 or 2,141 flops were
traced and shifted, with the 172 spare flops on no chain.

Sign-off settings
-----------------

None were needed. Before the whole run, ``signoff run --only`` with
placement, structure, crossings, equiv and electrical passed on this
layout: the spare cells' open outputs and tied inputs are neither constant
outputs nor unread inputs of the lane, and the spare flops, whose data pins
are tied, start no path. ``make equivalence`` proved the final netlist with
the spare cells equal to the RTL.

Before and after
----------------

The whole sign-off run of the clean build gave these figures against those
of release 1.1 (see the run record "Whole sign-off run of the 1.2 build"):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (8f07586)
     - 1.2 (4438b95)
   * - placed cells
     - 139,118
     - 141,243
   * - hold cells after the ECO
     - 2,142
     - 1,956
   * - worst setup, func at SS
     - +16.3 ps
     - +24.8 ps
   * - power on the workload
     - 154.5 mW
     - 153.5 mW
   * - rx_clk insertion at SS, skew for setup and hold at SS
     - 304.9 ps, 48.6 ps, 47.8 ps
     - 293.4 ps, 47.3 ps, 54.3 ps

The hold cells and the power both fell although cells were added: the new
placement is a different one, and the spare cells themselves draw 0.12 mW.
Hold skew at SS rose by 6.5 ps, to 54.3 ps against the limit of 60 ps, between
an FFT tone tag register and an equalizer tail register (trunk report).
