=====================================
The top at the frozen outline
=====================================

The top was built for the first time at the frozen outline (die 354.048 x
707.904 um), with the header pins that face their buses (commit ``e5ccd3b``)
and the grid of ``4faafd6``, first on views of the global-route database of
the partition's rebuild ``part-outline-3`` (runs/partition_grid.rst, runs
with the number 17), then on the views of the routed partition (runs 19 to
21). It was taken
through synthesis, floorplan, placement, clock tree and global route at 6
threads, from an empty build. Detailed routing was not started, because the
global route kept overflow. Every figure below comes from the run it names.

The bump map
============

``scripts/bump_sources.py`` on this floorplan writes a file identical to the
committed ``signoff/cobia_prs.bumps.toml`` (180 VDD and 170 VSS bumps, 3,240
and 3,060 points), so the map that sign-off reads is that of the built grid.

Placement
=========

Global placement first stopped with GPL-0305. Its second timing-driven pass
kept the virtual repair's 11,445 new cells at overflow 0.19, the overflow went
back to 0.72, and the placer diverged about 3,000 iterations later:

.. code-block:: text

   [INFO GPL-0101]    Iter: 274, overflow: 0.193, keep resizer changes at: 1, HPWL: 868719223
   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 11445, deleted: 8174
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

With ``GPL_KEEP_OVERFLOW`` = 0 (commit ``c3a3588``) the timing-driven passes
only weight the nets, the placer converged in 374 iterations (140 s), and the
stage's repair_design buffered the placed netlist (6,148 buffers). Placement
ends at -228.5 ps at the 95 ps margin (grt-top-spine had -79.7 ps at the old
outline). The worst endpoints are the partitions' reset pins (``u_part7/rst_n``)
and the tenant match results of the ports furthest from the table
(``u_port_in.part_root[63]``, port 7, held in the south band).

Rebuilt on the routed partition's views, the same placement diverged again,
with nothing kept: after the second reweighting at overflow 0.19 the overflow
climbed back to 0.6 to 0.7 and the penalty grew without bound. The top's
global placement is now wirelength-driven (``GPL_TIMING_DRIVEN`` = 0, commit
``d7da214``). It converged in 382 iterations (28 s), and the stage's repair
left -275.0 ps (TNS -25,616 ps) at the 95 ps margin (``place-top-20``).

That placement costs the global route dearly. On it, ``cts-top-20`` left the
taps of rows 0 and 1 up to 165 and 231 ps late and needed 15,179 hold
buffers, and ``grt-top-20`` ended with 18,447 overflow (setup -1,429.6 ps,
hold -399.8 ps unrepaired), again in the west strip at 350 to 450 um and over
the partitions beside it, 3.5 times that of ``grt-top-17``. A timing-driven
placement with a single reweighting (``-timing_driven_net_reweight_overflow
64``, no virtual repair kept) converged in 54 s, but its detailed placement
then failed on 3,746 cells (DPL-0036) after 13 minutes, so it was not kept.
The committed flow is the wirelength-driven one, which runs through; a stable
timing-driven placement is still to be found.

Clock tree and global route
===========================

``cts-top-17`` balanced the rows' partition clock pins within 14 ps (661 to
675 ps) and the rows' register means within 8 ps of the partitions' registers,
but the taps of rows 0 and 1 ended up to 118 ps after their target:

.. code-block:: text

   [INFO FLW-0040] row 0: 30 of 30 taps from -3 to 117 ps off the target
   [INFO FLW-0040] row 1: 29 of 29 taps from -5 to 118 ps off the target
   [INFO FLW-0027] slow: top registers from 977 to 1373 ps
   [INFO RSZ-0032] Inserted 12363 hold buffers.
   worst slack max -496.77
   worst slack min -14.28

