=========================================
The top's west strip: room for hold cells
=========================================

These runs rebuilt the top from its global placement on build-1's partition
(part-build-5, through its global-route views), in a copy of build-1, to make
the top's detailed route converge with the clock rule kept and the kit's
don't-use list (runs/full_build.rst). Each ran at 8 threads. The flow is that of
``647669f`` with the change under test; the last one is ``1a693c4``.

Diagnosis
=========

route-top-51's violations of iteration 5 (its report
``5_route_drc.rpt-5.rpt``): 4,803 of the 4,898 lie in the west strip (x under
12 um), 4,632 of them at y 525 to 600 um, beside the first row's header pins.
The strip's cells by 25 um stretch after the clock tree stage (cell area over
the stretch's area, taps included):

.. list-table::
   :header-rows: 1

   * - run
     - densest stretch
     - stretches over 75%
     - hold cells in the strip
   * - cts-top-58 (build-1)
     - 87% (y 575 to 600 um)
     - 10
     - 13,466
   * - cts-top-59 (even spread)
     - 64%
     - 0
     - not counted
   * - cts-top-60 (42% limit)
     - 80%
     - 6
     - 15,310
   * - cts-top-62 (55% limit, room for ten hold buffers)
     - 85% (y 325 to 350 um, a channel mouth)
     - 2
     - 15,192
   * - cts-top-63 (the same, cut at the channel mouths)
     - 70%
     - 0
     - 13,479

In cts-top-58 the strip's cells stood in four bands beside the rows' header
pins (y 25 to 100, 175 to 250, 325 to 425 and 500 to 600 um) at 73 to 87%,
with 2 to 8% at y 125, 275, 450 and above 625 um. Placed freely, the header
input registers sit beside their ports and the partition pins they drive;
the clock tree stage then adds their hold buffers next to them. The strip as
a whole holds 53% cells after the clock tree stage.

Runs
====

place-top-50, cts-top-59, grt-top-51: every movable cell of the strip moved
to the height at which the cell area below it is the same share of the
strip's as the height is of the strip (14,111 cells, 37.3 um on average).
Placement -69.78 ps, clock tree -85.77 ps with hold +5.44 ps after 9,089
hold buffers. The global route kept its overflow through 15 extra
iterations, 17,244 and then 11,884 overflowing edges at x 0 to 36 um and
y 525 to 625 um (congestion reports at iterations 5 and 10), and took the
rule off eight nets of the first row's table copy gates (GRT-0273). Every
header net then runs up to about 90 um along the strip to its register and
back. Stopped.

A global placement screen (a partial blockage over the strip at 65%) and a
placement density of 0.40 both made the top's global placement diverge
(overflow about 0.62 and 0.72 after 1,000 iterations, wirelength tenfold);
both were stopped in global placement and are not numbered.

place-top-51, cts-top-60: the strip as one line, each cell at its length
at 42% of the strip's width, order kept, least movement (the Abacus single-row
step): 13,880 cells moved, 4.5 um on average. Placement -20.03 ps, clock tree
-70.38 ps and hold -113.20 ps (RSZ-0064) with 12,425 hold buffers. The bands
stay, at up to 80%, because the hold buffers follow the header registers and
not the strip's other cells. Not routed. A 30% limit needs more than the
strip's height and moved the cells 34.0 um on average; stopped.

place-top-52, cts-top-61, grt-top-52: each register that a header input
reaches through buffers (1,223) takes six BUFx2 of area more, 50% limit:
the line is 77% full, cells moved 6.2 um on average. Placement +0.37 ps,
clock tree -87.33 ps, hold -28.15 ps (RSZ-0064), 13,426 hold buffers, densest
stretch 82%. The global route kept 118 overflowing edges at x 0 to 24 um,
y 500 to 550 um, the mouth of the channel below the first row, and took the
rule off six table copy gate nets. Stopped.

place-top-53, cts-top-62, grt-top-53: ten BUFx2 and a 55% limit: cells moved
7.5 um on average. Placement -3.04 ps, clock tree -115.47 ps, hold -26.33 ps,
13,044 hold buffers. The stretches that hold the channel mouths reach 85% and
81%: the first row's cells widen into the mouth below them. The global route
kept 128 overflowing edges there (x 6 to 18 um, y 500 to 540 um) and took the
rule off three gate nets. Stopped.

place-top-54, cts-top-63 (``1a693c4``): the same limit and room, with the
line cut at the channel mouths, so that each cell stays on its own row's
stretch, and the crossing registers held in the channel bands left where
they are. The stretches fill to 85, 94, 91 and 65% from the south; 13,964
cells moved, 9.8 um on average and 34.2 um at most. Placement -23.14 ps; clock
tree -59.83 ps, hold -67.74 ps (RSZ-0064 on the ``pclk`` held-clock scan hop,
as in cts-top-58), 9,043 hold buffers; densest stretch 70%, none over 75%.
The first global route (grt-top-54) converged with no overflow after three
extra iterations, at +6.33 ps of setup and -51.86 ps of hold before repair.
Its hold repair was stopped by hand at iteration 1,880 (2,359 insertions, the
worst endpoint held at -6.685 ps on ``u_apb.table_wdata[5]``/SI from iteration
500 and the failing total at -26.6 ps from iteration 1,000, while every
iteration added a buffer), and the run was not kept; grt-top-50's repair had
held its worst endpoint for 1,700 iterations before it closed it. The same
stage was run again with ``-max_passes 1000`` (grt-top-55) and with
``-max_iterations 1000`` (grt-top-56) on the repair: neither bound stopped
it, the first was stopped by hand at iteration 1,690 and the second at
1,280, each in the same state. With ``-max_buffer_percent 3`` (grt-top-57) the
repair stopped at its bound after 1,999 hold buffers, but RSZ-0060 is an error
and ended the stage before it wrote its database. ``grt_top.tcl`` now takes
that error as the repair's end and goes on (grt-top-58, flow of ``35e7911``):
no overflow, the rule on 524 clock nets and none taken off, setup +6.33 ps
and hold -12.05 ps against the stage's margins after 1,999 hold buffers
(grt-top-50: -11.80 and -16.70 ps).

