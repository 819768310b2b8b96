=================
Integration notes
=================

The timing controller carries three ``rizhao_rx`` blocks, for 48 lanes. Each
block is placed with its lane pins toward the PHYs on its south edge, its
pixel bus toward the timing engine on its north edge and its configuration
port toward the management controller on its west edge. The blocks share
nothing but ``core_clk``, ``rst_n`` and the test pins. The ports and
registers are given in the interface specification, and the design in the
Rizhao-RX specification and plan.

Every figure below names the run it comes from. The delivered partition is
that of ECO 5 (run eco5_section_04), laid out on ECO 4's partition, which was
laid out on ECO 3's, that on ECO 2's and that on release 1.4's (run
rx_section_12). The delivered top is the top with ECO 1 (run
rizhao_rx_eco1_13) on the base top of run rizhao_rx_22, with ECO 5's
partition merged into its GDS (run eco5_top_02). Both are filled
(runs/rx_section_eco5_01.rst).

Views
=====

``make handoff`` collects the views of both levels in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - ``rizhao_rx``
     - ``rx_section``
   * - layout
     - ``rizhao_rx.gds``
     - ``rx_section.gds``
   * - abstract
     - ``rizhao_rx.lef``
     - ``rx_section.lef``
   * - netlist
     - ``rizhao_rx.v``, with the partitions as instances
     - ``rx_section.v``
   * - parasitics
     - ``rizhao_rx_slow.spef``, ``_typ``, ``_fast``
     - ``rx_section_slow.spef``, ``_typ``, ``_fast``
   * - timing model
     -
     - ``rx_section_slow.lib``, ``_typ``, ``_fast``
   * - constraints
     - ``rizhao_rx.func.sdc``, ``rizhao_rx.shift.sdc``
     - ``rx_section.func.sdc``, ``rx_section.shift.sdc``
   * - pin order
     - ``rizhao_rx.pins.csv``
     - ``rx_section.pins.csv``
   * - lane report
     - ``lane_report.rst``, all 16 lanes at both corners
     -

The pin order files list every pin with its edge, layer and position along
the edge, read from the final layout.

Pins
====

Signal pins sit on the die edge, on Metal4 (0.20 x 0.72 um) along the north
and south edges and on Metal3 (0.72 x 0.20 um) along the west edge. Nothing
enters from the east. Positions are in um from the die's lower left corner,
x along the north and south edges and y along the west edge.

``rizhao_rx``
-------------

The die is 5,027.04 x 2,298.24 um. The four partitions stand R0 in a row at
x = 71.04, 1,302.40, 2,533.76 and 3,765.12 um, y = 20.16 um, 40 um apart.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
     - pitch
     - position
   * - south
     - lane N: ``lane_rst_n_N``, ``lane_data_N[0:9]``, ``lane_clk_N``,
       ``lane_data_N[10:19]``
     - Metal4
     - 2.4
     - 22 pins, from 26.4 west of ``lane_clk_N`` to 24.0 east of it
   * - south
     - ``sec_lock[s]``
     - Metal4
     -
     - 666.72, 1,897.92, 3,129.60, 4,360.80
   * - north
     - ``pix_valid``, ``pix_line``, ``pix_frame``, ``pix_data[0:117]``
     - Metal4
     - 12.96 or 13.44
     - 902.40 to 2,490.24
   * - north
     - ``core_clk``
     - Metal4
     -
     - 2,513.76, the middle of the edge
   * - north
     - ``pix_data[118:239]``
     - Metal4
     - 12.96 or 13.44
     - 2,523.36 to 4,124.64
   * - west
     - ``cfg_in_data[0]``, ``cfg_in_ready``, ``cfg_in_valid``,
       ``cfg_in_data[1:15]``
     - Metal3
     - 4.2
     - 720.72 to 792.12
   * - west
     - ``cfg_out_data[0]``, ``cfg_out_ready``, ``cfg_out_valid``,
       ``cfg_out_data[1:15]``
     - Metal3
     - 4.2
     - 796.32 to 867.72
   * - west
     - ``rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``
     - Metal3
     - 4.2
     - 871.92 to 884.52
   * - west
     - ``scan_in[0:18]``, then ``scan_out[0:18]``
     - Metal3
     - 4.2
     - 888.72 to 1,044.12

Each top lane pin stands straight below the partition pin that it feeds,
with one buffer between them. The pixel pins spread over the width of the
SRAM array, split around ``core_clk``, at a pitch snapped to the 0.48 um
track grid. The lane clock pins stand at these x positions.

