=====================================================
Top to GDS, its whole sign-off run and measurements
=====================================================

This pass took the top from the global route of ``route-top-14`` (commit
``7d95ed3``, runs/spine_route.rst) through two detailed-route iterations,
fill and GDS, ran the sign-off command whole on it, and ran the project's own
measurements at the top for the first time. The top is dirty by design of
this pass: its global route had not converged, and the detailed route was
bounded so that every remaining miss shows. Every figure names its run.

Detailed route and GDS
======================

``make route-top`` (11 threads, ``route-top-16``) continued from the global
route of ``route-top-14``; ``DETAILED_ROUTE_END_ITERATION`` = 1 runs
iterations 0 and 1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 51508.     (iteration 0, 33 min)
   [INFO DRT-0199]   Number of violations = 24295.     (iteration 1, 37 min)
   Elapsed time: 1:15:02[h:]min:sec. CPU time: user 42651.40 sys 2200.10 (996%). Peak memory: 18135340KB.

``make final-top`` (``final-top-16``) then filled, extracted and wrote
``6_final.gds`` (140 MB, with the eight copies of the partition's GDS) in 7
minutes. Its final report stopped on nothing; the flow's own drop estimate,
which feeds every top strap, read 19.14% on VDD and 1.15% on VSS (121 mV,
7.3 mV); the sign-off command's figure, with the bumps as sources, is the one
that counts (below).

The netlist of the first final database had 585 nets named like buffers of
the clock balance chains (``clkbuf_tap_1_2_extra_35_6`` was both a buffer and
the net it drove), which Icarus rejects:

.. code-block:: text

   /tmp/pre/scan/top/netlist/cobia_prs.v:97231: error: 'clkbuf_balance_3_extra_3_4' has already been declared in this scope.

This showed in a rehearsal of the top's scan shift on the clock-tree
database, before the final stage ran. ``final_pre.tcl`` now renames every net
that bears an instance's name before the final database is written (FLW-0047,
585 nets in ``final-top-16``), and ``clock_top_post.tcl`` names the chains'
nets apart from their buffers (commit ``51579a9``).

Where the violations are
========================

``scripts/route_regions.py`` counts the router's reports by floorplan region.
The global route's final congestion report (``route-top-14``):

.. code-block:: text

   Horizontal, over a partition, no capacity: 3104 entries, overflow 3805
   Vertical, west strip, capacity: 1832 entries, overflow 2815
   Vertical, over a partition, capacity: 824 entries, overflow 1119
   Horizontal, west strip, no capacity: 180 entries, overflow 257
   west strip overflow by height (50 um bins): 200: 8, 250: 448, 300: 614, 350: 1034, 400: 965, 450: 3

The detailed route's 24,295 violations (``route-top-16``):

.. code-block:: text

   west strip: 11619 entries
   over a partition: 11532 entries
   row channel: 818 entries
   west strip violations by height (50 um bins): ... 200: 271, 250: 1870, 300: 2514, 350: 4503, 400: 2129, 450: 94 ...

Over the partitions they lie within 5 um of the west column's west edge
(8,077 of them) and between 350 and 450 um high. So nearly all of the
overflow and of the violations sit in the west strip between 250 and 450 um,
rows 1 and 2, and spill from there over the west partitions' edge. A probe of
the final database (cell locations by unit) shows what stands there:

.. code-block:: text

   table            720 cells, y  239.8.. 463.6 (median  361.3), x  1.2..  9.2
   part_data_port2  256 cells, y  354.5.. 505.7 (median  466.8), x  1.2.. 10.0
   part_data_port3  256 cells, y  339.4.. 348.8 (median  344.5), x  1.8..179.4

The tenant table and the eight ports' compare logic stand in the middle of
the strip, and through the same stretch run the two header buses of row 1:
port 2's pins are in the upper half of the row while the west partition takes
them on the south half of its west edge, and port 3's pins are in the lower
half while its bus crosses in the channel below the row. Each bus of 258
wires runs vertically through the strip for up to 80 um there, beside the
table. Rows 0 and 3 have the same bus jogs without the table, and the strip beside
each holds about a hundred violations.

Sign-off run
============

``signoff run signoff/cobia_prs.toml -j 6`` (``signoff-top-2``) on
``final-top-16``, with the unread APB inputs allowed (commit ``3dfa3fd``);
1 h 40 min. A first whole run at ``-j 10`` (``signoff-top-1``) was killed by
the kernel for memory at 17 GB, while the flat timing and the partition's
rebuild ran beside it. Its verdict:

.. code-block:: text

   SIGNOFF FAIL cobia_prs (not signed off): 9 passed; failed: gatesim, size, equiv, rtl, structure,
   placement, macros, grid, antenna, power, corners, parasitics, goals; open: routing, ir, drc, lvs,
   slack, clocks, electrical, levels, record

