=====================================================
Spine placement, partition threshold ECO, top route
=====================================================

This pass took the partition's hold ECO to a finished database and a second
whole sign-off run, found why the top's global route still overflowed after
the band and tap fixes of runs/top_route.rst, and took the top on towards its
detailed route. Every figure names the run that gave it; runs that did not
finish say so.

Partition: hold repair by threshold swap
========================================

The buffer ECO of the last pass (``eco_hold.tcl``, 47 hold buffers on the
routed partition) never finished: its detailed route worked over the whole
partition, 37 minutes and 4.5 CPU hours for iteration 0 with 1,678
violations, and its first optimisation iteration took them only to 1,646
after 20 minutes (log ``eco_part_m3c``). ``flow/scripts/eco_vt.tcl`` replaces
it: each hold path under 3 ps (sign-off uncertainty, extracted parasitics of
the routed partition, both corners loaded) gives the latest of its data
cells, up to the launching register, the next slower threshold flavour of the
same cell (SLVT to LVT, LVT to RVT), if that flavour has the same size and
pin shapes and the cell keeps 30 ps of setup slack. No wire moves, so the
extraction stays valid.

.. code-block:: text

   worst slack min -7.71      (before, flow's timer on the extracted parasitics)
   [INFO FLW-0042] eco: round 1, 45 endpoints under 3 ps of hold, 43 cells swapped
   [INFO FLW-0042] eco: round 2, 13 endpoints under 3 ps of hold, 11 cells swapped
   [INFO FLW-0042] eco: round 3, 4 endpoints under 3 ps of hold, 2 cells swapped
   [INFO FLW-0042] eco: round 4, 3 endpoints under 3 ps of hold, 1 cells swapped
   [INFO FLW-0043] eco: 55 cells swapped to a slower flavour, 2 endpoints still under 3 ps
   worst slack min 1.68
   worst slack max 15.30

The stage took about five minutes, and the GDS and final report four more
(``make eco-part``, commit ``8f9cf40``). After the swaps the timer in the same
session gave setup as -1,751 ps; the written database, read afresh with the
same parasitics, gives the unchanged +15.30 ps, so the stage now reads the
parasitics again before its final figures. Seen on the first try: the
timing paths must be read whole before any swap, since a swap deletes the
arcs that they hold (the first version stopped in ``Path::prevArc``).

Sign-off run of the finished partition (``signoff run
signoff/cobia_part.toml``, on ``build/.../cobia_part/eco``, commit
``8f9cf40``): 25 checks passed; setup +15.3 ps, hold +0.05 ps. The rtl check
passes with ``u_lookup.field_mask_q[0]`` listed under ``[[retimed]]``:
synthesis replaces that register by its only reachable value, 1 (the mask is
8'hFF shifted right by at most 7), and 12 of 16,778 compare points rest on
20,000 random cycles. ``slack`` and ``rtl`` failed only because their pending
rows were still listed; those rows are gone. The static drop (1.41% VDD,
1.36% VSS against 0.5%) stays open. The hold margin of 0.05 ps is thin: flat
timing at the top can read a block's hold a few picoseconds worse than the
block alone.

Top: why the global route still overflowed
==========================================

The congestion report after 10 iterations of ``grt-top-10`` (commit
``e410a86``) sums to 33,877; 21,968 of it is horizontal overflow in gcells
over the partitions, where no horizontal track is free, spread along 838
nets. Reading the pins of 718 of them (``4_cts.odb`` of that run):

.. code-block:: text

   net18050: _14894_/B1(171,377) _14822_/B1(172,378) place18051/Y(11,377)*
   net14991: _15935_/A2(172,365) place14992/Y(9,365)*
   net15903: place15903/A(2,388) u_port_in.g_entry[3].vlan[5]$_DFF_P_/D(2,389) place15904/Y(170,391)*

Cells in the spine beside a partition, joined to cells in the west strip at
the same height: the tenant match gates and 322 of the tenant table's
registers (``u_port_in.g_entry``) stood in the spine, the table's other 384
registers and the ports in the west strip. The placer counts a net's length
as if the partition were open. 107 more were scan hops, since each top chain
took its registers in order of height, between the strip and the spine.

Fixes tried, in order:

.. list-table:: top placement and global route by spine handling
   :header-rows: 1

   * - run, commit
     - spine beside the partitions
     - placement WNS (95 ps margin)
     - clock tree setup / hold, hold buffers
     - global route overflow (report sum) at 5 / 10 iterations
   * - grt-top-10, e410a86
     - open
     - -165.5 ps
     - -298.7 / -13.3 ps, 14,594
     - 37,151 / 33,877
   * - grt-top-11, 8f9cf40
     - no rows from the floorplan on
     - -44.2 ps
     - -253.9 / -18.1 ps, 15,594
     - 16,730 / 21,659
   * - grt-top-12, 7138814
     - rows taken out for global placement only
     - -100.9 ps
     - -155.6 / -29.7 ps, 13,946
     - 32,734 / 13,274 (with the clock rule); 15,127 / 10,650 (rule taken off)
   * - grt-top-spine, this commit
     - rows out for placement and legalization, back before the tree, strip
       repeaters moved beside the pins they serve
     - -79.7 ps
     - -332.8 / -24.4 ps, 12,284
     - 15,034 / 8,139

- With no rows at all (``grt-top-11``), the placer's buffers for the east
  partitions' input pins were legalized into the west strip at the pin's
  height, so their nets crossed the west partition
  (``net16742: u_part7/hdr_data[236](180,83) place16743/Y(11,82)``).
- With the rows given back right after global placement (``grt-top-12``),
  legalization put the cells that the placer had left over the partitions
  into the spine, the table bus registers among them, and their nets and scan
  hops crossed the east partition instead
  (``_02017_: u_tblbus.root_wdata[18]/SI(177,617) u_port_out.phv_data[336]/QN(338,617)``).
- ``spine_rows.tcl`` now keeps the rows (and their tap cells, which the
  legalizer's check would flag off a row) out through global placement and
  legalization, writes them into a property of the block, and gives them
  back before the clock tree; the power grid was built on the full rows, so
  rails and taps are there. It then moves each repeater in a strip whose net
  reaches a pin on the spine's side of a partition row, with no channel band
  inside the net's box, into the spine at its height: 171 and then 88
  repeaters (``FLW-0045``).
- Placement blockages over the spine stopped the global placer: it counted
  the blockages' whole area into each channel band's region (``GPL-0301``,
  utilization 597.481%).

With overflow left, the global router takes the non-default rule off a few
clock nets and runs its extra iterations again: three rounds of 15 iterations
in ``grt-top-12`` before it was stopped. ``grt_pre_top.tcl`` now takes the
rule (double spacing on the tree's root nets) off all 289 nets before the
route.

What is left after 10 iterations in ``grt-top-spine`` is the west strip: its
vertical overflow (3,447) spills into horizontal overflow over the west
partitions (3,593), from nets that run up and down the 12 um strip between
the ports and the tenant table, for example

.. code-block:: text

   net16128: u_port_in.g_entry[6].mask[5]/D(3,270) ... u_port_in.g_entry[0].mask[5]/D(3,250) place16129/Y(3,375)*
   net15507: _23848_/C(6,421) place15508/Y(4,324)*

The global route stage
======================

With ``SKIP_INCREMENTAL_REPAIR`` set (the stage's repair and reroute had run
single-threaded for over 40 minutes with overflow left), the flow's stage
still routes again after its power recovery, without ``-allow_congestion``,
and stopped after 19 minutes of routing (``grt-top-13``, commit ``ac245fd``):

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The top's stage is now the project's own (``flow/scripts/grt_top.tcl``, run by
``make route-top`` ahead of the flow's route target): the flow's hooks before
and after, one global route with ``GLOBAL_ROUTE_ARGS``, the guides and the
database (``route-top-14``, commit ``7d95ed3``, 10 threads):

.. code-block:: text

   M3             1842694        621646           33.74%             0 /  4 / 1552
   M5             1385177        327741           23.66%             0 /  4 / 1303
   M6              927417        167403           18.05%             4 /  1 / 4039
   M7             2364053        142663            6.03%             1 /  4 / 1266
   Total          9470220       2169813           22.91%            10 / 15 / 8569
   worst slack max -845.73
   worst slack min -181.49

The worst setup path (global-route parasitics, a probe on ``5_1_grt.odb``)
carries the table bus from its root register in the north to row 3's
register, through five repeaters whose wires detour around the congestion
(388.7 ps and 526.3 ps on two of them), and starts behind the table bus's
clock gate, whose output slews 361.6 ps into 23.2 fF:

.. code-block:: text

   u_tblbus.u_root_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)   361.6  165.9  1109.8
   u_tblbus.root_wdata[18]$_DFF_P_/QN                               1452.9
   place15882/Y (BUFx3_ASAP7_75t_SL)                 51.8  388.7  1887.7
   place15880/Y (BUFx2_ASAP7_75t_SL)                 68.9  526.3  2456.2
   u_tblbus.g_row[3].row_wdata[18]$_DFF_P_/D                        2579.1
   slack (VIOLATED)                                                 -845.7

Top clock: the fast corner
==========================

A probe on the clock-tree database of ``grt-top-11`` before repair (fast
corner, propagated clocks, the SDC's port budgets from the registers' mean
arrival) counted 3,353 hold endpoints under zero: 1,541 input registers of
the header ports (``u_port_in.part_data``) at -81.4 ps on average and 168
port registers (``u_port_in.g_port``) at -91.2 ps; then 684 output registers
fed by the partitions at -18.5 ps and 216 tenant table registers at -29.6 ps.
The west strip's zone buffer is reached through about 160 um of wire and
long-wire buffers from the spine (``wire22910``, 88.5 ps), while the taps in
the channel bands are brought to the same slow-corner arrival with chain
buffers. Wire delay hardly shrinks at the fast corner and buffer delay
halves, so the west strip's registers come late at the fast corner against
the registers' mean, and every input needs that much delay: the balance is
made at the slow corner only. The worst setup path at the tree
(``u_port_in.g_entry[2].mode[0]`` to ``u_port_in.part_root[13]``, -232.4 ps)
starts behind a table clock gate at 1,256 ps and ends at a band register at
949 ps, over a 243 ps wire from the table to the row above.

Not run or not checked
======================

- The top's detailed route (``route-top-14``, 10 threads) left 51,508
  violations after its first iteration (41 minutes, 5 h 45 min of CPU); its
  second iteration stood at 45,888 after 10% and 4.8 minutes, about 48
  minutes an iteration, so the run was stopped and the top's detailed route
  is now bounded to its first iteration (``DETAILED_ROUTE_END_ITERATION`` =
  1). That run, then ``make final-top``, the picture and ``signoff run
  signoff/cobia_prs.toml``, was started on the last commit of this pass; its
  results are not part of this record. The top has no GDS, sign-off run,
  flat timing, measurements or scan shift here.
- The global route stage's repair (``SKIP_INCREMENTAL_REPAIR``) is skipped
  on the top, so its timing at global route is unrepaired.
- The partition's ECO left 0.05 ps of hold at sign-off; flat timing, which
  can read a block's hold a few picoseconds worse, is not run.
- The clock nets of the top lose their non-default rule before the global
  route; what that costs in crosstalk is not measured.

Next
====

- The west strip: hold each port's registers and its tenant match in the
  channel band of its row, where horizontal tracks are free, and keep the
  tenant table alone in the strip; or spread the table over the rows.
- The top's clock at the fast corner: balance each tap against both corners,
  or bring the west strip's zone buffer nearer its taps, so that the header
  input registers meet the registers' mean at both corners.
- The table bus: its root sits behind a clock gate whose output slews 360 ps;
  give the gate a buffer and the bus its own repeaters down the spine.
- The partition: the static drop over the west memory column (power grid),
  then the frozen outline, in one partition build.

Picture
=======

``runs/pictures/cobia_prs_cts.png``: the top's clock-tree database of
``route-top-14`` (commit ``7d95ed3``), drawn by ``flow/scripts/picture.py``
without wires: the eight partitions with their halos, the strips, the spine
and the channels, and the pins on the die's edges. The top has no routed
picture yet.