``grt-top-17`` (the project's global route stage, 15 extra iterations)
ended with overflow, less than at the old outline:

.. code-block:: text

   M3   974    M5   794    M6  2486    M7   870    total 5267   (route-top-14: 8569)
   worst slack max -695.64      worst slack min -152.84      (global-route parasitics, stage repair skipped)

``scripts/route_regions.py`` on the final congestion report puts 2,288 of it
horizontal over the partitions (M6, which the partitions block) and 1,458
vertical in the west strip, nearly all between 350 and 400 um, which is the
bottom of row 1 and the mouth of the channel below it. A probe of the cells
there (x below 12.1 um, y 340 to 420 um) counts 5,335 cells on 630 of 968 um2,
among them 2,173 hold buffers, 1,804 logic cells of the tenant match and 210
header input registers. Along the whole strip the hold buffers are the largest
group (2,900 between 180 and 260 um, 2,164 between 500 and 580 um), next to
each port's input registers.

Why the inputs need hold buffers
================================

The header input budgets count from the mean clock arrival of the top's
registers, at each corner. At the slow corner a probe of this database puts
that mean at 1,033 ps and the 2,048 header input registers at 977 to
1,119 ps (mean 1,047 ps), so an input register later than the mean by X needs
X plus its hold time of delay behind its pin. The fast corner was not probed
on this database. On ``grt-top-11`` the same kind of probe found the west
strip's registers late at the fast corner (1,541 header inputs 81 ps under
zero before repair), because their taps sit behind long wire from the spine
while the taps near it are brought to the same slow-corner arrival with chain
buffers, whose delay shrinks more at the fast corner than the wire's
(signoff/pending, top_clock_spread).

The latest taps of rows 0 and 1 at the slow corner are clock-gate taps, not
port taps. A walk down each tap's tree on the same database:

.. code-block:: text

   clkbuf_tap_0_26   94 registers  u_tblbus root and row 1 gates   x 164..350, y 498..685
   clkbuf_tap_1_26   47 registers  u_tblbus row 3 gate             x 173..351, y 304..377
   clkbuf_tap_0_28   32 registers  u_apb tenant gate               x   7..197, y 495..611

Their registers are spread over about 190 um, so their trees are long, and the
tap step shortens each row's register chain to one link to chase them, after
which they are still late. The probe's arrivals also stand 60 to 110 ps later
than the tap report of the flow for the taps of row 3, a difference that has
not been explained.

A probe that was withdrawn
==========================

``cts-top-18`` delayed every partition clock pin by five chain links to the
latest tap instead (a change of ``clock_top_post.tcl`` that was not
committed). The latest taps moved later with the pins, by 121 ps, so the
taps stayed 104 ps late. The links went into each row's balance chain, which
feeds the row's register chain as well as its partition clock pins
(``clock_top.tcl``), so the probe delayed the whole row; a delay of the
partition clock pins alone has not been tried. Hold repair then needed 5,035 buffers instead of
12,363 but left -217.1 ps, and setup fell to -540.3 ps. The change was
reverted, and its global route was stopped.

A second probe that was withdrawn
=================================

``cts-top-19``, on the wirelength-driven placement and the routed
partition's views, delayed only the partition clock pins: each row got links
between its balance chain and its two pin buffers until the latest tap met its
target (another change of ``clock_top_post.tcl`` that was not committed). At
the slow corner the tree then balanced, every tap within -6 to +21 ps of its
target, but only with 14 pin links a row and about 2,150 links in the taps,
and the registers moved to 1,282 to 1,543 ps:

.. code-block:: text

   [INFO FLW-0048] pass 1: latest tap 231 ps after its target, 10 links added before every partition clock pin
   [INFO FLW-0040] row 1: 30 of 30 taps from -6 to 20 ps off the target
   [INFO FLW-0027] fast: top registers from 762 to 957 ps
   [INFO RSZ-0032] Inserted 19400 hold buffers.
   Error: cts.tcl, 90 RSZ-0060

Links are buffers, whose delay shrinks at the fast corner while the taps'
wire does not, so balance made with links at the slow corner spreads the
registers at the fast one (195 ps here), and hold repair ran out of buffers.
The change was reverted. A balance that holds at both corners needs taps
whose wire and buffer delays are alike, not more links.

A tap balance that holds at both corners
========================================

Runs 22 to 25 rebuilt the top from synthesis on the routed partition's views
at 8 threads. Placement repeated ``place-top-20`` exactly (-275.03 ps, TNS
-25,616 ps). Three changes went into the clock tree stage (commit
``d418db5``):

