==========================================
Hand-off constraints, parasitics and views
==========================================

The constraints of both levels source the sign-off helper for
``at_mean_arrival``, so copies of them could not be read without it. ``make
handoff`` writes each level's constraints per mode and corner with the
helper resolved. A timing session in OpenROAD, on the final layout with the
trees built and that corner's hand-off parasitics, runs the committed SDC
command by command, unrolls its loops and writes each port budget with
``-clock`` and a ``-reference_pin`` on the sink nearest the mean arrival at
that corner. Every other line, comment and exception is kept, and
``set_propagated_clock [all_clocks]`` is added at the end. The generator
stops on a helper call that yields no reference pin or fails, on a variable
it cannot resolve, and on a source line left out, and
``checks/handoff_sdc.py`` matches every source line in the written file
again.

The first form of the generator wrote one file per mode, with one reference
pin chosen over all three corners, in the router's timer. On the final
layouts its shift budgets came out up to 38 ps away from sign-off's, which
chooses the pin at each corner alone and in OpenROAD's timer. Written per
corner in OpenROAD, they agree to the picosecond.

Parasitics
==========

The first comparison, on the layouts of runs rx_section_04 and rizhao_rx_08,
missed by far more than the pin choice explains. With
the layout's own SPEF, the worst setup of ``rx_section`` in func at the slow
corner came out 27.5 ps below sign-off and hold 6.3 ps above. Sign-off
extracts afresh, with each cut layer's resistance from the technology LEF,
while the flow's extraction counts vias as shorts. The hand-off SPEF is now
extracted that way, in OpenROAD, and matches sign-off's own file line for
line but for its date. The router's extraction with the same via values
still gave 25.4 ps less setup, and the router's timer counts a
reference-pin budget from the pin's early arrival with a pessimism credit
where sign-off's timer takes its late arrival (121 ps less setup on the same
path). The comparison sessions therefore run in OpenROAD, as sign-off does.

.. list-table:: ``rx_section``, func, slow, worst path ``u_pair_fifo.rd_ptr[3]`` to ``px_data[45]``
   :header-rows: 1

   * - timer and parasitics
     - setup (ns)
     - hold (ns)
   * - sign-off
     - 0.8689
     - 0.2490
   * - router's timer, layout SPEF
     - 0.7475
     - 0.2608
   * - OpenROAD, layout SPEF
     - 0.8475
     - 0.2608
   * - OpenROAD, router's extraction with via resistance
     - 0.8436
     - 0.2540
   * - OpenROAD, hand-off SPEF
     - 0.8690
     - 0.2492

Comparison
==========

Each level, mode and corner was timed in a session of its own from the
hand-off netlist, SPEF and constraints, at the top with the partition's
hand-off Liberty, with on-chip variation and the recovery, removal and
gating checks on (``make handoff-timing``). The reference is the whole
sign-off run of each level on the same layouts, whose figures stand in
runs/signoff.csv (partition setup +0.819 ns, hold +0.034 ns; top +0.263 ns
and +0.081 ns). The target checks that the runs read the same DEF,
constraints and partition views, and fails above 5 ps::

    level       mode   corner  signoff_setup_ns  signoff_hold_ns  handoff_setup_ns  handoff_hold_ns  setup_gap_ps  hold_gap_ps  result
    rizhao_rx   func   fast    1.7842            0.0805           1.7842            0.0805           +0.0          +0.0         ok
    rizhao_rx   func   slow    0.2631            0.1946           0.2631            0.1946           +0.0          +0.0         ok
    rizhao_rx   shift  fast    6.8462            0.0805           6.8462            0.0805           +0.0          +0.0         ok
    rizhao_rx   shift  slow    2.8178            0.1946           2.8178            0.1946           +0.0          +0.0         ok
    rx_section  func   fast    1.7990            0.0849           1.7990            0.0849           +0.0          +0.0         ok
    rx_section  func   slow    0.8190            0.3041           0.8190            0.3041           +0.0          +0.0         ok
    rx_section  shift  fast    7.2172            0.0344           7.2172            0.0344           +0.0          +0.0         ok
    rx_section  shift  slow    3.1488            0.3041           3.1488            0.3041           +0.0          +0.0         ok
    HANDOFF TIMING PASS: 8 sessions within 5 ps of sign-off

Views
=====

``make handoff`` fails on a missing or empty view. It was seen to fail on a
folder without ``rizhao_rx_typ.spef`` and with an empty shift SDC, and on a
partition folder without its GDS. An integrator's read of each LEF and
Liberty, one session each, finds the clock pins (``core_clk``,
``lane_clk_0`` to ``lane_clk_3``, ``scan_clk``), the port arcs and the
``core_clk`` clock tree path. The delivered partition views carry the mean
sink latency of ``core_clk`` at their own corner (1.233, 0.764 and
0.498 ns at slow, typical and fast), which at the slow corner is the figure
that the top's tree was built against. The resets have setup arcs only,
``scan_en`` and ``test_mode`` none (held by case analysis), and
``cfg_width[1:0]`` none (not read).

Not run
=======

The typical corner's views were written but not compared with sign-off,
whose comparison covers the slow and fast corners.
