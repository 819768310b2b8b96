============================================
rizhao_rx_eco1_01: LOST register as ECO 1
============================================

ECO 1 adds the ``LOST`` register (0x0B) of release 1.2 to the routed top of
release 1.1, without touching the frozen RTL or the base layout scripts.
The run started from the base top's final database of run rizhao_rx_12
(the same DEF as release 1.1) and the routed partition of rx_section_06,
on commits cc0ad3d to 8852cb1.

Finding the change
==================

Synthesis of the patched copy gave 11,893 cells against the base's 11,889.
The register compare with the base netlist named the changed and the new
registers:

::

   changed u_cfg_decoder.cfg_out_data[0..3]$_DFFE_PP0P_   (next state)
   new     u_cfg_decoder.lost_q[0..3]$_DFF_PP0_, live_q[0..3]$_DFF_PP0_

Their fan-in cones hold 164 gates, back to registers, ports and the
partitions.

First passes
============

- Cells placed by the plain mean of their neighbours spread towards the
  state registers of sections 2 and 3, 1,800 um east of the decoder, and
  the synthesized cells are the smallest drives. Setup missed by 5.83 ns on
  ``cfg_in_data`` to ``lost_q``, a path whose port budget leaves about
  4 ns.
- Repair of the new cells only (every start cell under dont_touch) brought
  that to -3.18 ns. Cells that an input port reaches are now held to the
  decoder, which left -0.39 ns on a base path: ``joined_q[3]`` drove a new
  1,300 um branch and its own write-arbiter loads at 1.0 ns slew.
- A buffer beside the driver of every register net whose loads lie over
  150 um from the decoder (51 buffers) took the new wire off the base
  paths. Input ports stay without, since their budget has no room for one
  more stage. With the repair allowed more area for time, the slow corner
  came out at +0.11 ns by the flow's own extraction.
- The first sign-off run failed parasitics on 31 nets and power and drop
  on the name of ``live_q[2]``: the new flops had unescaped brackets in
  their names, unlike the synthesized registers of the start database, so
  the SPEF and the netlist disagreed. The script now escapes them.

Result
======

The second sign-off run gave ``SIGNOFF PASS rizhao_rx_eco1: 31 passed``,
with ``frozen`` (ports, pins, pin order, outline, placement, clock tree) and
the ECO's goals passing, and was recorded with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 top
     - ECO 1 top
   * - setup func slow / typ / fast, ns
     - +0.403 / +1.728 / +1.824
     - +0.140 / +1.728 / +1.824
   * - setup shift slow / typ / fast, ns
     - +2.122 / +4.986 / +6.704
     - +2.118 / +5.014 / +6.707
   * - hold func and shift slow / typ / fast, ns
     - +0.232 / +0.157 / +0.095
     - +0.232 / +0.157 / +0.095
   * - cells added / removed / moved / resized
     -
     - 309 / 41 / 0 / 0
   * - nets routed again
     -
     - 541
   * - placed cells of the top's own
     - 32,337
     - 32,605
   * - power, mW
     - 145.70
     - 145.76
   * - drop, %
     - 0.239
     - 0.239
   * - DRC, LVS
     - clean
     - clean
   * - scan chain 16, flops
     - 940
     - 948

The 309 cells are the 164 cone gates and 8 scan flops, 51 isolation
buffers and the repair's sizing and buffering. The 41 removed cells are the
parts of the old read-data cones that nothing else reads. Fill was taken
out and put back, and comes back under its old names wherever its gap is
unchanged. The routing stage's overflow was not measured again, since the
ECO routes incrementally on the base's global route.

Not run
=======

- ``make signoff`` from a clean checkout with ECO 1 in it has not run.
  These figures come from the working build.

After it, in the same build: the own checks on the ECO top passed (scan
shift through 19 chains, flat timing, the clock and lane report,
utilization, the four-state check), ``make handoff`` wrote the views with
the ECO top, and ``make handoff-timing`` passed:

::

   rizhao_rx   func   slow    0.1398  0.2322  0.1398  0.2322  +0.0  +0.0  ok
   HANDOFF TIMING PASS: 8 sessions within 5 ps of sign-off