- Repeaters on the long clock wires (``clock_top.tcl``). Each load of the
  trunk, row, register-group and zone nets that lies more than 60 um from its
  driver gets a branch of its own, with a zone buffer every 60 um along a path
  of two legs through the channels and strips (125 repeaters on 64 loads). A
  wire's own delay does not shrink at the fast corner while a buffer's does,
  so the far taps, which reached their target over up to 200 um of bare wire,
  came late at the fast corner. With the repeaters, each tap's delay is mostly
  buffers. A first try at a 40 um pitch with the smallest clock buffer
  (``cts-top-22``) put the partition clock pins at 907 to 928 ps, and the
  furthest taps stayed 75 to 134 ps late with every row chain down to one
  link. The 60 um pitch with the zone buffers' cell put the pins at 677 to
  696 ps.
- The clock-gate taps get zones of their own, fed from the row's trunk buffer
  ahead of the row's balance and register chains, and they no longer set the
  row chain. Fed from the row net instead (``cts-top-24``), the table bus gate
  of row 1 (94 registers over about 190 um) still came 107 ps late at SS and
  63 ps at FF.
- When a row chain is down to one link and its latest tap is still late, each
  partition clock pin buffer gets the same links ahead of it (two in
  ``cts-top-25``), and every other tap takes links to the later target. The
  taps are now reported at the fast corner too (FLW-0051 and, one line a tap,
  FLW-0052).

The top's hold repair in the clock tree stage may now use the kit's hold
buffers HB1xp67 to HB4xp67 (34 ps at FF for HB4xp67, against 13 ps for
BUFx2), which the platform's ``*xp*`` pattern bars; synthesis and placement
keep the platform's list, since synthesis mapped 336 of them as logic buffers
in a first try.

.. code-block:: text

   cts-top-25
   [INFO FLW-0050] top clock: 125 repeaters on 64 loads at a pitch of 60.0 um
   [INFO FLW-0053] pass 2: 2 links added ahead of every partition clock pin buffer
   [INFO FLW-0040] row 1: 30 of 30 taps from -6 to 17 ps off the target
   [INFO FLW-0051] row 1, fast: partition clock pins at 409 ps, 30 taps from -13 to 15 ps off the target
   [INFO FLW-0027] slow: top registers from 942 to 1212 ps
   [INFO FLW-0027] fast: top registers from 553 to 751 ps
   [INFO RSZ-0032] Inserted 5483 hold buffers.
   worst slack max -492.56
   worst slack min -41.07

Against ``cts-top-20``: every tap within -6 to +23 ps of its target at SS
(was up to +231) and -13 to +16 ps at FF, 5,483 hold buffers (15,179), and a
global route (``grt-top-25``) with 3,130 overflow (18,447): M3 723, M5 617,
M6 1,214, M7 445. Setup is unchanged at the clock tree (-492.6 ps against
-472.4) and -826.6 ps at global route (-1,429.6), hold -53.5 ps there
(-399.8).

Why the header inputs still need hold buffers
=============================================

A probe of ``cts-top-24`` (report_checks on its database and constraints)
found 967 header input registers (``u_port_in.part_data``) still short of
hold after repair, by up to 73.8 ps at FF. The worst path:

.. code-block:: text

   588.5  clock network delay (propagated)     input delay's reference pin, early
   669.2  data arrival time                     two HB4xp67 and the input buffer
   738.2  clock network delay (propagated)     capture register, late
    -73.8 slack (VIOLATED)

The input budget counts from the reference pin that the sign-off command's
constraints choose, a register nearest the mean at every corner. Its early
arrival and the capture register's late one each carry the 5% derate on
about 650 ps of clock latency at FF, and there is no reconvergence credit
between an input delay's reference pin and the capture register, so each
input needs about 65 ps of delay besides its hold time and uncertainty. That
is about two hold buffers per header input, by that estimate some 4,000 of
the 5,483, and it
follows from the latency of the top's tree (partition pins at about 410 ps
at FF, plus the partition's insertion), not from its balance.

The west strip
==============

The remaining overflow of ``grt-top-25`` lies, as before, at x below 30 um
and y 350 to 450 um: 1,285 vertical in the west strip and 1,131 horizontal
over the edge of ``u_part2`` beside it. The strip there holds 5,874 cells on
753 of 1,210 um2 (62%), among them about 2,700 synthesized logic cells
(AND-OR and OR-AND cells the most common), 1,113 hold buffers and 483 input
buffers, while the whole strip is 31% full. The registers of the tenant table
and match (``u_port_in.g_entry``, ``g_port``) lie between 217 and 480 um of
the strip, so these logic cells are taken to be mostly the tenant select
(synthesis is flat, so their names do not say): the wirelength-driven placer
puts it in the middle of the strip, at its target density of 60%. Four changes to the placement were tried and withdrawn:

