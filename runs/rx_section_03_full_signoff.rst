========================================
rx_section run 03: full sign-off
========================================

The whole sign-off ran on the run 02 layout (netlist of 16,708 cells,
routed DEF and GDS of ``make layout-section``). Every layout, timing and
deck check passed, among them DRC with the kit's main and extra rules and
LVS. What fails lies outside the layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - structure
     - fail
     - 4 lockup latches (``scan_lockup_0_0`` to ``scan_lockup_3_0``) and 2
       unread inputs (``cfg_width[0]``, ``cfg_width[1]``) not listed under
       ``[[allow]]``
   * - gatesim
     - fail
     - 0 of 24: on the synthesized and on the final netlist,
       ``cfg_in_ready``, ``cfg_out_valid`` and ``pix_valid`` are high at
       4.2 ns while ``rst_n`` is low
   * - power, ir
     - error
     - the workload fails on the final netlist: the bench expects
       ``scan_out`` low while the chains are not stitched, but the final
       netlist has them stitched (first at 412.5 ns)
   * - record
     - error
     - ``runs/signoff.csv`` has no row for ``rx_section``
   * - mutants
     - open
     - 24 of 30 caught (80%, at least 85%)
   * - drc, lvs, routing, antenna, grid, placement
     - pass
     - 0 markers, 0 opens, 0 shorts, 0 router violations
   * - slack, clocks, electrical, sdc, constrained
     - pass
     - setup +0.898 ns, hold +0.038 ns (shift, fast)

The structure items need ``[[allow]]`` entries in the sign-off
configuration, or an RTL change for the unread width bits. The gate-level
failure at 4.2 ns shows on the synthesized netlist as well, so it is not
caused by the layout. The bench's rule on ``scan_out`` does not know that
the final netlist carries stitched chains.

DRC and LVS were run a second time after the GDS writer stopped putting time
stamps into the file (``--only drc,lvs``, both passed again in 6 minutes).
Density was not checked.
