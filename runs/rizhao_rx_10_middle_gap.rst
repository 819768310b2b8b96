====================================================
rizhao_rx run 10: a wider middle column gap (R9)
====================================================

The top's global route still overflowed after run 08. The placement's own
global route left 77 gcell edges over (71 in run 08), and the routing
stage's global route, with the tree, the repair buffers and the partition
pin diodes in, left 2,365 edges and 3,742 tracks. The detailed router
finished both with no violation, so sign-off's routing check passed, but
design review R9 asks for a global route with no overflow.

Cause
=====

Binned by 500 x 250 um, the routing stage's congestion report put about 400
of its 1,370 overflowed gcells in the middle column gap of the SRAM array
(x = 2,433 to 2,593 um), at the heights of the two logic channels, where
the buses of the channels turn up or down. The next worst bins were the
bands above and below the array next to the middle, and the flanks, about
900 um on each side, were almost empty. The placement's smaller overflow
sat in the band above the array near the core clock pin and in the band
below it between sections 1 and 2. About a quarter of those edges carried
the unbuilt core clock net, which a global route of the placement routes as
one net.

Change
======

One floorplan change at that cause: the middle gap went from 160 to 280 um,
taking 120 um of the flanks' width. The outer gaps stay 160 um, and the
column gaps stay free of logic. Judged on the global routes against run 09's
layout with the 160 um gap, before detailed routing:

.. list-table::
   :header-rows: 1

   * - figure
     - middle gap 160 um
     - middle gap 280 um
   * - placement global route, overflowed edges
     - 77
     - 63
   * - routing stage global route, overflowed edges
     - 2,365
     - 1,506
   * - worst setup slack at the placement's global route
     - -0.01 ns
     - +0.33 ns
   * - worst setup slack, extracted (func, slow)
     - +0.22 ns
     - +0.29 ns

The crossbar's path from the bank read registers to the output register
stays one cycle, and setup got no worse. The change was kept. The final
layout of this session, with the change and the later repair changes of run
09, has 21 edges on the placement's global route and 1,749 on the routing
stage's (2,597 tracks). Both stay in signoff/pending, since a route with no
overflow was not reached.

Not tried
=========

Moving the write multiplexers or the crossbar into the flanks, or a wider
array overall, which would lengthen the crossbar's one-cycle path.
