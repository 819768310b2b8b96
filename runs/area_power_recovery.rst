==========================================
Area and power recovery at both levels
==========================================

Release 1.2 placed 118,389 cells against the planned 82,000: 21,513 in each
partition and 32,337 of the top's own. These runs recover area and power in
the implementation alone. The RTL and the bench are unchanged, the outline,
pins, abstract pins and grid targets stay, and setup keeps at least 0.1 ns
at the slow corner at each level. The targets stand as goals in the sign-off
configurations: the top at most 24,000 placed cells and 1,100 tie cells
(the floorplan check counts the ties), each partition at most 21,513, and
the top's sign-off power at most 138.5 mW, 5% below release 1.2's 145.8 mW
at the same workload.

Where the cells and the power were
==================================

``flow/cell_classes.py`` sorts the placed cells of a final DEF into classes
by master and by the names that repair and the flow's scripts give, and adds
up the sign-off power check's per-instance table (typical corner, activity of
the bench's sustained workload on the routed netlist). Release 1.2, partition:

.. code-block:: text

   class                   cells internal mW switching mW leakage uW total mW
   logic                   10745 0.906       1.820        1.29       2.727
   registers               5011  15.132      0.785        4.00       15.921
   clock tree              1299  3.212       2.170        0.90       5.383
   clock gates             136   0.326       0.027        0.06       0.354
   fanout and slew buffers 822   0.098       0.350        0.11       0.448
   setup buffers           3129  0.108       0.592        0.38       0.700
   hold delay cells        177   0.131       0.027        0.05       0.158
   port buffers            183   0.038       0.037        0.03       0.075
   ties                    6     0.000       0.000        0.00       0.000
   antenna diodes          5     0.000       0.000        0.00       0.000
   placed cells            21513

Release 1.2, base top (the macros are the 16 SRAMs, and the partitions'
power is counted by their own runs):

.. code-block:: text

   class                   cells internal mW switching mW leakage uW total mW
   logic                   8034  0.303       1.378        0.95       1.681
   registers               2820  11.521      0.354        2.24       11.877
   clock tree              1322  4.051       3.793        0.52       7.845
   clock gates             48    0.239       0.042        0.02       0.281
   fanout and slew buffers 1454  0.056       0.185        0.27       0.242
   setup buffers           7206  0.712       4.773        1.42       5.486
   hold delay cells        2467  0.416       0.094        0.79       0.510
   port buffers            353   0.255       0.141        0.07       0.396
   ties                    8193  0.000       0.000        0.47       0.000
   antenna diodes          440   0.000       0.000        0.00       0.000
   macros (16 SRAMs)       20    14.296      0.012        5.10       14.313
   placed cells            32337

By the sign-off command's power groups the top's 145.7 mW were 117.4 mW of
macros (the SRAMs' 14.3 mW and four partitions of 25.8 mW), 11.9 mW of
registers, 8.2 mW of clock network and 8.2 mW of combinational cells,
with internal power 31.8 mW and switching 10.8 mW at the top, and leakage under
0.02 mW at either level. In the partition the registers alone draw 15.9 of
25.8 mW.

Three findings set the fixes:

- Of the top's 8,193 tie cells, 4,096 drove nothing. The floorplan fixed one
  tie cell per constant SRAM pin in the rows behind the input registers, and
  repair then judged each of them too far from its pin, put a second one
  beside the pin and left the first unconnected.
- Of the top's 7,206 setup buffers, 1,662 follow the bank write multiplexers
  and crossbar gates, 1,208 the bank read registers, 535 make the
  ``scan_en`` tree and 524 follow the write arbiter's bank data registers.
  Setup repair on the placement had buffered them with a 0.2 ns margin, and
  most of those paths had slack to spare on the routes.
- The top's leaf clusters of 60 um held 3.5 sinks on average (820 leaf
  buffers), because the bank registers stand about 20 um apart along the
  pin edges. In the partition every tree behind a clock gate began with a
  buf_16 (129 of them), the root buffer, driving three or four leaves.

What was changed
================

- SRAM tie-offs (flow/rizhao_rx/preplace.tcl): each run of up to eight
  neighbouring constant pins of one value on one SRAM edge, the cells'
  fanout limit, shares a tie cell, fixed beside the read registers in front
  of the middle pin of its run, with its net kept whole. 528 tie cells serve
  the 4,100 SRAM pins. The floorplan check now counts the top's tie cells
  and fails any that drives no pin or more than eight. It fails the placed
  top of release 1.2 (8,193 ties, 4,096 driving nothing).
