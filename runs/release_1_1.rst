===========
Release 1.1
===========

``make signoff`` ran from a clean clone of commit b30ac1b, with an empty
build folder and the locked limits beside the checkout, from 03:11 to 04:15
UTC (63 minutes 36 seconds, sign-off at 8 cores). The stricter antenna deck
and the kit's density deck ran on the same machine at the same time, so the
time does not compare with the 39 minutes of the clean run of commit
83df48d. The run rebuilt synthesis, both layouts, the hand-off
views and every check, and ended with exit status 0. Release 1.1 is the
commit that records it, tagged ``v1.1``. It differs from b30ac1b only in
records and documents.

The top's final DEF came out byte for byte equal to that of the layouts
of commit 633f44f, on which run rizhao_rx_12 was judged (SHA-256
``a21ff6fa407d8ba9...``). The partition's final DEF (``c5bc7110c57468d7...``)
has no earlier checksum on record, but every sign-off figure of both levels
equals the one in runs/signoff.csv.

Verdicts
========

::

    SIGNOFF PASS rx_section: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS rizhao_rx: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  goals        2 of 2 items passed, 0 s       (both levels, die area)
    PASS  record       16 of 16 items passed, 0 s     (both levels, against runs/signoff.csv)

The hand-off views and the own checks::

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

``make handoff-timing`` then ran in the same clone against the two
sign-off folders of the run, and timed the delivered netlists, SPEF,
constraints and partition views alone::

    level       mode   corner  signoff_setup_ns  signoff_hold_ns  handoff_setup_ns  handoff_hold_ns  setup_gap_ps  hold_gap_ps  result
    rizhao_rx   func   fast    1.8236            0.0946           1.8236            0.0946           +0.0          +0.0         ok
    rizhao_rx   func   slow    0.4032            0.2322           0.4032            0.2322           +0.0          +0.0         ok
    rizhao_rx   shift  fast    6.7038            0.0946           6.7038            0.0946           +0.0          +0.0         ok
    rizhao_rx   shift  slow    2.1215            0.2322           2.1215            0.2322           +0.0          +0.0         ok
    rx_section  func   fast    1.8420            0.0855           1.8420            0.0855           +0.0          +0.0         ok
    rx_section  func   slow    0.8413            0.2860           0.8413            0.2860           +0.0          +0.0         ok
    rx_section  shift  fast    4.0218            0.0070           4.0218            0.0070           +0.0          +0.0         ok
    rx_section  shift  slow    1.5177            0.3052           1.5177            0.3052           +0.0          +0.0         ok
    HANDOFF TIMING PASS: 8 sessions within 5 ps of sign-off

The clock report rewrote doc/lane_report.rst with the same figures and the
name of commit b30ac1b. That file is committed as the run wrote it.

Mutants
=======

The figures come from the benches of commit 1111da5, which the clean run
of commit 83df48d also used but which no record held until now.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control
     - survivors
   * - ``rx_section``
     - 100% (30 of 30)
     - 85% (17 of 20)
     - 91, 92, 96 (control)
   * - ``rizhao_rx``
     - 93.3% (28 of 30)
     - 85% (17 of 20)
     - 26, 27 (all); 94, 96, 107 (control)

Each survivor has its argument in the review table (doc/design_review.rst).
Partition 92 has an argument but no proof.

Before the clean run
====================

A first attempt with ``make -j4 signoff`` stopped within a minute: the rule
for the partition's view constraints wrote into a folder that, under a
parallel make, did not yet exist. Commit b30ac1b makes that folder first.
The release run above is a plain ``make signoff``.

Continuous integration
======================

``.ci/run`` in a clean clone of commit b30ac1b, with an empty home folder
and the locked limits beside it, gave 8 passed and 0 failed in 35 minutes
37 seconds. The hand-off timing and the top's density deck ran beside it
for part of that time.

Open and not run
================

- The top's global route overflow stays in signoff/pending (design review
  R9, 123 gcell edges at placement, 3 at the routing stage, all within the
  physical tracks).
- The kit's extra DRC rules and the stricter antenna deck are outside
  ``make signoff``; both ran on this layout (runs/rizhao_rx_11_decks.rst).
- DRC density: no fill is drawn in either level, and the kit's density deck
  fails both on their minimum metal densities (runs/rizhao_rx_11_decks.rst).
