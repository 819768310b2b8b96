===========
Release 1.3
===========

Release 1.3 brings the area and power recovery of
runs/area_power_recovery.rst and runs/q_only_scan_flops.rst to both levels
and to ECO 1. Three clean ``make signoff`` runs decided its last changes,
and the fourth, of commit bfc7c2d, signed off every level.

First clean run, commit 6b8ddcd
===============================

From a clean clone with an empty build folder, 23:35 to 01:00 UTC, beside
a CI run at low priority. The partition passed (29 checks) and every own
check passed, but both tops missed the setup goal and the base top its
record::

    fail setup_slack_ns: 0.077444 (at least 0.1)
    setup/func/slow_1p08V_125C 0.077444 ns, u_write_arbiter.b_data_q[202]$_DFFE_PP0P_/Q to u_bank12.wr_data_q[10]$_DFF_PP0_/D
    fail setup_slack_ns: 0.077444, recorded as 0.36153 (within 0.167)

The flow's own extraction gave that path 0.14 ns. The working build had
built its routed repair against a stale fast view of the partition, so its
top came out different, with +0.362 ns at sign-off, and its figures had
gone into the record. The routed repairs of the base top and of ECO 1 now
aim at 0.2 ns instead of 0.1 ns. ECO 1's paths from ``cfg_in_data`` then
met by only 0.05 ns in the flow, through base buffers that power recovery
had sized down and the ECO may not resize, so the 688 cells behind the
configuration inputs keep their sizes through recovery (commit 953607f).
Sign-off of the working build then gave +0.320 ns on the base top and
+0.276 ns on the ECO top, and the record took those slacks (5d1d4e2).

Second clean run, commit 5d1d4e2
================================

