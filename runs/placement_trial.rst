=====================================
First placements of both levels
=====================================

These runs took both levels through global and detailed placement at the
941 ps clock, at SS with the 95 ps placement margin on top of the 28 ps
uncertainty, 5% derates and 10% on the typical-only macros. They were
experiments on the flow scripts as they stood before the flow was committed,
in build folders of their own, and decided two changes. The committed flow's
own placements are in the table of runs.

Partition: threshold flavours
=============================

The partition RTL at ``c7240a8``, placed with LVT and RVT cells, missed by
148 to 172 ps, all in loop cycle 2:

.. code-block:: text

   u_lookup.prefix_q[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  795.57  967.88 -172.31 (VIOLATED)
   u_lookup.chunk_q[12]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  783.44  901.79 -118.35 (VIOLATED)

The path runs from the lookahead regfile (240 ps with its derate) through the
byte-pair select, the field shift and the chunk select by the index's upper
half. The logic is already split as the specification's loop lays it out, so
the fix was to let the repair use SLVT cells under the 32% cap
(``VT = LVT RVT SLVT``). The same RTL then placed at -42.7 ps with 8.4% of the
cells in SLVT.

Top: the tenant match
=====================

The top placed on the partition's abstract missed by up to 430 ps before
repair and 195 ps after it. Every worst path ended at the match registers
``part_hit``, ``part_tenant`` and ``part_root``:

.. code-block:: text

   u_port_in.part_data[382]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    83.9
   wire17131/Y (BUFx16f_ASAP7_75t_R)                          275.0
   ...
   u_port_in.part_tenant[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1214.6   slack -430.3

The compare read the crossing register, which sits by the partition, crossed
to the tenant table in the west strip, and came back to the match register by
the partition: two long wires and sixteen compares in one cycle. A copy of the
tag bytes for the match alone brought the worst path to -159 ps. Splitting the
match into two stages (VLAN compare, then mode, port mask, priority and root)
brought it to -23.7 ps. The partition takes the result from its pins in the
cycle its scheduler needs it, so the latency is unchanged (commit ``b22a911``).

.. list-table::
   :header-rows: 1

   * - level
     - change
     - WNS (ps)
     - TNS (ps)
   * - partition
     - LVT and RVT
     - -172.3
     - -3,988
   * - partition
     - LVT, RVT and SLVT (8.4% SLVT)
     - -42.7
     - -372
   * - top
     - match in one cycle
     - -194.9
     - -8,670
   * - top
     - own copy of the tag bytes
     - -158.8
     - -3,782
   * - top
     - match in two stages
     - -23.7
     - -153

The top runs had the placer's routability mode off. With it on, global
placement of the top did not converge: the partitions' obstructions cover
most of the die below M7, the estimate counted 80% of the tiles as
overflowed, and the placer kept inflating cells. Congestion of the top is
judged at global route instead.

Not checked in these runs: hold, clock trees, routing and congestion by global
route, and the partition views' timing against the routed partition.
