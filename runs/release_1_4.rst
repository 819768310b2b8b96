===========
Release 1.4
===========

Release 1.4 adds spare groups at both levels, fill in every layer and the
kit's density rules to the top's sign-off (runs/spare_cells.rst,
runs/fill_and_density.rst). The first layout of the top with spares,
rizhao_rx_20, placed 25,294 cells; the delivered top, rizhao_rx_22, leaves
setup repair out of its placement and places 23,951. This record gives
the working build of the first, then two clean ``make signoff`` runs of
the second, before and after the record's renewal, and the runs on its
delivered ECO top.

First top with spares: working build of commit 9ba8b86
========================================================

Layouts
-------

The partition (rx_section_12) keeps release 1.3's placement, clock tree
and repairs: the spare groups go into free sites after the global route's
repairs. The top (rizhao_rx_20) was laid out again for its two rowless
regions and its spare groups, and ECO 1 was applied to it by the same
script (rizhao_rx_eco1_10). ECO 1 now sweeps 42 gates of the old cones,
two of them named by the base top's repair (``rebuffer31687``) rather than
by synthesis, so the except list of its [frozen] table follows the new
base again; its goals are unchanged.

.. code-block:: text

   ECO 1: cells added (fill included) 675, cells of old cones removed 42, nets routed again 414
   func_slow    setup     0.22 ns (TNS 0.00)  hold     0.18 ns (TNS 0.00)
   func_fast    setup      1.8 ns (TNS 0.00)  hold     0.09 ns (TNS 0.00)

Sign-off
--------

Partition, with its fill, at 8 jobs, 12:58 to 13:16 UTC::

    PASS  drc          3 of 3 items passed, 1083 s
    PASS  lvs          9 of 9 items passed, 848 s
    PASS  goals        placed_cells 21488 (at most 21489), setup_slack_ns 0.53668 (at least 0.1)
    SIGNOFF PASS rx_section: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Its power is 23.323 mW, setup +0.537 ns and hold +0.104 ns, drop 0.064%.
The record check passed against release 1.3's figures.

