Checks of the routed layout
===========================

``make check-route`` reads ``routed.odb``, the database that ``flow/final.tcl``
turns into the final DEF and netlist, fill included. It runs
``scripts/check_route.tcl`` once in each mode, the floorplan and scan check
on the routed layout in each mode, and the trunk report on the routed wires
(into ``trunk_report_routed.txt`` of the build folder). It fails if any of
them fails. ``make scan-shift-routed`` shifts all 16 chains through the final
netlist, with the chains traced on the routed layout. ``make ci`` now runs the
flow through GDS, the routed scan shift, ``make check-fails`` and
``make check-route`` after the early checks.

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Fails on
     - Pending key that turns it open
   * - wiring
     - a signal net of two pins or more with no wire, or a pin of a routed
       net that no segment or via of its own net touches on the pin's layer
     - none
   * - supply
     - a VDD or VSS pin of any instance, fill and taps included, that is not
       on a POWER or GROUND net of its own kind
     - none
   * - drc
     - a marker in the router's ``route_drc.rpt``, or in a recount of the
       rules on the stored layout (``drt::check_drc``, 2 s); a missing report
       or a line that cannot be read
     - ``rx_lane:routing``
   * - vt
     - SLVT over 25% of the standard cells, the specification's limit
     - none
   * - slack
     - a negative setup or hold slack at SS or FF, on parasitics extracted as
       ``flow/route.tcl`` extracts them, in func and in shift
     - ``rx_lane:slack``

The SLVT share counts cells by their suffix (``_L``, ``_SL``, ``_R``) and
leaves out macros, taps, fill and decaps, because those have no timing role.
A cell of no known threshold fails the check.

Setup and hold take every path end of the timer, so recovery, removal and
clock gating checks count with them. Pulse width is left to sign-off. The
wiring item finds a missing wire and a pin that its wire misses, but not a
break inside a wire that still reaches all of its pins.

An item of the drc or slack kind is reported as open, and does not fail, when
``signoff/pending`` has a row whose name matches ``rx_lane`` and whose check
is ``routing`` or ``slack``, whatever its item. A row without a reason fails
the check. A missing file lists nothing.

The floorplan check needed two changes for the routed layout. It read signal
wires with a method that the database does not offer for routed nets, and
stopped at the M8 and M9 check, so it now walks the shapes with OpenROAD's
shape iterator and counts a via by its top layer. It also lost chain 15 at
the buffer that repair put between the scan_out gate and its port, and now
follows such buffers to the port.

Results on the routed layout
----------------------------

The layout was built from commit 57a2bbd in
``/var/cache/gwydir/h4/rx_lane`` and gives the figures of the run record on
routing.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - wiring
     - 196,351 signal nets routed, 693,420 pins reached
   * - supply
     - 706,924 supply pins on VDD or VSS
   * - drc
     - no marker in the router's report, none in the recount
   * - vt
     - 184,538 cells, 182,915 LVT and 1,623 SLVT (0.88%)
   * - floorplan check, func and shift
     - all checks pass, M8 and M9 carry supplies only, 16 chains of 2,363 to
       2,364 flops, every end timed in func
   * - trunk report
     - PASS, skew 26.2 ps at SS and 24.0 ps at FF, insertion 294.3 ps
   * - scan shift of ``final.v``
     - all 16 chains pass, 170 s of simulation

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - SS
     - +7.3
     - +22.6
     - +378.5
     - -160.1, 71 ends
   * - FF
     - +94.7
     - +4.0
     - +616.2
     - -125.4, 73 ends

Shift hold
----------

The check fails, and ``make ci`` with it, on hold in shift. No stage repairs
or reports the shift mode, so this had not been seen::

    check_route: FAIL shift ss hold  worst -160.1 ps at u_ahb.u_rx.u_request_sync.stage1$_DFF_P_/D, 71 failing ends
    check_route: FAIL shift ff hold  worst -125.4 ps at u_ahb.u_rx.u_request_sync.stage1$_DFF_P_/D, 73 failing ends

