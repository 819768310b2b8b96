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
fixed with the freeze.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - die area
     - core
     - core area
   * - ``rx_section``
     - 1,191.36 x 680.40 um
     - 810,601 um2
     - 1,181.76 x 665.28 um
     - 786,201 um2
   * - ``rizhao_rx``
     - as the final run of the top gives, about 5,027 x 2,300 um (2.19:1)
     - about 11.6 mm2
     -
     -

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