Both tops at 7 jobs each, side by side, with ``--record`` (the record of
release 1.3 no longer holds their figures), 13:32 to 14:24 UTC::

    PASS  drc          3 of 3 items passed, 3098 s      (base top; ECO top 2896 s)
            deck: ran 590 KLayout rules, density
    PASS  lvs          11 of 11 items passed, 1774 s    (ECO top 1791 s)
    OPEN  goals        fail placed_cells: 25294 (at most 22865)   (ECO top 25542, at most 23215)
    SIGNOFF OPEN rizhao_rx (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN rizhao_rx_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

All four marker databases of each top (front end, back end, wells and
density) hold no item. The density deck alone took 29 minutes of the drc
check. The power goal of 134.0 mW is met (132.99 mW base top, 133.04 mW
ECO top), and so are setup (+0.321 ns at both) and hold (+0.093 ns). ECO
1's [frozen] table and goals pass: 290 cells added, 42 removed, 0 moved,
0 resized, 518 nets routed again. A first pair of runs of the same layouts
without ``--record`` was stopped at 13:32, after 21 and 24 checks had
passed, so that the record runs could start.

Own checks
----------

On the base levels and on the ECO top (``make base-checks``, ``make
eco1-checks``):

.. code-block:: text

   SCAN PASS: 4 chains, 3000 cycles                 (partition)
   SCAN PASS: 19 chains, 3000 cycles                (top, base and ECO)
   FLAT TIMING PASS: rx_section rizhao_rx, 2 modes at 2 corners (final layout files)
   CLOCK REPORT PASS: 16 lanes at fast, slow
   EXCEPTIONS PASS: 10 exception lines in 4 level and mode pairs, each matched and covering endpoints
   UTILIZATION PASS: rx_section 0.615 against the plan's 0.58
   UTILIZATION PASS: rizhao_rx 0.531 against the plan's 0.52
   XPROP PASS: RTL; XPROP PASS: synthesized netlists
   SPARE PASS: rx_section, 25 groups, 400 cells, farthest register 141.7 um
   SPARE PASS: rizhao_rx, 87 groups, 1392 cells, farthest register 122.8 um

On the ECO top, ``core_clk`` takes 2.889 ns at most with 0.295 ns of skew
at the slow corner, and 1.186 and 0.161 ns at the fast one; every lane's
clock skew is at most 0.013 ns and its data spread at most 0.237 ns.

The fill's timing estimate (``make fill-timing``), worst setup and hold
slack with the fill beside, over and under every wire taken as grounded:

.. code-block:: text

   level       corner  mode   setup before  after   hold before  after
   rx_section  slow    func   0.5367        0.3920  0.3230       0.3223
   rx_section  fast    shift  4.3124        4.2520  0.1041       0.0688
   ECO top     slow    func   0.3214        0.2555  0.1961       0.1712
   ECO top     slow    shift  2.3019        2.1911  0.1961       0.1712
   ECO top     fast    func   1.7605        1.7606  0.0933       0.0936
   base top    slow    func   0.3207        0.2549  0.1961       0.1712
   FILL TIMING PASS on all three levels

At the top the fill's keep-out over and under the wires leaves no fill
within 0.5 um of a wire's footprint, so the figures with the fill over
and under the wires equal those with the fill beside them.

The first flat timing of the base top failed hold at the fast corner
(-0.108 ns in ``func``, -0.182 ns in ``shift``), with 2,002 warnings that
the fast SPEF named pins that the netlist did not have. The top's typical
and fast SPEFs come from ``make layout-top-corners``, which ``make
signoff`` reaches through the hand-off but the working build had not run
since release 1.3. Rebuilt, the flat timing passed.

Outside sign-off
----------------

- Stricter antenna deck (the kit's deck without its credit for a diode
  joined only by a higher metal) on the ECO top's final GDS (SHA-256
  ``83da952818d63efe``), one core, 2,062 s, 3.4 GB: no marker in any of its
  31 categories.
- Drop with the supplies fed only at the west and east ends of the 30
  TopMetal2 straps of each net (``make ir-edge-feed`` on the ECO top):
  1.563% on ``VDD`` and 1.499% on ``VSS``, worst at ``u_section1``, against
  the top's 2%. With the partition's own 0.064% this is 1.63% of the 3%.


The delivered layouts
=====================

The partition is rx_section_12, unchanged. The top is rizhao_rx_22: the
same inputs as rizhao_rx_20 with ``place_setup_repair`` off at the top
(commit 9e13e12), so that the clock tree stage's repair on propagated
clocks does the setup work (runs/spare_cells.rst). ECO 1 was applied to it
by the same script (rizhao_rx_eco1_13). Its sweep of the old cones removes
42 gates as before, one of them now named ``_18020_`` by synthesis where
the base of rizhao_rx_20 had renamed it ``rebuffer31687``, so the except
list of the ECO's [frozen] table follows the new base (commit 6918699);
its goals are unchanged. The top's placed-cell goal follows its spare
count, 84 groups of 1,344 cells instead of 87 of 1,392: 22,817 for the
base top and 23,167 for the ECO top.

Clean ``make signoff`` of commit 6b1a964
==========================================

