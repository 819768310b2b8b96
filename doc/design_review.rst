=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second reading of the plan and the
requirements added cases S1 to S4, which were found on paper and are held to
the same standard. Every fix below is in the specification and plan.

The last column names the bench run (``+test=NAME``), model test or layout run
that covers each row. Its status is kept in the table of results below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One rotation per section. At a 375-cycle line period section 0 starts
       line L+1 about 50 cycles into the readout of line L and overwrites r,
       so the rest of L is read two pixels off. A period that is a multiple
       of 8 hides it.
     - serious
     - Rotation kept per section and per line slot (12 registers).
     - bench ``rotation``, model ``test_rotation_per_slot``
   * - R2
     - Each lane's elastic buffer slips on its own. At 100 ppm, lanes slip at
       different lines, and a deskew set once in training then pairs half of
       one pixel with half of the next.
     - serious
     - Deskew re-aligns on every line marker.
     - bench ``ppm``, model ``test_deskew_every_marker``
   * - R3
     - The first outlines gave 61.7% in the partition and about 54% at the
       top, over the starting utilizations.
     - serious
     - Outlines redone from the first synthesis.
     - floorplan check on the placed design of both levels
   * - R4
     - Three-byte mode at a 120 MHz lane clock brings 2.67 pixels per cycle
       into a two-pixel path.
     - serious
     - Three-byte mode at 1.8 Gb/s (90 MHz), a valid flag on the elastic
       buffer read side and a pre-filled pair FIFO.
     - bench ``three_byte``, model ``test_three_byte_rate``
   * - R5
     - The overflow rule blanked the leading section, and three slots hold
       only about 1.3 lines of skew.
     - serious
     - The late section is blanked when another starts line L+2. The limit
       is 2H - A cycles.
     - bench ``skew``, model ``test_skew_limit``
   * - R6
     - With every section lost, each line counts as written and the readout
       streams zero lines without flags.
     - serious
     - With no section joined the readout stops and clears its index. The
       first section at a frame start opens it.
     - bench ``all_lost``, model ``test_all_lost``
   * - R7
     - Reset synchronizers are scan flops, so in shift each 0 that leaves
       their last stage clears the domain.
     - serious
     - Raw reset passed through in test mode. The reset crossing entries are
       limited to the functional mode.
     - scan shift simulation of every chain at both levels, crossings check
       in both modes
   * - R8
     - Configuration applied at each section's own frame start lets a
       leading section read a 640-pixel region as 512 for a frame.
     - moderate
     - Values committed once and applied by every section and the readout at
       the same frame.
     - bench ``config_frame``, model ``test_commit_same_frame``
   * - R9
     - 40 um gaps between SRAM columns give about 300 vertical tracks for
       about 700 nets a row.
     - moderate
     - About 120 um between columns.
     - global route of the top with no overflow, congestion map kept
   * - R10
     - An early tap of the SRAM clocks with a partition branch balanced to
       boundary-register latency gives 0.73 ns of skew against 0.7 ns.
     - moderate
     - No early tap. Each partition branch is balanced to the partition's
       mean sink latency.
     - the insertion delay and skew report over both levels at both corners
   * - R11
     - A crossbar select from the rotation alone picks bank 0 for octet 1
       when r is 0.
     - minor
     - Select ``((8k + r) mod 16) / 2``, delayed to the read registers.
     - bench ``rotation`` (width not a multiple of 16), model
       ``test_crossbar_select``
   * - R12
     - A Gray pointer bound of 8.0 ns plus 0.5 ns of lane skew exceeds the
       period, so a sample can mix two increments.
     - minor
     - 4.0 ns on Gray pointer bits, 6.0 ns elsewhere.
     - sign-off crossings and constrained checks
   * - R13
     - The SRAM figures were best-case entries. At real slew and load the
       read leaves 0.77 ns, and input hold is 0.97 to 1.04 ns at slow.
     - minor
     - Figures corrected, about 0.8 ns of hold delay per input at slow.
     - routed timing of the bank paths at both corners
   * - S1
     - A section that rejoins out of frame phase either opens a new frame
       and blanks the healthy sections, or, leading by 50 cycles, takes the
       old frame's numbering and is blanked in every frame.
     - serious
     - A section opens a frame only when no section is joined or all joined
       sections are in vertical blanking. Otherwise it joins only a frame
       still on line 0 or 1, and is pending in those lines until it joins.
     - bench ``rejoin``, model ``test_rejoin_out_of_phase``,
       ``test_rejoin_leading``
   * - S2
     - A line left unfinished at a frame's end is never followed by line
       L+2, so the readout waits for it while new lines overwrite the slots.
     - serious
     - Opening a frame blanks every section with an unfinished line, and the
       line index counts on across frames.
     - bench ``frame_end``, model ``test_unfinished_line_at_frame_end``
   * - S3
     - Dropping fill words on the read side frees no entry, or needs a step
       of two in the Gray pointer, which a sample can mix.
     - serious
     - Fill words are dropped on the write side while its view of the
       occupancy is above five of eight entries (the pointer round trip
       alone reads four or five), so both pointers step by at most one.
     - bench ``ppm``, model ``test_fill_drop_write_side``
   * - S4
     - The leading section packs its first pixels before the top commits a
       new lane map and byte mode, so it uses the old ones.
     - moderate
     - Pending values are frozen at line 2 of a frame, or at once while no
       section is locked, and each section applies them at its next frame
       start.
     - bench ``config_frame``, model ``test_commit_same_frame``

Found by verification
=====================