From a clean clone, 01:24 to 02:46 UTC, with the DRC run of the extra rules
beside it (below). The final DEFs of all three levels equal those of the
working build (SHA-256 ``2d7bdc78...``, ``38b4b5df...`` and
``72e82c12...``)::

    SIGNOFF PASS rx_section: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL rizhao_rx (not signed off): 29 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN rizhao_rx_eco1 (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer37260/Y 305.7 fF (at most 300)

The ECO's routed repair had taken that net under the limit on the ECO top.
Every own check passed on both base levels and on the ECO top::

    SCAN PASS: 4 chains, 3000 cycles
    SCAN PASS: 19 chains, 3000 cycles
    CLOCK REPORT PASS: 16 lanes at fast, slow (rizhao_rx, final databases with extracted parasitics, propagated clocks)
    FLAT TIMING PASS: rx_section rizhao_rx, 2 modes at 2 corners (final layout files)
    EXCEPTIONS PASS: 10 exception lines in 4 level and mode pairs, each matched and covering endpoints
    UTILIZATION PASS: rx_section 0.647 against the plan's 0.58
    UTILIZATION PASS: rizhao_rx 0.529 against the plan's 0.52
    XPROP PASS: RTL
    XPROP PASS: synthesized netlists
    SCAN PASS: 19 chains, 3000 cycles                   (ECO top)
    FLAT TIMING PASS: rizhao_rx, 2 modes at 2 corners   (ECO top)

The floorplan check, outside ``make signoff``, passed on both placed
levels of this run, the top with 529 tie cells.

The ECO's own figures: 319 cells added (at most 350), 42 removed (50),
none moved or resized, 573 nets routed again (700). The patched top's
bench, with the cases of review rows E4 and E8, passed on the RTL and on
both netlists, with 99.45% of lines and 98.47% of branches covered and
93.3% of all mutants and 85% of control mutants caught.

Last change, commit 29d2fd8
===========================

The base top's routed repair now holds capacitance 5% under the limit and
runs again behind its setup repair (5 drivers resized). The base top was
rebuilt from its routed repair on, and ECO 1 again on it. Sign-off of this
working build:

::

    SIGNOFF OPEN rizhao_rx (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN rizhao_rx_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
    fail power_mw: 142.5 (at most 138.5) [open: ...]     (base top)
    fail power_mw: 142.56 (at most 138.5) [open: ...]    (ECO top)

Both ran with ``--record`` and renewed runs/signoff.csv, so the record
check is not applicable in them. Electrical, DRC and LVS pass on both.
Setup is +0.322 ns on the base top and +0.187 ns on the ECO top, hold
+0.092 ns and +0.082 ns, and the drop 0.237% on both. ECO 1 added 310
cells, removed 42, moved and resized none and routed 560 nets again. The
partition is unchanged from the clean run above. The own checks and the
hand-off were not repeated on this build, and a clean ``make signoff`` of
29d2fd8 was not run. In the clean run of 5d1d4e2 ``make handoff-timing``
found all 8 sessions of the delivered views within 5 ps of sign-off.

The extra DRC rules
===================

``make extra-drc-eco1`` ran on the ECO top of commit 5d1d4e2 (the working
build's GDS of the DEF that the clean run rebuilt), from 01:24 UTC, beside
the second clean run until 02:46 and beside the working build's sign-off
after it. The ECO top of 29d2fd8 differs from it in the 5 resized drivers
of the base and in the ECO's repair around them.

The parts started at 01:35 UTC. The main deck (front end, back end,
wells) and all six extra parts wrote marker databases with no item;
extra0 took 2 hours 31 minutes and extra4 2 hours 48 minutes, finishing at
04:24 UTC::

    PASS  drc          3 of 3 items passed, 10750 s
    Number of DRC errors for maximum rule set: 0        (extra4)

Third clean run, commit e483ea0
===============================

The first with Q-only scan flops (runs/q_only_scan_flops.rst), 04:51 to
06:00 UTC. Both tops met the power goal (133.02 and 133.08 mW), but the
partition failed one shift hold check at the fast corner, and every level
failed its record, which the change had moved::

    SIGNOFF FAIL rx_section (not signed off): 27 passed; failed: slack, record
    fail hold/shift/fast_1p32V_m40C: -0.001926 ns (at least 0), scan_in[3] to u_lane3.g_entry[2].value[6]$_DFF_PP0_/SCD
    SIGNOFF FAIL rizhao_rx (not signed off): 28 passed; failed: levels, goals, record
    SIGNOFF FAIL rizhao_rx_eco1 (not signed off): 28 passed; failed: frozen, levels, goals, record

The goals check failed only on the pending power row, which no longer
failed. ``frozen`` failed on the ECO's except list, written for the old
base. The fixes are in runs/q_only_scan_flops.rst (commits e570d91 and
71b0264), and the working build was signed off with ``--record``
(bfc7c2d).

Fourth clean run, commit bfc7c2d
================================

From a clean clone with an empty build folder, 06:55 to 08:20 UTC, beside
the extra DRC rules (below) and two CI runs. The final DEFs of all three
levels equal those of the working build (SHA-256 ``743cb7ef...``,
``a2bb1e94...`` and ``fc990a08...``)::

    SIGNOFF PASS rx_section: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS rizhao_rx: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS rizhao_rx_eco1: 32 passed; not applicable: rebuilt, faults

Every own check passed on both base levels and on the ECO top::

    SCAN PASS: 4 chains, 3000 cycles
    SCAN PASS: 19 chains, 3000 cycles
    CLOCK REPORT PASS: 16 lanes at fast, slow (rizhao_rx, final databases with extracted parasitics, propagated clocks)
    FLAT TIMING PASS: rx_section rizhao_rx, 2 modes at 2 corners (final layout files)
    EXCEPTIONS PASS: 10 exception lines in 4 level and mode pairs, each matched and covering endpoints
    UTILIZATION PASS: rx_section 0.609 against the plan's 0.58
    UTILIZATION PASS: rizhao_rx 0.527 against the plan's 0.52
    XPROP PASS: RTL
    XPROP PASS: synthesized netlists
    SCAN PASS: 19 chains, 3000 cycles                   (ECO top)
    FLAT TIMING PASS: rizhao_rx, 2 modes at 2 corners   (ECO top)
    CLOCK REPORT PASS: 16 lanes at fast, slow           (ECO top)
    HANDOFF TIMING PASS: 8 sessions within 5 ps of sign-off

Power is 23.32 mW in the partition, 132.75 mW on the base top and
132.82 mW on the ECO top with the partitions, against the goal of
138.5 mW. Setup is +0.562, +0.332 and +0.215 ns, hold +0.104, +0.081 and
+0.081 ns. ECO 1 added 302 cells, removed 42, moved and resized none and
routed 559 nets again. The floorplan check of commit 3f16017, run on this
run's placed DEFs beside it, passed at both levels with 529 tie cells at
the top. doc/lane_report.rst is this run's.

The extra DRC rules on the delivered top
========================================

``make extra-drc-eco1`` ran on the ECO top of the working build of
e570d91, whose final DEF the fourth clean run rebuilt byte for byte, from
06:57 UTC. It shared the machine with that run and two CI runs until
08:35, and ran alone after. The main deck and all six extra parts wrote
marker databases with no item. extra0 took 1 hour 48 minutes and extra4
2 hours 27 minutes, finishing at 09:33 UTC::

    PASS  drc          3 of 3 items passed, 9391 s
    Number of DRC errors for maximum rule set: 0        (extra4)
