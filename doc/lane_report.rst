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

Written by ``checks/clock_report.py`` from the timing sessions of ``checks/clock_report.tcl`` (rizhao_rx, final databases with extracted parasitics, propagated clocks), at commit 5d1d4e27bfb7, with uncommitted changes. The layouts are:

.. list-table::
   :header-rows: 1

   * - level
     - folder
     - final DEF, SHA-256
   * - ``rx_section``
     - ``build/rx_section/layout``
     - ``2d7bdc78542ca80f``
   * - ``rizhao_rx``
     - ``build/eco1/layout``
     - ``72e82c12ddb45027``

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
     - 0.003
     - 0.131
     - met
   * - 0
     - slow
     - 1.309
     - 0.009
     - 0.324
     - met
   * - 1
     - fast
     - 0.517
     - 0.002
     - 0.060
     - met
   * - 1
     - slow
     - 1.222
     - 0.003
     - 0.147
     - met
   * - 2
     - fast
     - 0.480
     - 0.004
     - 0.027
     - met
   * - 2
     - slow
     - 1.151
     - 0.007
     - 0.091
     - met
   * - 3
     - fast
     - 0.527
     - 0.001
     - 0.066
     - met
   * - 3
     - slow
     - 1.253
     - 0.003
     - 0.167
     - met
   * - 4
     - fast
     - 0.549
     - 0.003
     - 0.131
     - met
   * - 4
     - slow
     - 1.309
     - 0.009
     - 0.324
     - met
   * - 5
     - fast
     - 0.517
     - 0.002
     - 0.060
     - met
   * - 5
     - slow
     - 1.222
     - 0.003
     - 0.147
     - met
   * - 6
     - fast
     - 0.480
     - 0.004
     - 0.027
     - met
   * - 6
     - slow
     - 1.151
     - 0.007
     - 0.091
     - met
   * - 7
     - fast
     - 0.527
     - 0.001
     - 0.066
     - met
   * - 7
     - slow
     - 1.253
     - 0.003
     - 0.167
     - met
   * - 8
     - fast
     - 0.549
     - 0.003
     - 0.131
     - met
   * - 8
     - slow
     - 1.309
     - 0.009
     - 0.323
     - met
   * - 9
     - fast
     - 0.517
     - 0.002
     - 0.061
     - met
   * - 9
     - slow
     - 1.222
     - 0.003
     - 0.147
     - met
   * - 10
     - fast
     - 0.480
     - 0.004
     - 0.027
     - met
   * - 10
     - slow
     - 1.151
     - 0.007
     - 0.091
     - met
   * - 11
     - fast
     - 0.528
     - 0.002
     - 0.066
     - met
   * - 11
     - slow
     - 1.253
     - 0.003
     - 0.167
     - met
   * - 12
     - fast
     - 0.550
     - 0.003
     - 0.131
     - met
   * - 12
     - slow
     - 1.309
     - 0.009
     - 0.324
     - met
   * - 13
     - fast
     - 0.517
     - 0.002
     - 0.060
     - met
   * - 13
     - slow
     - 1.222
     - 0.003
     - 0.147
     - met
   * - 14
     - fast
     - 0.480
     - 0.004
     - 0.027
     - met
   * - 14
     - slow
     - 1.151
     - 0.007
     - 0.091
     - met
   * - 15
     - fast
     - 0.527
     - 0.001
     - 0.066
     - met
   * - 15
     - slow
     - 1.253
     - 0.003
     - 0.167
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
     - 1.184
     - 0.159
     - met
   * - slow
     - 17688
     - 2.968
     - 0.396
     - met
