==========
RTL freeze
==========

The RTL is frozen at commit 554f884 (the deskew drain only in blanking). The
full sign-off of the partition, the bench, the model tests and the protocol
model had then run on it, and the layouts of both levels were rebuilt from
it. From here on an RTL change needs a reason from a report, a review or a
failing test.

Outlines
========

The outlines follow from the starting utilizations of the requirements
(58% in the partition, 52% at the top) and the first synthesis, and are
fixed with the freeze. Both stand as coordinates in the floorplan settings
(``die_area`` and ``core_area``), and the floorplan check fails on any other
die or core. It was seen to fail on a copy of the partition's placed DEF with
the die widened to 1,200 um, and on a copy of the settings with the same
change.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - die area
     - core (lower left to upper right)
     - core area
   * - ``rx_section``
     - 1,191.36 x 680.40 um
     - 810,601 um2
     - (4.80, 7.56) to (1,186.56, 672.84), 1,181.76 x 665.28 um
     - 786,201 um2
   * - ``rizhao_rx``
     - 5,027.04 x 2,298.24 um (2.19:1)
     - 11,553,344 um2
     - (9.60, 11.34) to (5,017.44, 2,286.90), 5,007.84 x 2,275.56 um
     - 11,395,640 um2

Changes after the freeze
========================

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - the schedule assertion
     - ``write_arbiter``'s assertion checks only out of reset
     - the partition's gate-level runs failed at 4 ns from a random start;
       no logic changed
   * - the sections' test clock
     - ``rizhao_rx`` drives each section's ``scan_clk`` pin from the core
       clock mux instead of the ``scan_clk`` port
     - flat shift timing missed hold by 0.426 ns (slow) on the elastic buffer
       read pointer synchronizers, because the top's scan clock reached the
       lane domains 1.4 ns after the core tree reached the core domains. In
       shift both pins now hang on one leaf of the core tree. The function in
       both modes is unchanged, since the lane clock muxes select ``scan_clk``
       only in test mode, when the core clock mux selects it too.
   * - fd277d5
     - ``lane_rx`` and ``eb_read`` take ``rst_n`` alone in test mode, ignoring
       the PHY's ``lane_rst_n_N``
     - review row T1: a PHY holding its lane reset low during test cleared
       the lane's 325 flops and read side, so the chains shifted zeros. The
       scan shift simulation with every lane reset held low fails on all four
       partition chains of the release 1.0 netlist and passes on this one.
       The functional mode is unchanged.
