============================================
rizhao_rx run 04: 160 um between SRAM columns
============================================

Cause
=====

With the bank logic spread along the bands, each of the three column gaps
carried about 210 to 300 nets across every row, the bank buses of the two
half columns beside it plus the resets, scan chains and clock. At 120 um a
gap offers about 300 tracks on Metal2 and Metal4 at the stock adjustments,
and about 390 with Metal2 opened up, so the middle gap stayed at the limit
while the flanks, each over 900 um wide, carried under 80.

Fix
===

- The columns stand 160 um apart. The array grows from 3,102 to 3,222 um
  and the flanks shrink from 950 to 890 um, which they can spare.
- The write multiplexers start six rows below the array's halo, leaving
  the turn of the bank buses into the gaps free of cells.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - gaps 160 um
     - multiplexers 6 rows down
   * - WNS at placement / global route
     - -0.12 / 0.00 ns
     - -0.23 / -0.03 ns
     - -0.12 / 0.00 ns
   * - overflow
     - 1285 edges, 1296 tracks
     - 93 edges, 97 tracks
     - 70 edges, 73 tracks

What was left lay in the band below the array, over the arbiter and line
control next to the middle, mostly on Metal3::

    ('Horizontal', 'col1', 880) 13 gcells 13 tracks over
    ('Horizontal', 'col1', 920) 10 gcells 12 tracks over

Failed
======

- The multiplexers in 24 rows at a quarter of full density: 1139 edges.
- The arbiter's B stage registers fixed below the multiplexers that they
  feed, so that each spans only its two columns: 1871 edges.