- Power recovery on global routes, at both levels: after the global route's
  setup and hold repair, ``repair_timing -recover_power 100`` takes out or
  sizes down what repair left, keeping 0.2 ns of setup slack in the
  partition and 0.35 ns at the top, and hold is repaired again. The clock
  trees keep their cells.
- Top leaf clusters of 120 um (537 leaf buffers), and a buf_8 at the root of
  the partition's trees.
- The partition's scan inputs have delay cells as port buffers (below).

Runs
====

Run rx_section_07 and rizhao_rx_14 (commit 9081d6d) took the partition to
21,473 cells (recovery margin 0.3 ns, 679 buffers taken out) and the top to
22,152. The partition signed off (SIGNOFF PASS, 25.58 mW, setup +0.668 ns),
but the own flat timing check failed the partition in shift at the fast
corner::

    Startpoint: scan_in[3] (input port clocked by scan_clk)
    Endpoint: u_lane3.g_entry[1].value[16]$_DFF_PP0_
       0.45    0.45   clock network delay (propagated)
       0.64    0.64   clock network delay (propagated)
              -0.05   slack (VIOLATED)

The port budget counts from the mean arrival of ``scan_clk``, and the lane
domain that holds the chain's first flop takes it about 0.2 ns later. In
release 1.2 the same path met by 0.009 ns. The scan inputs' port buffers are
now ``sg13g2_dlygate4sd3_1`` cells kept through repair. In shift the port has
over 25 ns of setup to spare.

With that change alone the partition's recovery at 0.3 ns only sized cells
down and took out no buffer: 21,950 cells, over the goal. The same stage
from the same database, run three ways:

.. list-table::
   :header-rows: 1

   * - recovery
     - buffers taken out
     - placed cells after the global route stage
     - setup slack on global routes
   * - margin 0.3 ns
     - 0
     - 21,950
     - +0.40 ns
   * - unbuffering only, then margin 0.3 ns
     - 457
     - 21,614
     - +0.42 ns
   * - margin 0.2 ns
     - 574
     - 21,494
     - +0.39 ns

