=================
Integration notes
=================

The timing controller carries three ``rizhao_rx`` blocks, for 48 lanes. Each
block is placed with its lane pins toward the PHYs on its south edge, its
pixel bus toward the timing engine on the north edge and its configuration
port toward the management controller on the west edge. The blocks share
nothing but ``core_clk``, ``rst_n`` and the test pins.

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

The partition's timing views were each written in a session with only that
corner loaded, from its routed database and extracted parasitics, and from a
copy of its constraints without the driving cells. The pin order files list
every pin with its edge, layer and position along the edge, read from the
final layout.

Clocks
======

- ``core_clk`` enters at the middle of the north edge. Its insertion delay
  from the pin to any flop or SRAM, inside the partitions too, is at most
  5.1 ns at both corners, so that the controller can balance it with the
  timing engine and the other two blocks. Skew inside the block is at most
  0.7 ns. The measured figures are in the README.
- ``lane_clk_N`` comes from lane N's PHY and enters beside that lane's data
  pins. Each lane has its own small tree inside its partition.
- ``scan_clk`` runs only in shift. ``test_mode`` selects it ahead of the core
  tree and in every lane domain.

The budgets at the pins are those of the specification: lane data 2.2 ns
setup and hold against the lane clock pin, 3.3 ns on ``sec_lock`` and the
configuration port, 3.75 ns on the pixel bus, all counted from the mean
arrival of ``core_clk`` at the block's registers.

Resets and start-up
===================

- Hold ``rst_n`` low for at least 50 ns with every clock running, then
  release it. The configuration port accepts its first request a few cycles
  later, once ``cfg_in_ready`` is high.
- Write ``WIDTH``, ``LANE_MAP_LO``, ``LANE_MAP_HI`` and ``CTRL`` before the
  sources start. While no enabled section is locked they take effect at once.
- Each PHY drives its lane's ``lane_rst_n_N``. A lane reset loses its section
  until the next frame start and disturbs nothing else.
- The transmitters train until ``sec_lock`` of their section rises, and
  train again whenever it falls.

Power
=====

The top's supply pins are its TopMetal2 straps, over a TopMetal1 and
TopMetal2 grid. The partitions have their supply pins on Metal5, and the SRAMs
on Metal4, joined from above. The static drop limit of 3% per rail is shared
out as 2.0% at the top and 1.0% in a partition.

Test
====

Full scan with 19 chains (``scan_in[18:0]`` to ``scan_out[18:0]``), shifted at
25 MHz with ``test_mode`` and ``scan_en`` high. Chains 4s to 4s+3 run through
section s and chains 16 to 18 through the top's own flops. In test mode the
reset synchronizers pass the raw ``rst_n``, which the tester must hold high
while it shifts.
