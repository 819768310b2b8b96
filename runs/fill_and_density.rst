==========================
Fill and the kit's density
==========================

Release 1.3 drew no fill. The kit's density deck, run on release 1.1
outside sign-off (runs/rizhao_rx_11_decks.rst), found Metal1 to TopMetal2
under their minimum densities at both levels, 223 windows of 800 um under
the local minimum at the top, and the top's Activ at 32.47% against 35%.
Release 1.4 draws fill at both levels as a scripted stage after the final
route (``flow/fill.py``), turns on the kit's density rules in the top's
sign-off, and leaves rows out of two regions of the top.

Activ at the top
================

The rows of the top are full of cells, filler cells included, and no fill
may lie over a cell. The kit's filler cells draw Activ over 33% of their
area (5.33 um2 in the 16.3 um2 of ``sg13g2_fill_8``), so the top's empty
core pulls its Activ under 35%. Two ways were weighed:

- Decap cells in place of the fillers. ``sg13g2_decap_8`` draws Activ over
  50% of its 12.7 um2. Closing the 0.30 mm2 that the top lacked would take
  about 1.8 mm2 of them, some 140,000 instances, 0.11 mW of leakage at the
  typical corner (791 pW each), and every one a device for LVS and DRC to
  read. Inserted after routing they can also break M1.b.
- Rows left out of large empty parts of the top, with Activ and GatPoly
  fill there. The flanks west and east of the array held 1 to 3 cells in a
  200 um square in release 1.3.

We took the rowless regions: no leakage, no device, and the decks read a
few thousand fill boxes. ``fill_regions`` in the top's settings gives them,
260 to 770 um and 4,260 to 4,960 um in x, 760 to 2,240 um in y, 1.79 mm2 in
all, and the macro stage cuts the 648 rows that cross them. Without their
fillers the top's Activ falls from 32.0% to 27.6%, and the fill takes it to
38.3%.

The fill stage
==============

``flow/fill.py`` reads a level's routed, merged GDS and adds boxes on
datatype 22 in its top cell alone. It works in 200 um tiles, and each tile
takes the lightest of a list of steps (keep-away from drawn shapes, space
between the large squares on open ground) that meets the layer's target.
Metal fill is 1 to 5 um wide, 0.42 um or more from other fill; TopMetal
fill 5 to 10 um, 3 um from any TopMetal; Activ and GatPoly fill only 1.5 um
or more clear of every instance, which leaves the rowless regions.

- Partition: Metal1 to Metal5 over the whole die. Metal1 only over filler
  cells, between their rails, 0.42 um from any Metal1. Metal2 to Metal5 from
  1.0 um beside the wires down to 0.42 um where a tile needs it.
- Top: Metal1 to Metal5 outside the partitions, outside the SRAMs on
  Metal1 to Metal4, and over the SRAMs on Metal5, which they do not use.
  Signal metal keeps 1.0 um beside any wire and stays 0.5 um clear of the
  top's wires on the routing layers next to it (the next section gives the
  reason). TopMetal1 and TopMetal2 over the whole die, partitions included,
  3.0 um from the grid's straps, TopMetal1 also 0.5 um clear of the top's
  Metal5 wires.

Densities
=========

From the fill stage's reports of release 1.4 (runs rizhao_rx_20 and
rx_section_12). Windows are 800 um at a 400 um step, clipped to the die as
the kit's deck clips them.

Partition (three windows):

.. code-block:: text

   layer         boxes  before   after  lowest highest  keep-away (share of tiles by area)
   Metal1        17255   29.4%   51.0%   49.8%   50.8%  0.42 um 100%
   Metal2        49596    8.5%   39.0%   37.2%   38.6%  1.00 um 4%, 0.60 um 15%, 0.50 um 7%, 0.42 um 74%
   Metal3        32473   12.7%   39.7%   35.7%   39.2%  1.00 um 4%, 0.80 um 5%, 0.60 um 15%, 0.50 um 5%, 0.42 um 71%
   Metal4        23058   12.3%   44.4%   44.3%   45.2%  1.00 um 71%, 0.80 um 9%, 0.60 um 20%
   Metal5        11436   11.2%   43.8%   43.3%   44.0%  1.00 um 100%

ECO top, with the partitions' fill merged in (61 windows; the base top's
report differs by a few hundred boxes):

.. code-block:: text

   layer         boxes  before   after  lowest highest  keep-away
   Metal1       223931   26.8%   48.6%   41.5%   52.4%  0.42 um 100%
   Metal2       149349   20.6%   39.0%   30.0%   48.3%  1.00 um 100%
   Metal3       136262   23.6%   40.2%   34.2%   48.2%  1.00 um 100%
   Metal4       123116   23.9%   39.5%   30.3%   48.1%  1.00 um 100%
   Metal5       157446   21.8%   45.1%   41.1%   51.6%  1.00 um 100%
   TopMetal1     45047    5.8%   34.7%   26.9%   41.5%  3.00 um 100%
   TopMetal2     41640    5.7%   40.9%   40.3%   41.3%  3.00 um 100%
   Activ         58277   27.6%   38.3%   35.1%   48.6%  0.42 um 100%
   GatPoly        3214   20.4%   20.6%    5.5%   26.2%  1.10 um 100%

