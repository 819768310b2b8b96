================================================
rizhao_rx run 01: placement as handed over
================================================

The top was placed from the netlist with three top scan chains
(``scan_in[18:16]``) and globally routed as it stood: 120 um column gaps,
80 um logic channels, the B_DOUT registers fixed at their pins and every
other cell left to the placer. The stitching gave three chains of 943, 943
and 942 flops with no lockup latch, none ending on a synchronizer.

Cause
=====

The overflow sat in the middle column gap over the whole height of the
array, and along the first logic channel next to it. The router's summary
gave 2,456 gcell edges over the adjusted capacity by 4,036 tracks in all,
and a count of its congestion report by region gave::

    ('Vertical', 'gap2', 1080) 78 gcells 181 tracks over
    ('Horizontal', 'col2', 1200) 91 gcells 312 tracks over

Sampling the nets in that gap showed write buses: rebuffer chains from the
write multiplexers in the middle of the band below the array to the bank
input registers, which the placer had also put in that band (402 of 672)
rather than at the SRAM pins. The pixel pins sat at the 4.8 um interface
pitch in the middle of the north edge, and the crossbar clustered below
them. Both the write side and the read side of all 16 banks therefore
funnelled into the middle gap, while the outer gaps and flanks stayed
nearly empty.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
   * - WNS / TNS at placement, ideal clocks
     - -0.46 / -0.95 ns
   * - WNS / TNS at global route
     - -0.08 / -0.08 ns
   * - global route overflow
     - 2456 edges, 4036 tracks

The worst path at placement was ``u_section3`` to ``scan_out[15]`` on the
west edge, some 4.4 mm of buffered wire. The partition views changed twice
during the later runs (a larger partition, then its routed views), so the
figures of runs 01 to 03 are not strictly comparable with those after.
