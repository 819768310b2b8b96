=============================
Fill at the partitions' edges
=============================

The kit's fill rules failed on every top of release 1.7, where a top's
wire ran beside a partition's fill. The kit's five fill tables, run on the
whole final GDS of release 1.7's base top and ECO 4's top (commit 24ba4c4,
rebuilt), gave:

::

    base top   M2Fil.c: 84   M3Fil.c: 165   M4Fil.c: 14   M5Fil.c: 332
    FILL RULES FAIL: 595 markers in 4 of 22 rules
    ECO 4 top  M2Fil.c: 84   M3Fil.c: 165   M4Fil.c: 21   M5Fil.c: 332
    FILL RULES FAIL: 602 markers in 4 of 22 rules

Every marker lies in a partition, at most 6.9 um from its north or south
edge (447 at the north edges and 155 at the south edges of ECO 4's top).
The kit's main and extra decks on two 60 um windows cut out of ECO 4's top
at the first partition's north edge (``make clip-drc``) show the same
faults, M4Fil.c at (619.30, 700.06) and M5Fil.c at (1079.83, 695.42),
with M2Fil.c beside them.

Sign-off's drc had passed on these GDS files. It checks each partition as
a black box from the partition's own run: the GDS that it checks at the top
(``build/signoff/rizhao_rx/drc/checked.gds``) holds no cell and no fill of
the partitions. The partition's own run checks its fill alone, without the
top's wires. Neither run sees the two together.

Cause
=====

The partition's abstract blocks Metal1 over its core and Metal2 to Metal5
only where the partition draws, so the top's router may use the rest. Between
the north pin edge and the partition's topmost Metal5 strap (20.14 um) the
abstract has no Metal5 at all, and the top's router runs Metal5 wires
there along the partitions' north edges, with Metal4 stubs from the pins
down to them. On Metal2 and Metal3 its wires reach just past the pins at
both edges. The partition's fill was drawn before the top was routed and
filled those strips up to 0.5 um from the edge, and the top's fill stage
checked only its own boxes.

Fix
===

``flow/fill.py`` now keeps the partition's Metal2 to Metal5 fill out of the
strips between each pin edge and the partition's Metal5 grid, found from
the pin shapes and the grid's extent: 20.14 um at the north edge and
15.46 um at the south edge, 5.2% of the partition's area. The west and
east edges hold no pins. Each tile's density target is judged on the
ground outside the strips. The tiles at the pin edges still take heavier
steps than before, because the strips' open ground had carried part of
their density: Metal2 now keeps 0.42 um on 82% of the base partition
against 74%, and judged on the whole ground it took 93%. The fill's
estimate below shows no loss of slack from it. Metal1 is blocked over
the partition's core in the abstract, and the top routes no signal on it,
so its fill stays as before.

At the top, the fill stage now fails where one of the top's shapes on
Metal1 to Metal5 overlaps a partition's fill or comes within 0.42 um of
it. On release 1.7's ECO 4 top it fails on Metal2 (152 overlapping, 84
within 0.42 um); on the five rebuilt tops it passes.

``make fill-rules`` runs the kit's five fill tables on each top's whole
GDS, about three minutes a top in five parts and 8 GB, and ``make signoff``
runs it last. It stands in for the part of the kit's rules that sign-off
cannot see at the top.

Results
=======

Partition fill (``flow/fill.py`` reports, global density and lowest 800 um
window; the kit asks 35% global and 25% in a window):

.. list-table::
   :header-rows: 1

   * - layer
     - base partition, release 1.7
     - base partition, now
     - ECO 4's partition, now
   * - Metal2
     - 39.0% / 37.2%
     - 36.6% / 33.9%
     - 36.1% / 32.7%
   * - Metal3
     - 39.7% / 35.7%
     - 37.5% / 33.4%
     - 37.7% / 34.1%
   * - Metal4
     - 44.4% / 44.3%
     - 42.1% / 41.8%
     - 41.8% / 40.8%
   * - Metal5
     - 43.8% / 43.3%
     - 41.2% / 40.3%
     - 41.2% / 40.3%

The kit's fill tables on each top (``make fill-rules``):

.. list-table::
   :header-rows: 1

   * - top
     - release 1.7
     - now (GDS SHA-256)
   * - base top
     - 595 markers
     - 0 markers in 22 rules (70f8330ea5a51bf3)
   * - ECO 1's top
     - not run
     - 0 markers (fe6b0013ac3d353b)
   * - ECO 2's top
     - not run
     - 0 markers (1cacb2948eb88afb)
   * - ECO 3's top
     - not run
     - 0 markers (a33fcf41460c50d5)
   * - ECO 4's top
     - 602 markers
     - 0 markers (28e82e5c591afcea)

The kit's main and extra decks on the two windows (``make clip-drc``):
release 1.7's ECO 4 top has 3 markers inside each window (M4Fil.c and
M2Fil.c, M5Fil.c), the rebuilt top none. Each window has 200 to 500
markers within 5 um of the cut, from cells and wires that the cut splits.

Sign-off
========

Every level was built from an empty build folder with the flow of commit
09c61c4. The final DEFs equal release 1.7's byte for byte, so only the GDS
files, and with them the decks and the fill's estimate, change. The nine
configurations ran one at a time or two side by side (``make
signoff-section`` to ``make signoff-eco4``)::

    SIGNOFF PASS rx_section: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS rx_section_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS rx_section_eco3: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS rx_section_eco4: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF OPEN rizhao_rx (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN rizhao_rx_eco1 (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults
    SIGNOFF OPEN rizhao_rx_eco2 (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults
    SIGNOFF OPEN rizhao_rx_eco3 (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults
    SIGNOFF OPEN rizhao_rx_eco4 (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults

The tops stay open on their placed-cell goals alone. Each top's drc notes
``black boxes, not checked inside: rx_section``. The record check passes
on all nine. ECO 4's top caught 85% of its control mutants, against 90% in
release 1.7, with survivor 97 (``in_line_q`` of section 2's write path)
added to 27, 28, 96 and 98; the design review argues each of them.

The fill's estimate (``make fill-timing``, planes case, worst slow setup
and worst hold):

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
   * - partition, base / ECO 2 / ECO 3 / ECO 4
     - +0.393 / +0.388 / +0.132 / +0.246 ns
     - +0.079 / +0.079 / +0.080 / +0.080 ns
   * - top, base / ECO 1 to ECO 4
     - +0.265 / +0.292 ns
     - +0.084 / +0.084 ns

Release 1.7 gave +0.245 ns and +0.071 ns for ECO 4's partition and +0.134
ns of setup for ECO 3's, so the strips left the fill beside the
partitions' wires as it was.

Outside sign-off, on ECO 4's top (GDS ``28e82e5c591afcea``): the stricter
antenna deck finds no marker in 31 categories (2,440 s), and the kit's
extra rules pass (``make extra-drc-top``, 4,308 s beside the top's
sign-off runs) with the two uncounted M2.d markers in part extra5 that
release 1.4 describes. ``make clip-drc`` passes on both windows of each of
the five tops. CI passed in a clean clone of 61df542: 19 passed and 0
failed in 1,220 s.

Not run: a whole ``make signoff``, the own checks that read only DEFs and
netlists (their inputs are release 1.7's), and ``make ir-edge-feed``.
