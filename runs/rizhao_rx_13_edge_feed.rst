===========================================================
rizhao_rx run 13: static drop with the supply at the sides
===========================================================

Sign-off's drop check feeds the top over the whole length of its TopMetal2
supply straps, which stands for a controller grid that meets the block
everywhere. The controller's bumps and grid are not known, so this run
takes the other extreme: ``VDD`` and ``VSS`` enter only 1 um inside the west
and east ends of the 30 TopMetal2 straps of each net, where a chip's straps
on the same layer would abut the block. Nothing reaches the block from
above.

``make ir-edge-feed`` writes that configuration from the final DEF
(flow/rizhao_rx/edge_feed.py, 60 feed points a net) and runs sign-off's
``power`` and ``ir`` checks alone with it. It ran on the layout of release
1.1 (commit b30ac1b, top final DEF ``a21ff6fa407d8ba9...``), with the
script as committed with this record and the target's sign-off command
typed by hand::

    PASS  power        20 of 20 items passed, 163 s
            note: each rx_section counts with the 25.77 mW of its own run
    PASS  ir           2 of 2 items passed, 627 s
            note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 60 points of power.sources
    drop/VDD  1.6507 % (at most 2), 19.8 mV at u_section1 (1898.08, 358.02)
    drop/VSS  1.5847 % (at most 2), 19 mV at u_section1 (1898.08, 358.02)

``make ir-edge-feed`` at commit 92f507d, in the same clone, then gave the
same two figures.

The worst ``VDD`` pin voltage of each group, from the check's voltage file:

.. list-table::
   :header-rows: 1

   * - group
     - lowest ``VDD``
     - drop
   * - ``u_section0`` and ``u_section3`` pins
     - 1.1883 V
     - 0.98%
   * - ``u_section1`` and ``u_section2`` pins
     - 1.1802 V
     - 1.65%
   * - top standard cells
     - 1.1815 V
     - 1.54%
   * - SRAMs
     - 1.1862 V
     - 1.15%

The drop grows toward the middle of the die, as the straps are 5 mm long
and fed from both ends. The two middle partitions draw their 25.8 mW each
there. Their own drop of 0.064% (rx_section_06) adds to their pin figure,
which gives 1.72% of the 3% in all, and the top's part stays within its
2.0%. The sign-off figure with the straps fed along their length is 0.239%.

Not covered: the chip's own drop up to the block's sides, a feed from
above through bumps, and dynamic drop.

On the top with ECO 1
=====================

``make ir-edge-feed`` now takes the delivered top, the one with ECO 1
(final DEF ``e4d37b80d0769f04...``, the layout of release 1.2), with the
ECO's sign-off configuration as the base. It ran at commit 10a43d5 with
the target as committed with this section::

    PASS  power        20 of 20 items passed, 191 s
    PASS  ir           2 of 2 items passed, 639 s
    drop/VDD  1.6514 % (at most 2), 19.8 mV at u_section1 (1898.08, 358.02)
    drop/VSS  1.5854 % (at most 2), 19 mV at u_section1 (1898.08, 358.02)

The ECO's 309 cells sit by the configuration decoder on the west flank,
far from the worst point, and add 0.0007 points to each rail. With the
partition's own 0.064% the total stays at 1.72% of the 3%.
