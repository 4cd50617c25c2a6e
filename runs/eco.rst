Shift hold by ECO on the routed lane
====================================

The tree and routing stages repair setup and hold in the func mode only. On
the routed lane of the frozen RTL, with the host_clk and hclk trees already
delayed to the rx_clk mean, ``make check-route`` still found hold misses in
shift::

    check_route: FAIL shift ss hold  worst -42.0 ps at g_lane[3].u_pteq.coef_line[0][56]$_DFF_P_/SI, 15 failing ends
    check_route: FAIL shift ff hold  worst -29.9 ps at u_packer.u_rptr_sync.stage1[6]$_DFF_P_/D, 51 failing ends

The ends are scan hops between regions and the first stages of the
synchronizers and held-data registers behind the crossings, which in shift
are timed on one clock through three trees.

Repair
------

``make eco`` (``flow/eco.tcl``) reads the routed database with the shift
constraints, extracts the wires and repairs hold with the delay cells and
3 ps in hand. A first version let detailed placement move the routed cells
around the new ones, and func setup at SS then fell to -16.1 ps on 7 ends.
Every routed cell is now locked while the new cells are legalized, the
touched nets are routed again, and fill is placed again.

The new cells still load the flops whose outputs feed both a slicer
multiplier and a repaired scan hop, so 7 func ends in the slicer of lane 0
missed setup at SS by up to 16.8 ps::

    Startpoint: g_lane[0].u_slicer.u_decide.error[16]$_DFF_P_
         4    2.7   21.6   60.0  334.4 ^ g_lane[0].u_slicer.u_decide.error[16]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)

A second step of the stage (``flow/eco_setup.tcl``) reads the result with
the func constraints and swaps the cells of each failing rx_clk path to their
SLVT twins, which keeps every footprint and wire.

.. list-table::
   :header-rows: 1

   * - Database
     - shift hold SS / FF (ps)
     - func setup SS (ps)
     - func hold FF (ps)
     - Cells
     - Router violations
   * - routed
     - -42.0 / -29.9
     - +10.3
     - +1.5
     - 166,650
     - 0
   * - ECO, cells free to move (rejected)
     - +26.9 / +10.0
     - -16.1
     - +1.5
     - 167,538
     - 0
   * - ECO, routed cells locked
     - +14.2 / +7.0
     - -16.8
     - +1.5
     - 167,061
     - 0
   * - ECO and 53 SLVT swaps
     - +14.2 / +2.9
     - +10.3
     - +1.5
     - 167,061
     - 0

The first three rows come from trials on the build of commit e4cc47b, and the
last from ``make check-route`` on a clean build of commit ae1afa2, which gave
the same routed figures. All rest on the project's own extraction and timer
and on the memories' typical-only views, so they are estimates. The ECO added
411 delay cells, and the final layout has 1,571 SLVT cells (0.94%).
