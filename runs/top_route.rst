=====================================
Top global route and clock, second try
=====================================

This pass looked for the cause of the top's global route that did not
converge in the first pass (runs/first_pass.rst), tried one register tree for
the whole top, and repeated the partition's hold ECO. Every figure below names
the run that gave it; runs that did not finish say so.

Why the top's global route did not converge
===========================================

Probe: ``global_route -allow_congestion -congestion_iterations 2`` on the
top's clock-tree database of the first pass (``4_cts.odb`` of ``cts-top-2``),
with the project's layer adjustments, 6 threads, 10 minutes a probe. The
router's own resource table gave the first clue: M7, the only layer that the
partitions leave free, had as many resources as M5, which the partitions
block.

.. code-block:: text

   probe 1 (range M2-M7, as the flow runs it)
   M5         Vertical      1673233       1385177          17.22%
   M7         Vertical      1171202        903905          22.82%
   Total overflow 597545

   probe 3 (range M2-M8, an obstruction over the whole die on M8)
   M7         Vertical      3121318       2364053          24.26%
   M8         Horizontal          0             0          0.00%
   Total overflow 576821

With M7 at the top of its range, the router counts M7 over a partition as
blocked (a layer with a blocked layer below and nothing above it in range),
so every vertical top wire had to pass through the spine or a strip, and the
congestion report of the first pass showed vertical overflow in single gcell
columns that crossed whole partitions (the scan wires between the
partitions' north-edge scan pins, 271 gcells each). With M8 in the range and
given no capacity, M7 over the partitions came back (2.7 times the
resources) and the vertical overflow on M3 fell from 60,324 to 6,971.

The horizontal overflow stayed. In probe 3, 17,430 of the overflow sat in
gcells of zero horizontal capacity over the partitions, spread evenly over
each partition's width. Reading the pins of 40 of the 2,698 nets there:

.. code-block:: text

   net20951: u_port_in.part_data[1909]/D (170,47)   place20952/Y (10,46)
   net20636: u_port_in.part_data[909]/D  (174,390)  place20637/Y (10,390)
   net18349: wire6114/A (344,480)                   place18350/Y (174,480)

The placer had put the input registers of each east partition beside its pins
on the spine and their drivers in the west strip at the same height, and the
outputs of each west partition went from the spine to the east strip at the
same height. Such a net has no channel inside its box, and the router did not
leave the box to find one. The channels themselves carried little overflow
(170 in gcells with capacity).

Fixes in the flow
=================

- ``flow/scripts/grt_pre_top.tcl`` puts M8 in the top's global-route range
  behind an obstruction over the whole die, and ``flow/scripts/grt_post.tcl``
  removes it, sets the range back to M7 and counts the guides above M7.
  Seen to fail: run on a placed database without the obstruction it stops
  with ``grt_post: 0 obstructions above M7, expected 1``.
- ``flow/scripts/floorplan_top.tcl`` holds each register of an east
  partition's input bus in the channel band below its row and each register
  of a west partition's output bus in the band above its row during global
  placement (one region a band, 271 and 258 registers a row), and
  ``flow/scripts/regions_release.tcl`` removes the regions before detailed
  placement. Seen to fail: on a floorplan whose netlist lacks
  ``u_port_out.phv_data[700]`` it stops with ``floorplan_top: row 1 holds
  271 input and 257 output registers, expected 271 and 258``.

Placement with the bands (``make cts-top``, this pass): all 2,116 registers
stood in their bands after global placement, and detailed placement moved
them a few sites. Setup at placement fell from -31.4 ps to -165.5 ps at the
95 ps margin. The worst paths end at the tenant match registers
(``u_port_in.part_root``, ``part_tenant``, ``part_hit``) of every port, ports
not in a band too, through wires of up to 197 ps from the ports' tag
registers to the match logic:

.. code-block:: text

   u_port_in.g_port[7].vlan_tagged_q  ->  u_port_in.part_root[62]   -306.3 ps
     place19517/Y (BUFx12f_ASAP7_75t_SL)   197.42   270.97

Clock tree and global route with the bands (``make route-top``, this pass,
the row trees of the first pass, 7 and 8 threads): the rows' partition clock
pins stood at 653 to 667 ps and each row's registers within 13 ps of their
target, but repair after the tree inserted 17,951 hold buffers and ended at
-311.1 ps setup and -86.3 ps hold. The worst hold endpoints are the port
registers behind the input ports (``u_port_in.g_port[3].vlan[5]``, -137.8 ps
at FF): with the top's registers clocked about 1 ns after the clock pin, so
as to meet the partition registers, every input needs that much delay.

Global route, with M8 in range and the bands, again did not converge; it was
stopped in its first round of extra iterations:

.. list-table:: overflow in the congestion reports (sum over reported gcells)
   :header-rows: 1

   * - iteration
     - 5
     - 10
     - 15
     - 20
     - 25
   * - overflow
     - 66,071
     - 81,754
     - 68,156
     - 63,758
     - 71,417

At iteration 10, 53,410 of the overflow was still horizontal over the
partitions, 20,834 vertical over the west partitions on M7, 5,121 vertical in
the spine and 1,348 horizontal in the centre channel. Most nets over the
partitions now have a channel inside their box (``wire22616``: from
(79, 336) in the centre channel to (170, 291) in the spine), so the router
had a legal path and left it for overflowing gcells: the centre of the die,
where the spine meets the centre channel, is short of tracks. A probe counted
362 nets that still have no channel inside their box
(``flow/scripts/waypoints.tcl``, not part of the flow; it puts a buffer in
the nearest band for each).

One register tree for the whole top
===================================

Tried and withdrawn in this pass. The clock pin drove a buffer at the die's
centre, which drove the four row trunk buffers and one delay chain for all
5,105 top clock sinks, so that the top's own paths between rows see no skew
between row trees. The partition clock pins came within 7 ps of each other
(564 to 571 ps at SS), but the tree builder's single tree reached the
registers from 690 to 1,053 ps at SS and 443 to 716 ps at FF (tree builder
with ``-obstruction_aware``, which reports the 8 partitions as blockages):

.. list-table:: top register clock arrival at SS by place, ps (min, median, max)
   :header-rows: 1

   * - place
     - registers
     - arrival
   * - west strip
     - 1,525
     - 948, 1,036, 1,101
   * - west strip, behind clock gates
     - 384
     - 873, 923, 1,018
   * - spine
     - 1,012
     - 779, 968, 1,144
   * - channels
     - 1,322
     - 903, 963, 1,140
   * - east strip
     - 1,059
     - 938, 1,024, 1,107
   * - north strip
     - 221
     - 1,047, 1,057, 1,088

Hold repair then stopped at its buffer limit (``RSZ-0060`` after 20,199 hold
buffers), and the structure was withdrawn; the flow keeps the row trees of
the first pass. The spread is inside each place, not between places, so the
tree builder's tree over thin strips and channels is the cause to read next
(its buffers, legalized out of the partitions, and the long-wire buffers
that ``-repair_clock_nets`` adds after the tree).

Local taps under each row's register chain
==========================================

Each row's registers are cut into clusters of at most 40 um along their strip
or channel (``TOP_TAP_SPAN``); each cluster gets a tap buffer at its centre,
fed by a buffer for its strip, spine part or band, and the tree builder grows
only the small tree under each tap. After the tree, each row's chain is set
so that its latest tap meets the row's target, and every other tap gains
links until its registers' mean arrival meets it (``cts-top-8``, flow of this
pass before clock gates had taps of their own, 6 threads):

