===========
Lane report
===========

Lane 4s+k is lane k of partition ``u_section<s>``. Lane clock insertion is the latest arrival of the
rising lane clock edge at the 20 capture flops, counted from the lane clock pin of the block, and skew
is the spread of those arrivals. Data spread is the spread of the latest data arrivals at the same
flops. Core clock insertion and skew count over every flop and SRAM clock pin of both levels.
Figures are in ns. The limits are 0.5 ns of lane skew, 0.4 ns of data spread,
5.1 ns of core clock insertion and 0.7 ns of core clock skew.

Every lane and the core clock are within their limits.

Source
======

Written by ``checks/clock_report.py`` from the timing sessions of ``checks/clock_report.tcl`` (rizhao_rx, final databases with extracted parasitics, propagated clocks), at commit cf2f42103c54. The layouts are:

.. list-table::
   :header-rows: 1

   * - level
     - folder
     - final DEF, SHA-256
   * - ``rx_section``
     - ``build/rx_section/layout``
     - ``c5bc7110c57468d7``
   * - ``rizhao_rx``
     - ``build/eco1/layout``
     - ``e4d37b80d0769f04``

Lanes
=====

.. list-table::
   :header-rows: 1

   * - lane
     - corner
     - insertion
     - skew
     - data spread
     - result
   * - 0
     - fast
     - 0.540
     - 0.004
     - 0.107
     - met
   * - 0
     - slow
     - 1.271
     - 0.011
     - 0.270
     - met
   * - 1
     - fast
     - 0.561
     - 0.001
     - 0.052
     - met
   * - 1
     - slow
     - 1.327
     - 0.001
     - 0.137
     - met
   * - 2
     - fast
     - 0.608
     - 0.005
     - 0.044
     - met
   * - 2
     - slow
     - 1.457
     - 0.010
     - 0.101
     - met
   * - 3
     - fast
     - 0.539
     - 0.003
     - 0.022
     - met
   * - 3
     - slow
     - 1.275
     - 0.010
     - 0.070
     - met
   * - 4
     - fast
     - 0.540
     - 0.004
     - 0.107
     - met
   * - 4
     - slow
     - 1.271
     - 0.011
     - 0.270
     - met
   * - 5
     - fast
     - 0.561
     - 0.001
     - 0.052
     - met
   * - 5
     - slow
     - 1.327
     - 0.001
     - 0.137
     - met
   * - 6
     - fast
     - 0.608
     - 0.005
     - 0.044
     - met
   * - 6
     - slow
     - 1.457
     - 0.010
     - 0.101
     - met
   * - 7
     - fast
     - 0.539
     - 0.003
     - 0.022
     - met
   * - 7
     - slow
     - 1.275
     - 0.010
     - 0.070
     - met
   * - 8
     - fast
     - 0.540
     - 0.004
     - 0.106
     - met
   * - 8
     - slow
     - 1.271
     - 0.010
     - 0.270
     - met
   * - 9
     - fast
     - 0.561
     - 0.001
     - 0.052
     - met
   * - 9
     - slow
     - 1.327
     - 0.001
     - 0.136
     - met
   * - 10
     - fast
     - 0.608
     - 0.005
     - 0.044
     - met
   * - 10
     - slow
     - 1.457
     - 0.010
     - 0.101
     - met
   * - 11
     - fast
     - 0.539
     - 0.003
     - 0.022
     - met
   * - 11
     - slow
     - 1.275
     - 0.010
     - 0.070
     - met
   * - 12
     - fast
     - 0.540
     - 0.004
     - 0.107
     - met
   * - 12
     - slow
     - 1.272
     - 0.010
     - 0.270
     - met
   * - 13
     - fast
     - 0.561
     - 0.001
     - 0.052
     - met
   * - 13
     - slow
     - 1.327
     - 0.001
     - 0.137
     - met
   * - 14
     - fast
     - 0.608
     - 0.005
     - 0.044
     - met
   * - 14
     - slow
     - 1.456
     - 0.010
     - 0.101
     - met
   * - 15
     - fast
     - 0.539
     - 0.003
     - 0.022
     - met
   * - 15
     - slow
     - 1.275
     - 0.010
     - 0.070
     - met

Core clock
==========

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - insertion
     - skew
     - result
   * - fast
     - 17688
     - 1.517
     - 0.148
     - met
   * - slow
     - 17688
     - 3.796
     - 0.326
     - met