The bench, the reference model and the protocol model found three more faults
in the plan after the RTL was written. The plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Lanes at or above the core clock never empty their elastic buffers, so
       every re-alignment that holds a lane back leaves a word in its deskew
       FIFO for good. At 100 ppm the FIFOs fill within a few hundred lines.
     - serious
     - The deskew drains: with more than two words in every lane's FIFO, all
       four elastic buffer reads skip a cycle and the fill dropping absorbs
       the words.
     - bench ``ppm``, model ``test_fast_lanes_drain``
   * - V2
     - A lane that leaves training mid-line misses the marker that the other
       three hold, so the deskew overflows in the DESKEW state and the section
       is lost again, in every attempt.
     - serious
     - Before the first alignment an overflow empties the FIFOs and restarts
       the search.
     - bench ``all_lost``
   * - V3
     - Rule 2 asked every joined section to have finished its line, so a
       stalled section kept any frame from opening (S2 again). Without that
       condition, a section that had not started the newest line kept its
       regions pending across the opening.
     - serious
     - Opening a frame blanks every joined section behind the newest line and
       the pending regions of sections not joined.
     - bench ``frame_end``, protocol model

Review of the changed plan
==========================

The drain, the search restart and the frame-opening rules changed the plan,
so it was read again by a reader who had only the requirements and the plan.
Rows D1 to D5 are the faults that were shown with worked cases. The reading
was cut short, so areas beyond these five were not covered.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - W = 256, H = 375, section 1 lagging by 550 (inside 2H - A = 622).
       At section 0's frame start the last line start of section 1 is only
       709 cycles old, under the 2H threshold, so section 0 is refused and
       then blanked, in every frame.
     - serious
     - Vertical blanking needs H + A idle cycles. Mid-frame starts are at
       most H apart, and at a frame start the idle time is at least H + 2A.
     - bench ``skew`` (these figures, three frames), model
       ``test_blanking_after_lagging_section``
   * - D2
     - The plan did not say that joined sections stay joined when another
       opens a frame, and read literally they would be refused by rule 3.
     - moderate
     - Stated: they stay joined, are pending in F and F+1 and join by rule 1.
       The RTL already did so.
     - every bench run with four sections
   * - D3
     - The plan did not say that a readout restart closes the open frame, so
       a pending section could join a frame whose lines the readout dropped.
     - moderate
     - Stated: the restart closes the frame. The RTL already did so.
     - bench ``all_lost``
   * - D4
     - A section that is ACTIVE but not joined froze new values between the
       opener's latch at its FRAME marker and its first pair, so the top
       recorded 512 pixels while the opener packed 640.
     - moderate
     - Only a joined section starting line F+2 freezes, or the values are
       taken at once while no enabled section is locked.
     - bench ``config_frame`` (frames 4 to 6), model
       ``test_refused_active_section_does_not_freeze``,
       ``test_freeze_while_enabled_sections_unlocked``
   * - D5
     - TRAIN words were never dropped. A lane 200 ppm faster than the core
       reaches a full elastic buffer after about 125 us of training.
     - moderate
     - TRAIN words are dropped like FILL words above the limit.
     - bench ``ppm`` (section 3, 141 us of training), model
       ``test_train_words_dropped_in_long_training``

Review of the test clocking change
==================================

Flat timing of the top in shift showed the sections' lane domains 1.4 ns
behind their core domains, and the reset bound of 6.0 ns applied in full at
each level. The plan was changed (the sections' ``scan_clk`` pins on the core
tree's leaf, the resets timed as tester inputs in shift, and the outlines as
fixed coordinates) and read again by a reader who had only the requirements
and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Each ``lane_rst_n_N`` comes from its PHY, not from the tester. With
       ``test_mode`` high the bypass passed it raw, so a PHY that holds its
       reset low during test cleared lane N's 325 flops and read side, and a
       chain through them shifted zeros.
     - serious
     - with ``test_mode`` high each lane domain and its read side take
       ``rst_n`` alone (RTL change after freeze)
     - scan shift simulation with every lane reset held low, which fails on
       all four partition chains of the release 1.0 netlist
   * - T2
     - The tree builder treats a section's ``scan_clk`` pin as a sink of its
       own, balanced like a top flop, about 1.3 ns after the ``core_clk``
       pin.
     - moderate
     - the clock tree stage joins the pin to the leaf net of the section's
       ``core_clk`` pin
     - clock report (fails unless both pins share a net), flat timing
   * - T3
     - In ``func`` each section's ``scan_clk`` net now carries the core clock
       to the idle inputs of four lane clock muxes, about 0.25 mW for the
       block, and clock checks that do not hold ``test_mode`` at 0 count the
       lane domains as ``core_clk`` sinks.
     - minor
     - accepted; the clock report leaves the lane domains out, and the
       integration notes ask for ``rst_n`` low across a change of
       ``test_mode``
     - clock report, sign-off power
   * - T4
     - ``scan_en`` was a constant in both modes, so its settling at about
       5,000 scan enable pins per partition in a capture cycle
       (``test_mode`` high, ``scan_en`` low) was never timed.
     - moderate
     - the shift constraints leave ``scan_en`` free and time it as a tester
       input from the falling edge of ``scan_clk``, so the shift mode times
       the capture cycles too. The flops' data pins were already timed
       there, since their checks do not depend on ``scan_en``
     - sign-off slack in ``shift`` at both levels, flat timing
   * - T5
     - The partition pitch of 1,231.36 um is not a whole number of 0.48 um
       tracks, so the lane pins of sections 1 and 2 stand up to 0.24 um off
       their partition pins, and the plan gave the capture fence as 26.5 um
       (7.01 rows).
     - minor
     - accepted; the port buffer still takes each wire with a short jog, and
       the fence is nine whole rows (34.02 um)
     - sign-off routing, drc and lvs of the top

Review of ECO 1
===============

