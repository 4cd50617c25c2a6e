First whole sign-off run
========================

The first whole run of ``signoff run signoff/rx_lane.toml`` (with ``-j 4``)
judged the routed lane of commit 3115758: 169,320 synthesized cells, 184,538
placed, routed on M2 to M7 with no router violation. It took 47 minutes and
ended ``SIGNOFF FAIL`` with 18 checks passed, 11 failed and 5 not
applicable::

    PASS  lock, size, placement, design, grid, lvs, coverage, corners, macros,
          bench, routing, exceptions, constrained, clocks, sdc, drc, mutants, goals
    ERROR rtl, structure, crossings, equiv, power, ir
    FAIL  electrical, parasitics, slack, gatesim
    ERROR record

Memory in use, sampled a few times during the run with other jobs beside it,
stayed under 27 GB of the machine's 47 GB. DRC passed on the
windows that the deck drew (105 of 522), with the markers of 15 rules that
stock blocks break too left unjudged. LVS traced every pin and port to its
net; the kit has no device-level deck.

Classes of violation
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - What the report says
     - Cause
     - Fix
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final), parasitics
     - ``Cannot add cell `\macro_clock_0' because a signal with the same
       name was already created``; 108 nets without parasitics
       (``macro_clock_*``)
     - The tree stage named each macro clock buffer like the net it drives,
       and the trunk buffers, pad buffers, the scan_en tree and the scan
       select inverter likewise. The netlist that sign-off writes from the
       DEF then declares a wire and a cell of one name.
     - Cells renamed with a ``_buffer`` or ``_inverter`` suffix (commit
       57a2bbd). Every check behind the netlist reader was left unjudged.
   * - electrical
     - ``port_buffers: 199 ports meet logic with no buffer or pad between:
       adc_data[10], ...``
     - The flow buffered no port. ADC pins went straight to the capture
       flops, and the scan-mode gates straight to the outputs.
     - Placement buffers every port but the clocks, the ports that the
       constraints hold constant included (commit 3c22b99).
   * - slack, hold in shift
     - ``hold/shift/SS: -0.1686 ns ... u_ahb.request_toggle/QN to
       u_ahb.u_rx.u_request_sync.stage1/D; 70 of 114796 endpoints miss``
     - In shift scan_clk drives all three trees. The host_clk and hclk trees
       were about 60 ps deep against 290 ps for rx_clk, so every functional
       crossing into rx_clk flops (command words, Gray pointers,
       synchronizer inputs) missed hold by up to 169 ps.
     - The tree stage delays both small trees to the rx_clk mean (11 buffers
       each, commit 3c22b99).
   * - slack, output hold in shift
     - ``output_hold/shift/FF: -0.058302 ns ... u_ahb.req_wdata[26]/QN to
       scan_out[0]``
     - The flow repaired hold in func only, and the short hclk tree clocked
       the chain's last flop early.
     - Same fix as above; the scan outputs now also pass a port buffer.
   * - slack, hold in func
     - ``hold/func/FF: -0.00072 ns ... u_mult_gain_real.p[15]/QN to
       u_ahb.u_rx.settle_count[0]/SI``
     - A scan hop across regions, repaired to 0 ps of margin on the global
       routes and 0.7 ps short after extraction.
     - Chains are stitched region by region (commit 2dac763), which removed
       most hops between regions.
   * - gatesim, synthesized netlist
     - ``fails from ones: Assertion failed in ...u_reorder.u_macro: read and
       write of address 63 on one edge``
     - From an all-ones start every memory enable is high at address 63 until
       the synchronous resets act, and the memory model's same-address
       assertion judged those power-up values.
     - The models arm the check on the first edge with both ports idle
       (commit fd7577f).
   * - record
     - ``runs/signoff.csv has no row for rx_lane``
     - No run had been recorded.
     - The next whole run is recorded.

Timing of this run
------------------

Setup passed in every mode and corner (worst 15.8 ps, func at SS). Hold
failed only as above. All figures that touch a memory rest on its typical-only
view with a 10% derate and are estimates.

The crossings check, which would have written the drafts of the
``[[crossing]]`` entries, did not run, because it reads the same netlist.