In shift all three clock muxes select scan_clk, so paths that cross between
domains in func become paths of one clock. The hclk and host_clk trees are
short, while the rx_clk side reaches its flops through the trunk, 212 ps
later on the worst path at SS. At SS, 62 of the 71 ends are D pins behind
such crossings (the AHB request synchronizer and command registers, the read
pointer synchronizer of the packer, the reset crossings into rx_clk). Seven
are the first SI pins of chains, fed from scan_in with a minimum input delay
of 0, and two are scan_out ports. The worst path::

    u_ahb.request_toggle$_DFFE_PP_/CLK    133.8  (u_ahb_mux, one leaf buffer)
    u_ahb.u_rx.u_request_sync.stage1/CLK  346.2  (u_rx_mux, trunk, free-running tree)
    data arrival 212.4, required 372.4, slack -160.1

The shift constraints time these D pins because the synchronizer flops are
on no chain and scan_en is not held by a case value. The simulation does not
see these paths, because it runs without cell delays.
Either hold repair in shift mode or an exception with a written reason is
needed before sign-off. Until then CI stops at ``check-route``.

Bad inputs
----------

``make check-fails`` makes each bad input from the good build, under
``cases`` in the build folder, runs the check on it and passes only where the
check fails with the expected line. It also runs the pending cases, which
must pass with the item open. The recipes are in ``tests/cases``:
``route_broken.tcl`` removes the wires of one net, moves one cell 20 sites,
disconnects one VDD pin, lays one net as a single M8 segment and writes a
rule report around the moved cell. ``slvt_swap.tcl`` swaps every third LVT
cell to SLVT, ``floorplan_rows.tcl`` removes the top 40 rows of the
floorplan and lowers the core to match, and ``text_cases.sh`` writes
constraints with rx_clk at 450 ps and a report with one garbled line. The
``pending_*`` files are the pending lists of the cases. All 16 expectations
held, in about a minute::

    check_route: FAIL 1 of 196351 signal nets with two pins or more have no routing
    check_route: FAIL 4 of 693418 pins of routed signal nets are not reached by their wires
    check_route: FAIL 1 of 706924 supply pins are not on a VDD or VSS net
    check_route: FAIL router report: 14 violations (6 Metal Spacing, 2 Min Area, 6 Short)
    check_route: FAIL recount on the layout: 16 violations (8 Metal Spacing, 2 Min Area, 6 Short)
    check_route: FAIL no readable report .../cases/none.rpt
    check_route: FAIL .../cases/text/route_drc_garbled.rpt has a line that cannot be read: 'box at (184.3920, 11.5650) - (184.3960, 11.5830) on Layer M1'
    check_route: open router report: 14 violations (6 Metal Spacing, 2 Min Area, 6 Short); rx_lane:routing is pending: rule markers are listed open in this case
    check_route: FAIL 184538 cells without macros, taps and fill: 121949 LVT, 0 RVT, 62589 SLVT; SLVT 33.92%, limit 25.0%
    check_route: FAIL func ss setup worst -222.7 ps at u_fft.g_pair[1]...part_low[23]$_DFF_P_/D, 10704 failing ends
    check_route: open func ss setup worst -222.7 ps at ...; rx_lane:slack is pending: slack is listed open in this case
    check_route: FAIL tests/cases/pending_unreadable line 2 cannot be read: 'rx_lane:slack'
    check: FAIL core is 1.705:1
    check: FAIL utilization 66.16%
    check: FAIL signal net _000584_ uses M8 or M9
    trunk_report: FAIL skew 26.2 ps at SS over the limit of 10.0 ps

The runner itself was seen to fail twice. With the SLVT limit raised to 50%
in a copy of the scripts it reported ``FAIL slvt: wanted fail ... got exit
0`` and ended ``15 passed, 1 failed``. With a layout command that does not
run it stopped at the first recipe.

Times
-----

.. list-table::
   :header-rows: 1

   * - Target
     - Time
   * - ``make check-route``
     - 48 s
   * - ``make check-fails``
     - 1 min 7 s
   * - ``make scan-shift-routed``, final views included
     - 3 min 16 s
   * - synthesis through routing
     - 3 min 30 s