The ``LOST`` register of ECO 1 changed the specification after release 1.1,
so its text was read by a reader who had only the requirements, the plan and
the interface specification, with no RTL, bench or model. The reader worked
cases edge by edge through the register table, "Loss events" and "Where
events meet", and recomputed the ECO's targets. Rows E1 to E8 are the faults
that were shown. None needed a change of the ECO's RTL: each fix states in
the specification what the patched RTL does. Found sound: reads and clears
at edges E+1 to E+3, refused writes, losses from states before LOCKED,
``rst_n`` and lane resets against the bit, the cell and net targets, and the
budget of the clear path from ``cfg_in_data`` (about 4.8 ns).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``CTRL`` disables section 0, the disable is frozen at line F+2 and
       section 0 is lost before its next frame start. The register table
       and the plan said only "enabled", so the loss of a section that
       still finishes its frame was either recorded (by the value that
       ``CTRL`` reads) or not (by the committed set, as "Loss events" said).
     - serious
     - The register table and the plan name the committed set, and "Loss
       events" says that a loss after a frozen disable sets nothing.
     - bench ``lane_resets``: section 2 is lost with its disable pending
       (bit set), after the disable is frozen in a frame that it has joined
       (not set), and after the enable is frozen again (set). A decoder copy
       that uses the pending enable fails the first read.
   * - E2
     - The plan did not say what the decoder's registered copy is loaded
       from. A copy loaded in parallel with the ``STATUS`` copy never sees
       a change between the two, and never sets a bit.
     - moderate
     - The plan says that the register takes the ``STATUS`` copy and the
       committed enable, and compares with the ``STATUS`` copy.
     - bench ``all_lost`` (reads at E+2 and E+3)
   * - E3
     - While no enabled section is locked, ``CTRL`` enables section 0 and
       section 0 is lost at the edge at which the write's data word is
       taken. The edge at which the committed set follows was not given,
       so the bit could be either.
     - moderate
     - "Where events meet" gives the edge (W+1) and the rule for a freeze
       at a line start.
     - bench ``resets``: with every section disabled but in lock, a
       ``CTRL`` write enabling section 1 is taken at E-1 (bit set) and one
       enabling section 2 at E (no bit). E is placed by the latency from a
       lane reset that falls just after a core edge, measured in the same
       run, and the run fails if the data word is not taken at the intended
       edge. Decoder copies that commit at edge W or use the pending enable
       fail it.
   * - E4
     - A lock controller that meets a loss and its next exit in one cycle
       (first aligned markers in DESKEW, or a FRAME marker in LOCKED) had no
       stated priority, so the bit could be set or not.
     - moderate
     - The plan gives a loss priority over every other exit, and "Loss
       events" gives both outcomes. The RTL already did so.
     - bench ``resets``: a loss meets section 0's first aligned markers in
       DESKEW (no bit) and its FRAME marker in LOCKED (bit set at E+2), and
       ``sec_lock`` must fall at the exit edge. That edge is measured in the
       same run by STATUS reads over two earlier exits of each kind at
       opposite phases, and the run fails unless STATUS still shows the old
       state one edge before it. Lock controller copies in which either exit
       wins fail it.
   * - E5
     - Bit 0 is read set, section 0 rejoins and is lost again, and the
       clear comes after the second loss. The second loss is never seen,
       against "a record of every loss".
     - minor
     - "Loss events" says that a bit records at least one loss since the
       last clear, and that software clears only the bits that it read.
     - bench ``all_lost`` (bits still set once every section is back)
   * - E6
     - "A read returns the pending value" also covered ``LOST`` and
       ``ERRORSs``, so a write of 0x0001 to a ``LOST`` of 0x0003 read back
       0x0001 by one rule and 0x0002 by the other.
     - minor
     - The pending rule names the four configuration registers, and reads
       of ``LOST`` and ``ERRORSs`` return the register.
     - bench ``config`` and ``all_lost`` (reads after clears)
   * - E7
     - ``rst_n`` falls between the header and the data word of a write. The
       specification gave no outcome, so the data word could be taken as a
       header after the reset.
     - minor
     - The configuration port section says that ``rst_n`` abandons the
       request and its response, and that the next word is a header. The
       RTL already did so.
     - bench ``resets`` (``rst_n`` between the two words of a write)
   * - E8
     - The cycles from a lane reset to the section's loss are not given,
       so a late loss cannot be failed by a fixed bound.
     - minor
     - "Loss events" gives the bound: the lane reset clears word lock with
       no lane clock edge, so the loss comes at the third ``core_clk`` edge
       after the reset, at worst the fourth, and the bit by the sixth.
     - every bench run: each lane reset that finds its section in lock must
       bring ``sec_lock`` low by the third edge, or the fourth for a reset
       that falls at an edge. 34 such resets in ``all_lost``, ``rejoin``,
       ``resets`` and ``lane_resets`` take 3 edges, and 4 for the one at an
       edge. Lock controller copies that take word lock one or two cycles
       late fail it.

Review of ECO 2
===============

