==============================================================
rizhao_rx run 11: extra DRC rules and the stricter antenna deck
==============================================================

The top's sign-off configuration leaves out the kit's extra DRC rules, as a
release of over 10,000 cells does, since they run on one core for over an
hour at this size. Both checks below ran once, outside ``make signoff``, on
the final layout of run rizhao_rx_09 (commit 8d0dff5, top GDS SHA-256
``2a5dabdc099d2fc7...``), which release 1.0 rebuilds unchanged.

Stricter antenna deck
=====================

The kit's antenna deck counts a gate as protected by any diode that a
higher metal joins to it, so it passes gates whose lower wires break the
ratio before the diode connects. The stricter copy drops that credit: a
net's ratio counts unless a diode larger than 0.16 um2 is on the same
layer's connection. It is made at run time from the kit's deck by three
substitutions and is not part of the project. It ran on the top's GDS, with
the partitions' layouts merged in, in 20 minutes 40 seconds on one core::

    0 markers (categories Ant.a to Ant.f, Metal1 to TopMetal2 and Via1 up)

OpenROAD's abstract of the partition has no antenna areas, which is why the
top places a diode beside each partition input and each gate that a
partition output drives. The stricter deck finds no net left over.

Extra DRC rules
===============

``signoff run`` with a copy of the top's configuration that sets
``extra_rules = true``, with ``--only drc``, its own output folder and
copies of the final DEF and GDS, started at 15:49 UTC. The main deck's three
parts finished with no marker (front end, back end and wells), the same as
the sign-off runs. The extra rules' part (the kit's maximal deck, one
core, 15 GB) had not finished after 2 hours 17 minutes, and was stopped at
18:12 UTC so that the session could land. It wrote no result, so the
extra rules stay unchecked at the top; the partition's own sign-off runs
them on its layout with no marker. A run of several hours, or the rules
tiled over cores, is needed to close this item.

Second run, to the end
----------------------

The same ``--only drc`` run with the extra rules, on the same layout (top
GDS ``2a5dabdc099d2fc7...``), in a worktree with copies of every file that
it reads, ran to the end with nothing else stopping it. The command split
the extra rules into six parts; the longest took 2 hours 10 minutes, and
the whole run 7,827 s of wall time at 13.6 GB::

    PASS  drc          3 of 3 items passed, 7827 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

All nine marker databases (front end, back end, wells and extra0 to extra5)
hold no item. This covers the release 1.0 layout. The layout of run
rizhao_rx_12 changed the floorplan and the partition, so the extra rules
must run again on it.

On the layout of run rizhao_rx_12 (top GDS ``77797e0ee5e6fda6...``) the same
run passed too, with no item in any of the nine marker databases, in
8,093 s of wall time.

Stricter antenna deck on the final layout
=========================================

The same stricter copy of the antenna deck ran on the top's GDS from the
clean run of release 1.1 (commit b30ac1b, final DEF SHA-256
``a21ff6fa407d8ba9...``, the layout of run rizhao_rx_12), with the
partitions merged in, in 37 minutes 32 seconds on one core at 3.6 GB::

    0 markers (categories Ant.a to Ant.i, Metal1 to TopMetal2 and Via1 up)

Density deck
============

Neither level draws fill, and the sign-off configurations leave density
out. The kit's density deck ran once on each final GDS of release 1.1, to
measure how far the layouts are from its rules: the partition (final DEF
``c5bc7110c57468d7...``) in 2 minutes 42 seconds and the top, with the
partitions and SRAMs merged in, in 57 minutes, both at 4 threads. Global
densities in percent:

.. list-table::
   :header-rows: 1

   * - layer
     - rule
     - ``rx_section``
     - ``rizhao_rx``
   * - Activ
     - 35 to 55
     - 36.85
     - 32.47
   * - GatPoly
     - at least 15
     - 21.78
     - 25.69
   * - Metal1
     - 35 to 60
     - 30.82
     - 23.11
   * - Metal2
     - 35 to 60
     - 8.85
     - 12.10
   * - Metal3
     - 35 to 60
     - 13.24
     - 16.24
   * - Metal4
     - 35 to 60
     - 11.94
     - 15.09
   * - Metal5
     - 35 to 60
     - 11.23
     - 12.87
   * - TopMetal1
     - 25 to 70
     - 0
     - 5.81
   * - TopMetal2
     - 25 to 70
     - 0
     - 5.72

The partition breaks the seven global rules of Metal1 to TopMetal2 (7
markers). The top breaks those and the global Activ rule, and 223 windows
of 800 um fall under the local minimum of Metal1 to Metal5 (231 markers).
Every miss is a minimum, and no maximum is broken. The partition's
TopMetal layers belong to the top's grid, so the partition cannot meet the
TopMetal rules on its own, and metal fill has to be drawn over the whole
top, partitions included. Activ fill cannot close the top. The rows are full of
cells, filler cells included, and no fill shape may lie over a cell. A
count of the instance outlines in the top's GDS leaves 0.60 mm2 of the
11.55 mm2 die outside every cell, in halos, channels and the core margin,
while Activ is short by 0.30 mm2 (3.75 mm2 drawn, 4.04 mm2 needed). That
is half of the free area, more than the 46% that 3.4 um fill squares at
their 1.6 um spacing can cover. The top's Activ minimum can only be met
through the cells themselves, for example with filler cells that draw
more Activ. No fill step exists yet.

On the top with ECO 1
=====================

Both checks ran again on the top that release 1.2 delivers, outside
``make signoff``.

The stricter antenna deck ran on the ECO top's GDS of run
rizhao_rx_eco1_01, whose content equals that of the release (KLayout's
layout compare), with the partitions merged in. It took 48 minutes 56
seconds on one core at 3.7 GB::

    0 markers (categories Ant.a to Ant.i, Metal1 to TopMetal2 and Via1 up)

The ``--only drc`` run with the extra rules ran on the release's ECO top
GDS at 6 jobs, from 16:38 to 20:00 UTC, while bench, mutant and gate-level
runs shared the machine. Two of the six extra parts did not finish within
the command's limit of 180 minutes, so the check ended in an error::

    ERROR drc          2 of 3 items passed, 12102 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log

The main deck's three parts (front end, back end, wells) and the extra
parts extra1, extra2, extra3 and extra5 wrote marker databases with no
item. Parts extra0 and extra4 wrote none, so their rules are unchecked on
the ECO top. On the release 1.1 top the same parts finished in at most
2 hours 10 minutes with the machine otherwise idle, and gave no marker.
The ECO added 309 cells and removed 41 by the configuration decoder, and
routed 541 nets again. A run of the two parts alone on an idle machine is
needed to close this.