- ``PLACE_DENSITY`` 0.45 (``place-top-26``): the global placement diverged
  (GPL-0305) after about 3,250 iterations, its overflow held at 0.37.
- ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` 2 (``place-top-27``) and
  ``PLACE_DENSITY`` 0.52 (``place-top-28``): overflow 0.72 and 0.63 after
  about 1,300 iterations, climbing, against 0.10 at convergence in 382
  iterations with the committed settings; both were stopped.
- A spread of the strip's movable cells along its height before detailed
  placement (``place-top-29``, a hook that moved 10,218 cells by 46.9 um on
  average, each halfway to an even spread): placement -462.2 ps (TNS
  -43,858), and the global route (``grt-top-29``) overflowed 11,192, at 150,
  350 to 450 and 500 um of the strip and 5,486 on M6. The logic's wires,
  not its cell density, make the demand, and spreading it lengthened them. The hook was removed.

The upper layers' reserve
=========================

The flow holds back 15% of every layer for the detailed router's pin access
(``fastroute.tcl``, fitted on the partition). The top's cells have their pins
on M1 to M3, so on M4 to M7 that reserve is margin only, and the overflow of
``grt-top-25`` exceeds capacity by one or two tracks a gcell. With 5% held
back on M4 to M7 (``grt_pre_top.tcl``, commit ``f35fd34``), the global route
of the same clock tree database (``grt-top-30``) ended with 1,570 overflow,
half that of ``grt-top-25``, and with setup -331.5 ps instead of -826.6 ps
on its parasitics, since fewer nets detour:

.. code-block:: text

   M2 2   M3 337   M4 66   M5 342   M6 647   M7 176   total 1570   (grt-top-25: 3130)
   worst slack max -331.46      worst slack min -56.65      tns max -42375.65

It still lies at the same place: 690 vertical in the west strip at 350 to
450 um and 616 horizontal over the edge of ``u_part2``, where the partitions
leave no horizontal capacity.

A count of the global route's guides of ``grt-top-30`` that cross the line
y = 400 um on a vertical layer inside the west strip gives 618 nets: 381 of
them nets of the synthesized logic (anonymous names), 177 buffer and repair
nets, 24 the ports' root registers, and only a few header and clock nets.
The strip's 12.6 um hold about 810 vertical tracks on M3, M5 and M7 before
the reserves and the grid's straps, so this logic, taken to be mostly the
tenant select, fills most of what is left there. The next steps are to give it room beside the strip, for
instance its own region in the row channel at the strip's mouth, or to take
its vertical runs onto M7 over the west partitions.

Detailed route and GDS
======================

With the overflow halved and the rest of the die clear, the top was taken on
to detailed route, fill and GDS from ``grt-top-30`` (``route-top-30``, 8
threads, commit ``f35fd34`` with the flow's bound of its first iteration). The
route took 68 minutes and 18.9 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26956.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 11215.     (iteration 1, the last)

   4334 Lef58EolKeepOut   3140 Short   1480 Metal Spacing   899 Lef58SpacingEndOfLine
    768 Lef58CutSpacingTable   438 Recheck   155 Cut Short   1 Corner Spacing

Of the 11,215, 7,260 lie in the west strip between 350 and 450 um and 1,645
over the edge of ``u_part2`` beside it (x 12.1 to 40 um), the place of the global route's
overflow; the rest are spread thinly. The flow's own static drop estimate of
the finished top is 0.82% on VDD and 1.11% on VSS. The finish stage wrote
``6_final.gds`` (133 MB) with the eight partition GDS merged.

Sign-off run
============

``signoff run signoff/cobia_prs.toml -j 12 --record --out
build/signoff/cobia_prs_rec`` on ``route-top-30`` (``signoff-top-4``). A
first whole run into the default folder was stopped after eight minutes to
start it again with ``--record``; the flat timing below reads the
parasitics that first run had extracted from the same database. The run's
lines:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 100 s
   OPEN  slack        22 of 30 items passed, 100 s
   OPEN  clocks       11 of 16 items passed, 902 s
   OPEN  routing      4 of 40 items passed, 1074 s
   FAIL  ir           2 of 3 items passed, 1078 s
           fail pending/*: nothing fails under the pending row cobia_prs:ir: remove the row
   OPEN  lvs          6 of 7 items passed, 1108 s
           fail shorts: 284 shorts: VDD to VSS to _00000_ to _00003_, hdr_data_2[160] to ...
   OPEN  drc          3 of 20 items passed, 2388 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row cobia_prs:levels: remove the row
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cobia_prs (not signed off): 21 passed; failed: ir, levels; open: routing, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against ``signoff-top-2`` and ``signoff-top-3`` at the old outline: setup
-404.3 ps at SS (-642.2), hold -89.9 ps at SS (-140.5) and -54.7 ps at FF
(-133.9), 1,203 slew misses at SS (1,361), 284 shorts (459), and a static
drop of 1.91% on each rail (10.17% and 6.75%), which now passes: the grid
and bump map of ``4faafd6`` read near the probe of runs/top_grid.rst (1.61%
and 1.53%). The ir and levels checks fail only on their pending rows, which
nothing fails under any more (the levels check reads the partition's passing
run), and both rows are removed. The clocks check reads a port-register skew
of 65.7 ps at SS, 60.7 at TT and 58.3 at FF against 47, and a clock slew of
312.8 ps at TT on 211 of 5,934 clock pins, the worst that of
``u_port_in.g_entry[15].mode[0]``, a register behind a tenant table clock
gate. The drc
check ran on 512 of the die's 2,556 windows; 880 of the 1,086 markers of its
failing spacing, bend and via rules lie at x below 40 um and y 350 to 450 um,
and 24,333 markers of
M4.W.3 (an M4 vertical width an even multiple of its minimum), the first at
(264.38, 509.42) um, were not traced to a cause. The worst setup path runs from
the tenant table's mode register of entry 10 to the root register of port 7;
the worst hold paths are the table bus's read data into the APB bridge at SS
and a shift path into the tenant table at FF. The worst path of each mode and
corner is in runs/worst_paths.rst, with the partition's. Its generator
(``scripts/worst_paths.py``) took the first path of each report until this
run; the top's setup report starts with a max_delay group, so that table now
takes the path of least slack, and the table of ``signoff-top-3``, whose
setup rows had the same fault, was removed.

Own measurements
================

Each on ``route-top-30``, with the sign-off command's parasitics of that
database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - func SS setup -404.3 ps, hold -91.0 ps; func FF setup +5.4 ps, hold
       -62.5 ps; shift SS hold -61.0 ps; shift FF hold -47.3 ps; setup met
       in shift (fail)
   * - ``make port-skew-top-SS``, ``-FF``
     - port registers 70.2 ps from their mean at SS and 50.6 ps at FF
       against 47 ps (fail); crossing pairs up to 226.1 ps apart at SS, the
       table bus registers of row 3 against ``u_part6``
   * - ``make correlation-top``
     - 197 of 1,000 endpoints within 20 ps, 19.7% (fail); the global route
       46.1 ps optimistic on average
   * - ``make slvt-share-top``
     - 4,555 of 36,337 cells, 12.5% (pass)
   * - ``make channel-widths``
     - row channels and spines 11.904 um (pass)
   * - ``make check-scan-shift-top``
     - 17 chains, 44,326 flops, every pattern bit through, about 50 minutes
       (pass)

Repeatability
=============

Runs 22 to 30 were made by hand from the committed scripts, in variants of
the build folder, at 8 threads for synthesis, placement and ``cts-top-24``,
6 for ``cts-top-25`` and the global routes, and 8 for the detailed route;
``make`` runs the same stages at ``NUM_CORES`` (4 unless given), so a rebuild
at another thread count may differ in detail. ``place-top-22`` repeated
``place-top-20`` exactly.

Not run
=======

A detailed route past the flow's bound of two iterations: with the overflow
left at the tenant select, more iterations would work on the same place.

Next
====

- Room for the tenant select beside the west strip, or its vertical runs on
  M7 over ``u_part2``, so that the global route converges and the detailed
  route can run to the end.
- The header inputs' hold delay, which the tree's latency sets: a shorter
  trunk (the root at the die's middle) would take a few picoseconds off.
- The tenant table's paths to the far ports' root registers (setup -404 ps).