ECO 2 makes a section that misses a line start lost. Its rule was read by
a reader who had only the requirements, the plan, the interface
specification and the integration notes, with no RTL, bench or model. The
reader worked beats through the lock controller, the deskew and the packer.
Rows M1 to M6 are the faults that were shown. M3 and M4 changed the ECO's
RTL before its layout was signed off. Found sound: single-lane FILL or TRAIN
drops in blanking, the drain, three-byte gaps, longer, shorter and cut
lines, FRAME on some lanes, markers with a disparity error, a marker lost
on one to three lanes, K symbols in data words, a disabled section, and
TRAIN runs of any length on all four lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A data symbol one bit from K28.0 (D7.0 sent at positive disparity)
       takes that bit error on all four lanes in one beat. The beat leaves
       as a marker, the line in progress is padded and the rest of it and
       every later line of the frame go one index ahead.
     - serious
     - None in ECO 2, which took a line cut short by its next marker as
       legal. ECO 3 makes a marker with no FILL or TRAIN beat since the last
       marker a loss (L1 to L3 below): by the line period rule every legal
       marker follows FILL words, so a cut line with none breaks the source
       rules and loses the section too.
     - bench ``frame_end`` (a data word made into K28.0 on all four lanes,
       frames 9 to 12) and ``three_byte`` (the same in three-byte mode);
       ECO 2's RTL fails both
   * - M2
     - After a loss that keeps word lock, ``sec_lock`` is low for only
       about 17 cycles and LOCKED can follow within a line period. A
       transmitter allowed to start its run three line periods late meets
       the section in LOCKED, or in ACTIVE, and loses it again, over and
       over.
     - serious
     - The integration notes bound the start of a run to the time while
       ``sec_lock`` is low and allow any end after it rises, and say that a
       later start can keep the section out, its region at zero. Holding
       TRAINING until TRAIN is seen on every lane would remove the bound,
       but changes the relock after every loss, which this change does not
       ask for.
     - bench ``frame_end``: a TRAIN run on all four lanes in ACTIVE loses
       section 3, TRAIN in LOCKED keeps section 1
   * - M3
     - A marker corrupted on all four lanes, then one lane in turn errored in
       each data word of the line: no lane drops word lock and no beat is
       clean on all four lanes, so the first rule never fired and the next
       marker shifted the lines.
     - moderate
     - The data condition is no K symbol 0 on any lane and a clean word on
       one lane at least (RTL and plan).
     - bench ``frame_end`` (section 0, frame 6, line 3) and the model test;
       the first version of the rule fails the run
   * - M4
     - One lane's FILL with symbol 1 inverted reads as a clean TRAIN, and
       TRAIN on one lane was enough to lose the section, against "an error
       on one lane never meets them".
     - minor
     - TRAIN is needed on all four lanes (RTL and plan).
     - bench ``frame_end``: section 1 keeps frame 5 through a TRAIN word on
       lane 3 alone; the first version of the rule fails the run
   * - M5
     - The flag's behaviour outside ACTIVE, FILL or TRAIN with an error,
       K28.5 with another symbol 1, the beat that counts and the edge of the
       loss were not given, and the loss lists left the new cause out.
     - moderate
     - The plan keeps the flag in every state and clears it at every
       marker beat, counts FILL and TRAIN only without errors, and lists
       the cause; "Loss events" lists it and "Where events meet" gives edge
       E and both forms of a corrupted marker.
     - bench ``frame_end`` and the model tests of the line start check
   * - M6
     - The targets rested on a cone count that included the old next-state
       logic, and the new flop's scan chain was not given.
     - minor
     - The plan says that the ECO copies the patched cones whole and sweeps
       the old ones, and that the flop joins the nearest chain.
     - sign-off goals and frozen of ``rx_section_eco2``; scan shift check

Review of ECO 3
===============

ECO 3 extends the line structure checks to markers that errors make or
change on all four lanes of a section. Its first rule was read by a reader
who had only the requirements, the plan and the interface specification,
and who worked beats through the lock controller, the deskew and the
packer at the plan's widths and periods. Rows L1 to L6 are the faults that
were shown. L1 to L3 changed the ECO's RTL before its layout was signed
off. Found sound: a marker lost on all four lanes into a code error, a data
symbol, FILL or TRAIN, in a line or before a FRAME; markers made at the
first and last data word and the first FILL word; a LINE made at the last
FILL word; a FRAME made anywhere inside a frame; FRAME changed to LINE on
all lanes with three-line frames and blanking of exactly three periods;
the gap limit at 2,048 words; a FILL word dropped on one lane before a
marker; drain skips; held beats and three-byte idle cycles; lines longer
or shorter than the committed width; and lanes that leave training at
different times.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A LINE made from a FILL word by three bit errors a lane (K28.5 to
       K28.0) leaves the receiver's running disparity opposite to the
       transmitter's, so the next FILL word arrives with a disparity error
       on every lane. The check for FILL or TRAIN on every lane after a
       marker took only words without errors and never fired. At W = 64 and
       H = 400 a LINE made 150 beats after the marker passed every check,
       and the pad line took an index.
     - serious
     - The first beat after a marker is a loss when it has a K symbol 0 on
       two lanes or more, with or without a symbol error (RTL, plan,
       interface).
     - bench ``frame_end``: a LINE made 42 beats after section 1's line 1
       marker by the three-bit flip, at W = 64 and H = 100; the first
       version of the rule fails the run
   * - L2
     - In LOCKED, a LINE marker that one bit error on one lane turns into
       FRAME started a frame at the wrong line: the section joined and put
       every line of that frame into the wrong index. The checks ran in
       ACTIVE only.
     - serious
     - LOCKED takes a FRAME only after a marker beat since the alignment
       and when it passes the marker and gap checks; otherwise it waits for
       the next frame (RTL, plan, interface, integration notes).
     - bench ``all_lost`` (section 0 back in LOCKED gets FRAME on one lane
       at line 4) and ``config`` (section 3, on a lead line before the
       first frame); the first version of the rule fails both
   * - L3
     - A source that raises its line period at a frame start (W = 64 at
       H = 48, then W = 640 at H = 400) lost every section at the next
       frame's first LINE, whose gap of 399 beats was more than twice the
       FRAME gap of 176.
     - moderate
     - A LINE is judged by its gap only after a LINE beat, and a FRAME right
       after a FRAME beat is a loss. The source rules state that every line
       of a frame has the same period (RTL, plan).
     - bench ``ppm``: the line period rises from 48 to 400 words at W = 128
       in frame 3 and every section keeps its lock; the first version of
       the rule loses all four
   * - L4
     - A rejoin can end LOST within about 17 cycles, and a transmitter that
       answers the short ``sec_lock`` pulse late sends TRAIN into an ACTIVE
       section, which is lost again.
     - moderate
     - As M2: the integration notes bound the start of a training run to
       the time while ``sec_lock`` is low.
     - as M2
   * - L5
     - With a line period above 2,048 words a FRAME changed into LINE on all
       four lanes saturates its gap below twice the last gap and is not
       seen.
     - serious
     - ECO 4: the gaps count in 16 bits, and the source rules bound the
       line period at 12,000 words (RTL, plan, interface, integration
       notes).
     - bench ``three_byte``: section 1's FRAME arrives as LINE on lanes 4
       to 7 at W = 120 and H = 2,851; fails on ECO 3's RTL
   * - L6
     - Outside the checks: with the committed width at 640 while the
       source already sends W = 64 at H = 48, each line needs 320 pairs in
       48 beats, and the deskew overflows within the first line.
     - moderate
     - The source rules state the line period rule for the larger of the
       old and the new width while a width change takes effect (plan).
     - none; a rule for the source

