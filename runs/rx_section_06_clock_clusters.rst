======================================================
rx_section run 06: leaf clusters of the clock tree
======================================================

Run rx_section_05 passed sign-off, but its routed cells filled 66.3% of the
core, over the own check's ceiling of 66% (58% planned plus 8 points). This
run finds where the 8.3 points come from and removes the largest share at
its cause. It also carries two changes of the same commit series: the lane
domains ignore the PHYs' lane resets in test mode (review T1), and the shift
constraints time ``scan_en`` (review T4).

Cause
=====

By cell class on the final DEF of run 05, over the 58.0% of the netlist:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - clock tree buffers
     - 2,150
     - about 36,000
   * - fanout and slew buffers of the placement repair
     - about 2,900
     - about 21,000
   * - setup repair, hold and port buffers
     - about 1,000
     - about 8,000

The fanout buffers follow from the Liberty limit of 8, which sign-off holds
too. The clock tree was the outlier: 1,661 leaf buffers for about 5,000
sinks, mostly with two to four sinks each. The registers behind one clock
gate (136 gates, 22 registers at the median) span about 250 um (x plus y)
on the placement, because the entries of the deskew and elastic buffers lie
across the width of their data path. With a cluster diameter of 60 um a
leaf could collect only about three of them.

Two other ideas were tried in a scratch worktree and judged at the routed
partition, and neither gained anything:

- a leaf slew aim of 150 ps in place of the builder's 84 ps: 1,655 tree
  cells again, 66.5%
- keeping the placer's own repair passes out of the netlist: the repair
  after placement put the same buffers back (2,738 in 721 nets), 66.3%

Change
======

The cluster diameter went from 60 to 120 um (flow/rx_section/settings.tcl).

.. list-table::
   :header-rows: 1

   * - figure
     - run 05 (60 um)
     - run 06 (120 um)
   * - core tree cells (tree builder)
     - 1,671
     - 957
   * - core tree latency at slow, mean of the sinks
     - 1.233 ns
     - 1.359 ns (budget 1.5 ns)
   * - routed utilization (own check)
     - 66.3%
     - 65.3%
   * - placed cells
     - 22,564
     - 21,513
   * - sign-off setup, worst
     - +0.819 ns
     - +0.841 ns
   * - sign-off hold, worst (shift, fast)
     - +0.034 ns
     - +0.007 ns
   * - static drop
     - 0.067%
     - 0.064%

The worst hold is the scan input of chain 3 into its first flop, which
keeps 0.1 ns of its port budget for the flat reading at the top.

Constraints of the same series
==============================

The shift mode no longer holds ``scan_en``, and the partition's share of
``rst_n`` and ``scan_en`` now starts 4.0 ns after the tester's 10 ns. The
first layout with ``scan_en`` timed passed the partition's own shift timing
but missed flat at the top by 0.74 ns (TNS -65.6 ns), on ``rst_n`` into
the deskew entries' reset pins::

    rst_n (input port clocked by scan_clk)   10.00  33.86  input external delay
    ^ u_section2/input103/X (sg13g2_buf_2)           37.08
    ^ u_section2/u_deskew.g_lane[3].g_entry[20].value[12]$_DFF_PP0_/RESET_B  43.64
    library recovery time                            42.90
    slack (VIOLATED)                                 -0.74

Both levels assumed the whole 10 ns at their own pins, and the top's part
of the net (3.2 ns across the die) was counted twice. With the partition's
share moved, its repair shortened its reset tree, and flat shift timing
passes at both corners (+2.098 ns setup at slow).

The shift mode now times 20,350 endpoints in the partition, against
15,207, since the scan enable pins are endpoints too. The partition's
crossing entry for the shift mode names ``rst_n`` alone: the lane resets
reach no flop in test mode, and the entry that still named them failed the
crossings check once.

Sign-off
========

``signoff run signoff/rx_section.toml -j 6 --record`` on commit 944ea3a, in
a clean worktree with copies of this run's layout files: SIGNOFF PASS, 28
checks, in 13 minutes 45 seconds. Two mutants survive without a test or an
argument: 92 (as before) and 8, which the lane-reset change brought (the
read side of lane 1 ignores its lane reset in the functional mode too).
