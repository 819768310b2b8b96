==========================================
rx_section run 01: first route to GDS
==========================================

The partition went from its placed database through the clock trees,
global and detailed routing and fill to a GDS, with the flow timing only
the functional mode at the slow corner. The layout itself came out clean
(no overflow, no router violations, no antenna faults), and every
functional check passed. The sign-off subset failed on the shift mode,
which the flow never looked at.

Cause
=====

- ``scan_clk`` is a clock only in shift. In the functional mode it was a
  data net, so it got a ``sg13g2_buf_1`` port buffer and a chain of small
  repair buffers on its way to the four lane clock muxes (0.8 ns slew).
  The tree builder also copied the lane 3 mux five times and sized two muxes
  down. The lane domains therefore shifted 1.4 ns later than the core
  domain, which broke hold on every path between the two and on the lane
  data inputs, whose shift budget counts from the mean arrival.
- In shift the raw ``rst_n`` reaches every flop through the synchronizer
  bypass with a 6.0 ns bound. In the functional mode that tree is timed from
  the synchronizer over a whole cycle, so repair had left a chain of 30
  ``buf_1`` rebuffers in it.
- ``buffer_ports`` ran before the chains were stitched, so the four scan
  inputs had no port buffer.

Sign-off lines::

    fail hold/shift/slow_1p08V_125C: -1.1342 ns, lane_data_3[14] to u_lane3.capture_word[14]/D; 75 of 10115 endpoints miss
    fail recovery/shift/slow_1p08V_125C: -0.62925 ns, rst_n to u_deskew.g_lane[3].g_entry[19].value[9]/RESET_B
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.1569 ns (at most 0.8), u_lane3.g_entry[0].value[9]/CLK at 2.77, mean 1.614
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0] to scan_in[3]

Fix (run 02)
============

- The stages behind the tree time the shift mode beside the functional
  one, each in its own scene, so repair sees the shift hold paths and the
  raw reset bound.
- The buffers on ``scan_clk`` are taken off before the trees, and a tree is
  built on it in the shift mode. The clock muxes are ``dont_touch`` and the
  tree builder copies no gate.
- The scan inputs get their port buffers once the chains exist.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
   * - setup WNS, flow, func slow (extracted)
     - +0.73 ns
   * - hold, flow, func slow
     - +0.21 ns
   * - hold, sign-off, shift slow / typ / fast
     - -1.134 / -0.661 / -0.375 ns
   * - recovery, sign-off, shift slow
     - -0.629 ns
   * - overflow, router violations
     - 0, 0
   * - cell area, utilization
     - 511,478 um2, 65%

Only the sign-off subset (slack, electrical, clocks, placement, routing,
antenna, grid) was run. DRC and LVS were not run on this layout.