Review of ECO 4
===============

ECO 4 mends L5 and N1. Its rule was read by a reader who had only the
requirements, the plan and the interface specification, and who worked
beats through the checks at line periods from W/2 + 16 to the new bound,
with clock compensation at 600 ppm, realignment, drain skips, width
changes and errors on one to four lanes. Rows N2 to N5 are the faults
that were shown. N2, N4 and N5 changed the documents before the ECO's
layout was signed off, and N4 also the RTL. Found sound: the margin of the
16-bit gaps for every legal line period, LINE changed into FRAME on one
lane at every line of a frame and in LOCKED, FRAME changed into LINE on one
to three lanes, the minimum line period with a realignment of one or two
words, a marker made in blanking with the disparity error that it leaves,
markers lost on four lanes into a code error, a data symbol, another K
symbol or FILL, and markers made or lost on one to three lanes, which the
deskew loses through its overflow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Three-byte mode, W = 112, H = 93: the first data word after section
       3's line 4 marker arrives with K28.4 on lane 13 and K28.1 on lane 15
       as symbol 0, both without a symbol error. The check on K symbols
       after a marker took two lanes and lost the section, where two error
       pixels were due. The made marker that the check guards leaves FILL
       on all four lanes.
     - serious
     - The check needs a K symbol 0 on every lane (RTL, plan, interface).
     - bench ``three_byte``: the case at frame 5; fails on ECO 3's RTL
   * - N2
     - Vertical blanking counted in the next frame's line periods: after a
       frame at H = 1,000 (last gap 999), a frame at H = 200 with 600
       words of blanking gives its FRAME a gap of 632, under twice 999, and
       a legal frame start loses the section.
     - moderate
     - The source rules count vertical blanking in line periods of the
       frame that it ends (plan, integration notes).
     - none; a rule for the source
   * - N3
     - A LINE made from FILL on all four lanes, whose next word also has a
       code error in symbol 0 on one lane, passes the check on K symbols
       after a marker. At H = 1,000 and W = 640 no gap check fires either
       when the made marker lies 334 to 499 words after the line's marker,
       and in vertical blanking the window is wider. The frame gets a pad
       line and the next lines go one index ahead.
     - minor
     - ECO 5: K symbols on every lane lose the section until a beat with
       data on two lanes follows the marker, marker beats included (RTL,
       plan, interface). Counting symbol errors as K symbols would not have
       served, since a data symbol on the one lane carries no error flag.
     - bench ``frame_end`` (frames 15 and 17) and ``three_byte`` (frames 9
       and 11), each with a code error and with a data symbol; both fail on
       ECO 4's RTL
   * - N4
     - The first bound of the line period, 65,536 words, is 87,381 core
       cycles in three-byte mode, beyond the top's line period measure of
       16,383 cycles, whose count then wraps. The top's vertical blanking
       test for rule 2 of the line numbering would run on a wrong period.
     - moderate
     - The bound is 12,000 words (16,000 cycles in three-byte mode), and
       the gaps count in 16 bits (RTL, plan, integration notes).
     - none for the bound, a rule for the source; ``make gap-proof`` for
       the 16-bit gap flag
   * - N5
     - The plan's figures on the bound (546 us, about 170 times an 8K
       line), the FRAME gap bound of W/2 + 3H, which is 3W/8 + 3H in
       three-byte mode, and an unstated gap drift under clock compensation.
       A code error's K flag was not defined.
     - minor
     - Figures restated, drift given as about 7 beats a line at 600 ppm,
       and a code error has its K flag clear (plan).
     - none; text

Review of ECO 5
===============