The margin is now 0.2 ns (runs rx_section_08 and rizhao_rx_15, commit
ae3ac53 with the ECO's except list of 7c94d35).

Attempts at the power goal
==========================

The power target asks for 7.3 mW. The registers (15.9 mW in each partition,
12.2 mW at the top) and the SRAMs (14.3 mW) are 90 of the 145.7 mW and are
set by the RTL and the macro. The clock trees (5.4 mW in each partition,
7.8 mW at the top) and the buffers are what the implementation can change.
Beside the changes above, two more kinds of tree were built by the clock
tree stage from the same placement and priced there by
``flow/power_estimate.tcl``: OpenROAD's power report at the typical corner,
with the release 1.2 sign-off activity wherever a pin kept its name and the
propagated activity elsewhere, on wires estimated from the placement. On
the routed partition of release 1.2 with its extracted wires the same
script gives 25.9 mW, against sign-off's 25.8 mW.

.. list-table::
   :header-rows: 1

   * - tree
     - leaf buffers
     - clock power
     - against the tree kept
   * - partition, as kept (120 um leaves, buf_8 root)
     - 743
     - 5.77 mW
     -
   * - partition, 180 um leaf clusters
     - 603
     - 6.05 mW
     - +0.28 mW
   * - partition, 250 um leaf clusters
     - 586
     - 5.81 mW
     - +0.04 mW
   * - partition, no buf_8 in the tree
     - 957
     - 6.03 mW
     - +0.26 mW
   * - top, as kept (120 um leaves, buf_16 root)
     - 537
     - 6.77 mW
     -
   * - top, buf_8 root behind the clock gates
     - 560
     - 7.09 mW
     - +0.32 mW
   * - top, 180 um leaf clusters
     - 481
     - 7.00 mW
     - +0.23 mW

Wider clusters need fewer leaves but larger leaf drivers and longer leaf
wires, and smaller cells need more leaves. A maximum skew of 0.3 ns instead
of 0.15 ns built the same partition tree. So three attempts (recovery with
the trees above, wider clusters, smaller cells) leave the power at the
figure below, and the goal stays open with that figure and this cause.

Results
=======

The partition's figures are those of run rx_section_08, which both clean
release runs rebuilt byte for byte. The tops' figures are those of the
clean run of commit 5d1d4e2 (runs/release_1_3.rst), whose routed repairs
aim at 0.2 ns of setup and keep the configuration inputs' cone through
recovery. The final commit 29d2fd8 resized 5 more drivers of the base top
for capacitance.

Partition, after:

.. code-block:: text

   class                   cells internal mW switching mW leakage uW total mW
   logic                   10719 0.893       1.793        1.28       2.688
   registers               5011  15.116      0.778        4.00       15.898
   clock tree              1258  3.038       2.166        0.77       5.205
   clock gates             136   0.320       0.022        0.06       0.342
   fanout and slew buffers 969   0.105       0.370        0.12       0.476
   setup buffers           2958  0.090       0.590        0.33       0.681
   hold delay cells        245   0.180       0.033        0.06       0.214
   port buffers            183   0.038       0.036        0.03       0.074
   ties                    6     0.000       0.000        0.00       0.000
   antenna diodes          10    0.000       0.000        0.00       0.000
   placed cells            21495

Base top, after:

.. code-block:: text

   class                   cells internal mW switching mW leakage uW total mW
   logic                   7856  0.296       1.391        0.91       1.688
   registers               2820  11.697      0.536        2.23       12.235
   clock tree              694   2.495       3.477        0.31       5.973
   clock gates             48    0.238       0.039        0.02       0.277
   fanout and slew buffers 1105  0.051       0.215        0.14       0.267
   setup buffers           5298  0.327       4.177        0.68       4.505
   hold delay cells        2905  0.464       0.100        0.89       0.565
   port buffers            352   0.254       0.116        0.07       0.370
   ties                    529   0.000       0.000        0.03       0.000
   antenna diodes          437   0.000       0.000        0.00       0.000
   macros (16 SRAMs)       20    14.296      0.011        5.10       14.312
   placed cells            22044

The ECO top places 22,321 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - now
   * - placed cells, partition / base top / ECO top
     - 21,513 / 32,337 / 32,625
     - 21,495 / 22,044 / 22,321
   * - tie cells at the top
     - 8,193
     - 529
   * - placed cells, all levels (base top and four partitions)
     - 118,389
     - 108,024
   * - sign-off power, base top (ECO top)
     - 145.70 (145.76) mW
     - 142.50 (142.56) mW
   * - top: clock network / registers / combinational / macros
     - 8.25 / 11.88 / 8.20 / 117.38 mW
     - 6.34 / 12.23 / 7.30 / 116.62 mW
   * - top: internal / switching / leakage
     - 31.85 / 10.77 / 0.012 mW
     - 30.12 / 10.06 / 0.010 mW
   * - partition: clock network / registers / combinational
     - 5.72 / 15.92 / 4.12 mW
     - 5.52 / 15.90 / 4.16 mW
   * - partition: internal / switching / leakage
     - 19.95 / 5.81 / 0.007 mW
     - 19.78 / 5.79 / 0.007 mW
   * - setup slack at sign-off, partition / base top / ECO top
     - +0.841 / +0.403 / +0.140 ns
     - +0.607 / +0.320 / +0.276 ns
   * - hold slack at sign-off, partition / base top / ECO top
     - +0.007 / +0.095 / +0.095 ns
     - +0.061 / +0.092 / +0.089 ns
   * - global route overflow of the top, placement / routing stage
     - 123 / 3 edges (1 after repair)
     - 61 / 1 edges (6 after repair)
   * - ``core_clk`` insertion and skew, slow corner
     - 3.795 and 0.325 ns
     - 2.968 and 0.395 ns
   * - lane clock skew and data spread, worst lane
     - 0.011 and 0.270 ns
     - 0.009 and 0.324 ns

The top's own cells, the tie cells and the partition's cells meet their
goals. The power falls by 3.2 mW, 2.2%, and misses its goal by 4.0 mW. It
stays in signoff/pending with the attempts above. The top's clock network
lost 1.9 mW and its setup buffers 1.0 mW, while its registers drew 0.4 mW
more, with more sinks on each leaf. The partition's clock network lost
0.20 mW at sign-off, where the first layout's estimate had promised 0.35 mW.

The placement's global route overflows on 61 edges instead of 123, most of
them in the band below the array (37 between y = 700 and 1,000 um), and the
routing stage's on 1, 6 after its repair. This is the fourth attempt at R9, through
routing demand rather than the floorplan, and the row stays pending.

Not run here: the kit's extra DRC rules (a run of their own on the
delivered top), and fill, which the block still lacks.

Fourth attempt
==============

The three attempts above took the registers as set by the RTL. They were
not: the scan swap had turned every Q-only register into
``sg13g2_sdfrbp``, whose unused Q_N stage switches with each data change.
With ``sg13g2_sdfrbpq`` instead (runs/q_only_scan_flops.rst) the partition
draws 23.32 mW and the top with its partitions 132.75 mW, and the goal is
met. The figures above are those of the layouts before that change.
