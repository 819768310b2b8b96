==========================
Spare cells at both levels
==========================

Release 1.4 adds spare groups to both levels, so that a later functional
change can be made in the metal layers alone. A group holds twelve cells
(two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``,
one each of ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_xor2_1``, ``sg13g2_buf_4`` and ``sg13g2_sdfrbpq_1``) and the four
``sg13g2_tielo`` cells that tie its 27 inputs, eight at most on each. The
outputs are left open. The flop's clock and reset are tied low as well, so
it holds 0 and stays off the scan chains, whose shift it could not follow.

``flow/spare_cells.tcl`` picks the group centres greedily: the candidate
that covers the most registers not yet within the design radius of a
group comes first. At the top a centre in the middle of the bands above
and below the array, where the global route is most crowded (review R9),
counts its registers at half weight. ``flow/spare_map.py`` writes the map
of each level beside the integration notes and fails when a group has lost
a cell or a tie, a tie drives more than eight pins, a spare output is
connected, or a register lies over 150 um from the nearest cell of every
group.

Where the groups go in the flow
===============================

First attempt, after global placement (rx_section_10, rizhao_rx_18 and 19)
---------------------------------------------------------------------------

The groups were first created after global placement and scan stitching,
before the placement's repairs, with every spare cell under dont-touch.
The partition then placed 21,893 cells: 388 more than release 1.3 and its
416 spare cells. The global route's power recovery had taken back its
buffer removal step, which in release 1.3 took out 500 buffers::

       1sx |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.609 | ...
       2bx |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.609 | ...

The same stage run again on the same database with the spare cells'
dont-touch cleared (the tie nets kept theirs) removed 434 buffers, and
every spare cell kept its cell. Only the tie nets are now kept from repair.

At the top the clock tree stage then stopped on a spare buffer: the step
that takes reset buffers off reads every buffer's output net, and a spare
buffer has none. That was mended for the run, and the fix left again with
the next attempt, which creates the spares after that stage.

Second attempt, after the clock tree (rx_section_11)
----------------------------------------------------

Even with only the tie nets kept, the partition came out 18 cells over
(clock tree +23, fanout buffers +24) and its sign-off power rose from
23.32 to 23.66 mW, all of it in the clock tree (5.10 to 5.46 mW): the
groups sat in the middle of the register clusters that they serve and
spread them. Created after the clock tree, in free sites with every other
cell locked for the legalizer, the tree kept its 1,213 cells, but the
global route's repairs still placed 31 cells more.

Third attempt, after the global route's repairs (rx_section_12, rizhao_rx_20)
----------------------------------------------------------------------------

The groups now go into free sites after the global route's repairs and
antenna diodes, with an incremental global route for their tie nets, in
the partition's global route stage and in the top's route stage before its
detailed route. The placement, the tree and the repairs of the logic are
those of a layout without spares.

Partition::

    spare cells: 25 groups, 400 cells with their ties, every one of 5007 registers within 140 um of a centre
    SPARE PASS: rx_section, 25 groups, 400 cells, farthest register 141.7 um

Every class of the cell count equals release 1.3's but the antenna
diodes (3 for 4): 21,488 placed cells, against 21,089 plus 400, and the
sign-off power is 23.323 mW against 23.32 mW.

Top::

    SPARE PASS: rizhao_rx, 87 groups, 1392 cells, farthest register 122.8 um

The top's own cells did not follow. Its placement's setup repair started
from -3.04 ns and inserted 4,420 buffers, where release 1.3's started from
-2.02 ns and inserted 173. Four placement runs of the top, stopped after
the placement stage, sorted the causes:

