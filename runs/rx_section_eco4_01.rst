=====================================================
rx_section_eco4_01: gap checks for every line period
=====================================================

ECO 4 mends two faults of ECO 3's line structure checks. With 12-bit gaps
a FRAME word that arrived as LINE on all four lanes passed at line periods
above 2,048 words, and the frame got a fourth line that carried the next
frame's first line (design review L5). The check on K symbols after a
marker took two lanes, so two independent K symbols in a line's first data
word lost the section where two error pixels were due (N1). The ECO runs
on ECO 3's routed partition (final DEF ``83fcb227``), and the top keeps
ECO 1's layout.

First layout
============

The first patch widened both gaps to 18 bits, for a line period of up to
65,536 words, and asked for K symbols on all four lanes. Its layout ECO
stopped in the sweep of the old cones::

   [ERROR ODB-0362] Attempt to destroy dont_touch instance input5

The new gate for a lane map bit had taken the net of port
``cfg_lane_map[3]`` as its nearest leaf, because the port's antenna diode
counted as a sink, and the port's input buffer then lost its last load.
``flow/eco.tcl`` now passes over diodes. In the start DEFs of ECO 1 to
ECO 3 every net that their new cells read has a logic sink besides
buffers and diodes, and the clean rebuild below gives their DEFs byte for
byte.

The second run met setup by 0.18 ns at the slow corner, on a path from
``gap[2]`` through a 19-stage ripple compare into ``sec_lock``::

   0.18 Path Group: core_clk | Startpoint: u_lock_ctrl.gap[2]$_DFFE_PP0P_ | Endpoint: u_lock_ctrl.sec_lock$_DFF_PP0_

The compare is now a flag, ``long_gap``, that follows the counts: reset
sets it, a marker beat loads ``gap == 0``, and it sets when the
incremented gap equals twice the last gap. ``make gap-proof`` proves by
k-induction that it equals the compare in every state reached from reset,
and from any state that the gap never falls between markers. It fails
with the flag's reset value at 0 and with the marker's load at 0, ends
undecided (which also fails) with an unshifted compare, and fails on the
gap wrapping instead of saturating.

The line period bound
=====================

A review of the rule from the documents alone (design review N2 to N5)
found that 65,536 words is 87,381 core cycles in three-byte mode, beyond
the top's line period measure of 14 bits, whose count wraps above 16,383
cycles. The top's vertical blanking test would then run on a wrong
period. The source rules now bound the line period at 12,000 words
(16,000 cycles in three-byte mode), and the gaps count in 16 bits, whose
saturated count of 65,535 lies far above twice the longest line's gap
(23,998). The same review made the rules count vertical blanking in line
periods of the ending frame (N2), and showed that a LINE made from FILL on
four lanes escapes the four-lane check when the next word also has a code
error on one lane (N3). N3 stays open, as the check that would catch it
also loses a section on independent errors on all four lanes of a line's
first data word.

The 16-bit ECO copies 287 gates and 9 flops (four bits of each gap and the
flag) for 34 changed registers.

Clock leaf and fill
===================

The first sign-off of the 16-bit layout passed, but the own clock report
of ECO 4's levels failed on ``core_clk`` skew::

   core_clk  corner  sinks  insertion  skew   (limits 5.1, 0.7 ns)
             slow    17840      3.099  0.860  FAIL

The earliest sinks were ``gap[12]`` of all four partitions, 0.4 ns ahead
of the rest. The ECO had taken ``clknet_leaf_0_core_clk`` as its nearest
leaf, a net that feeds only the seven clock gates of the pair FIFO.
``flow/eco.tcl`` now takes no clock gate's clock pin as a leaf sink; in the
start DEFs of ECO 1 to ECO 3 no net that their new cells read had only
clock gates, diodes or buffers as sinks.

The fill's timing estimate of the same layout failed at the slow corner
(``make fill-timing-section-eco4``)::

   rx_section  slow_1p08V_125C  func   planes    0.3105        -0.3590      -669.4ps  ...  FAIL

The path ran from ``u_deskew.out_word[69]`` through ECO gates that drive
long wires with the smallest cells (``nor4_1`` into 44 fF at 1.2 ns of
slew) to ``sec_lock``. These are the state cone's checks on the deskew
words, copied whole and placed between their sources across the
partition. Four repairs were tried on the layout alone:

.. list-table::
   :header-rows: 1

   * - repair
     - cells it added
     - setup after the route
   * - setup margin 0.6 ns instead of 0.2 ns
     - 401 buffers
     - -0.39 ns
   * - slew limit 0.3 ns on the whole design
     - 1,810 buffers, most on start nets
     - -1.17 ns
   * - slew limit 0.3 ns on the nets that reach new cells
     - 185 buffers
     - +0.00 ns
   * - sizing alone, to a setup margin of 0.6 ns
     - 1 cell resized
     - +0.26 ns
   * - slew limit 0.5 ns on the nets that reach new cells (kept)
     - 70 buffers
     - +0.27 ns

With the kept limit (``eco4_max_transition`` in the partition's
settings) the path from ``out_word[69]`` reaches the last gate 1.6 ns
earlier than before.

Bench
=====

Both asked cases sit in ``three_byte``, which grows from 13,250 to 38,400
core cycles. Frame 4 puts K symbols on three lanes after markers of
sections 0 and 2, which must keep their sections. Frame 5 has the K28.4
and K28.1 of N1 at W = 112 and H = 93. Frame 6 runs at W = 120 and H =
2,851 with section 1 36 to 56 words ahead, and section 1's FRAME of frame
7 arrives as K28.0 D0.0 on lanes 4 to 7. On ECO 3's RTL the run fails::

   line 18 (frame 4 line 1) section 0: expected data, got blank
   line 27 (frame 5 line 4) section 3: expected data, got blank at pixel 0: expected 1414c400 got 00000000
   line 31: pix_frame expected 1 got 0

On ECO 4's RTL all 12 runs pass, in 21 to 29 s on a shared machine. The
first full sign-off left mutant 105, which lets the gap wrap instead of
saturating, and the partition bench now sends 65,635 FILL words before a
LINE and must refuse the FRAME 400 words later (about 3 s).

Results
=======

Sign-off of the partition on the final layout, with ``--record``::

    SIGNOFF PASS rx_section_eco4: 29 passed; not applicable: macros, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 3
     - ECO 4
   * - cells added / removed / moved / resized
     - 387 / 107 / 0 / 0
     - 399 / 190 / 0 / 0
   * - nets routed again
     - 1,094
     - 1,260
   * - placed cells (goal)
     - 21,909 (22,439)
     - 22,118 (23,139)
   * - setup / hold at sign-off
     - +0.344 / +0.103 ns
     - +0.348 / +0.100 ns
   * - worst internal setup path
     - gap counter to the lane map's width latch enable
     - ``gap[0]`` to ``long_gap``, +0.415 ns
   * - setup / hold with the fill's estimate (slow / fast)
     - +0.134 / +0.072 ns
     - +0.245 / +0.071 ns
   * - ``core_clk`` skew over both levels, slow / fast
     - 0.447 / 0.212 ns
     - 0.449 / 0.213 ns
   * - power at sign-off
     - 22.99 mW
     - 23.15 mW
   * - mutants, all / control
     - 100% / 90%
     - 100% / 90% (survivors 91 and 96)
   * - coverage, lines / branches
     - 99.16% / 98.86%
     - 99.17% / 98.88%

A clone of commit d592703 with an empty build ran ``make eco4-layout``.
Every layout from the base partition to ECO 4's top was rebuilt, and the
final DEFs of the base partition, the base top, ECO 1's top and ECO 2's,
ECO 3's and ECO 4's partitions, ECO 4's partition GDS, LEF and three
timing views, and ECO 4's top GDS equal the working build's byte for
byte, so neither change to ``flow/eco.tcl`` moved ECO 1 to ECO 3.

The own checks on ECO 4's levels (``make eco4-checks``) pass: the scan
shift through the partition's 4 chains (chain 1 now 1,290 flops) and the
top's 19, flat timing of both levels in both modes at both corners
(shift hold +0.005 ns at the top's pixel outputs), the clock and lane
report, utilization (62.5% and 52.9%), the four-state checks and the gap
proof. The top's sign-off with ``--record`` gave::

    SIGNOFF OPEN rizhao_rx_eco4 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

with setup +0.298 ns, hold +0.086 ns, 128.03 mW and mutants 93.3% and 90%
(survivors 27, 28, 96 and 98, each argued in the design review). Outside
sign-off on ECO 4's top: the fill's estimate gives +0.292 ns of setup and
+0.084 ns of hold, the hand-off read is 12.4 ps off the frozen top tree's
target, handoff-timing puts 8 sessions within 5 ps, the edge-fed drop is
1.519% and 1.456%, the stricter antenna deck finds no marker, and the
kit's extra DRC rules pass with the two uncounted extra5 markers. Not run:
a whole clean ``make signoff``, and a top sign-off that compares the new
record.
