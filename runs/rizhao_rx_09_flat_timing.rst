=====================================================
rizhao_rx run 09: flat timing closed in both modes
=====================================================

Run 08 gave SIGNOFF PASS at each level, but the project's flat timing check
failed in shift: read with both netlists and all parasitics, the top missed
setup by 1.566 ns (TNS -2,596 ns) and hold by 0.426 ns at the slow corner,
and hold by 0.247 ns at the fast one. This run is the series of rebuilds of
both levels that closed it, each judged by flat timing and the flow's own
extracted timing, and the sign-off of the result.

Setup: the reset bound counted twice
====================================

The worst setup paths ran from ``rst_n`` to the reset pins of the lane
domains in section 3 (7.26 ns against the 6.0 ns bound). Each level met
6.0 ns to or from the partition pin, so the budgets added to more than the
bound. In shift the tester holds the resets high and moves them only while
``scan_clk`` is low (now stated in the plan, section Resets). Both levels
now time ``rst_n`` and ``lane_rst_n_N`` in shift as tester inputs launched
from the falling edge of ``scan_clk``, with the scan pins' budget, and
recovery and removal are checked at every flop. The functional crossing
bound is unchanged. After the change the reset paths have about 20 ns of
removal and recovery margin at both levels and flat alike.

Hold: the lane domains clocked late
===================================

The hold misses were on the elastic buffers' read pointer synchronizers::

    u_eb_read3.rd_gray[0] (core domain, clock at 4.10 ns)
      -> u_lane3.u_rptr_sync.meta[0]/D (lane domain, clock at 5.50 ns)
    -0.426   slack (VIOLATED)

The top drove the sections' ``scan_clk`` pins through chains of ten delay
cells, matched to the core tree at one corner during the tree stage. The
pins came out 0.77 ns after the ``core_clk`` pins, and inside the partition
the lane trees behind the clock muxes add 0.63 ns over the core tree, which
the partition's own shift timing covers with both pins clocked at once. The
top RTL now drives each section's ``scan_clk`` pin from the core clock mux,
the partition's ``scan_clk`` pin stands beside its ``core_clk`` pin, and
the top's tree stage joins both pins to one leaf net, so they are clocked
at once at every corner (runs/rtl_freeze.rst lists the change).

Findings on the way
===================

Each rebuild of both levels took about four minutes, so each cause below
was read from the paths and fixed before the next.

- The own checks read the kit's own Liberty of the cells (revision 0.1.4),
  while the layout and sign-off read the flow platform's (0.1.3). Its
  input capacitances put the top's longest register paths 0.3 ns behind
  sign-off's figure for the same parasitics (-0.09 ns against +0.20 ns on a
  write enable into bank 15). The checks now read the platform's copy.
- The partition repaired hold at the slow corner only. It now repairs at the
  fast corner too, and its tester pins that pass through the top (scan
  inputs and lane data) keep a 0.1 ns hold allowance for the top's
  reference register. The lane data still missed by 0.05 ns, with the
  warning ``No room was found in the rows for more hold cells``: the
  capture fences of seven rows were full. They are nine rows now.
- Setup repair at both levels had removed port buffers (``lane_rst_n_3``,
  two configuration inputs, ``pix_valid``), which sign-off's port buffer
  check failed. Every buffer between a port and the logic now keeps its
  cell from the tree stage on.
- Global-route estimates take the same wire capacitance at every corner,
  while the fast extraction has 12% less. The top lost up to 0.2 ns of
  setup and 0.1 ns of hold between the route stage's repair and the
  extracted layout. A new ECO stage (10_eco, before fill) times the routed
  top at the slow corner and, for hold, at the fast one, each on its own
  extraction, and repairs what is left: 68 cells and 131 nets routed
  again in the last run, with no router violation.
- The clock report counted the lane domains as ``core_clk`` sinks, since the
  register search now finds them behind the lane muxes on the core net. It
  leaves them out and fails unless both partition clock pins share a net.
- The partition's design file listed ``scan_clk`` at 40 ns, which the power
  check failed since the functional workload drives that pin at the core
  period. The pin is no clock source of its own at the partition, so the
  design file lists none; the shift constraints time it at 40 ns.

Result
======

Flat timing on the final layouts (``make flat-timing``, extracted
parasitics of the layouts)::

    level       mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    rx_section  func   slow        0.748      0.000      0.300      0.000
    rx_section  func   fast        1.780      0.000      0.084      0.000
    rx_section  shift  slow        3.072      0.000      0.300      0.000
    rx_section  shift  fast        7.215      0.000      0.043      0.000
    rizhao_rx   func   slow        0.352      0.000      0.189      0.000
    rizhao_rx   func   fast        1.783      0.000      0.081      0.000
    rizhao_rx   shift  slow        1.236      0.000      0.189      0.000
    rizhao_rx   shift  fast        6.332      0.000      0.081      0.000
    FLAT TIMING PASS: rx_section rizhao_rx, 2 modes at 2 corners

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - flat setup, top, shift slow
     - -1.566 ns
     - +1.236 ns
   * - flat hold, top, shift slow / fast
     - -0.426 / -0.247 ns
     - +0.189 / +0.081 ns
   * - flat setup, top, func slow
     - +0.181 ns
     - +0.352 ns
   * - ``core_clk`` insertion, slow / fast
     - 3.398 / 1.376 ns
     - see the README (clock report of the final layouts)
   * - excepted endpoints in sign-off, partition / top
     - 10,300 / 5,742
     - 286 / 54

Not checked here
================

Capture cycles (``test_mode`` high, ``scan_en`` low) are not a mode of their
own, and ``scan_en`` is a constant in both modes, so its settling is not
timed (design review T4). The sign-off figures of this layout are in the
README and runs/signoff.csv.
