===================================
rx_section run 04: sign-off passes
===================================

The partition was rebuilt from the frozen RTL (deskew drain only in
blanking, 16,658 synthesized cells) with ``make layout-section
section-views``, and the whole sign-off ran on it with ``--record``.
The first pass failed only gatesim: from a random start, the top RTL's
schedule assertion read random registers at the first clock edge, because a
derived reset that starts low acts only there. The bench now drops its
resets at 0.5 ns, and the assertion waits for the reset's release. The
second whole run passed every check::

    PASS  slack        39 of 39 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          9 of 9 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rx_section: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - setup slack, worst mode and corner
     - +0.898 ns
     - +0.869 ns
   * - hold slack, worst mode and corner
     - +0.038 ns
     - +0.068 ns
   * - placed cells, utilization
     - 22,562, 66.8%
     - 22,290, 66.0%
   * - mutants, all modules and control
     - 24 of 30, 14 of 20
     - 26 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.1%, 98.3%
     - 99.1%, 98.4%
   * - power, static drop
     - not run
     - 26.0 mW, 0.064% (limit 1.0%)
   * - verdict
     - FAIL
     - PASS

Not checked here: DRC density, the flat timing of the partition inside the
top, and the drop with the top's own grid in series (the run feeds VDD and
VSS over the partition's Metal5 pins).
