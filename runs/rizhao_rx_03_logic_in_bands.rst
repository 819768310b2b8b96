==========================================
rizhao_rx run 03: bank logic in the bands
==========================================

Fix
===

Each bank's logic is fixed in a band, right under or over what it feeds,
from the registers that keep their RTL names (the netlist is flat, so the
cells are found by tracing back from the D pins of named registers and kept
only when they serve one bank or one pixel bit):

- the write multiplexers in 16 rows below the array, under their bank's
  input registers, so each bank bus climbs the gap or flank next to its
  bank and the fan-out of the arbiter's B stage runs along the band;
- each crossbar bit under its own pixel pin, at a third of full density in
  20 rows below the north edge, so that the read data fan out along the
  free middle of the band;
- each bank's read address logic in the rows above the array;
- the SRAM tie cells in the two rows behind the input registers, and soft
  blockages over the two logic channels so that other logic stays out.

Results
=======

.. list-table::
   :header-rows: 1

   * - step
     - overflow (edges, tracks)
   * - crossbar packed in 6 rows at the array edge
     - 5233, 11200
   * - crossbar spread to a third of density (old partition view)
     - 162, 205
   * - the same on the routed partition view
     - 2995, 5489
   * - crossbar under the pixel pins, address logic at the array edge
     - 1831, 2407
   * - tie cells fixed, channel soft blockages
     - 2160, 2330
   * - Metal2 adjustment 0.3 in the column gaps
     - 1285, 1296

Crossings of the row nearest the arbiter, counted from the global routes::

    wflank 76  gap1 213  gap2 301  gap3 212  eflank 78

Fixing the tie cells and the channel blockages did not lower the count
(2160 edges against 1831 before; with the tie cells free, 2263), which is
within what a new placement moves here. They are kept because they hold
the channels for the pins' own cells. The middle gap still carried 301 nets
against about 300 tracks at the stock adjustments. The gaps hold no logic, only a few repair buffers, so
Metal2 there was opened up (adjustment 0.3 in the gaps and 20 um into the
bands).

Failed
======

- Shared multiplexer cells (serving two banks) fixed at the mean of their
  registers: 4279 edges against 2160 with them left to the placer.
- The section pipelines (A and B stages) fixed above their partitions:
  8013 edges, the B stage fan-out then crossed the multiplexer rows.
- A place density of 0.45: 1441 edges, no gain.