.. list-table::
   :header-rows: 1

   * - rowless regions
     - spares at placement
     - partition views
     - repair start, ns
     - buffers inserted
   * - no
     - yes
     - release 1.4, first attempt
     - not kept
     - 5,745
   * - yes
     - no
     - release 1.4, first attempt
     - -1.61
     - 4,163
   * - yes
     - yes
     - release 1.3
     - -2.39
     - 4,322
   * - no
     - no (after the route's repairs)
     - release 1.4, third attempt
     - -1.55
     - 4,792

Each small change to the placement's input, the regions, the spares or a
few ps in the partition views, lands the placement's repair in the same
heavy answer, and release 1.3's lighter one was not found again. The top
places 25,294 cells, 23,902 of them other than spares, against 21,473 in
release 1.3; nearly all of the 2,429 are setup and fanout buffers. The
top's placed-cell goals stay open in signoff/pending with these figures.
The worst paths of the placement's repair run into the reset pins, whose
buffers the clock tree stage takes off and builds again as trees, and the
tree stage repairs setup again on propagated clocks. One run of the top
(rizhao_rx_21, from the same inputs in a scratch folder, with the
placement's ``repair_timing -setup`` left out at the top alone, through
the route stage) gave:

.. list-table::
   :header-rows: 1

   * - after the route stage
     - rizhao_rx_20 (release 1.4)
     - rizhao_rx_21
   * - placed cells, spares included
     - 25,147
     - 23,437
   * - setup / fanout and slew buffers
     - 7,032 / 1,264
     - 5,908 / 1,113
   * - clock tree cells
     - 745
     - 682
   * - placement's global route overflow
     - 53 edges
     - 28 edges
   * - setup / hold at the route stage, slow
     - +0.41 / +0.18 ns
     - +0.57 / +0.13 ns
   * - detailed route violations
     - 0
     - 0

That is better on every count, and still 620 cells over release 1.3's
21,473 besides its 1,344 spare cells at that stage.

The top without the placement's setup repair (rizhao_rx_22)
-----------------------------------------------------------

``place_setup_repair`` is now a level setting, off at the top and on in the
partition, whose final DEF and timing views came out unchanged. Through
all stages (rizhao_rx_22, commit 9e13e12), the top's classes against
release 1.3's:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - rizhao_rx_20
     - rizhao_rx_22
   * - logic
     - 7,897
     - not kept
     - 7,867
   * - clock tree
     - 742
     - 745
     - 682
   * - fanout and slew buffers
     - 665
     - 1,264
     - 1,113
   * - setup buffers
     - 5,375
     - 7,032
     - 5,908
   * - hold delay cells
     - 2,607
     - not kept
     - 2,850
   * - spare cells with ties
     - none
     - 1,392
     - 1,344
   * - placed cells
     - 21,473
     - 25,294
     - 23,951

The repair stage on extracted wires adds 514 cells to the 23,437
of rizhao_rx_21, most of them hold delay cells. The top's own cells are
22,607, 1,134 over release 1.3, and the goals stay open. The extra
buffers are not in the flanks beside the rowless regions: of the 1,113
fanout and slew buffers, 12 lie west or east of the array, and of the
5,908 setup buffers 161. They are spread over the array, the band below
it and the output registers, as in release 1.3. The final stage reads
+0.20 ns of setup and +0.18 ns of hold at the slow corner on the flow's
extraction, and the placement's route overflows on 28 edges.

A placement that keeps none of its own buffers (rizhao_rx_23)
-------------------------------------------------------------

The timing-driven placement itself rebuffers the netlist: its database
holds 21,171 buffers named by repair before any repair command runs, and
the tree stage's setup repair removes 16,208 of them and inserts 1,989.
One run in a scratch folder gave the placement
``-keep_resize_below_overflow 0``, which keeps the netlist as synthesis
wrote it. It placed worse on both counts, and was stopped in the route
stage:

.. list-table::
   :header-rows: 1

   * - figure
     - rizhao_rx_22
     - rizhao_rx_23
   * - placement's global route overflow
     - 28 edges
     - 5,700 edges
   * - cells after the tree stage
     - 22,150
     - 23,796

Five placements of the top have now been measured against the goal. The
best, rizhao_rx_22, is in the flow, and the top's placed-cell goals stay in
signoff/pending with its figures.

Design radius
=============

The partition picks its centres within 140 um of every register. At the
top, 140 um left seven bank registers up to 160 um from their group's
middle: the groups at the array's pin edges were moved far by the
legalizer, whose nearby rows the fixed bank registers fill. The map
failed on that layout::

      7 registers are over 150 um from every group, such as u_bank15.wr_addr_q[0]$_DFF_PP0_
    SPARE FAIL: 1 faults in build/rizhao_rx/layout/final.def

The top now picks within 130 um, and the map measures each register's
distance to the nearest cell of a group, which a metal-only change would
wire to.

Share of the placed cells
=========================

Every register within 150 um costs the partition 1.9% of its placed cells,
inside the 1 to 2% aimed at. The top's registers stand in five lines
across the 3.3 mm array (the two logic channels, the bands above and below
the array and the output registers along the north edge), 350 to 600 um
apart, so one group cannot serve two lines and each line needs a group
about every 260 um. A greedy cover of the top's 2,820 registers gives:

.. list-table::
   :header-rows: 1

   * - design radius (um)
     - groups
     - cells with ties
     - share of the top's 21,473 cells
   * - 140
     - 77
     - 1,232
     - 5.7%
   * - 190
     - 50
     - 800
     - 3.7%
   * - 240
     - 39
     - 624
     - 2.9%
   * - 340
     - 29
     - 464
     - 2.2%
   * - 400
     - 20
     - 320
     - 1.5%

We keep the distance, which is what a metal-only change needs, and the
top carries 84 groups at a design radius of 130 um (1,344 cells, 5.6% of
its placed cells, rizhao_rx_22). Over the top and its four partitions the
spare cells are 2,944 of 109,903 placed cells, 2.7%.
