========================================================
rizhao_rx run 07: lane port buffers below the partitions
========================================================

The top was taken from a fresh floorplan to its final database and GDS on
the partition views rebuilt from the frozen RTL, with the top netlist
synthesized again from the same RTL (11,955 cells, unchanged in count).
Shift mode, the ``scan_clk`` tree, fast-corner hold repair and the partition
pin diodes are as in run 06.

Cause
=====

Run 06 failed ``electrical/port_buffers`` on 336 ports, the 320
``lane_data_N`` bits and the 16 ``lane_rst_n_N``. Each went straight from
its pin on the south die edge to the partition pin 11 um above it, since
the partitions stood on the core's south edge with no rows between. The 16
``lane_clk_N`` passed only because the tree builder had put a ``buf_16``
on each of them, in the nearest free rows beside the partitions, with up to
850 um of wire on a lane clock.

Fix
===

- Two rows of standard cells lie between the core's south edge and the
  partitions. A lane's 20 data pins and its reset pin stand 2.4 um apart,
  the width of ``sg13g2_buf_2``, so these 21 buffers abut in the lower row,
  each at the same offset from its pin. The clock buffer (``sg13g2_buf_4``,
  3.84 um) does not fit its 2.4 um slot and takes the upper row.
- The partitions stand 1.26 um above the band, three horizontal track
  pitches, which keeps the upper rail and its supply vias off their pin
  edge. Their halo ends at the band on the south side.
- The 8.82 um come out of the band above the array: the die stays at
  5,027 x 2,298 um and the outline at 52.0%. The array moved up by two
  rows, so the band below it lost only the 1.26 um that the row grid left
  over.
- The row cut's 10 um halo took the band's rows under the partitions, so
  the two rows are laid again over the full core width after the cut.
- The band has a soft placement blockage, so that the placer keeps other
  logic out of it.
- The 352 buffers are created and fixed before global placement, and they
  and their output nets are kept from repair. The tree builder still put a
  ``buf_16`` in front of each lane clock buffer, and these 16 are taken off
  again right after the core tree.
- The floorplan check now expects the partitions 8.82 um above the core's
  edge, and checks that each lane port meets one buffer of the set size,
  centred on the port to within a site, which drives the partition pin.

The ``sec_lock`` outputs got their repair and hold cells in the band
below their pins too, which the soft blockage allows.

Lane timing
===========

At the slow corner on extracted parasitics, the 20 data bits of a lane
reach their partition pins within 18.4 ps of each other (the worst, in
lanes 1, 5, 9 and 13), 155 ps after the port. The partition's ``lane_clk`` pins
are reached 0.159 to 0.166 ns after the clock ports, through the band's
``buf_4`` alone.

Results
=======

Slack in ns, worst over all paths, on extracted parasitics. The typical and
fast corners come from ``make layout-top-corners``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
   * - func setup / hold, slow
     - +0.15 / +0.08
     - +0.29 / +0.13
   * - shift setup / hold, slow
     - +0.44 / +0.08
     - +0.83 / +0.13
   * - func setup / hold, typical
     - +1.86 / +0.06
     - +1.74 / +0.11
   * - shift setup / hold, typical
     - +2.63 / +0.06
     - +2.77 / +0.11
   * - func setup / hold, fast
     - +1.91 / +0.03
     - +1.82 / +0.06
   * - shift setup / hold, fast
     - +3.73 / +0.03
     - +3.80 / +0.06
   * - core_clk insertion / skew
     - 3.010 / 0.499
     - 3.371 / 0.435
   * - scan_clk insertion, from its pin
     - 4.059
     - 4.826
   * - overflow, global route of the placement
     - 37 edges, 43 tracks
     - 71 edges, 78 tracks
   * - overflow, route stage before / after repair
     - 2,989 edges / not noted
     - 2,975 edges / 1,439 edges
   * - detailed route, antennas
     - 0, 0
     - 0, 0
   * - lane ports without a buffer
     - 336
     - 0

The worst path at the slow corner runs from ``cfg_in_data[7]`` into
``u_cfg_decoder.cfg_out_data[3]`` (+0.29 ns). The worst SRAM input at the
fast corner is ``u_bank11.u_sram/A_ADDR[6]`` at +0.06 ns.

The tree is about 0.4 ns deeper than in run 06 at every sink. The flow of
run 06, run unchanged on the new netlist and partition views, gave the
same at its tree stage (3.40 ns of insertion against 2.92 ns in run 06),
so the depth comes with the new netlist and views and not with the band.

Sign-off
========

``signoff run signoff/rizhao_rx.toml --only slack,electrical,clocks,sdc,
constrained,exceptions,placement,macros,routing,antenna,grid``::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       10 of 10 items passed
    PASS  placement, grid, antenna, routing, macros, constrained, exceptions, sdc
    figures: setup_slack_ns=0.2253 hold_slack_ns=0.063854 clock_skew_ns=0.338
             clock_latency_ns=4.643 clock_slew_ps=62.0 port_skew_ns=0.116

Worst setup and hold slack by mode and corner, in ns. Setup counts
recovery too.

.. list-table::
   :header-rows: 1

   * - scene
     - setup
     - hold
   * - func, slow
     - +0.225 (``cfg_in_data[4]``)
     - +0.150
   * - func, typical
     - +1.738
     - +0.115
   * - func, fast
     - +1.819
     - +0.064 (``u_bank3.u_sram/A_MEN``)
   * - shift, slow
     - +0.723 (recovery, ``rst_n``)
     - +0.150
   * - shift, typical
     - +2.650
     - +0.115
   * - shift, fast
     - +3.676
     - +0.064

The lane data inputs keep 1.61 to 1.92 ns of setup and 1.82 to 2.13 ns of
hold at the slow corner, against the partition's views. Run 06 signed off at
+0.110 ns setup and +0.018 ns hold.

``signoff run signoff/rizhao_rx.toml --only drc,lvs``::

    PASS  lvs          11 of 11 items passed, 707 s
            note: black boxes, not checked inside: rx_section, RM_IHPSG13_2P_512x32_c2_bm_bist

At the time of writing the drc check was still running, 45 minutes in.
The kit's front-end, back-end and well decks and four of the six parts of
its extra rules had finished with no markers, and the two other parts of
the extra rules were still going.

Failed
======

- A hard placement blockage over the band: the legalizer refused the fixed
  buffers under it.
- The partitions' 5 um halo on every side: the grid generator refused it
  over the band's rows (PDN-0008).
- ``remove_buffers`` on the tree builder's lane clock roots: it keeps
  buffers on ports (RSZ-0097), so the nets are joined by hand.

Unchecked
=========

- The partition sign-off did not see the top's scan tree. The partitions'
  ``scan_clk`` pins now arrive 0.14 to 0.41 ns after their ``core_clk``
  pins in shift, against 0.22 to 0.26 ns in run 06.
- The overflow of the placement's global route rose to 71 edges. Of the
  68 gcells in its report 50 lie in the crossbar band above the array, most
  of them in one row at y = 2,210 um.
  It is within what a new placement moves here: with the buffers half a
  site further west the same floorplan gave 35 edges, all below the array,
  and run 06's flow on the new netlist gave 67. The detailed router still
  finishes clean.
