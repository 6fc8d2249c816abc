=============================
Placement of both levels
=============================

``make place-part abstract-part place-top`` from commit ``6d04a6e`` placed the
partition, wrote its views, and placed the top on them, at 941 ps, SS, with
the 95 ps placement margin on the 28 ps uncertainty, 5% derates and 10% on the
typical-only macros. Commit ``19b11d3`` changes only checks, the pictures and
the added TT view, so it places the same layout.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - cells
     - SLVT share
     - area
   * - ``cobia_part``
     - -11.7
     - -128
     - 26,150
     - 8.6%
     - 12,085 um2, 51% of the 153.36 x 153.36 um core
   * - ``cobia_prs``
     - -38.6
     - -55
     - 30,524 (18,394 at synthesis)
     - 5.0%
     - 347.136 x 694.08 um die

Both are within the 47 ps (5% of the period) that the trial allows at
placement. Neither closes to zero yet.

The partition's worst paths are still in loop cycles 1 and 2 (macro read, the
chunk counts and the byte-pair select into ``pair_sum_q``, ``first_select_q``
and ``chunk_q``), with short wires, so they are logic depth. The top's worst
path is an output register driving its east pin:

.. code-block:: text

   u_port_out.phv_data[1786]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   205.1
   _22479_/Y (INVx1_ASAP7_75t_R)                               369.1
   wire4720/Y (BUFx12f_ASAP7_75t_R)                            444.0
   phv_data_6[250] (out)                                       481.6   slack -38.6

The register sits between the west partition's output pins and the east strip
rather than at the pin, and ASAP7's scan flop drives its inverted output
through an inverter. The next step is to hold the output registers to the east
strip, so that the long wire falls in the crossing's half of the period. The
next worst path is the tenant match (``part_root[59]``, -16 ps).

The floorplan check (``scripts/check_floorplan.py``) passed on the placed
partition: 51.4% utilization within 53 +- 3%, macros facing their channels,
pins on their edges, 8 scan chains of 601 to 602 flops with a mean hop of
2.1 um, and routing layers M2 to M6.

Pictures: ``runs/pictures/cobia_part_placed.png`` and
``runs/pictures/cobia_prs_placed.png``.

Not run: hold, clock trees, global and detailed routing, extraction, and the
partition's views after routing. The views used by the top are written from
the placed partition with an ideal clock.
