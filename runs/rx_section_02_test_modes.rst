========================================
rx_section run 02: shift mode in the flow
========================================

Run 01 routed clean but left the shift mode untimed, and sign-off failed on
shift hold, the raw reset bound and the scan clock's port skew. This run
puts the shift mode into every stage behind the clock tree and gives
``scan_clk`` a real tree. The synthesized netlist was rebuilt between the
two runs (16,551 to 16,708 cells), so the layout was redone from the
floorplan.

Changes
=======

- From the tree on, each stage reads the functional and the shift
  constraints as two modes, each with a scene at the slow corner. Repair
  then sees the shift hold paths and the 6.0 ns bound on the raw resets.
- The port buffer and the repair buffers on ``scan_clk`` are taken off
  before the trees, and a tree is built on that net in the shift mode, to
  the four lane clock muxes. The lane domains now shift about 0.5 ns after
  the mean of the core domain instead of 1.4 ns.
- The lane clock muxes keep their cells, and the tree builder copies no
  clock gate or mux (run 01 had made five copies of the lane 3 mux).
- The scan inputs get their port buffers in the tree stage, since the
  chains are only stitched after global placement.

Hold repair in shift put about 0.8 ns in front of each capture flop at the
slow corner. The functional setup slack of the lane inputs stays above
1.8 ns at the typical corner, and the data arrival over each lane's 20
capture flops still spreads by 0.17 ns at most.

Sign-off subset (slack, electrical, clocks, placement, routing, antenna,
grid), all passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       22 of 22 items passed
    figures: setup_slack_ns=0.89831 hold_slack_ns=0.037589 port_skew_ns=0.538 clock_slew_ps=54.6

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - setup, sign-off, func slow / fast
     - not kept
     - +0.898 / +1.876 ns
   * - hold, sign-off, func slow / fast
     - not kept
     - +0.259 / +0.073 ns
   * - hold, sign-off, shift slow / fast
     - -1.134 / -0.375 ns
     - +0.228 / +0.038 ns
   * - recovery, sign-off, shift slow
     - -0.629 ns
     - +1.486 ns
   * - port skew, shift, scan_clk (limit 0.8 ns)
     - 1.157 ns
     - 0.538 ns
   * - core_clk sink latency, slow, min / mean / max
     - 1.22 / 1.32 / 1.42 ns
     - 1.17 / 1.26 / 1.36 ns
   * - lane clock skew, slow (limit 0.5 ns)
     - 0.07 ns
     - 0.20 ns
   * - capture data spread (limit 0.4 ns)
     - 0.02 ns
     - 0.17 ns
   * - overflow, router violations
     - 0, 0
     - 0, 0
   * - cell area, utilization
     - 511,478 um2, 65%
     - 525,347 um2, 67%

The latencies are the flow's own, midway between early and late on
extracted wires. The flow repairs hold at the slow corner only, so the
fast-corner shift hold of 0.038 ns (``scan_in[2]`` into a lane flop) is
what sign-off found, with no margin kept for it.
