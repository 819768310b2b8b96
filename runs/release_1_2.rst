===========
Release 1.2
===========

``make signoff`` ran from a clean clone of commit cf2f421, with an empty
build folder and the locked limits beside the checkout, from 15:24 to
16:38 UTC on 24 December (73 minutes 31 seconds, sign-off at 8 cores).
It rebuilt synthesis and both base layouts, applied the patches of ECO 1
to a copy, ran the ECO on the base top's final database, wrote the hand-off
views from the ECO top, and then ran the sign-off command and the own
checks in the order that the Makefile gives. The partition's sign-off ran
beside the base levels' own checks, the base top and the ECO top were
signed off side by side, and the own checks on the ECO top came last. This
is the first run of that order from end to end. It ended with exit
status 0. Release 1.2 is the commit that records it, tagged ``v1.2``,
and differs from cf2f421 only in records and documents.

The stricter antenna deck ran beside it on the ECO top's GDS for its first
49 minutes. A DRC run with the kit's extra rules also started beside it
and was stopped after 21 minutes, at 11.6 GB in one process, so that the
two top sign-off runs would have the memory. It was started again after
the release run ended (runs/rizhao_rx_11_decks.rst, "On the top with ECO
1").

Databases
=========

The final DEFs came out byte for byte equal to earlier ones:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, SHA-256
     - equal to
   * - ``rx_section``
     - ``c5bc7110c57468d7...``
     - release 1.1
   * - ``rizhao_rx`` (base)
     - ``a21ff6fa407d8ba9...``
     - release 1.1, run rizhao_rx_12
   * - ``rizhao_rx`` (ECO 1)
     - ``e4d37b80d0769f04...``
     - run rizhao_rx_eco1_01

The ECO top's GDS differs from that of run rizhao_rx_eco1_01 in its bytes
and not in its content: KLayout's layout compare finds the two equal, cell
by cell and shape by shape. Every sign-off figure of the three runs equals
its row in runs/signoff.csv, which the record check confirms.

Verdicts
========

::

    SIGNOFF PASS rx_section: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS rizhao_rx: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS rizhao_rx_eco1: 32 passed; not applicable: rebuilt, faults
    PASS  frozen       7 of 7 items passed, 581 s      (ECO top: ports, pins, pin order, outline, placement, clock tree)
    PASS  goals        8 of 8 items passed, 0 s        (ECO top: throughput, die area and the five ECO targets)
    PASS  record       16 of 16 items passed, 0 s      (each level, against runs/signoff.csv)

The own checks on the base levels and then on the ECO top::

    HANDOFF VIEWS PASS: 30 views in build/handoff
    HANDOFF READ PASS: 2 abstracts and 3 timing views
    SCAN PASS: 4 chains, 3000 cycles
    SCAN PASS: 19 chains, 3000 cycles
    CLOCK REPORT PASS: 16 lanes at fast, slow (rizhao_rx, final databases with extracted parasitics, propagated clocks)
    FLAT TIMING PASS: rx_section rizhao_rx, 2 modes at 2 corners (final layout files)
    EXCEPTIONS PASS: 10 exception lines in 4 level and mode pairs, each matched and covering endpoints
    UTILIZATION PASS: rx_section 0.653 against the plan's 0.58
    UTILIZATION PASS: rizhao_rx 0.538 against the plan's 0.52
    XPROP PASS: RTL
    XPROP PASS: synthesized netlists

    SCAN PASS: 19 chains, 3000 cycles                   (ECO top, chain 16 of 948 flops)
    FLAT TIMING PASS: rizhao_rx, 2 modes at 2 corners (final layout files)
    CLOCK REPORT PASS: 16 lanes at fast, slow (rizhao_rx, final databases with extracted parasitics, propagated clocks)
    UTILIZATION PASS: rx_section 0.653 against the plan's 0.58
    UTILIZATION PASS: rizhao_rx 0.538 against the plan's 0.52
    XPROP PASS: synthesized netlists

The clock report on the ECO top rewrote doc/lane_report.rst with the same
figures as before and the name of commit cf2f421. That file is committed as
the run wrote it.

ECO 1 in the release
====================

The ECO's own figures, from the ``frozen`` check::

    cells_added 309 (at most 350)   cells_removed 41 (at most 50)
    cells_moved 0 (at most 0)       cells_resized 0 (at most 0)
    nets_rerouted 541 (at most 700)

Sign-off slack of the base top and the ECO top in the same run, worst over
each mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - slow
     - typical
     - fast
   * - setup, base / ECO
     - func
     - +0.403 / +0.140
     - +1.728 / +1.728
     - +1.824 / +1.824
   * - setup, base / ECO
     - shift
     - +2.122 / +2.118
     - +4.986 / +5.014
     - +6.704 / +6.707
   * - hold, base / ECO
     - func and shift
     - +0.232 / +0.232
     - +0.157 / +0.157
     - +0.095 / +0.095

The ECO top's worst setup path runs from ``cfg_in_data[1]`` to
``u_cfg_decoder.errors_q[34]``, a base register. The port's buffer drove one
gate in the base top and drives five in the ECO top, since the new logic
reads the same data bit. Flat timing across the hierarchy on the ECO
top gives +0.154 ns setup and +0.085 ns hold in func, and +1.897 ns and
+0.085 ns in shift. ``core_clk`` reaches its 17,688 sinks with 3.796 ns of
insertion and 0.326 ns of skew at the slow corner, and 1.517 ns and
0.148 ns at the fast one.

The ECO top keeps the base top's power grid and drop: 145.8 mW and
0.239% on VDD. On the patched design the top's bench covers 99.45% of lines
and 98.48% of branches, and catches 93.3% of all mutants and 85% of the
control mutants. The survivors are those of the base top, and each has its
argument in the review table.

Hand-off
========

The hand-off takes the top from the ECO database: its GDS is the ECO top's
final GDS, and its netlist holds the ``LOST`` registers. ``make
handoff-timing`` then ran in the same clone against the partition's and
the ECO top's sign-off folders, and timed the delivered netlists, SPEF,
constraints and partition views alone::

    level       mode   corner  signoff_setup_ns  signoff_hold_ns  handoff_setup_ns  handoff_hold_ns  setup_gap_ps  hold_gap_ps  result
    rizhao_rx   func   fast    1.8236            0.0946           1.8236            0.0946           +0.0          +0.0         ok
    rizhao_rx   func   slow    0.1398            0.2322           0.1398            0.2322           +0.0          +0.0         ok
    rizhao_rx   shift  fast    6.7068            0.0946           6.7068            0.0946           +0.0          +0.0         ok
    rizhao_rx   shift  slow    2.1180            0.2322           2.1180            0.2322           +0.0          +0.0         ok
    rx_section  func   fast    1.8420            0.0855           1.8420            0.0855           +0.0          +0.0         ok
    rx_section  func   slow    0.8413            0.2860           0.8413            0.2860           +0.0          +0.0         ok
    rx_section  shift  fast    4.0218            0.0070           4.0218            0.0070           +0.0          +0.0         ok
    rx_section  shift  slow    1.5177            0.3052           1.5177            0.3052           +0.0          +0.0         ok
    HANDOFF TIMING PASS: 8 sessions within 5 ps of sign-off

Checks outside sign-off
=======================

The stricter antenna deck (the kit's antenna deck without its credit for a
diode that only a higher metal joins, made at run time) ran on the ECO
top's GDS of run rizhao_rx_eco1_01, which has the same content as the
release's, with the partitions merged in. It took 48 minutes 56 seconds on
one core at 3.7 GB::

    0 markers (categories Ant.a to Ant.i, Metal1 to TopMetal2 and Via1 up)

The kit's extra DRC rules, run again after the release run with the
machine shared, found no marker in four of their six parts and in the main
deck. Two parts (extra0 and extra4) did not finish within the sign-off
command's 180 minutes and stay unchecked on the ECO top.

Open and not run
================

- The top's global route overflow stays in signoff/pending (design review
  R9). The ECO routes incrementally and was not measured for it.
- DRC density: no fill is drawn in either level (runs/rizhao_rx_11_decks.rst).
- The drop with the supplies fed only at the ends of the TopMetal2 straps
  is an estimate outside sign-off. After this run it was taken again on
  the ECO top: 1.65% on ``VDD`` and 1.59% on ``VSS``, within the top's 2%
  (runs/rizhao_rx_13_edge_feed.rst).
