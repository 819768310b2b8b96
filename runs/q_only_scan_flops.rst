=====================================
Q-only scan flops, the fourth attempt
=====================================

The power goal of release 1.3 (the top with its partitions at most
138.5 mW) was missed after three attempts at the clock trees and the
buffers (runs/area_power_recovery.rst), at 142.50 mW. Those attempts took
the registers as fixed by the RTL. They are not: the registers draw 15.9 mW
of each partition's 25.6 mW, and a part of that is the scan flop's own
choice.

Cause
=====

Synthesis maps every register to ``sg13g2_dfrbpq``, which has a Q output
alone, and the scan swap replaced each with ``sg13g2_sdfrbp``, which has Q
and Q_N. Q_N drove nothing, but the kit's Liberty charges each data change
of ``sg13g2_sdfrbp_1`` about 0.153 pJ on its outputs (Q and Q_N, typical
corner), against 0.043 pJ for ``sg13g2_sdfrbpq_1``. The clock pin's
energy, 0.0215 pJ a cycle, is the same in both, and so are their
clock-to-output delays within 36 ps at the slow corner, their setup and
hold, and the clock pin's capacitance.

The first estimate took the routed partition of release 1.3 with its
sign-off activity and its typical-corner SPEF, and replaced the 5,007
scan flops by name in a copy of its DEF (OpenROAD's power report, with
the sign-off run's pin activity)::

    Sequential   1.51e-02  7.88e-04  4.00e-06  1.59e-02     (sdfrbp_1)
    Sequential   1.31e-02  7.88e-04  3.52e-06  1.39e-02     (sdfrbpq_1)

That is 2.0 mW a partition, 8 mW for the four, plus the top's 2,820 flops.

Fix
===

``flow/scan_swap.tcl`` keeps the form of the synthesized flop: a Q-only
flop becomes ``sg13g2_sdfrbpq`` of the same drive. Scan stitching, ECO 1's
script and the scan check take both scan flops. The outline check still
counts each flop at the ``sg13g2_sdfrbp`` area that the outlines were sized
with at RTL freeze (58% and 52%). The Q-only flops are 8% smaller, so the
same netlist now starts at 54.8% of the partition's fixed core and 51.9% of
the top's (doc/plan.rst, Outlines).

In CI the floorplan check then failed the placed partition::

    FAIL  utilization: 0.572 now, at most 0.66

The placed figure had been held to the starting figure less 0.5% as well
as to a ceiling. With the outline frozen and the flops smaller, the floor no
longer says anything that the outline check does not, so only the ceiling
stays on the placed design (commit 3f16017).

Runs
====

The clean ``make signoff`` of commit e483ea0 (release_1_3_c in the run
table) rebuilt every level with the new flops. The power goal was met at
both tops, and the power row left signoff/pending::

    SIGNOFF FAIL rx_section (not signed off): 27 passed; failed: slack, record
    fail hold/shift/fast_1p32V_m40C: -0.001926 ns (at least 0), scan_in[3] to u_lane3.g_entry[2].value[6]$_DFF_PP0_/SCD
    fail power_mw: 133.02, recorded as 142.5 (within 2.85)       (base top)
    fail pending/power_mw: nothing fails under the pending row rizhao_rx*:goals:power_mw: remove the row

The record fails were expected after the change. The hold miss was a flow
fault: the clock tree stage inserts a delay cell behind each partition scan
input and meant to keep it through repair, but ``insert_buffer`` appends a
number to the name that it is given, so ``set_dont_touch`` found no cell
and only warned. In the earlier layouts repair had left the delay cells
alone. In this one, repair made scan_in[3]'s a ``sg13g2_buf_2``, and the
extracted fast corner left the chain's first flop 2 ps short. The stage now
takes the delay cell as the port net's single load and stops if it is not
there.

The ECO's except list had to follow the new base as well. Its gates are the
cells of the old ``cfg_out_data[3:0]`` cones that the ECO sweeps, and
repair on the new base placed them differently: ``_17942_`` is swept now
and ``_18020_`` is not, 42 gates as before.

The working build with both fixes (runs rx_section_09, rizhao_rx_17 and
rizhao_rx_eco1_08) was signed off with ``--record``, and the record was
committed before the final clean run.

Results
=======

Before: the partition of run rx_section_08 and the base top of run
rizhao_rx_16 (commit 29d2fd8, ``sg13g2_sdfrbp``). After: the working build
of commit e570d91, signed off with ``--record``. The clean run of the final
commit is in runs/release_1_3.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - power, partition
     - 25.58 mW
     - 23.32 mW
   * - partition: clock network / registers / combinational
     - 5.52 / 15.90 / 4.16 mW
     - 5.45 / 13.87 / 4.00 mW
   * - power, top with its partitions, base / ECO top
     - 142.50 / 142.56 mW
     - 132.75 / 132.82 mW
   * - top: clock network / registers / combinational
     - 6.34 / 12.23 / 7.30 mW
     - 6.66 / 11.28 / 7.22 mW
   * - placed cells, partition / base top / ECO top
     - 21,495 / 22,044 / 22,312
     - 21,089 / 21,473 / 21,733
   * - cell area, partition / base top
     - 508,925 / 377,223 um2
     - 478,960 / 356,488 um2
   * - setup at sign-off, partition / base top / ECO top
     - +0.607 / +0.322 / +0.187 ns
     - +0.562 / +0.332 / +0.215 ns
   * - hold at sign-off, partition / base top / ECO top
     - +0.061 / +0.092 / +0.082 ns
     - +0.104 / +0.081 / +0.081 ns
   * - top global route overflow, placement / routing stage
     - 61 / 1 edges (6 after repair)
     - 31 / 2 edges (10 after repair)

Partition, after (``flow/cell_classes.py`` with the sign-off power
check's per-instance table):

.. code-block:: text

   class                   cells internal mW switching mW leakage uW total mW
   logic                   10724 0.892       1.826        1.27       2.719
   registers               5011  13.094      0.770        3.52       13.867
   clock tree              1213  2.997       2.097        0.80       5.095
   clock gates             136   0.328       0.022        0.06       0.350
   fanout and slew buffers 592   0.064       0.237        0.08       0.301
   setup buffers           3051  0.098       0.635        0.34       0.734
   hold delay cells        169   0.153       0.030        0.05       0.182
   port buffers            183   0.035       0.037        0.03       0.072
   ties                    6     0.000       0.000        0.00       0.000
   antenna diodes          4     0.000       0.000        0.00       0.000
   placed cells            21089

Base top, after:

.. code-block:: text

   class                   cells internal mW switching mW leakage uW total mW
   logic                   7897  0.300       1.496        0.91       1.798
   registers               2820  10.695      0.585        1.97       11.282
   clock tree              742   2.788       3.494        0.32       6.282
   clock gates             48    0.239       0.043        0.02       0.282
   fanout and slew buffers 665   0.047       0.192        0.08       0.240
   setup buffers           5375  0.333       4.053        0.68       4.386
   hold delay cells        2607  0.428       0.088        0.84       0.517
   port buffers            353   0.254       0.119        0.07       0.373
   ties                    529   0.000       0.000        0.03       0.000
   antenna diodes          437   0.000       0.000        0.00       0.000
   macros (16 SRAMs)       20    14.296      0.011        5.10       14.312
   placed cells            21473

The registers' internal power fell by 2.0 mW in the partition and 1.0 mW
at the top, as the estimate said. The smaller flops also changed the
placement: the partition lost 406 cells, most of them fanout and slew
buffers, and the top's placement route overflows on 31 edges instead of
61. The top's clock tree came out with 742 cells instead of 694 and draws
0.3 mW more, with the sinks of the bank registers spread differently.
Setup of the partition fell by 0.045 ns and stays well over the goal of
0.1 ns.

Not run on these layouts: the kit's extra DRC rules until the run in
runs/release_1_3.rst, the edge-fed drop estimate and the stricter antenna
deck.