ECO 5 mends N3. Its rule was read by a reader who had only the
requirements, the plan and the interface specification, and who worked
beats through it in both byte modes at the shortest and longest line
periods, with width changes, clock compensation, realignment, LOCKED and
the join, vertical blanking, and errors on one to four lanes at every
position after a marker. The reader found no case in which the rule fails.
Rows P1 to P5 are the other faults that were shown, and P6 and P7 were
found by reasoning and bench runs on the model and the RTL. P3 to P5
changed the documents before the ECO's layout was signed off. Found
sound: every legal line sets the flag with its first data word; a source
line shorter or longer than the committed width; clock compensation and
drain skips, which touch FILL and TRAIN alone; a LINE made at every
position of the FILL words, lost at the next beat with K symbols on every
lane and, at the last FILL word, also by the blanking check; a FRAME made
in vertical blanking; K symbols on one to three lanes of a line's first
data word; and the cases of the earlier checks. In the cases of N3 the
section is lost at the second word after the made marker, before the pair
FIFO offers the made line's first pair.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Outside the checks: a bit error that turns one lane's LINE marker
       into a data symbol, or a data symbol into K28.0, makes that lane's
       deskew FIFO realign on its own. The other lanes fill their 24
       entries within about 24 cycles, and the deskew overflow loses the
       section, although the fault lies on one lane.
     - moderate
     - None in ECO 5, which changes the line structure check alone. The
       deskew realigns on a marker on any lane (plan, deskew), and the
       section rejoins at the next frame start.
     - open, listed in the integration notes
   * - P2
     - Four-byte mode, W = 64, H = 48: a LINE made at the second FILL word
       after a line's data is lost two beats later. The line's last pairs
       may still wait in the pair FIFO behind the four-pair hold and the
       bank schedule, and the loss empties it, so the region of a line that
       the source sent whole reads zero.
     - minor
     - None; the interface specification states that a section lost during
       a transfer loses its line in progress, and the blanking check acts
       the same way.
     - as stated in the interface specification
   * - P3
     - The plan let symbol errors spoil FILL and TRAIN in two rows only,
       the interface in every row. A training run whose first beat has a
       disparity error on one lane was lost one beat earlier by the plan
       than by the interface.
     - minor
     - The plan states the interface's rule, which the RTL follows.
     - text
   * - P4
     - The interface said that a FRAME beat in LOCKED must pass "the checks
       above". Read with ECO 5's row, a LINE made early in vertical
       blanking would keep a LOCKED section from a real frame start.
     - minor
     - The interface names the three checks that apply in LOCKED.
     - text
   * - P5
     - The plan's table of ECO targets did not render, and its text left
       out the flop whose next state ECO 5 changes along with ``state[0]``
       and ``sec_lock``.
     - minor
     - Table and text mended (plan).
     - text
   * - P6
     - A LINE made in FILL words and followed by an error on one lane in
       each of the next five words (four in three-byte mode) is lost only
       after the pair FIFO has offered the made line's first pair. The top
       then gives the made line an index and blanks the section's region of
       it; a line made in a frame's last line adds a line that reads zero.
       Four code errors in a row drop the lane's word lock first, so the
       case needs valid data symbols in place of FILL.
     - minor
     - None; the case needs errors on four lanes and then on one lane in
       five words in a row. Each region still holds its own line or zero.
     - bench runs on the model and the RTL with two to nine such words;
       listed in the bench's uncovered cases
   * - P7
     - A legal line whose every data word carries K symbols on three lanes
       or more, up to a beat with K symbols on all four (its first FILL
       word at the latest), loses the section.
     - minor
     - None; the shortest line has 24 data words, so the case needs 72 K
       symbols made by errors or more.
     - none

Surviving mutants
=================

Sign-off's mutants check passes at both levels, but some mutants survive
the bench. Each got a better test where one could show it (rows 18, 20, 24,
27 and 98 of the partition and 2, 8, 100 and 105 of the top are now caught,
and so are partition 8 and top 109, which the test-mode reset change
brought), and so are ECO 3's first survivors: partition 29, 99 and 101
and top 101. For the rows below, the argument shows that no output can
change. The design was not changed for any of them. Numbers are those of
the draws of ECO 3's levels (top 107 of an earlier draw).

ECO 4's partition draw first left one more survivor, 105, which lets the
marker gap wrap from 65,535 to 0 instead of saturating. The top's bench
has no room for the 65,536 beats without a marker that it needs, so the
partition bench now sends 65,635 FILL words before a LINE and refuses the
FRAME that follows, which catches it. ``make gap-proof`` fails on it too,
since it proves from any state that the gap never falls between markers.
The partition bench counts for the mutants check but not at a release, so
by the top's bench alone 105 still survives. ECO 4's top draw leaves 27,
28, 96 and 98 of the rows below, and ECO 4's partition draw 91 and 96.