.. list-table::
   :header-rows: 1

   * - partition
     - lane 4s
     - lane 4s+1
     - lane 4s+2
     - lane 4s+3
   * - ``u_section0``
     - 221.28
     - 518.88
     - 816.96
     - 1,114.56
   * - ``u_section1``
     - 1,452.48
     - 1,750.08
     - 2,048.16
     - 2,345.76
   * - ``u_section2``
     - 2,684.16
     - 2,981.76
     - 3,279.84
     - 3,577.44
   * - ``u_section3``
     - 3,915.36
     - 4,212.96
     - 4,511.04
     - 4,808.64

``rx_section``
--------------

The die is 1,191.36 x 680.40 um. All pins are on Metal4.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - pitch
     - position
   * - south
     - lane k: ``lane_rst_n_k``, ``lane_data_k[0:9]``, ``lane_clk_k``,
       ``lane_data_k[10:19]``
     - 2.4
     - ``lane_clk_k`` at 150.24, 447.84, 745.92, 1,043.52
   * - south
     - ``sec_lock``
     -
     - 595.68
   * - north
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0:3]``,
       ``scan_out[0:3]``
     - 4.8
     - 20.16 to 68.16
   * - north
     - ``cfg_width[0:9]``, ``cfg_byte_mode``, ``cfg_lane_map[0:7]``,
       ``stat_state[0:2]``, ``stat_lane_lock[0:3]``
     - 4.8
     - 470.88 to 590.88
   * - north
     - ``core_clk``, ``scan_clk``
     - 4.8
     - 595.68, 600.48
   * - north
     - ``px_ready``, ``px_valid``, ``px_line_start``, ``px_frame_start``,
       ``px_data[0:63]``
     - 4.8
     - 605.28 to 926.88

The top drives ``scan_clk`` and ``core_clk`` from one leaf net of its core
tree, so the two pins stand side by side.

Power
=====

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - straps
     - static drop, limit
     - static drop, measured
   * - ``rizhao_rx``
     - ``VDD`` and ``VSS`` on TopMetal2, 30 straps each
     - 2.2 um wide, east to west over the core, 75.6 um pitch per net, the
       two nets 37.8 um apart
     - 2.0%
     - 0.216% (release 1.4)
   * - ``rx_section``
     - ``VDD`` 17 and ``VSS`` 18 straps on Metal5
     - 2.2 um wide, east to west over the core, 37.8 um pitch per net, the
       two nets 18.9 um apart
     - 1.0%
     - 0.064% (release 1.4)

The drop limit is 3% per rail in all, and the controller's grid and bumps
take what the block leaves. Both measured figures feed every supply pin of
the level as an ideal source, so the controller's own drop comes on top.
Inside the top, TopMetal1 and TopMetal2 straps every 75.6 um land on the
partitions' Metal5 pins and, through Metal5 straps every 20 um, on the
SRAMs' Metal4 supply pins.

Where the controller's grid joins the block only at its sides, the drop is
larger. With ``VDD`` and ``VSS`` entering only at the west and east ends of
the 30 TopMetal2 straps of each net (``make ir-edge-feed``, run
rizhao_rx_eco1_15), the ECO top of release 1.4 drops 1.56% on ``VDD`` and
1.49% on ``VSS``, worst at the pins of ``u_section1``. With the partition's
own 0.064% this is 1.62% of the 3%.

Sign-off gives 23.22 mW for one partition and 128.33 mW for the top
(runs eco5_section_04 and eco5_top_02), at the typical corner on the
bench's workload run. The top's figure counts each partition at the
figure of its own run. Since ECO 3 the bench's workload run starts with three
line periods of blanking, so its average is lower than the 23.3 and 132.40
mW that release 1.4's bench gave for the same activity in lines.

Fill and spare cells
====================

The block is delivered filled. Its GDS holds metal fill on Metal1 to
Metal5 inside the partitions and outside them at the top, TopMetal1 and
TopMetal2 fill over the whole die, and Activ and GatPoly fill in the two
rowless regions on the top's flanks. Every global and local density rule
of the kit passes on the top with the partitions merged in. The chip's
fill must therefore stay outside the block's outline on every layer, from
Activ to TopMetal2, and nothing may be drawn inside it. A keep-out for the
chip's fill, the size of the die, is the simplest way to hold to this. The
controller's own power grid may land on the block's TopMetal2 supply pins,
as the Power section says, and nothing else.

