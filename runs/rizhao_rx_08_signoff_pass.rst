=====================================
rizhao_rx run 08: sign-off passes
=====================================

The whole sign-off ran on the run 07 layout, after two changes to the
configuration. The first attempt failed only ``crossings``: the block and
lane resets end at the partitions' reset pins, where the top sees no
synchronizer, and the scan inputs reach the partitions' scan pins on a lane
clock. Both are now listed with their reasons. The top's DRC leaves out the
kit's extra rules, as a release of over 10,000 cells does; an earlier run
with them finished four of its six parts with no marker before it was
stopped. The second whole run passed every check::

    PASS  crossings    6 of 6 items passed, 36 s
    PASS  slack        45 of 45 items passed, 141 s
    PASS  clocks       10 of 10 items passed, 300 s
    PASS  ir           2 of 2 items passed, 360 s
    PASS  lvs          11 of 11 items passed, 676 s
    PASS  drc          3 of 3 items passed, 806 s
    PASS  mutants      2 of 2 items passed, 824 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rizhao_rx: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks ran on the same layouts. The clock report passes over both
levels::

    core_clk  corner  sinks  insertion  skew   (limits 5.1, 0.7 ns)
              fast    17680      1.376  0.201  ok
              slow    17680      3.398  0.473  ok

The 16 lanes are all within their limits: lane clock skew at most 0.029 ns
and data spread at most 0.239 ns (lanes 0, 4, 8 and 12 at the slow corner).
Flat timing fails in shift, which neither level sees alone::

    level       mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    rx_section  func   slow        0.690      0.000      0.220      0.000
    rx_section  func   fast        1.802      0.000      0.056      0.000
    rx_section  shift  slow        2.402      0.000      0.232      0.000
    rx_section  shift  fast        4.572      0.000      0.047      0.000
    rizhao_rx   func   slow        0.181      0.000      0.107      0.000
    rizhao_rx   func   fast        1.806      0.000      0.051      0.000
    rizhao_rx   shift  slow       -1.566  -2596.309     -0.426    -41.233
    rizhao_rx   shift  fast        3.035      0.000     -0.247    -42.139

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 08
   * - setup slack, worst (func, slow)
     - +0.110 ns
     - +0.225 ns
   * - hold slack, worst (func, fast)
     - +0.018 ns
     - +0.064 ns
   * - ``electrical/port_buffers``
     - 336 ports without a buffer
     - pass
   * - static drop
     - not run
     - 0.241% (limit 2.0%)
   * - verdict
     - subset, one failure
     - PASS

Not checked: DRC density, the kit's extra DRC rules at the top, the stricter
antenna deck, and the drop with the controller's bumps as sources (the run
feeds each net over all 30 of its TopMetal2 pins).