ECO 5's first partition draw left 95, which drops lane 0 from the pair of
lanes 0 and 2 in the line data flag's term, so a first data word with data
on those two lanes alone no longer set the flag. ``three_byte`` now sends
such a word in section 3's line 2 of frame 5, followed by K symbols on all
four lanes, and the section must stay ACTIVE, which catches it. ECO 5's
last partition draw leaves 91 and 97, of the kinds of rows 91 and 96
below.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mutant
     - change
     - why no output can change
   * - ``rx_section`` 91
     - ``almost_full`` of the pair FIFO loads 1 instead of 0 on a flush
     - A flush empties the pair FIFO and clears the valid flags of the
       deskew and lane map. In every flush cycle the deskew, lane map and
       packer take the flush branch first, and in the cycle after the last
       flush cycle the deskew heads, the lane map output and the FIFO are
       empty, so the extra ``hold`` only keeps the deskew's output word and
       marker flags, which nothing reads while their valid is 0. That cycle
       reloads ``almost_full`` from the empty FIFO.
   * - ``rx_section`` 96
     - first stage of the read-side reset synchronizer of lane 0 never reset
     - The read side then leaves reset one core cycle earlier after its
       first reset. The write pointer that it compares is held at 0 by the
       same reset in the lane domain, which is released two or three lane
       cycles after the pin and writes nothing until four commas have given
       word lock, so the read side finds the buffer empty in every cycle that
       the change adds. In test mode the synchronizer is bypassed.
   * - ``rizhao_rx`` 24
     - ``last_gap`` of section 2's lock controller never reset
     - The last gap is read only by the marker checks, which act in ACTIVE
       and in LOCKED's frame check. LOCKED begins at a marker beat, which
       loads ``last_gap``, and its frame check needs one more marker beat
       since then, which loads it again, now from a gap counted after the
       reset. ACTIVE follows only from that check, so no check reads the
       value that a reset would have set.
   * - ``rizhao_rx`` 27
     - decoder of symbol 1 on lane 1 of section 0 gives 0x04 instead of 0x00
       for a symbol outside the code tables
     - No disparity table matches such a symbol, so its error flag is set in
       the same cycle. Every pixel that takes the byte carries ``err``, reads
       zero at ``pix_data`` and is counted in ``ERRORS`` alike, and the
       byte's other readers (the FILL, TRAIN and marker compares) match
       neither 0x00 nor 0x04 with the error flag set.
   * - ``rizhao_rx`` 28
     - deskew entry 6 of lane 0 in section 0 never reset
     - An entry is read only while the FIFO count covers it, and the count
       covers only entries written since the last reset or flush, because
       both pointers restart at 0. The head word of an empty FIFO reaches
       the deskew output register, but every reader of that register (lane
       map, packer, lock controller, drain) is gated by a valid that is 0.
   * - ``rizhao_rx`` 96
     - ``in_line_q`` of section 0's write path set instead of cleared
     - ``in_line_q`` stops pairs only after a line's last pair or after a
       line start that was not written. In the second case ``joined`` falls
       in the same edge, which stops the writes alone. The first case needs
       a joined section to offer more pairs than ``line_pairs``, but a
       section packs exactly W/2 pairs a line with the width latched at its
       FRAME marker, and that width is the one the top recorded for the
       frame it joined: the committed set cannot change between the latch
       and the join, since a freeze needs a joined section at line F+2
       (which makes the late section stay blank) or no enabled section in
       LOCKED or ACTIVE (the joining section is one). The guard is kept as a
       defence.
   * - ``rizhao_rx`` 97
     - ``in_line_q`` of section 2's write path cleared by a held line start
       flag without a valid pair
     - ``a_line_q`` keeps its value between accepted pairs, so the change
       acts only in a cycle with no accepted pair right after a line's first
       pair. That cycle never comes while the section writes the line: an
       accepted pair keeps ``ready`` high, and the pair FIFO offers a line
       only once it holds four of its pairs or the whole line, of at least
       32 pairs, so the second pair is accepted in the next cycle. A
       section that is lost stops offering pairs, and ``joined`` falls and
       clears ``in_line_q`` either way; its next line start sets it again.
   * - ``rizhao_rx`` 98
     - first stage of section 0's core reset synchronizer never reset
     - Section 0's core domain then leaves reset one core cycle earlier after
       its first reset. It stays in TRAINING with the deskew, packer and
       pair FIFO flushed until all four lanes report word lock, which needs
       the lane domains, reset by the same pin, to release and see four
       commas, far more than one cycle. ``sec_lock``, ``px_valid`` and the
       status outputs keep their reset values in the added cycle.
   * - ``rizhao_rx`` 107
     - ``push`` of lane 0 in section 0's deskew ignores ``flush``
     - In a flush cycle the pointer and count registers take the flush
       branch, so a word pushed then lands in an entry that the count does
       not cover. After the flush both pointers restart at 0, so that entry
       is written again before the read pointer can reach it. The overflow
       flag keeps its own ``flush`` term.

The tests that catch the later rows:

- ``rx_section`` 92 (``aligned`` of the deskew stuck at 1 after a hold):
  the partition bench ends with a line marker on one lane alone after a
  deskew flush (tb/README.rst). The mutant keeps the other lanes' backlog,
  overflows the lagging lane while still searching, reaches LOCKED one line
  late and is never lost, and the bench fails on both. The window of about
  two words that this table first gave was too short to show it, because
  the extra words stayed at four or fewer; the case stops the marker lane's
  clock across the end of the flush instead.

- ``rizhao_rx`` 8 (a fill compare of section 2, lane 0): the ``workload``
  run has section 2 at +600 ppm with lane 8 leading by 16 words, and K28.5
  in place of symbol 0 of lane 8's data words whose symbol 1 is D10.6. The
  design keeps those words as error pixels, and the mutant drops the ones
  that arrive with the buffer view at six, which shifts the lane's pixels.
  Only two of the twelve marked words meet that view, so a timing change in
  the RTL could lose the catch without any run failing.
- ``rizhao_rx`` 100 (fill dropping of section 1, lane 2 always writes):
  ``workload`` has section 1 at +600 ppm. Without fill dropping its buffer
  fills in about 5,200 cycles and overflows, and the section's lines read
  blank.
- ``rx_section`` 8 (the read side of lane 1 ignores its lane reset): the
  read side keeps its pointer and reads up to 15 cleared entries. The
  partition bench resets lane 1 in TRAINING after an error burst, over
  every pointer value, and requires WORD_LOCK while lane 1 still sends
  TRAIN.
- ``rizhao_rx`` 109 (section 0, lane 0 obeys its lane reset in test mode):
  ``lane_resets`` ends with every section trained in test mode on
  ``scan_clk`` and pulses each lane reset, and ``sec_lock`` must stay high.
- ECO 3's ``rx_section`` 29 and ``rizhao_rx`` 101 (the flag of a marker
  since the alignment never cleared): in ``config`` section 2, and in
  ``frame_end`` section 0, is lost, realigns on a frame's last line with a
  short gap from before the loss, and must refuse the next FRAME. The
  mutant joins that frame.
- ECO 3's ``rx_section`` 101 (the packer pads only while the pair FIFO is
  almost full): ``config`` cuts a line of section 0 to 60 data words and 2
  FILL words before an early marker. The section keeps its lock, and the
  packer must pad two pairs that read zero; the mutant holds the marker
  until the deskew overflows.