.. code-block:: text

   [INFO FLW-0023] top clock: partition insertion 352 ps, 11 chain buffers a row, 22 26 27 24 taps by row
   [INFO FLW-0040] row 0: taps from -10 to 13 ps off the target
   [INFO FLW-0040] row 1: taps from -4 to 86 ps off the target
   [INFO FLW-0027] slow: top registers from 747 to 1237 ps
   [INFO RSZ-0032] Inserted 13426 hold buffers.
   worst slack max -362.25
   worst slack min -26.62

The taps' means met their targets, but the registers behind clock gates came
about 130 ps after the registers beside them (west strip: 1,078 to 1,219 ps
against 889 to 1,082 ps), since a tap that held both a clock gate and
registers balanced their mean. Clock gates now get taps of their own
(``cts-top-9``, commit ``d4c7871``):

.. code-block:: text

   [INFO FLW-0023] top clock: partition insertion 352 ps, 11 chain buffers a row, 25 29 30 24 taps by row
   [INFO FLW-0040] row 1: taps from -4 to 58 ps off the target
   [INFO FLW-0027] slow: top registers from 747 to 1204 ps
   [INFO RSZ-0032] Inserted 15817 hold buffers.
   worst slack max -359.83
   worst slack min -2.48

.. list-table:: top register clock arrival at SS by place, cts-top-9, ps (min, 10%, median, 90%, max)
   :header-rows: 1

   * - place
     - registers
     - arrival
   * - west strip
     - 1,525
     - 889, 1,008, 1,048, 1,064, 1,082
   * - west strip, table and port entries behind clock gates
     - 384
     - 1,050, 1,078, 1,117, 1,168, 1,189
   * - spine
     - 592
     - 838, 989, 1,039, 1,061, 1,127
   * - spine, behind clock gates
     - 724
     - 918, 933, 959, 1,044, 1,197
   * - channels
     - 1,315
     - 751, 814, 1,040, 1,064, 1,078
   * - east strip
     - 1,059
     - 992, 994, 1,041, 1,056, 1,071

