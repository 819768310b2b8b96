=====================================================
rizhao_rx run 12: taller logic channels (R9)
=====================================================

After run 10 the routing stage's global route of the top still overflowed
on 1,749 gcell edges (2,597 tracks), and the placement's on 21. The detailed
router finished clean, but design review R9 asks for a global route with no
overflow. This run finds what loads the overflowed gcells and makes two
more floorplan attempts at it.

Cause
=====

Binned by height, the routing stage's congestion report of run 09 put 564
of its 1,063 gcells in the upper logic channel (y = 1,727 to 1,807 um) and
319 in the lower one (1,187 to 1,267 um), nearly all horizontal. The nets
named in those gcells were mostly repair buffer chains ending at the
banks' write data and write address registers (``u_bank*.wr_data_q``), then
the banks' read registers, hold delay cells and the SRAMs' tie cells.

That follows from the write schedule. Every section writes every bank in
turn, so each section's two pixels reach the write multiplexers of all 16
banks: some 256 nets run along both channels over the array's width, beside
each bank's own read, address and enable wires. Only Metal3 and Metal5 run
horizontally, and an 80 um channel offers about 230 tracks after the
router's reserve.

Attempts
========

Both attempts raise the channels to 110 um; they differ in where the 60 um
come from. Each was judged on the routing stage's global route and the
layout's own extracted timing, in a scratch worktree on the release 1.0
partition, and the last on the final partition.

.. list-table::
   :header-rows: 1

   * - figure
     - 80 um channels (run 09)
     - 110 um, from the band below
     - 110 um, from both bands
   * - placement global route, overflowed edges
     - 21
     - 784
     - 73
   * - routing stage global route, overflowed edges
     - 1,749
     - 15
     - 1
   * - worst setup slack, extracted (func, slow)
     - +0.35 ns
     - +0.49 ns
     - +0.13 ns
   * - ``core_clk`` insertion at slow
     - 3.27 ns
     - 3.39 ns
     - 3.14 ns

Taken from the band below the array alone, that band (then 207 um) held
the placement's overflow instead, because the sections' pixel pairs run
along it to the column gaps. Taken from both bands the array stays
centred, and the placement's figure fell back near run 09's. The second
form was kept (``sram_logic_channel`` in flow/rizhao_rx/settings.tcl).
The crossbar's path from the bank read registers to the output register
stays one cycle.

One idea was rejected at placement: keeping the placer's own repair passes
out of the netlist left 20,661 buffers to the repair after placement and
5,055 overflowed edges on the placement's global route.

Final layout
============

The final layout of this series (commit 633f44f, with the partition of run
rx_section_06 and the constraints that time ``scan_en`` in shift; commit
83df48d rebuilds the same final DEF) has:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placement global route
     - 123 edges (124 tracks), in the bands below and above the array
   * - routing stage global route
     - 3 edges (3 tracks), 1 after the stage's repair
   * - detailed route
     - no violation
   * - worst setup / hold, the layout's own extraction
     - +0.42 / +0.24 ns
   * - ``core_clk`` insertion and skew at slow, clock report
     - 3.795 ns, 0.325 ns

With the new partition the core tree first came out 0.9 ns later on the old
80 um channels, its trunk running in short buf_8 hops along the lower
channel, and the shift mode's insertion reached 4.98 ns. On the 110 um
channels the same partition gave 3.43 ns in the scratch worktree and 3.80
ns here. The figure moves with the tree builder's choices from one layout
to the next, and the clock report holds it to 5.1 ns.

Sign-off
========

The first whole run of the top's sign-off on this floorplan (commit
944ea3a) failed on two items::

    fail setup/func/slow_1p08V_125C: -0.050335 ns (at least 0), scan_in[12] to u_section3/scan_in[0]
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer28315/X 337.2 fF (at most 300)

The setup path ran from the scan input's ``core_clk`` budget, counted from
the top registers' mean arrival of 3.74 ns, into the first flop of
section 3's chain 0, which is a lane-domain flop on ``lane_clk_12``. Each
partition's chains begin in a lane domain, so in ``func`` the scan inputs
were timed into asynchronous clocks. A false path there was tried next and
sign-off's constrained check refused it, since a crossing needs a bound and
the 16 inputs were then cut in every mode; a ``set_max_delay`` bound would
still have counted the 3.7 ns reference latency. The fix counts each of
``scan_in[0]`` to ``scan_in[15]`` against the lane clock of its chain's
first flop, as the lane data are counted. The capacitance miss came from
the route stage's estimates, and the ECO stage now runs ``repair_design`` on
its own extraction.

The run on the layouts of commit 633f44f gave SIGNOFF PASS with 30 checks
in 21 minutes, ``levels`` included: setup +0.403 ns (func, slow), hold
+0.095 ns (fast), static drop 0.239%, 145.7 mW.

Not reached
===========

The route still overflows on a few edges, so ``top_global_route_overflow``
stays in signoff/pending with these figures. Three attempts at the cause
have been made (the middle column gap of run 10 and the two above).

The placement's remaining 123 edges each exceed the adjusted capacity by
one or two tracks, and the router reports free tracks on every one of them.
They lie in the band below the array between x = 1,250 and 2,750 um (the
write arbiter and the bank write multiplexers) and in the band above it
between x = 1,500 and 3,250 um (the crossbar). A placement with
``global_placement -routability_driven`` on this floorplan, in a scratch
worktree of commit b30ac1b, came out byte for byte equal to the committed
one, because the placer already swells cells in congested areas without
the flag. The placement's global route with ``-congestion_iterations 50``,
which also turns off its early end, stopped after the same 22 rounds with
the same 123 edges: the router ends its rounds once no edge is short of
physical tracks, whatever the limit.
No other setting was tried.