The fill keeps 1.0 um from the top's wires on Metal2 to Metal5 and stays
0.5 um clear of the wires on the routing layers next to it, since fill at
the kit's 0.42 um beside and over the top's long wires took the slow
corner's setup under the target in an estimate. Inside the partition the
fill keeps 0.42 um to 1.0 um, as its density needs. It stays out of
Metal2 to Metal5 in the strips between the north and south pin edges and
the partition's Metal5 grid, 20.14 um and 15.46 um deep, because the
abstract leaves them open and the top's router reaches the pins there and
runs Metal4 and Metal5 along the north edge. Elsewhere over the partition
a top's wires must keep the kit's 0.42 um from the partition's fill, and
the top's fill stage fails where one comes closer. The sign-off
extraction reads the DEF, which holds no fill, so the fill's capacitance
was estimated apart (the release record).

Each level carries spare groups for a metal-only change: two each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, and one each
of ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_xor2_1``, ``sg13g2_buf_4`` and ``sg13g2_sdfrbpq_1``. All inputs are
tied low through four ``sg13g2_tielo`` cells a group (instances
``spare_NN_tie_K``), and the outputs are open. The spare flop's clock and
reset are tied low, so it holds 0, and it is on no scan chain: a chain
cannot shift through a flop whose clock is tied. A change that uses a
spare flop connects its clock and reset, and may stitch it into the
nearest chain of its clock domain. Every register of both levels lies
within 150 um of a cell of some group. The groups are listed with their
places in the spare maps, doc/spare_map_rx_section.rst and
doc/spare_map_rizhao_rx.rst.

Clocks
======

``core_clk`` enters at the middle of the north edge. One tree leaves the
core clock mux below the pin and reaches the 16 SRAMs, the top's flops and
the four partitions' ``core_clk`` pins. The controller balances the block
against the timing engine and the other two blocks with these figures, from
the pin to every flop and SRAM clock pin of both levels.

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - insertion, earliest
     - insertion, latest
     - skew
   * - slow
     - 17,688
     - 2.618 ns
     - 3.054 ns
     - 0.436 ns
   * - fast
     - 17,688
     - 1.002 ns
     - 1.212 ns
     - 0.210 ns

These come from the clock report of the clean run of commit 6b1a964 on
the ECO top (runs/release_1_4.rst). The limits are 5.1 ns of insertion and
0.7 ns of skew at both corners.

``lane_clk_N`` comes from lane N's PHY and enters beside that lane's data
pins. Each lane has its own small tree inside its partition, and the lane
clocks are asynchronous to each other and to ``core_clk``.

``scan_clk`` runs only in shift. At the top ``test_mode`` selects it in the
core clock mux, ahead of the core tree. In each partition the lane clock
muxes select the partition's ``scan_clk`` pin, which hangs on the same leaf
net of the core tree as the partition's ``core_clk`` pin. In shift every
flop of the block is therefore clocked by the one tree.

Lane interface
==============

Each lane word is single data rate, sampled on the rising edge of
``lane_clk_N`` and centre aligned. The word must be valid 2.2 ns before and
2.2 ns after every rising edge at the block's pins, with the lane clock at
120 MHz (90 MHz in three-byte mode, which only adds margin). The
constraints time this against the lane clock pin itself, as an input delay
of 6.133 ns maximum and 2.2 ns minimum.

Inside, the path from a lane pin to its capture flop is one top buffer and
the partition's port buffer. At the capture flops the lane clock skew is at
most 0.013 ns and the data arrival spread at most 0.237 ns over all 16
lanes, at both corners (clock report of the same run). The lane report
in the hand-off gives each lane.

Core clock ports
================

The budgets count from the mean arrival of ``core_clk`` at the block's
registers, not from the pin. A maximum output delay is the part of the
period that the receiver outside takes, and a maximum input delay the
arrival after that reference.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - maximum
     - minimum
   * - ``pix_data``, ``pix_valid``, ``pix_line``, ``pix_frame``
     - out
     - 3.75 ns
     - 0
   * - ``sec_lock``, ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``
     - out
     - 3.3 ns
     - 0
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``
     - in
     - 3.3 ns
     - 0
   * - ``scan_in``, ``scan_out`` in the functional mode
     - in, out
     - 3.3 ns
     - 0

In the functional mode ``scan_in[N]`` for N = 0 to 15 counts its budget from
the ``lane_clk_N`` pin instead, because partition chain N mod 4 begins in the
domain of lane N. The top's own chains, ``scan_in[16:18]``,
and every ``scan_out`` stay on ``core_clk``.

Inputs are timed with an ``sg13g2_buf_2`` driver (``sg13g2_buf_4`` on the
clocks), outputs with a 20 fF load, and each lane data pin carries 10 fF.