The earliest 244 registers (under 850 ps) are crossing registers in the
channel bands (``u_port_out.phv_data[1041]`` at (201, 337), 816 ps). Their
taps' means meet the target, so the spread now lies inside the taps' own
trees, which the next pass reads tap by tap. Hold buffers stay near 16,000,
mostly behind the input ports in the west strip.

Partition hold ECO
==================

``make eco-part`` repairs hold on the extracted parasitics and routes only
the changed nets. With a 12 ps margin (first pass) it added 859 buffers. With
3 ps it added 47 buffers for the 45 endpoints under the margin, and rerouted
94 nets; the detailed route stopped after 11 minutes of its third iteration
with ``DRT-1231`` (a pin of ``u_extract.g_vector[2].g_byte[30].value[5]``
without an access point), on a net that the ECO had not touched, as the
closing notes of the sign-off command's manual warn. The stage now also
rerouted the nets of every cell within 1 um of a new cell too (1,654 nets):
its first iteration then took 55 minutes with 4,806 violations, and the
route stopped at the same pin in its third iteration. The error reaches the
script with its code only, so the retry did not fire. The stage now reads the
pin from the run's log, destroys that net's wires and routes again, at most
three times, and rerouting the neighbours is off (``ECO_NEIGHBOUR_REACH`` =
0). That run was started at the end of this pass; its result is not part of
this record.

A register several hundred picoseconds early (``u_port_out.phv_data[1041]``,
763 ps against a target of 1,006 ps) showed why: its tap was fed through a
long-wire buffer that the tree builder had put after the zone buffer, and the
walk that finds a register's tap stopped at the zone net, so the register was
counted under the long-wire buffer and its tap was never balanced. The walk
now stops at the tap buffer itself (``cts-top-10``, commit ``e410a86``):

.. code-block:: text

   [INFO FLW-0040] row 0: 25 of 25 taps from -11 to 12 ps off the target
   [INFO FLW-0040] row 1: 29 of 29 taps from -4 to 58 ps off the target
   [INFO FLW-0040] row 2: 30 of 30 taps from -8 to 73 ps off the target
   [INFO FLW-0040] row 3: 24 of 24 taps from -8 to 15 ps off the target
   [INFO FLW-0027] slow: top registers from 902 to 1204 ps
   [INFO FLW-0027] fast: top registers from 547 to 723 ps
   [INFO RSZ-0032] Inserted 14594 hold buffers.
   worst slack max -298.74
   worst slack min -13.33

The late taps of rows 1 and 2 are taps that the row's chain, already at its
shortest, cannot bring forward.

Global route with the taps
==========================

``make route-top`` on the clock tree of ``cts-top-9`` (commit ``d4c7871``,
6 threads): the congestion report after 5 iterations sums to 58,386 (66,071
in ``grt-top-4``), 30,750 of it horizontal over the partitions and 20,500
vertical on M7 over the west partitions.

On the balanced taps (``cts-top-10``, commit ``e410a86``, 6 threads) the
sums fell to 37,151 after 5 iterations and 33,877 after 10, with vertical
overflow over the partitions down from 20,500 to 3,167 at iteration 5; the
horizontal overflow over the partitions (27,164 at iteration 5) is most of
what is left. That run was still going when this record was written.

Not run or not checked
======================

- The waypoint buffers' effect on the global route (the probe that added
  them was stopped before its result).
- The top from detailed route on, its GDS and sign-off run, flat timing, the
  top's own measurements and its scan shift.
- The partition ECO's route with the retry on DRT-1231, its GDS, views and a
  second sign-off run of the partition.

Next
====

- Give the top horizontal tracks over the partitions: a partition that
  routes its signals on M2 to M5 and keeps M6 for its straps, with an
  abstract that leaves M6 open between them, would let the top cross a row
  on M6 as it now crosses on M7.
- Hold the top's own logic where the specification puts it (tenant table and
  match in the west strip) instead of letting it spread over every channel,
  which fills the centre and the vertical tracks over the west partitions.
- Read the spread inside the local taps' trees tap by tap, and the input
  ports' hold budget against the registers' late clock, before more hold
  buffers go into the west strip.