The delivered top, rizhao_rx_22 with ECO 1 (rizhao_rx_eco1_13), in the
clean run of commit 6b1a964, has up to 1,600 more boxes on a metal layer
and the same densities within 0.5 points; its lowest windows are
30.1% on Metal2 and 30.8% on Metal4, 27.4% on TopMetal1 and 35.0% on
Activ (doc/images/rizhao_rx_density.txt). Its fill took 326 s at four
threads, the partition's 45 s.

The kit's bounds are 35 to 60% global and 25 to 75% in a window on Metal1
to Metal5, 25 to 70% global on the TopMetal layers, 35 to 55% global and
25 to 65% in a window on Activ, and at least 15% global on GatPoly. The
"before" column of the top counts the partitions with their fill. The
whole table, with the windows' places, is doc/images/rizhao_rx_density.txt.
The fill takes 85 s for the partition and 11 minutes for each top at three
threads.

Fill and timing
===============

Sign-off extracts the DEF, which holds no fill, so it does not see the
fill's capacitance. ``checks/fill_timing.py`` (``make fill-timing``) estimates
it: for every routed segment of every net it measures, in the filled GDS,
the fill beside the wire up to 2.52 um away and the fill over and under
its footprint on the next layers, takes the capacitance of each from the
extraction rules as if the fill were grounded, adds it to a copy of
sign-off's SPEF and times both modes at both corners again. A first
version, with fill assumed along both sides of every wire at 1.0 um, gave
the old top -0.593 ns of setup, which says little, since fill lies only in
open space. A wire's neighbour that is another wire holds that side in the
extraction already, and the measured figure counts fill only where it is
the first shape.

The first fill kept 0.42 um where a tile needed it at the top as in the
partition. On the ECO top of release 1.3 with that fill, the slow corner's
setup fell from +0.215 ns to -0.016 ns with the fill beside the wires
alone, and to -0.718 ns with the fill over and under them, the worst path
ending at ``u_bank11.wr_data_q[12]``: long Metal5 wires on weak drivers,
one of 1,593 um with fill at 0.42 um along 72% of its sides. The fix was
in the fill, not in the logic. At the top, signal metal keeps 1.0 um beside
a wire and stays 0.5 um clear of the wires on the layers next to it; the
densities above hold with that.

Partition, release 1.4 (``make fill-timing-section``), setup and hold
slack in ns before and after, with the fill beside, over and under the
wires, grounded:

.. code-block:: text

   corner  mode   setup before  after   hold before  after
   slow    func   0.5367        0.3920  0.3230       0.3223
   slow    shift  2.2364        2.0283  0.3230       0.2660
   fast    func   1.7746        1.7696  0.1041       0.1040
   fast    shift  4.3124        4.2520  0.1041       0.0688
   FILL TIMING PASS: rx_section, 12 mode, corner and case rows; planes keeps the targets

The largest change is the 0.145 ns of slow setup on the pair FIFO's read
pointer to ``px_valid``. The partition's timing views are not written with
the fill, so the top's paths through a partition pin do not see the
partition's own fill.

The tops, release 1.4, with their final fill (``make fill-timing-top`` and
``fill-timing-eco1``)::

   level     corner  mode   setup before  after   hold before  after
   base top  slow    func   0.3207        0.2549  0.1961       0.1712
   base top  slow    shift  2.3037        2.1621  0.1961       0.1712
   base top  fast    func   1.7605        1.7606  0.0933       0.0936
   ECO top   slow    func   0.3214        0.2555  0.1961       0.1712
   ECO top   fast    shift  6.8316        6.7970  0.0933       0.0936
   FILL TIMING PASS: rizhao_rx, 12 mode, corner and case rows; planes keeps the targets

The worst path with fill is the write arbiter's data into
``u_bank8.wr_data_q[20]``, at +0.255 ns. No fill lies within 0.5 um of a
wire's footprint on the next layer, so the figures with the fill over and
under the wires equal those with the fill beside them. The check failed
(exit 1) on the old top with the first fill, as above, which is the case
that shows it can fail.

Decks with fill
===============

The working build's sign-off of rizhao_rx_20 (runs/release_1_4.rst) read
the filled GDS of each level. The partition's drc, with the kit's extra
rules, passed with no marker in 1,083 s, and its LVS in 848 s. Both tops
passed drc with no marker in the front-end, back-end, wells and density
databases, in 3,098 s (base top) and 2,896 s (ECO top), of which the
density deck took about 29 minutes, and LVS in about 30 minutes, with no
short or open beside the fill. The kit's extra rules were not run on the
tops.

In the clean ``make signoff`` of commit 6b1a964, on the delivered layouts,
the partition's drc, with the kit's extra rules (862 rules, eight marker
databases), passed with no marker in 716 s and its LVS in 257 s;
the base top's drc in 1,912 s, of which the density deck took 18 minutes 48
seconds, and the ECO top's in 1,917 s, all four marker databases of each
top empty; LVS in 1,194 s and 1,283 s.
