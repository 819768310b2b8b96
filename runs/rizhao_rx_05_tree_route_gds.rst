===================================================
rizhao_rx run 05: clock tree, hold, route and GDS
===================================================

Once the partition's routed views appeared, the top ran on from its
placement through the core clock tree, hold repair, global and detailed
routing, fill and extraction to ``final.def`` and ``final.gds``. Three
changes came first:

- The core clock mux is fixed right below the ``core_clk`` pin. The placer
  had put it beside the partitions, so the tree would have started with a
  wire across the core.
- Metal3 keeps a reserve of 0.35 in global routing instead of 0.5. What was
  left of the overflow lay on Metal3 in the band below the array, and the
  detailed router finished clean in about ten seconds, so it can spare the
  reserve.
- The router's own repair buffers nets against their switching neighbours
  on global routes. At the first try that put 56,619 buffers into 44,040
  nets and sent setup to -9.2 ns. A hook under ``tools/`` turns
  those cures off, since no limit of this design asks for them.

Clock tree
==========

The mean core_clk latency of the partition's 3,704 sinks, measured on its
routed database with its extracted parasitics at the slow corner, is
1.261 ns (1.172 to 1.363 ns). The tree is built against a copy of the
partition's slow view whose core_clk clock tree path is that mean, so each
partition branch is tapped 1.26 ns early. The SRAM views have no clock tree
path, so no SRAM is tapped early. At the slow corner, on extracted
parasitics (``reports/final_clock_tree.rpt``)::

    top sinks (SRAMs, flops)      2852   2.428 ..  2.780 ns
    u_section0 sinks              3704   2.485 ..  2.676 ns  pin  1.313 ns  mean  2.574 ns
    u_section3 sinks              3704   2.508 ..  2.699 ns  pin  1.336 ns  mean  2.597 ns
    insertion 2.780 ns (limit 5.1), skew 0.351 ns (limit 0.7)

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS at placement, ideal clocks
     - -0.31 / -0.59 ns
   * - WNS / TNS at global route, ideal clocks
     - -0.14 / -0.23 ns
   * - global route overflow of the placement
     - 37 edges, 43 tracks
   * - hold cells (CTS stage, route stage)
     - 1,400 and 240, of which 1,339 delay cells
   * - detailed route
     - 0 violations, 0 antenna violations
   * - setup / hold, slow, extracted
     - +0.52 / +0.16 ns
   * - setup / hold, typical and fast, own extraction
     - +1.86 / +0.07 ns and +1.91 / +0.02 ns

Hold margin
===========

With a hold margin of 0.1 ns at the slow corner the SRAM enables
(``B_MEN``, ``A_MEN``) ended at 0.00 ns at the fast corner. A margin of
0.15 ns brought them to +0.02 ns. Hold is still repaired at the slow
corner alone.

Failed
======

- The readout registers fixed above the array: 121 edges, -0.35 ns at
  placement.
- A partial blockage of 40% density over the band below the array: the
  placer ended at -2.67 ns with 2.7% of the die over capacity.
- The multiplexers moved to the foot of the gap that their bus climbs:
  167 edges, crowded at the gap mouths.
- The multiplexers 12 rows below the array instead of 6: 39 edges and
  better placement timing, but a deeper tree (3.43 ns) and reset recovery
  paths into bank 12 at -0.89 ns after routing.
- The 25,000 rebuffer cells taken off before global routing and the nets
  repaired again: 18,154 new buffers and 5,292 edges of overflow.

Unchecked
=========

- The shift mode is not timed at the top (the shared mode scenes hold the
  standard cells' Liberty alone, which the SRAMs and partitions stop), nor
  is ``scan_clk`` given a tree: it reaches the partitions' ``scan_clk`` pins
  as a buffered data net.
- No antenna cells stand at the partitions' pins, and the GDS has not been
  through the kit's DRC or LVS.
- The partition's sink latency was measured with the SDC's driving cell at
  its clock port, not with the top's tree driving it.
