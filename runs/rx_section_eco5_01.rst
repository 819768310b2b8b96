========================================================
rx_section_eco5_01: K symbols until the line's data
========================================================

ECO 5 mends design review N3. ECO 4's check on K symbols looked at the
first beat after a marker alone and needed a K symbol 0 on all four lanes.
A LINE made by errors on all four lanes inside a line's FILL words is
followed by FILL, but an error of any kind on one lane of the next word (a
code error, or a valid data symbol with no error at all) left K symbols on
three lanes, and the beat passed. The made marker also met the gap checks,
so it started a line. In four-byte mode at W = 176 and H = 163, a LINE made
at word 96 of section 0's last line gave the output frame a sixth line; in
three-byte mode at W = 112 and H = 130, one made in section 3's line 3 put
section 3's line 4 into line 5.

The lock controller now keeps a flag of a beat with data symbols on two
lanes or more since the last marker beat. Every marker beat clears it, and
an ACTIVE section is lost on a beat with a K symbol 0 on every lane while
it is clear, marker beats included. A legal line sets the flag with its
first data word, and K symbols that errors leave on two or three lanes of
that word still give error pixels. The flag takes the place of the flag of
the first beat after a marker. The ECO runs on ECO 4's routed partition
(final DEF ``346fe3c8``), and the top keeps ECO 1's layout.

Compare and layout
==================

The first compare of the patched netlist with ECO 4's paired the new flag
with the removed flag by behaviour, where the flow expected an unmatched
new register, and the compare step stopped::

   Verdict: INCONCLUSIVE (exit 2): unmatched-registers u_lock_ctrl.line_data$_DFFE_PP0P_:data differs, with registers that no name pairs
   the first compare names no new register, or more than new registers

The compare step now takes such a pair as a rename, cuts both flops into
one input, and the second compare names ``state[0]`` and ``sec_lock`` as
changed. The layout ECO gives the old flop the new name and cone, so it
keeps its place, clock leaf and scan link, and renames its output net. The
first layout then stopped where the scan step divided by the count of new
flops, which is zero here; with no new flop the chains stay as they are.
Rerun on every level, the changed flow gives the final DEFs of the base
partition and top, ECO 1's top and ECO 2's to ECO 4's partitions byte for
byte.

The ECO copies 128 gates for three registers and sweeps 13 gates of the
old cones. With ECO 4's slew limit of 0.5 ns on the nets that reach its
cells, the repair added 43 buffers and resized 5 of its own cells.

Bench
=====

Both cases sit in existing runs, each with a code error and with D26.2
(a valid data symbol in the running column) on the one lane.
``frame_end`` grows from 15,700 to 22,500 core cycles (frames 15 to 19)
and ``three_byte`` from 38,400 to 44,150 (frames 9 to 12). On ECO 4's RTL::

   frame_end:  line 84: pix_frame expected 1 got 0
   three_byte: line 42 (frame 9 line 5) section 3: expected blank, got 2424c400

Each of the four cases alone fails there. On ECO 5's RTL all 12 runs pass
in about 25 s. The first full sign-off left control mutant 95 alive, which
drops lane 0 from one pair of the flag's two-lane term.

Results
=======

Sign-off of the partition on the final layout, with ``--record``::

    SIGNOFF PASS rx_section_eco5: 29 passed; not applicable: macros, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 4
     - ECO 5
   * - cells added / removed / moved / resized
     - 399 / 190 / 0 / 0
     - 212 / 14 / 0 / 0
   * - nets routed again
     - 1,260
     - 1,103
   * - placed cells (goal)
     - 22,118 (23,139)
     - 22,316 (23,839)
   * - setup / hold at sign-off
     - +0.348 / +0.100 ns
     - +0.308 / +0.100 ns
   * - setup / hold with the fill's estimate (slow / fast)
     - +0.246 / +0.080 ns
     - +0.215 / +0.088 ns
   * - ``core_clk`` skew over both levels, slow / fast
     - 0.449 / 0.213 ns
     - 0.465 / 0.217 ns
   * - power at sign-off
     - 23.15 mW
     - 23.22 mW
   * - coverage, lines / branches
     - 99.17% / 98.88%
     - 99.17% / 98.88%
   * - mutants by the design's own bench, all / control
     - 100% / 90% (survivors 91 and 96)
     - 90% / 75% (survivors 91 and 97)

The first sign-off with ``--record`` left control mutant 95 alive, which
drops lane 0 from the pair of lanes 0 and 2 in the flag's term.
``three_byte`` now sends, in section 3's line 2 of frame 5, a first data
word with data on lanes 12 and 14 alone (K28.4 and K28.1 on lanes 13 and
15) and then K symbols on all four lanes, and the section must stay
ACTIVE. The run fails with the mutant and passes without it, and the last
sign-off, which compares the record, gave::

    SIGNOFF PASS rx_section_eco5: 30 passed; not applicable: macros, rebuilt, levels, faults

Its survivors 91 and 97 are of the kinds that the design review argues.

The own checks on ECO 5's levels (``make eco5-checks``) pass: the scan
shift through the partition's 4 chains and the top's 19 (no chain
changes length), flat timing of both levels in both modes at both corners
(shift hold +0.004 ns at the top's pixel outputs), the clock and lane
report, utilization (62.7% and 52.9%), the four-state checks and the gap
proof on ECO 5's lock controller. The top's sign-off with ``--record``
gave::

    SIGNOFF OPEN rizhao_rx_eco5 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

with setup +0.298 ns, hold +0.086 ns, 128.33 mW, a drop of 0.215% and
mutants 93.3% and 90% (survivors 27, 28, 96 and 98, each of a kind argued
in the design review). Its drc with density took 1,523 s.

On ECO 5's top GDS (SHA-256 ``e0908d3f2ac3f01f``) the kit's fill tables
find no marker (``make fill-rules-rizhao_rx_eco5``), ``make clip-drc``
none inside either window, and the stricter antenna deck none in 31
categories (1,829 s). The first ``make extra-drc-top`` stopped after
207 s with "there is no file build/signoff/rx_section_eco5/report.json",
because the partition's last sign-off had emptied that folder to write
it again; it ran again afterwards.

The fill's estimate passes on both levels: +0.215 ns of setup and
+0.088 ns of hold in the partition, +0.292 ns and +0.084 ns at the top
(planes case). With the supplies fed only at the strap ends the top's
drop is 1.523% on ``VDD`` and 1.460% on ``VSS`` (``make ir-edge-feed``).

A clone of commit 992ee0c with an empty build ran ``make eco5-layout`` in
13.5 minutes. The final DEFs of every level from the base partition to
ECO 5's top, ECO 5's partition GDS, LEF and slow and fast timing views,
and ECO 5's top GDS equal the working build's byte for byte.

The hand-off views of ECO 5's levels read back (``make handoff-check``),
with the partition's mean ``core_clk`` sink latency at 1.170 ns, 15.5 ps
after the 1.154 ns that the frozen top tree was built against (ECO 4:
12.4 ps), within the 20 ps that the check allows. ``make handoff-timing``
gives all 8 sessions within 5 ps of sign-off. The kit's extra DRC rules
pass on ECO 5's top in 3,220 s, with the two uncounted extra5 markers of
the earlier tops. CI passed in a clean clone of 992ee0c (21 steps in
1,063 s).

The kit's fill tables find no marker on any of the six tops (``make
fill-rules``, 12 minutes); the five earlier tops' GDS files, which the
hand-off rebuilt, equal release 1.8's byte for byte. Not run: a whole
clean ``make signoff``.
