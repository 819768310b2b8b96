===========
Release 1.0
===========

Release 1.0 is commit 47f506f, tagged ``v1.0``. ``make signoff`` and then
``make handoff`` ran from a clean clone of that commit, with an empty build
folder and the locked limits beside the checkout, in 29 minutes 34 seconds
(16:35 to 17:05 UTC on the build machine, sign-off at 8 cores). The run
rebuilt synthesis, both layouts, the hand-off views and every check. Both
final DEFs came out byte for byte equal to those of runs rx_section_05 and
rizhao_rx_09 (SHA-256 ``2df06444...`` and ``9679499f...``).

Verdicts
========

::

    SIGNOFF PASS rx_section: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS rizhao_rx: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       16 of 16 items passed, 0 s     (both levels, against runs/signoff.csv)
    PASS  levels       1 of 1 items passed, 0 s       (rizhao_rx)

The own checks::

    SCAN PASS: 4 chains, 3000 cycles
    SCAN PASS: 19 chains, 3000 cycles
    CLOCK REPORT PASS: 16 lanes at fast, slow (rizhao_rx, final databases with extracted parasitics, propagated clocks)
    FLAT TIMING PASS: rx_section rizhao_rx, 2 modes at 2 corners (final layout files)
    EXCEPTIONS PASS: 10 exception lines in 4 level and mode pairs, each matched and covering endpoints
    UTILIZATION FAIL: rx_section 0.663 against the plan's 0.58
    UTILIZATION PASS: rizhao_rx 0.537 against the plan's 0.52
    XPROP PASS: RTL
    XPROP PASS: synthesized netlists

``make signoff`` therefore ended with an error, on the utilization check
alone, and the design is not signed off. The miss stands in signoff/pending
(utilization_partition) with the top's global-route overflow.

``make handoff`` wrote all 30 views and passed its own checks::

    HANDOFF VIEWS PASS: 30 views in build/handoff
    HANDOFF READ PASS: 2 abstracts and 3 timing views

The clock report rewrote doc/lane_report.rst with the same figures and the
release commit's name; that file is committed as the run wrote it.

Continuous integration
======================

``.ci/run`` in a clean clone of commit 53c7c95 (the release and the tool
README), with an empty home folder, gave 8 passed and 0 failed in 18
minutes 16 seconds.

Not run in the release
======================

- ``make handoff-timing`` needs a sign-off run folder; it ran against the
  sign-off runs of rx_section_05 and rizhao_rx_09 on the same layouts
  (runs/handoff_constraints.rst).
- The top's DRC with the kit's extra rules and the stricter antenna deck are
  outside ``make signoff`` (runs/rizhao_rx_11_decks.rst).