The 13 failed checks fail only on pending rows that nothing fails under any
more (gatesim, equivalence, RTL, structure, placement and the rest pass); the
rows are gone from signoff/pending. What stays open, each with its figure in
signoff/pending:

- slack: setup -642.2 ps at SS (the table bus from its root to row 3), hold
  -140.5 ps at SS and -133.9 ps at FF (1,811 endpoints at FF, the header
  inputs behind the west strip's late clock);
- electrical: 1,361 slew and 134 capacitance misses, the stage's repair having
  been skipped;
- ir: 10.17% on VDD and 6.75% on VSS against 2.5%, with each partition at
  111.8 mW;
- routing, drc, lvs: the unfinished detailed route (459 shorts);
- clocks: port-register skew 87.8 to 105.1 ps against 47 ps;
- levels: the partition's own run is OPEN (its drop);
- record: the run was not repeated with ``--record``.

The worst paths of this run were tabled in a file that has since been removed: its generator took
the first path of each timing report, which for the top was a max_delay group's, not the worst
(runs/top_frozen.rst, Sign-off run).

Own measurements at the top
===========================

Each on ``final-top-16`` with the sign-off run's parasitics
(``build/signoff/cobia_prs/parasitics``), measure.mk:

.. list-table::
   :header-rows: 1

   * - measurement
     - figure
     - verdict
   * - channel widths (``make channel-widths``)
     - row channels and spines 11.904 um, at most 12 um
     - pass
   * - SLVT share (``make slvt-share-top``)
     - 3,576 of 44,009 top cells, 8.1%, at most 32%
     - pass
   * - port-register skew, SS (``make port-skew-top-SS``)
     - 4,353 port registers on clk from 944.9 to 1,118.0 ps, the furthest
       101.2 ps from their mean, at most 47 ps; crossing pairs 227.7 ps apart
       at most (``u_port_in.part_data[548]`` to ``u_part2``)
     - fail
   * - port-register skew, FF (``make port-skew-top-FF``)
     - 592.5 to 770.2 ps, the furthest 117.8 ps from the mean
     - fail
   * - correlation (``make correlation-top``)
     - 447 of the 1,000 worst setup endpoints within 20 ps, 44.7%, at least
       90%; global route 28.6 ps optimistic on average, from -185.4 to
       +185.1 ps
     - fail
   * - flat timing, func SS
     - setup -642.2 ps, hold -153.7 ps; across a partition edge -179.9 ps and
       -58.1 ps
     - fail
   * - flat timing, func FF
     - setup -240.8 ps, hold -180.9 ps; across a partition edge +124.7 ps and
       -50.1 ps
     - fail
   * - flat timing, shift SS
     - setup +433.1 ps, hold -109.3 ps
     - fail
   * - flat timing, shift FF
     - setup +670.0 ps, hold -150.2 ps
     - fail
   * - scan shift (``make check-scan-shift-top``)
     - 17 chains, 44,326 flops, every pattern bit through, about 50 minutes
     - pass

The flat timing needed two fixes of its own before it ran on a real top:
``check_annotation`` counted the six unread APB inputs, which have no wire,
as missing parasitics, and the top's SPEF read again after the constraints
left 4,806 nets across the partitions' edges partly annotated, so the
partitions' SPEFs are now read again after it too.

Next
====

- The header pins now enter where their bus is used (``pins.tcl``, commit
  ``e5ccd3b``), which takes the bus jogs out of the west strip; the tenant
  table and compare logic then have the strip beside rows 1 and 2 to
  themselves. Not yet run through placement.
- The top grid: 10% drop with every partition at 112 mW.
- The clock at the fast corner and the table bus root (runs/spine_route.rst).
- The partition at the frozen outline continues from its global route
  (runs/partition_grid.rst).

Recorded run
============

``signoff run signoff/cobia_prs.toml -j 6 --record`` on the same
``final-top-16`` (``signoff-top-3``, from a checkout of ``4faafd6``, whose
top sign-off configuration equals that of ``3dfa3fd``), 1 h 50 min beside the
partition's rebuild. A first attempt was killed by the kernel for memory
(its Python process at 22 GB) while the partition's detailed route (17 GB)
and a drop probe ran beside it. It repeated every figure of
``signoff-top-2`` and wrote the top's rows of runs/signoff.csv:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row cobia_prs:record: remove the row
   SIGNOFF FAIL cobia_prs (not signed off): 21 passed; failed: record; open: routing, ir, drc, lvs,
   slack, clocks, electrical, levels

The row is removed from signoff/pending. The table of this run's worst paths was removed later,
since its setup rows for the top were a max_delay group's first paths, not the worst.