From a clean clone with an empty build folder, 17:16 to 18:33 UTC (77
minutes), alone on the machine but for a CI run of the same commit from 17:23
to 17:38 and the stricter antenna deck on one core from 17:38. The
partition's and the base top's final DEFs equal those of the working build
byte for byte (``636ed2ef...`` and ``2c58e200...``), and so does the ECO
top's final GDS (``519e769b73625785...``); the ECO top's final DEF is
``270a3fce...``::

    PASS  drc          3 of 3 items passed, 716 s       (partition, with fill and the extra rules: 862 rules, 8 databases, no item)
    PASS  lvs          9 of 9 items passed, 257 s
    SIGNOFF PASS rx_section: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1912 s      (base top; ECO top 1917 s)
    PASS  lvs          11 of 11 items passed, 1194 s    (ECO top 1283 s)
    OPEN  goals        fail placed_cells: 23951 (at most 22817)   (ECO top 24183, at most 23167)
    FAIL  record       fail cell_area_um2: 3.7692e+05, recorded as 3.9274e+05 (within 7.85e+03)
                                                        (ECO top 3.7934e+05, recorded as 3.9539e+05)
    SIGNOFF FAIL rizhao_rx (not signed off): 29 passed; failed: record; open: goals; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL rizhao_rx_eco1 (not signed off): 30 passed; failed: record; open: goals; not applicable: rebuilt, faults

All four marker databases of each top (front end, back end, wells and
density) hold no item; the density deck took 18 minutes 48 seconds of the
base top's drc check. The record failed on the cell area alone: runs/
signoff.csv still held the figures of rizhao_rx_20, whose 1,343 more
cells took 4% more area. Every other recorded figure of both tops stayed
within its band.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - base top
     - ECO top
   * - placed cells (goal)
     - 21,488 (21,489)
     - 23,951 (22,817)
     - 24,183 (23,167)
   * - setup, worst over modes and corners
     - +0.537 ns
     - +0.285 ns
     - +0.298 ns
   * - hold, worst over modes and corners
     - +0.104 ns
     - +0.086 ns
     - +0.086 ns
   * - sign-off power, partitions counted (goal 134.0 mW at the top)
     - 23.323 mW
     - 132.35 mW
     - 132.40 mW
   * - leakage
     - 0.0062 mW
     - 0.0102 mW
     - 0.0102 mW
   * - static drop
     - 0.064%
     - 0.216%
     - 0.216%
   * - routed utilization (sign-off)
     - 61.5%
     - 52.9%
     - 52.9%

Leakage is 6.19 uW in the partition and 10.17 uW in the base top's own
cells and SRAMs, against 6.15 and 10.02 uW in release 1.3 (the class
tables of runs/q_only_scan_flops.rst), 0.04 and 0.15 uW more.

ECO 1's [frozen] table and goals pass: 274 cells added (at most 350), 42
removed (50), none moved or resized, 514 nets routed again (700). The
bench on the patched RTL caught 93.3% of all mutants and 85% of control
mutants, with 99.45% of lines and 98.47% of branches covered.

Own checks of the clean run
===========================

.. code-block:: text

   SCAN PASS: 4 chains, 3000 cycles                 (partition)
   SCAN PASS: 19 chains, 3000 cycles                (top, base and ECO; 84 spare flops off the chains)
   FLAT TIMING PASS: rx_section rizhao_rx, 2 modes at 2 corners (final layout files)
   FLAT TIMING PASS: rizhao_rx, 2 modes at 2 corners (ECO top)
   CLOCK REPORT PASS: 16 lanes at fast, slow         (base and ECO top)
   EXCEPTIONS PASS: 10 exception lines in 4 level and mode pairs, each matched and covering endpoints
   UTILIZATION PASS: rx_section 0.615 against the plan's 0.58
   UTILIZATION PASS: rizhao_rx 0.529 against the plan's 0.52
   XPROP PASS: RTL; XPROP PASS: synthesized netlists (base and ECO)
   SPARE PASS: rx_section, 25 groups, 400 cells, farthest register 141.7 um
   SPARE PASS: rizhao_rx, 84 groups, 1344 cells, farthest register 126.0 um
   HANDOFF VIEWS PASS: 30 views in build/handoff
   HANDOFF READ PASS: 2 abstracts and 3 timing views
   HANDOFF TIMING PASS: 8 sessions within 5 ps of sign-off   (make handoff-timing after the run; every gap 0.0 ps)

The floorplan check, outside ``make signoff``, passed on both placed
levels of the clean run (0 failed), the top with 529 tie cells.

