==================================================
rx_section_eco2_01: missed line starts as ECO 2
==================================================

ECO 2 makes a section that misses a line start lost. Before it, a LINE or
FRAME marker whose symbol 0 was corrupted on all four lanes, or a training
run that reached an ACTIVE section, left no trace: the packer dropped the
line's data once the previous line was complete, and the next marker put
the following source line into the missed line's index, with ``pix_valid``
high and no flag. The ECO runs on the routed partition of release 1.4
(rx_section_12, final DEF ``636ed2ef``), and the top keeps ECO 1's layout
(rizhao_rx_eco1_13, final DEF ``270a3fce``). All three were rebuilt from
the committed scripts on this machine first, equal to release 1.4 byte for
byte, and the move of ECO 1's script to ``flow/eco.tcl`` left ECO 1's DEF
unchanged.

Finding the change
==================

The patched partition synthesized to 16,869 cells and 5,008 registers.
A strict register compare with the release's netlist did not end in a
difference but undecided (exit 2), because the points that read the new
flop had no partner to compare against::

   INCONCLUSIVE (mode strict)
     diagnosis (unchecked): registers without partner (none found): golden u_lock_ctrl.after_blank$_DFFE_PP0P_
     diagnosis (unchecked): 4 points rest on registers without partner and were not compared in full

The compare now runs twice: the first names the new registers, which are
then cut into inputs of both netlists, and the second must end in a
difference. It names ``u_lock_ctrl.state[0]`` and ``u_lock_ctrl.sec_lock``
as changed (ACTIVE is 100 and LOST 101, so only bit 0 of the state moves)
and ``after_blank`` as new, with 119 gates in their cones.

Rule and bench
==============

The first rule (commit 47eda70) asked for clean data on all four lanes
after a blanking beat, and took TRAIN on any lane with FILL on the others
as a training run. A review of the documents (design review M1 to M6)
showed a missed marker whose line carried an error on one lane in each
word, which that rule never saw, and a single inverted FILL symbol that
reads as TRAIN on one lane. The rule now takes a beat with no K symbol 0 on
any lane and one clean lane at least, and TRAIN on all four lanes. A third
condition, a marker with no blanking beat since the last one, was tried for
a marker made by errors (M1) and dropped: bench ``config`` failed on its
cut line, which ends at the next marker and must be padded::

   MISMATCH 12012.0 ns: line 6 (frame 1 line 2) section 0: expected data, got blank at pixel 0

The bench cases went into ``frame_end`` (3,700 to 6,900 cycles). On the
frozen RTL with ECO 1 the run fails on each asked-for case, alone and
together::

   line 22 (frame 4 line 2) section 1: expected blank, got wrong data at pixel 0: expected 0 got 2c403400
   line 25 (frame 5 line 0) section 2: expected blank, got wrong data at pixel 0: expected 0 got 0e501800
   line 32 (frame 6 line 2) section 3: expected blank, got wrong data at pixel 0: expected 0 got 28603c00
   read 0b: expected 000f, got 0000

On the first rule it fails on M3 and M4 (section 0's line 3 of frame 6
carries data, and section 1 is lost in frame 5 by a TRAIN word on lane 3
alone).

Layout
======

``flow/eco.tcl`` with ``ECO_NAME=eco2`` copied the cones into the routed
partition with every start cell locked, swept 9 gates of the old cones,
put the new flop into chain 1 between two lane map output flops, and
routed 272 nets again. The flow's extraction gave::

   func_slow    setup     0.45 ns (TNS 0.00)  hold     0.32 ns (TNS 0.00)
   func_fast    setup     1.76 ns (TNS 0.00)  hold      0.1 ns (TNS 0.00)

The partition's abstract changed only in Metal2 to Metal4 obstructions
below y = 505 um. ECO 1's top has signal wires inside a partition outline
only at y = 673 um and above, at the north pin edge, so no top wire meets a
changed obstruction and the top's DEF stands as it is. Its GDS merges the
new partition and is filled again.

Sign-off of the partition
=========================

The first full run passed, but its bench had read the frozen vectors:
sign-off starts every run in the project's root, where the bench opened
``tb/vectors``, so ``frame_end`` ended at 31 us and none of its new cases
ran. One mutant survived, ``FILL`` not counted as blanking, which a run of
the new vectors catches at once. The bench patch now reads the folder that
``+vectors=DIR`` names, and the ECO 2 copy's design files pass the copy's
folder to every run. The run that counts, at 8 jobs, 05:12 to 05:26 UTC::

    PASS  frozen       7 of 7 items passed, 100 s
    PASS  bench        19 of 19 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 665 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS rx_section_eco2: 29 passed; not applicable: macros, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.4 partition
     - ECO 2 partition
   * - placed cells (goal 21,739)
     - 21,488
     - 21,629
   * - cells added / removed / moved / resized (goals 250 / 50 / 0 / 0)
     - 
     - 150 / 9 / 0 / 0
   * - nets routed again (goal 500)
     - 
     - 372
   * - setup, slow corner (goal 0.1 ns)
     - +0.537 ns
     - +0.534 ns
   * - hold, fast corner
     - +0.104 ns
     - +0.104 ns
   * - power / leakage
     - 23.32 mW / 6.19 uW
     - 23.38 mW / 6.21 uW
   * - static drop
     - 0.064%
     - 0.064%
   * - mutants caught, all and control
     - 100% and 90%
     - 100% and 90% (survivors 91 and 96, as before)
   * - coverage, lines and branches
     - 99.1% and 98.8%
     - 99.1% and 98.8%

The own checks on ECO 2's levels (``make eco2-checks``) passed: scan shift
through the partition's 4 chains (1,252, 1,253, 1,252 and 1,251 flops) and
the top's 19, flat timing of both levels in both modes at both corners,
the clock and lane report, utilization (61.7% and 52.9%), and the
four-state check of the patched RTL and of both netlists.

Sign-off of the top
===================

ECO 2's top is ECO 1's layout with the new partition. Its first whole run
(05:27 to 06:00 UTC, 8 jobs) passed 29 checks, with DRC and the density
rules clean in 1,967 s, LVS clean, and ``levels`` reading the partition's
PASS, but failed two::

    ERROR frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself
    ERROR goals        5 of 11 items passed, 0 s
    SIGNOFF FAIL rizhao_rx_eco2 (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, faults, record

Its [frozen] table started from ECO 1's final DEF, which its DEF equals,
so sign-off had nothing to compare and measured none of the change
figures. Both ECO tops now share one [frozen] table and its targets
(signoff/rizhao_rx_eco.toml), from the base top's final DEF, since ECO 2
adds nothing at the top. ``--only frozen,goals`` then passed frozen on
both ECO tops, with placed cells left to the whole run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ECO 1 top, release 1.4
     - ECO 2 top
   * - setup / hold
     - +0.298 / +0.086 ns
     - +0.298 / +0.086 ns
   * - power of the top with its partitions
     - 132.40 mW
     - 132.65 mW
   * - static drop
     - 0.216%
     - 0.217%
   * - mutants caught, all and control
     - 93.3% and 85%
     - 93.3% and 85% (survivors 26, 27 and 95, as before)
   * - coverage, lines and branches
     - 99.5% and 98.5%
     - 99.5% and 98.5%
   * - DRC with the density rules, LVS
     - 0 markers, clean
     - 0 markers, clean