- ECO 3's ``rx_section`` 99 (bit 0 of the error count inverted): the three
  errored words on lane 0 of ``config`` fell while section 0 was lost at
  its cut line. With the cut line kept they fall in ACTIVE again, and the
  mutant drops word lock.

Results
=======

.. list-table::
   :header-rows: 1

   * - id
     - status
   * - R1, R2, R4 to R6, R8, R11, S1 to S4, V1 to V3, D1, D4, D5
     - the bench runs named above pass on the RTL and in the gate-level runs
       of both sign-offs; the model tests pass
   * - D2, D3
     - stated in the plan; the RTL already behaved so
   * - R3
     - the floorplan check passes on both levels: the synthesized netlists
       fill 58.2% and 52.0% of the fixed outlines with each flop at the
       area of ``sg13g2_sdfrbp``; with the smaller Q-only scan flops of
       release 1.3 the placed partition fills 57.2%; routed, the partition
       fills 60.9% and the top 52.7%, within the own check's ceilings of 66%
       and 60%
   * - R7
     - the scan shift simulation passes through all 4 chains of the
       partition and all 19 of the top; the crossings check passes in both
       modes at both levels
   * - R9
     - open: with 110 um logic channels, and since release 1.3 with 529 tie
       cells instead of 8,193, the placement's global route overflowed on 31
       gcell edges in release 1.3 (123 before) and the routing stage's on 2
       (1,749 with 80 um channels). Release 1.4, whose top leaves setup
       repair to the tree stage, overflows on 28 and 3 (53 and 2 with the
       placement's repair). The detailed route ends clean, and the
       congestion map is
       doc/images/rizhao_rx_congestion.png
   * - R10
     - the clock report over both levels gives 0.436 ns of skew at the slow
       corner and 0.210 ns at the fast one on the release 1.4 ECO top (limit
       0.7 ns)
   * - R12
     - sign-off crossings and constrained pass at both levels
   * - R13
     - routed bank paths meet setup and hold at every corner in the top's
       sign-off (release 1.3, bank paths hold +0.088 ns at worst, at the fast
       corner)
   * - T1
     - the scan shift simulation passes at both levels with every lane reset
       held low
   * - T4
     - sign-off times ``scan_en`` in the shift mode at both levels, and flat
       timing passes in both modes at both corners
   * - T2
     - the clock report passes, with both clock pins of each partition on one
       leaf net; flat timing passes in both modes at both corners
   * - T3, T5
     - accepted; sign-off power, routing, DRC and LVS pass
   * - E1 to E3, E5 to E7
     - stated in the specification; the bench runs named above pass on the
       patched RTL and its netlists (the cases of E1 and E3 after release
       1.2, in the bench, gate-level, coverage and mutant checks only)
   * - E4, E8
     - stated in the specification; in release 1.3 the ECO top's sign-off
       passes the bench on the patched RTL and on both netlists, with its
       coverage and mutant bars, and the copies named above fail the bench
   * - M2 to M5
     - stated in the specification; bench ``frame_end`` passes on ECO 2's
       patched RTL and netlists in ECO 2's partition sign-off, with its
       coverage and mutant bars, and fails on the frozen RTL and on the
       first version of the rule
   * - M1, L1 to L3
     - stated in the specification; the bench runs named above pass on ECO
       3's patched RTL and netlists in ECO 3's partition sign-off, with its
       coverage and mutant bars; M1's cases fail on ECO 2's RTL, and those
       of L1 to L3 on the first version of ECO 3's rule
   * - L4
     - as M2
   * - L5, N1
     - stated in the specification; bench ``three_byte`` passes on ECO 4's
       patched RTL and netlists in ECO 4's partition sign-off, with its
       coverage and mutant bars, and fails on ECO 3's RTL
   * - N2
     - stated in the source rules of the specification; no test, since the
       case lies outside them
   * - N3
     - stated in the specification; bench ``frame_end`` and ``three_byte``
       pass on ECO 5's patched RTL and netlists in ECO 5's partition
       sign-off, with its coverage and mutant bars, and fail on ECO 4's RTL
   * - P1
     - open, listed in the integration notes
   * - P2
     - stated in the interface specification; no test
   * - P3 to P5
     - text
   * - P6
     - bench runs with two to nine one-lane error words after a made
       marker, on the model and the RTL; listed in the bench's uncovered
       cases; no committed test
   * - P7
     - none
   * - N4
     - the source rules and ``make gap-proof``, which proves the 16-bit
       gap flag equal to the compare that it replaces
   * - L6
     - stated in the source rules of the specification; no test, since the
       case lies outside them
   * - M6
     - ECO 2's partition sign-off passes frozen and its goals: 150 cells
       added, 9 removed, none moved or resized, 372 nets routed again
   * - ECO 3's targets
     - ECO 3's partition sign-off passes frozen and its goals: 387 cells
       added, 107 removed, none moved or resized, 1,094 nets routed again
   * - ECO 4's targets
     - ECO 4's partition sign-off passes frozen and its goals: 399 cells
       added, 190 removed, none moved or resized, 1,260 nets routed again
   * - ECO 5's targets
     - ECO 5's partition sign-off passes frozen and its goals: 212 cells
       added, 14 removed, none moved or resized, 1,103 nets routed again
   * - surviving mutants
     - arguments above for partition 91 and 96 and top 24, 27, 28, 96, 97
       and 98 (and 107 of an earlier draw); tests catch top 8, 100 and 109
       and partition 8 and 92, ECO 3's partition 29, 99 and 101 and top
       101, ECO 4's partition 105 (partition bench and ``make
       gap-proof``), and ECO 5's partition 95 (``three_byte``, frame 5)