Resets and start-up
===================

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``rst_n``
     - every domain of the block and its partitions
     - 50 ns
   * - ``lane_rst_n_N``
     - lane N's domain and the read side of its elastic buffer
     - 50 ns

Both resets assert asynchronously. Each domain releases them through its own
two-flop synchronizer, so it leaves reset two or three cycles of its own
clock after the pin rises. 50 ns covers four cycles of the slowest lane
clock. The start-up runs as follows:

- Hold ``rst_n`` low for at least 50 ns with every clock running, then
  release it. While it is low, ``cfg_in_ready``, ``cfg_out_valid``,
  ``pix_valid`` and ``sec_lock`` are low.
- The configuration port accepts its first request once ``cfg_in_ready``
  is high, a few cycles after the release.
- Write ``WIDTH``, ``LANE_MAP_LO``, ``LANE_MAP_HI`` and ``CTRL`` before the
  sources start. While no section enabled in the committed set is in LOCKED
  or ACTIVE, they take effect at once.
- Each PHY drives its lane's ``lane_rst_n_N``, and ``lane_clk_N`` may stop
  only while ``lane_rst_n_N`` is low. A lane reset loses its
  section until the next frame start and disturbs nothing else. With
  ``test_mode`` high the lane resets are ignored.
- The transmitters train until ``sec_lock`` of their section rises, and
  train again whenever it falls. A transmitter must start its training run
  while ``sec_lock`` is still low (at least 17 core cycles after a loss), and
  may end it at any time after ``sec_lock`` rises. A run that
  starts later can reach the section in LOCKED or ACTIVE and lose it again,
  and a transmitter that always starts that late keeps the section out. Its
  region then reads zero, and never carries another line.
- After training, a transmitter keeps the source rules of the
  specification from its first marker on: vertical blanking of three line
  periods of the ending frame before every FRAME marker, the first one
  included, and one line period for every line of a frame, of at most
  12,000 words. A section takes a frame start only
  after a FRAME marker that follows such blanking and at least one more
  marker after the one that it aligned on, so it joins one frame later
  when it aligns on a frame's last line.

In the functional mode each reset pin reaches its synchronizers within a
6.0 ns bound, with no hold check. In test mode the synchronizers pass the
raw ``rst_n``, so a shifted zero never clears a domain, and every lane domain
ignores its ``lane_rst_n_N``, so the PHYs need no test control. The tester
must hold ``rst_n`` high while it shifts, and move it and ``scan_en`` only
while ``scan_clk`` is low. The shift constraints time both so, as inputs
launched on the falling edge of ``scan_clk``, with recovery and removal
checked at every flop. Hold ``rst_n`` low while ``test_mode`` changes, since
the clock muxes then switch between running clocks.

Test
====

Full scan uses ``sg13g2_sdfrbpq`` flops in 19 chains, shifted at 25 MHz
(``scan_clk``, 40 ns) with ``test_mode`` and ``scan_en`` high. All test pins
are on the west edge. Chains 4s to 4s+3 run through partition s, as its
chains 0 to 3, and chains 16 to 18 through the top's own flops.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops per chain
     - lockup latch
   * - 4s+k, k = 0 or 2 (s = 0 to 3)
     - ``scan_in[4s+k]`` to ``scan_out[4s+k]``
     - 1,252
     - one ``sg13g2_dllrq_1`` after the first 325 flops
   * - 4s+1
     - ``scan_in[4s+1]`` to ``scan_out[4s+1]``
     - 1,290 (1,281 before ECO 4, 1,253 before ECO 3, 1,252 before ECO 2)
     - one ``sg13g2_dllrq_1`` after the first 325 flops
   * - 4s+3
     - ``scan_in[4s+3]`` to ``scan_out[4s+3]``
     - 1,251
     - one ``sg13g2_dllrq_1`` after the first 325 flops
   * - 16
     - ``scan_in[16]`` to ``scan_out[16]``
     - 948 (940 in release 1.1)
     - none
   * - 17, 18
     - ``scan_in[17:18]`` to ``scan_out[17:18]``
     - 940
     - none

Partition chain k starts with the 325 flops of lane k's domain, and the
lockup latch stands where it passes into the core domain. The top's chains
stay in the core domain. ECO 1 of release 1.2 puts its eight new flops
(``LOST`` and the locked copies behind it) into chain 16, between two
``FRAMES`` flops of the configuration decoder, the chain link nearest them.
ECO 2 puts its new flop into partition chain 1, between two lane map output
flops, ECO 3 its 28 new flops into the same chain, between two packer flops,
and ECO 4 its 9 new flops into it too, between two gap flops of the lock
controller. ECO 5 adds no flop: the flop of the first beat after a marker
becomes the line data flag in its place. That makes 5,045 flops in each
partition, 2,828 at the top and 23,008 in all, with 16 lockup latches. The
scan check counted these lengths on ECO 5's partition and top.

