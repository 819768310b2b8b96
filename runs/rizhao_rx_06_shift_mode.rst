=====================================================
rizhao_rx run 06: shift mode, scan clock tree, diodes
=====================================================

Run 05 timed the top in the functional mode at the slow corner alone.
This run builds a tree on ``scan_clk``, times the shift mode beside the
functional one from the tree on, repairs hold at the fast corner too and
puts diodes at the partition pins. The placement is run 05's, and the
stages from the global route of the placement onwards were run again.

Changes
=======

- From the tree on, the stages time both modes, each with a scene at the
  slow corner and, where they repair, a second at the fast corner with the
  fast views of the cells, the SRAMs and the partition. The mode setup now
  loads the SRAM and partition views too. Hold is repaired with a margin
  of 0.1 ns at both corners instead of 0.15 ns at the slow corner alone.
- ``scan_clk`` loses its placement buffers and gets a tree in the shift
  mode, to the core clock mux and the partitions' ``scan_clk`` pins. The
  tree builder would have resized the core tree behind the mux as part of
  it (187 ``buf_16`` and 843 ``buf_8`` in place of 51 and 60), so the core
  tree's cells are kept as they are while it runs.
- The builder balanced the partitions' ``scan_clk`` pins against the mux
  input and not against the core tree behind it, which left them 1.2 ns
  ahead of the partitions' ``core_clk`` pins. The partition was signed off
  with both pins clocked at once, so six ``dlygate4sd1`` cells go in front
  of each ``scan_clk`` pin, counted by measuring after each one.
- In shift the raw reset must reach every flop within 6 ns of the ``rst_n``
  pin. Placement had buffered the reset nets behind the bypass mux as
  chains 52 deep (1,666 buffers for 2,818 reset pins), which met the
  functional recovery from the synchronizers but missed the shift bound by
  2.4 ns. The 2,191 buffers that feed reset pins alone are taken off, and
  repair buffers the nets again (961 buffers).
- The trees' buffers, the clock gates and the delay cells are kept and held
  in place after the tree stage. Repair on global routes had moved tree
  buffers by up to 300 um and left ``core_clk`` with 0.95 ns of skew.
- A diode stands beside each north-edge input of the partitions (just
  outside the halo over the pin) and beside each gate input that a
  partition output drives, 428 in all, placed before the global route.
  The 352 lane inputs on the south edges are left out: each joins its port
  11 um below on the die edge, with no row in between.
- The tree stage's setup repair sizes cells up only. Starting 4.7 ns
  short on the freshly buffered reset nets, it sized every cell together
  and took 23,000 down, mostly the ``buf_1`` chains from the bank read registers to the
  crossbar, which then missed setup by 0.54 ns once extracted.
- Where a stage adds cells at chosen places (the delay cells, the diodes),
  the legalizer places them one by one. Its default pass moved over 8,000
  cells of the logic channels by up to 700 um to make room for them.

Clock tree
==========

At the slow corner on extracted parasitics (``reports/final_clock_tree.rpt``)::

    core_clk in func
      top sinks (SRAMs, flops)    2852   2.589 ..  3.010 ns
      u_section1 sinks            3704   2.511 ..  2.702 ns  pin  1.339 ns  mean  2.600 ns
      insertion 3.010 ns (limit 5.1), skew 0.499 ns (limit 0.7)
    scan_clk in shift
      top sinks (SRAMs, flops)    2852   3.639 ..  4.059 ns
      u_section0 sinks            3704   3.595 ..  3.786 ns  pin  2.423 ns  mean  3.684 ns  scan_clk pin  2.657 ns (+0.234)
      u_section1 sinks            3704   3.561 ..  3.752 ns  pin  2.389 ns  mean  3.650 ns  scan_clk pin  2.652 ns (+0.263)
      insertion 4.059 ns (limit 5.1), skew 0.499 ns (limit 0.7)

The delay cells were counted on placement estimates, where each
``scan_clk`` pin came within 0.06 ns of its ``core_clk`` pin. Extracted,
the pins arrive 0.22 to 0.26 ns late. The shift figures count from the
``scan_clk`` pin, so they include the scan tree up to the core clock mux
(about 1.2 ns).

Results
=======

