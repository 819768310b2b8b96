==============================================
rizhao_rx run 02: bank registers at their pins
==============================================

Fix
===

- Every register on an SRAM pin is fixed beside it, as the read registers
  already were: the read registers in the two rows next to the pin edge,
  the write data, address and enable registers and the read address and
  enable registers in the next three. The bank buses then leave the pin
  edge as register nets and never run along the channel to a register
  placed elsewhere, and the hold cells later go between register and pin.
- The pixel pins spread over the whole width of the array, as their
  comment had always said, instead of 4.8 um apart in the middle.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - WNS at placement / global route
     - -0.46 / -0.08 ns
     - -0.29 / 0.00 ns
   * - overflow
     - 2456 edges, 4036 tracks
     - 2294 edges, 5064 tracks

Timing improved, but the overflow did not. The crossbar stayed in the
middle (its logic has eight sources in two columns of all four rows, so
its wire-length optimum is the middle however the output pins lie), and so
did the write multiplexers, whose wire-length optimum is their four
sources in the arbiter. The middle gap still carried both sides.

Failed
======

- Fences (``dbRegion`` groups) for the write multiplexers in the logic
  channels: the global placer placed the fenced cells apart from the rest,
  built poor trees for the enables and ended at -7.63 ns with 13% of the
  die over capacity.
- The multiplexer cells fixed in the channels beside their registers: the
  sections' pairs then ran along the channels to every bank, and the
  channels overflowed horizontally (45,950 tracks, 21,356 on Metal3).