The shift constraints also cover the capture cycles, with ``test_mode`` high
and ``scan_en`` low, since only ``scan_clk`` runs in both. ``scan_en`` is
timed there as a tester input from the falling edge of ``scan_clk``, with
the 10 ns budget of the scan pins. Each partition takes its share of
``rst_n`` and ``scan_en`` from 4.0 ns after that budget, the top's own
part of those nets.

Constraints
===========

Each level has one SDC for each mode. The modes are never merged, so a
session or scene reads one of them.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``, ``scan_en``
     - clocks
     - data pins
     - resets
   * - ``func``
     - 0, 0
     - ``core_clk`` and every ``lane_clk_N`` at 8.333 ns
     - the budgets above
     - 6.0 ns bound, no hold check
   * - ``shift``
     - 1, timed
     - ``scan_clk`` at 40 ns, in the partition on both its ``scan_clk`` and
       ``core_clk`` pins, lane clocks held at 0 at the top
     - 10 ns in and out on ``scan_clk``, every data pin
     - tester inputs on the falling edge, 10 ns (14 ns at the partition's
       ``rst_n`` and ``scan_en``)

Both modes use 250 ps of setup and 50 ps of hold uncertainty and 5% OCV
derates on cells and nets. The only path exceptions are the functional
mode's bounds on the crossings and the resets, listed with their endpoints
in the specification and plan (section Timing exceptions). The shift files
have none.

The project's SDC files count the port budgets from the mean clock arrival
through a helper of the sign-off command. The hand-off copies are plain SDC.
``make handoff`` resolves each such budget to ``-clock CLK -reference_pin``
at the register clock pin nearest the mean arrival at all three corners, and
adds ``set_propagated_clock [all_clocks]`` at the end. Read them after the
netlist and the SPEF of the same level, at the top with the partition's
LEF and Liberty.

Partition model
===============

The partition comes as its LEF abstract and a Liberty view at each of the
slow, typical and fast corners. Each view was written in a session with
only that corner's libraries loaded, from the routed database, its
extracted parasitics and a copy of the functional constraints without the
driving cells. The views hold the functional interface timing only, and no
power data.

The ``core_clk`` pin of a view carries a clock tree path equal to the mean
latency of the partition's ``core_clk`` sinks at that corner. At the slow
corner that mean is 1.359 ns, over 3,707 sinks from 1.271 to 1.412 ns
(rx_section_06). The top's tree was built against a copy of the slow view with
the same figure, so each partition pin is reached about 1.4 ns before a top
flop and the partitions' flops line up with the top's. The ``scan_clk`` pin
is marked as a clock in the delivered views. The reset pins carry setup
checks against ``core_clk`` and the lane clocks, which end the top's reset
bound at the partition.

Known limits and open items
===========================

These stand in the sign-off pending list and the README, with their
figures.

- The top's global route overflows on 28 gcell edges of the placement and
  3 of the routing stage (7 after its repair). The detailed route ends
  with no violation.
- The top places 23,951 cells, 1,344 of them spare, against the 22,817
  aimed at (release 1.3's count and the spare cells), nearly all of the
  excess in repair buffers and hold delay cells.
- Flat timing across the hierarchy meets hold in the shift mode at the
  fast corner by 4 ps on ECO 5's levels, on the pixel outputs, which the
  shift constraints time against the clock's arrival at a flop inside
  ``u_section2``. A tester that strobes the outputs in shift should allow
  for it.
- The kit's extra DRC rules pass on the release 1.4 ECO top, and the
  stricter antenna deck finds no marker on it (runs/release_1_4.rst). Two
  Metal2 area markers of the extra rules lie inside ``u_section1``'s
  outline, on the command's black-box copy of the top alone; in the
  delivered GDS those pads lie on the partition's own wires.
- A bit error that turns one lane's marker into a data symbol, or a data
  symbol into K28.0, makes that lane's deskew FIFO realign alone, and the
  deskew overflow that follows loses the section, which rejoins at the
  next frame start (design review P1).
- A LINE made from FILL on all four lanes and followed by an error on one
  lane in each of the next five words (four in three-byte mode) is lost
  only after its first pairs reach the top. A line made so in a frame's
  last line adds a line that reads zero to the frame (design review P6).
- The static drop leaves out the controller's bumps and grid.
- The partition's views hold neither the shift mode nor power.