Slack in ns, worst over all paths, on extracted parasitics. The typical and
fast corners come from ``make layout-top-corners``, one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - func setup / hold, slow
     - +0.52 / +0.16
     - +0.15 / +0.08
   * - shift setup / hold, slow
     - not timed
     - +0.44 / +0.08
   * - func setup / hold, typical
     - +1.86 / +0.07
     - +1.86 / +0.06
   * - shift setup / hold, typical
     - not timed
     - +2.63 / +0.06
   * - func setup / hold, fast
     - +1.91 / +0.02
     - +1.91 / +0.03
   * - shift setup / hold, fast
     - not timed
     - +3.73 / +0.03
   * - sign-off setup / hold, func slow
     - not run
     - +0.110 / +0.104
   * - sign-off setup / hold, shift slow
     - not run
     - +0.387 / +0.104
   * - sign-off setup / hold, func and shift fast
     - not run
     - +1.918 and +3.609 / +0.018
   * - core_clk insertion / skew
     - 2.780 / 0.351
     - 3.010 / 0.499
   * - overflow, global route of the placement
     - 37 edges, 43 tracks
     - unchanged
   * - overflow, route stage after repair
     - 91 edges
     - 2,989 edges, 5,347 tracks
   * - detailed route, antennas
     - 0, 0
     - 0, 0

The worst SRAM input at the fast corner is ``u_bank5.u_sram/A_ADDR[2]`` at
+0.03 ns in the flow (run 05: the enables at +0.02 ns). Sign-off reads
``u_bank12.u_sram`` behind ``rd_addr_q[3]`` at +0.018 ns, the worst hold of
the design in both modes. The scan paths from the partitions to the west
edge meet the 10 ns budget with room: the worst is ``u_section2`` to
``scan_out[8]``, at 6.86 ns against 33.32 ns required (+26.47 ns), and the
worst shift hold at a scan output is +0.64 ns (``scan_out[16]``).

Sign-off
========

``signoff run signoff/rizhao_rx.toml --only slack,electrical,clocks,sdc,
constrained,exceptions,placement,macros,routing,antenna,grid``::

    PASS  slack        45 of 45 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 336 ports meet logic with no buffer or pad between: lane_data_0[0], ...
    PASS  clocks       10 of 10 items passed
    PASS  placement, grid, macros, routing, antenna, sdc, constrained, exceptions
    figures: setup_slack_ns=0.10997 hold_slack_ns=0.018127 clock_skew_ns=0.435
             clock_latency_ns=3.697 clock_slew_ps=92.8 port_skew_ns=0.273

The lane data ports join the partitions' south-edge pins straight, 11 um
apart, with no row between the die edge and the partitions and placement
blockages over the channels between them. A buffer for each in the band
over its partition was tried: the 336 nets then had to cross the
partitions through the channels, and the detailed router was still at 115
violations after six minutes, against ten seconds without. It was taken
out. The floorplan needs rows below the partitions, or the channels
opened, for these buffers.

Failed
======

- The default legalizing pass for the 24 delay cells, placed by the tool
  or just outside the halo: it moved 8,272 other cells by up to 462 um
  (delta HPWL 35%).
- The shift-mode repair with the placement's reset chains kept: the tree
  stage stopped at -2.41 ns on ``u_bank15.rd_en_qq``.
- Setup repair in the tree stage without taking buffers off: -1.43 ns in
  shift and -1.06 ns in func, since the rebuilt reset nets need it.
- A hold margin of 0.15 ns at both corners: the SRAM inputs rose to
  +0.05 ns at the fast corner, but the read paths into the crossbar missed
  setup by 0.10 ns at the slow corner once extracted.

Unchecked
=========

- The overflow of the route stage grew from 91 to 2,989 gcell edges, mostly
  vertical in the three column gaps. The tree stage's setup repair took
  19,281 placement buffers off and put 2,097 in while it mended the reset
  paths, and the new reset nets and buffers are not placed with routing in
  mind. The detailed router still finishes clean.
- The 37 edges of the placement's own global route are unchanged. They lie
  in two gcell columns in the band below the array (x = 1,908 um over the
  middle of ``u_section1``'s north pins, and x = 2,434 um at the foot of the
  middle gap), where the crossbar and arbiter traffic crosses the sections'
  pin fans. No change that stays local to them was found.
- The partition sign-off did not see the top's scan tree. The lane domains
  now shift about 0.25 ns later against the core domain than in it.
- Sign-off's drc and lvs were not run on this GDS.