Flat timing of the ECO top across the hierarchy, worst slack in ns:

.. code-block:: text

   mode   corner  setup   hold
   func   slow    0.218   0.177
   func   fast    1.760   0.086
   shift  slow    2.004   0.177
   shift  fast    6.743   0.009

The base top reads the same but for setup (+0.202 ns in ``func``, +2.012
ns in ``shift`` at the slow corner). The shift mode's hold at the fast
corner is met by only 9 ps, where rizhao_rx_20 had +0.078 ns. Its worst
endpoints are the pixel outputs, such as ``pix_data[149]``: the shift
constraints time an output against the clock's arrival at a reference
flop in ``u_section2``, 1.49 ns after the clock pin, while the output
flops of the crossbar are clocked at 1.30 ns and their path to the pin is
0.29 ns long. Sign-off, which times the partition by its Liberty view,
does not see that reference and gives +0.086 ns.

On the ECO top ``core_clk`` reaches its 17,688 sinks from 2.618 to 3.054
ns at the slow corner (0.436 ns of skew) and from 1.002 to 1.212 ns at the
fast one (0.210 ns), against 5.1 ns and 0.7 ns. rizhao_rx_20 had 2.889 ns
and 0.295 ns at the slow corner: without the placement's setup repair the
tree is built over a different placement. Every lane's clock skew is at
most 0.013 ns and its data spread at most 0.237 ns, as before
(doc/lane_report.rst, this run's).

The fill's timing estimate (``make fill-timing``), with the fill beside,
over and under every wire taken as grounded:

.. code-block:: text

   level       corner  mode   setup before  after   hold before  after
   rx_section  slow    func   0.5367        0.3920  0.3230       0.3223
   rx_section  fast    shift  4.3124        4.2520  0.1041       0.0688
   base top    slow    func   0.2846        0.2649  0.1755       0.1606
   base top    fast    func   1.7606        1.7606  0.0864       0.0835
   ECO top     slow    func   0.2981        0.2915  0.1755       0.1606
   ECO top     slow    shift  2.0119        1.8977  0.1755       0.1606
   ECO top     fast    func   1.7606        1.7606  0.0864       0.0835
   FILL TIMING PASS on all three levels

The fill costs the tops at most 20 ps of setup in ``func`` and 15 ps of
hold, and the margins above cover it.

Renewed record
==============

The two tops ran again on the clean run's build with ``--record``, at 7
jobs each, side by side, from 18:48 UTC, each with its own output folder:

.. code-block:: text

   SIGNOFF OPEN rizhao_rx (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN rizhao_rx_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

Both finished at 19:14 UTC; drc took 1,524 s and 1,563 s, LVS 820 s and
926 s. Every figure equals the clean run's (setup +0.285 and +0.298 ns,
hold +0.086 ns, 132.35 and 132.40 mW), and runs/signoff.csv holds them
now. The record check is not applicable in a ``--record`` run, and no
clean ``make signoff`` has run since the renewal.

Second clean ``make signoff``, commit 0361d1e
===============================================

With the renewed record, from a clean clone with an empty build folder,
20:18 to 21:12 UTC (54 minutes), beside a CI run until 20:31. The final
DEFs and the ECO top's GDS equal those of the first clean run byte for
byte::

    PASS  drc          3 of 3 items passed, 387 s       (partition, with fill and the extra rules)
    PASS  lvs          9 of 9 items passed, 372 s
    SIGNOFF PASS rx_section: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1288 s      (base top; ECO top 1316 s)
    PASS  lvs          11 of 11 items passed, 823 s     (ECO top 933 s)
    PASS  record       16 of 16 items passed            (all three levels)
    OPEN  goals        fail placed_cells: 23951 (at most 22817)   (ECO top 24183, at most 23167)
    SIGNOFF OPEN rizhao_rx (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN rizhao_rx_eco1 (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults

Every figure equals the first clean run's, every own check passed again
with the same figures, and ``make signoff`` exited 0. doc/lane_report.rst
and doc/images/rizhao_rx_density.txt are this run's (the fill took 196 s
at four threads).

Outside sign-off, on the delivered ECO top
==========================================

- Stricter antenna deck (rizhao_rx_eco1_14): ``make antenna-strict-eco1``
  from the project tree at commit 1df4ddf, which adds it, on the clean
  run's ECO GDS (``519e769b73625785``), one core, 2,265 s. The deck is
  derived from the kit's at run time by checks/antenna_strict.py. Its
  probe passed first: the kit's deck found no marker on either probe
  layout, and the derived deck one marker, in Ant.b_Metal1, on the one
  whose diode joins only through Metal2::

      ANTENNA PROBE PASS: 1 markers, all in Ant.b_Metal1
      ANTENNA PASS: 0 markers in 31 categories

- Drop with the supplies fed only at the west and east ends of the 30
  TopMetal2 straps of each net (rizhao_rx_eco1_15, ``make ir-edge-feed``
  in the clean clone, after the run): 1.558% on ``VDD`` and 1.494% on
  ``VSS``, worst at ``u_section1`` (1898.08, 358.02), against the top's
  2%. With the partition's own 0.064% this is 1.62% of the 3%.
- The kit's extra DRC rules (rizhao_rx_eco1_16): ``make extra-drc-eco1``
  in the clean clone at commit 8339da0, whose only change to the flow is
  the copy's patience key, on the clean run's ECO top, 6 jobs, patience 4,
  from 19:19 UTC on an otherwise idle machine. A first start, at 19:17,
  stopped at once on the copied configuration, which held two
  ``patience`` keys (``SIGNOFF ERROR: ... Cannot overwrite a value``);
  8339da0 mends the copy. The main deck's three parts, the density deck
  and all six extra parts had finished by 20:02 UTC::

      PASS  drc          3 of 3 items passed, 2615 s
              deck: ran 862 KLayout rules, density
      Number of DRC errors for maximum rule set: 2        (extra5)

  Nine of the ten marker databases hold no item. extra5 holds two M2.d
  markers (Metal2 area under 0.144 um2), 0.21 x 0.29 um boxes at
  (1343.10, 699.58) and (1351.74, 699.58), inside the outline of
  ``u_section1``, 0.7 um from its north edge. The command checks the top
  on a copy in which the partitions are black boxes (``checked.gds``),
  and that copy holds, at each place, a Metal2 box and Metal3 shapes in
  the top cell with no Metal2 wire under the box. In the delivered GDS
  both boxes are the Metal2 pads of two Via2 cells of the partition
  itself, each on a partition Metal2 wire, and the merged Metal2 shape is
  1.73 um2; the partition's own run of the extra rules on its whole
  layout found no M2.d marker. The command counts neither marker
  (``drc_violations`` 0) and notes that it does not check inside the
  partition. The markers were read in the databases; nothing in the
  design was changed for them.

CI
==

``.ci/run`` with no ``HOME`` set, in a clean clone of commit b23479c, which
adds the stricter antenna deck's probe as a CI step, from 18:21 UTC beside
the clean run's density decks, own checks and fill estimate::

    12 passed, 0 failed in 726 s

A CI run of commit 6b1a964, with an empty home folder, beside the clean
run's layouts, gave 11 passed and 0 failed in 892 s, and one of commit
5c81342, with no ``HOME`` set, beside the layouts of the second clean run
above, 12 passed and 0 failed in 694 s.

Open
====

- The tops' placed-cell goals, in signoff/pending (runs/spare_cells.rst).
- The top's global route overflow of review R9: 28 gcell edges at
  placement, 3 at the routing stage (7 after its repair).
- The shift mode's flat hold of 9 ps on the pixel outputs (above).
- The top's spare cells are 5.6% of its placed cells, over the 1 to 2%
  asked for, to keep every register within 150 um of a group.
