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

Written by ``checks/clock_report.py`` from the timing sessions of ``checks/clock_report.tcl`` (rizhao_rx, final databases with extracted parasitics, propagated clocks), at commit 47f506f4eb96. The layouts are:

.. list-table::
   :header-rows: 1

   * - level
     - folder
     - final DEF, SHA-256
   * - ``rx_section``
     - ``build/rx_section/layout``
     - ``2df064440d4f2e3d``
   * - ``rizhao_rx``
     - ``build/rizhao_rx/layout``
     - ``9679499faa8be786``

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
     - 0.549
     - 0.006
     - 0.087
     - met
   * - 0
     - slow
     - 1.299
     - 0.017
     - 0.192
     - met
   * - 1
     - fast
     - 0.552
     - 0.003
     - 0.093
     - met
   * - 1
     - slow
     - 1.309
     - 0.009
     - 0.231
     - met
   * - 2
     - fast
     - 0.523
     - 0.005
     - 0.032
     - met
   * - 2
     - slow
     - 1.249
     - 0.009
     - 0.098
     - met
   * - 3
     - fast
     - 0.557
     - 0.003
     - 0.101
     - met
   * - 3
     - slow
     - 1.324
     - 0.009
     - 0.237
     - met
   * - 4
     - fast
     - 0.549
     - 0.006
     - 0.086
     - met
   * - 4
     - slow
     - 1.300
     - 0.017
     - 0.191
     - met
   * - 5
     - fast
     - 0.552
     - 0.003
     - 0.094
     - met
   * - 5
     - slow
     - 1.310
     - 0.009
     - 0.232
     - met
   * - 6
     - fast
     - 0.523
     - 0.005
     - 0.032
     - met
   * - 6
     - slow
     - 1.249
     - 0.009
     - 0.098
     - met
   * - 7
     - fast
     - 0.557
     - 0.003
     - 0.101
     - met
   * - 7
     - slow
     - 1.324
     - 0.009
     - 0.237
     - met
   * - 8
     - fast
     - 0.549
     - 0.006
     - 0.087
     - met
   * - 8
     - slow
     - 1.300
     - 0.017
     - 0.192
     - met
   * - 9
     - fast
     - 0.552
     - 0.003
     - 0.093
     - met
   * - 9
     - slow
     - 1.310
     - 0.009
     - 0.231
     - met
   * - 10
     - fast
     - 0.523
     - 0.005
     - 0.032
     - met
   * - 10
     - slow
     - 1.249
     - 0.009
     - 0.098
     - met
   * - 11
     - fast
     - 0.557
     - 0.003
     - 0.101
     - met
   * - 11
     - slow
     - 1.324
     - 0.009
     - 0.237
     - met
   * - 12
     - fast
     - 0.549
     - 0.006
     - 0.087
     - met
   * - 12
     - slow
     - 1.300
     - 0.017
     - 0.192
     - met
   * - 13
     - fast
     - 0.552
     - 0.003
     - 0.093
     - met
   * - 13
     - slow
     - 1.310
     - 0.009
     - 0.231
     - met
   * - 14
     - fast
     - 0.523
     - 0.004
     - 0.032
     - met
   * - 14
     - slow
     - 1.249
     - 0.009
     - 0.098
     - met
   * - 15
     - fast
     - 0.557
     - 0.003
     - 0.101
     - met
   * - 15
     - slow
     - 1.324
     - 0.009
     - 0.237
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
     - 17680
     - 1.363
     - 0.172
     - met
   * - slow
     - 17680
     - 3.271
     - 0.327
     - met
