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

Written by ``checks/clock_report.py`` from the timing sessions of ``checks/clock_report.tcl`` (rizhao_rx, final databases with extracted parasitics, propagated clocks), at commit 11681c524ce6. The layouts are:

.. list-table::
   :header-rows: 1

   * - level
     - folder
     - final DEF, SHA-256
   * - ``rx_section``
     - ``build/eco5/section/layout``
     - ``d643c1bc0dd5dff2``
   * - ``rizhao_rx``
     - ``build/eco5/layout``
     - ``270a3fce613a7ade``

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
     - 0.537
     - 0.004
     - 0.070
     - met
   * - 0
     - slow
     - 1.269
     - 0.011
     - 0.179
     - met
   * - 1
     - fast
     - 0.498
     - 0.002
     - 0.050
     - met
   * - 1
     - slow
     - 1.200
     - 0.003
     - 0.129
     - met
   * - 2
     - fast
     - 0.509
     - 0.005
     - 0.095
     - met
   * - 2
     - slow
     - 1.228
     - 0.013
     - 0.237
     - met
   * - 3
     - fast
     - 0.540
     - 0.003
     - 0.039
     - met
   * - 3
     - slow
     - 1.284
     - 0.010
     - 0.126
     - met
   * - 4
     - fast
     - 0.537
     - 0.004
     - 0.070
     - met
   * - 4
     - slow
     - 1.269
     - 0.011
     - 0.179
     - met
   * - 5
     - fast
     - 0.498
     - 0.002
     - 0.050
     - met
   * - 5
     - slow
     - 1.200
     - 0.003
     - 0.129
     - met
   * - 6
     - fast
     - 0.509
     - 0.005
     - 0.095
     - met
   * - 6
     - slow
     - 1.228
     - 0.013
     - 0.237
     - met
   * - 7
     - fast
     - 0.540
     - 0.003
     - 0.039
     - met
   * - 7
     - slow
     - 1.284
     - 0.010
     - 0.126
     - met
   * - 8
     - fast
     - 0.537
     - 0.004
     - 0.071
     - met
   * - 8
     - slow
     - 1.270
     - 0.011
     - 0.179
     - met
   * - 9
     - fast
     - 0.498
     - 0.002
     - 0.050
     - met
   * - 9
     - slow
     - 1.200
     - 0.003
     - 0.130
     - met
   * - 10
     - fast
     - 0.509
     - 0.005
     - 0.095
     - met
   * - 10
     - slow
     - 1.228
     - 0.013
     - 0.237
     - met
   * - 11
     - fast
     - 0.540
     - 0.003
     - 0.039
     - met
   * - 11
     - slow
     - 1.285
     - 0.010
     - 0.126
     - met
   * - 12
     - fast
     - 0.537
     - 0.004
     - 0.070
     - met
   * - 12
     - slow
     - 1.270
     - 0.010
     - 0.179
     - met
   * - 13
     - fast
     - 0.498
     - 0.002
     - 0.050
     - met
   * - 13
     - slow
     - 1.200
     - 0.003
     - 0.129
     - met
   * - 14
     - fast
     - 0.509
     - 0.005
     - 0.095
     - met
   * - 14
     - slow
     - 1.228
     - 0.013
     - 0.237
     - met
   * - 15
     - fast
     - 0.540
     - 0.003
     - 0.039
     - met
   * - 15
     - slow
     - 1.284
     - 0.010
     - 0.126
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
     - 17840
     - 1.219
     - 0.217
     - met
   * - slow
     - 17840
     - 3.083
     - 0.465
     - met
