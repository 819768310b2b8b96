==================================================
rx_section_eco3_01: line structure checks as ECO 3
==================================================

ECO 3 makes a section lost when a marker that errors made or changed on
all four of its lanes breaks the line structure, and keeps a section in
LOCKED from taking a false frame start. Before it, a data word whose
symbol 0 arrived as K28.0 on all four lanes started a line early: the line
in progress was padded, the next source lines went one index ahead and the
frame got an extra line, with ``pix_valid`` high and STATUS showing ACTIVE.
A FRAME word that arrived as LINE added the next frame's first line to the
old frame. The ECO runs on ECO 2's routed partition (final DEF
``5554b47a``), and the top keeps ECO 1's layout.

First rule
==========

The first patch (commit 82c497e) had four new conditions in ACTIVE: a
marker with no FILL or TRAIN beat since the last one, FILL or TRAIN on
every lane right after a marker, a LINE beat whose gap is at least twice
the last gap, and a FRAME beat whose gap is less. The gaps count beats
that leave the deskew, in 12 bits. With ECO 2's bench it passed every run
but ``config``, whose cut lines end at the next marker with no FILL::

   MISMATCH 12012.0 ns: line 6 (frame 1 line 2) section 0: expected data, got blank at pixel 0

The source rules exclude such a line, so it now loses the section. Its
layout ECO copied 247 gates and 26 flops, and sign-off's goals failed on
the rerouted nets alone (1,159 against 1,100); setup was +0.181 ns, the
12-bit gap counter's carry chain being the worst path.

A review of the rule from the documents alone (design review L1 to L6)
then showed a LINE made in blanking that hid behind the disparity error it
leaves, a false FRAME taken in LOCKED, and a legal rise of the line period
at a frame start that lost every section. The rule was revised (commit
23e653c) before any sign-off counted.

Finding the change
==================

The revised patch changes the enable of the lane map's configuration latch
and of its line start flag, since LOCKED may now refuse a FRAME. The
compare with ECO 2's netlist found 22 changed registers, but its report
listed 16, the limit of its differing points::

   'differences_found': 16, 'differences_truncated': True
   failing_found 22, failing listed 16

The ECO would have left ``sec_lock``, three width flops and the byte mode
flop out. The compare now runs from a job file with a limit of 1,000, and
the register list fails when the report found more points than it lists.
The cones of the 22 changed and 28 new registers hold 309 gates, which set
the targets in the plan: 700 cells added, 250 removed, none moved or
resized, 2,100 nets.

Bench
=====

The sign-off command allows twelve runs, so the cases went into the
existing ones. The lead lines of every run now end in three line periods
of FILL before frame 0, as the source rules ask, since a section in LOCKED
no longer takes a FRAME that follows no blanking. On ECO 2's RTL the runs
with the asked cases fail; on the first rule the cases of L1, L2 and L3
fail; on the revised rule every run passes.

The asked cases sit in ``frame_end`` (a data word made into K28.0 on all
four lanes, and a made marker in blanking), ``three_byte`` (the same in
three-byte mode) and ``config_frame`` (FRAME arriving as LINE at W = 112
and W = 72). L1 is in ``frame_end``, L2 in ``all_lost`` and ``config``,
and L3 in ``ppm``. All twelve runs take about 31 s on one core.

The first whole sign-off of the partition passed every bar, but five
mutants survived, and the branches that a held beat takes were no longer
reached::

    note: survivor 29 (all): sec_lock_ctrl.sv:109: u_lock_ctrl.gap_known stuck at 1 in 'gap_known && !marker_bad'
    note: survivor 99 (control): comma_align.sv:83: bit 0 of the value after 'end else if (word_error) begin' inverted
    note: survivor 101 (control): packer.sv:41: u_pair_fifo.almost_full inverted in '!almost_full'

The cut lines of ``config`` now lost their sections, so no line was padded
and the three errored words on lane 0 fell while section 0 was lost. One
cut now ends in two FILL words before its early marker: the section keeps
its lock and the padded pixels must read zero. Section 2's cut loses it,
and it realigns on the frame's last line and must refuse the next FRAME.
The top's mutants, drawn per instance, then showed the same fault in
section 0 (top mutant 101), and ``frame_end`` now realigns section 0 on a
frame's last line as well. Each mutant made by hand fails its run.

Layout
======

``flow/eco.tcl`` with ``ECO_NAME=eco3`` on ECO 2's final database added 368
cells and swept 107 of the old cones, put the 28 new flops into chain 1
between two packer flops (1,281 flops), and routed 597 nets again, 51 more
after repair. The flow's extraction gave::

   func_slow    setup      0.3 ns (TNS 0.00)  hold     0.32 ns (TNS 0.00)
   func_fast    setup     1.76 ns (TNS 0.00)  hold      0.1 ns (TNS 0.00)