The held-clock scan hop
-----------------------

cts-top-63's worst hold path, ``u_apb.apb_prdata[21]`` to
``u_apb.table_wdata[5]``/SI (``pclk``, FF), launches at 318 ps on the
``pclk`` register tree and captures at 443 ps behind ``u_apb.u_held_gate``,
five long-wire repeaters after the gate and then two more, ``wire9563`` and
``wire9562``, whose output wires take 42.5 and 58.8 ps with slews of 129 and
177 ps at the registers. The nineteen registers of that leaf stand far from
it; the same registers broke the clock slew limit at TT in signoff-top-9.
Not changed in these runs.

The partition's late registers
==============================

Probes on part-build-5's placement (clock tree stage only, 8 threads; none
kept): the port registers' clock at the clock tree stage, estimated
parasitics, against the mean of all 4,800 registers (384.6 ps at SS):

- the ungated register tree's 401 registers stand at +19.9 ps on average and
  up to +42.9 ps; its 16 latest leaf buffers hang behind the two repeaters
  that the tree builder's long-wire repair put on one net (net8880 and
  net8881), at +24 to +42 ps. The header inputs' capture registers
  ``u_sched.pending_hit`` are among them.
- the gated trees range from -34.0 ps (``u_egress`` data, 256 registers) to
  +29 ps (single byte gates of 8 registers).
- Not moving the long-wire repeaters to their loads (part-probe-1) left the
  port registers at 346.0 to 437.3 ps, furthest 70.3 ps from the mean,
  against 346.0 to 427.5 ps and 60.6 ps with the move.
- Re-driving late leaf buffers from a nearer tree net (part-probe-3, limited
  to the ungated tree after a first version, part-probe-2, had also re-driven
  gated leaf buffers from ungated nets and was discarded): one of the 16 late
  leaves found a branch net within 25 um.
- A buffer distance of 60 um in the tree builder (part-probe-4) still left one
  long wire with two repeaters, and hold at the stage went to -35.27 ps.

The partition is therefore not rebuilt in this session, and its hold miss at
FF stands as in signoff-part-14.

Detailed route
==============

route-top-52 is the flow's detailed route on grt-top-58 (8 threads), in the
same build. Its violations by iteration, against the two earlier routes:

.. list-table::
   :header-rows: 1

   * - iteration
     - route-top-50 (earlier flow, kit's hold buffers, no rule)
     - route-top-51 (build-1)
     - route-top-52 (grt-top-58)
   * - 0
     - 17,549
     - 37,182 (33 min)
     - 23,068 (31 min)
   * - 1
     - 3,895
     - 15,717 (48 min)
     - 4,811 (43 min, 36 of them beside route-probe-2)
   * - 2
     - 2,826
     - 13,914 (25 min)
     - 3,582 (18 min)
   * - 3
     - 149
     - 7,030 (27 min)
     - 205 (11 min)
   * - 4
     - 47
     - 5,818 (18 min)
     - 59 (3 min)
   * - 5
     - 37
     - 4,898 (16 min)
     - 14 (3 min)
   * - 6
     - 31
     - 4,392 (15 min)
     - 14 (2 min)
   * - 7
     - 31
     - 4,266 (14 min)
     - 0 (8 min)
Iteration 0 of route-top-52 left 23,068 violations, most of them end-of-line
keep-out, shorts and spacing on M2 to M4 (4,594 of them marked for recheck)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    544      0    805      0     58      0      4      0
   EOL                  0    589      0    412      0    307      0     68      0      3      0      0
   Metal Spacing        3    514      0   2203      0   1047      0    600      0     34      0      0
   Recheck             19   1888      0   1485      0    878      0    291      0     32      0      1
   Short                0   1856    121   1342     19    915    101    687     15    110      3      5
   eolKeepOut           0   3052      0   1316      0   1329      0    400      0     12      0      0

The route converges as the earlier flow's did, from a higher start: after
iteration 2 it stands about 27% above route-top-50 and at a quarter of
route-top-51, and it ends with no violation after iteration 7, in 2 h 00 min
(route-top-50 ended on 2 after many more iterations, in 1 h 12 min). The
route ECO (``eco_route.tcl``) then read no violation in the router's report
and changed nothing, and the fill stage followed. The finish on the routed
partition's views then wrote the top's GDS. The hold ECO (``eco_vt.tcl``,
ecovt-top-2) read the finished database with the flow's extraction and the
sign-off uncertainty at setup -3.64 ps (one endpoint) and hold -33.22 ps,
swapped 137 cells to a slower flavour in five rounds and left hold at
-32.20 ps, with 1,024 endpoints under its 10 ps margin. Its final report and
GDS were still being written when this record landed, so the top's sign-off
run, own checks and views are not in it.

route-probe-2 routed grt-top-58 with every non-default rule taken off
(``scripts/route_without_ndr.tcl`` in a copy of the build, 7 threads beside
route-top-52), for the router's first two iterations. Its first iteration left 16,884 violations against route-top-52's
23,068, so the rule accounts for about a quarter of them, as it did on
build-1's global route (route-probe-1: 27,207 against 37,182). The probe was
stopped 30% into its second iteration, to give route-top-52 the machine's
cores, and has no report.