Sign-off
========

The partition's run that counts (commit c7f7942's bench, 8 jobs, 13:00 to
13:16 UTC)::

    PASS  frozen       7 of 7 items passed
    PASS  bench        19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rx_section_eco3: 30 passed; not applicable: macros, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ECO 2 partition
     - ECO 3 partition
   * - placed cells (goal 22,439)
     - 21,629
     - 21,909
   * - cells added / removed / moved / resized (goals 700 / 250 / 0 / 0)
     - 150 / 9 / 0 / 0
     - 387 / 107 / 0 / 0
   * - nets routed again (goal 2,100)
     - 372
     - 1,094
   * - setup, slow corner (goal 0.1 ns) / with the fill's estimate
     - +0.534 / +0.387 ns
     - +0.344 / +0.134 ns
   * - hold, fast corner
     - +0.104 ns
     - +0.103 ns
   * - power on the bench's workload run / static drop
     - 23.38 mW / 0.064%
     - 22.99 mW / 0.064%
   * - mutants caught, all and control
     - 100% and 90%
     - 100% and 90% (survivors 91 and 96, as before)
   * - coverage, lines and branches
     - 99.1% and 98.8%
     - 99.2% and 98.9%

The worst setup path now runs from the gap counter through the gap
compare and the LOCKED frame check to the lane map's width latch, and the
fill's estimate takes 210 ps from it. The workload run grew by its lead
blanking, so its average power is lower with the same design.

The own checks on ECO 3's levels (``make eco3-checks``) passed: scan shift
through the partition's 4 chains (1,252, 1,281, 1,252 and 1,251 flops) and
the top's 19, flat timing of both levels in both modes at both corners
(shift hold +0.006 ns at the fast corner), the clock and lane report
(``core_clk`` skew 0.447 and 0.212 ns), utilization (62.2% and 52.9%), and
the four-state check of the patched RTL and of both netlists. The hand-off
check first failed::

    FAIL rx_section_slow: mean 1.16296 ns, but the top's tree was built against 1.1544 ns

The 28 new flops load leaves of the core tree and move the mean sink
latency by 8.6 ps, past the 5 ps that the check allowed. Sign-off's own
mean moved by 6.9 ps and the skew by 1 ps; the check now allows 20 ps and
still fails on a view 20.1 ps off. ``make handoff-timing`` then put all 8
sessions within 5 ps of ECO 3's sign-off runs.

Sign-off of the top
===================

ECO 3's top is ECO 1's layout with the new partition, and shares ECO 1's
and ECO 2's [frozen] table. Its first run with ``--record`` (bench of
0ba84b1) was open on the placed-cell goal alone, and one mutant of the
new logic survived, drawn in ``u_section0`` (the flag of a marker since
the alignment never cleared), which ``frame_end`` now catches. The run
that counts (bench of c7f7942, 13:16 to 13:45 UTC, 8 jobs)::

    PASS  frozen       7 of 7 items passed
    PASS  levels       (rx_section_eco3 says PASS)
    PASS  drc          3 of 3 items passed, 1498 s
    OPEN  goals        10 of 11 items passed
            fail placed_cells: 24183 (at most 23167) [open: ...]
    SIGNOFF OPEN rizhao_rx_eco3 (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ECO 2 top
     - ECO 3 top
   * - setup / hold
     - +0.298 / +0.086 ns
     - +0.298 / +0.086 ns
   * - power of the top with its partitions
     - 132.65 mW
     - 127.40 mW (ECO 3's workload run)
   * - static drop
     - 0.217%
     - 0.213%
   * - mutants caught, all and control
     - 93.3% and 85%
     - 90% and 85% (survivors 24, 27, 28, 96, 97 and 98, each argued)
   * - coverage, lines and branches
     - 99.5% and 98.5%
     - 99.5% and 98.5%
   * - DRC with the density rules, LVS
     - 0 markers, clean
     - 0 markers, clean

Outside sign-off, on ECO 3's top: the stricter antenna deck found no
marker (1,460 s on one core), the kit's extra DRC rules passed in 2,865 s
beside the top's sign-off, with the same two uncounted markers in part
extra5 as on ECO 1's top, and the fill's estimate gives +0.2915 ns of
setup and +0.0835 ns of hold. With the supplies fed only at the strap
ends the drop is 1.51% on ``VDD`` and 1.45% on ``VSS`` (ECO 2's top gave
1.56% and 1.50% on its own, longer-lined workload run).

Not run
=======

A whole clean ``make signoff`` was not run for this release. A fresh clone
of f772398 with an empty build rebuilt every layout up to ECO 3's top, and
ECO 3's DEF, GDS, abstract and timing views equal the working build's byte
for byte. Sign-off and the own checks ran on the working build only.

