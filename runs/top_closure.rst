==================================
Top: timing after the table copies
==================================

Runs cts-top-36 to the last row of this record, on the routed partition's
views of ``eco-part-10``, each a flow variant of its own started at 8 threads
from the scripts of its commit. They follow grt-top-35 (runs/top_match.rst),
whose 719 failing endpoints fell into five classes at the global route's
29 ps margin:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - endpoints
   * - ``hdr_valid`` and ``hdr_sop`` into the ports' tag byte copies
     - -228.1
     - 174
   * - core reset into the far rows (table bus, copies, crossing registers)
     - -208.8
     - 60
   * - tenant read, ``u_apb.tenant_index`` to ``u_port_in.tenant_rdata``
     - -177.7
     - 27
   * - the copies' clock gate enables from each row's write strobe
     - -172.6
     - 40
   * - header data into the crossing registers, behind hold buffers
     - -75.7
     - 350

A note on grt-top-35's worst path: it compared a capture register at 966.6 ps
with a reference pin at 1,103.2 ps, which runs/top_match.rst read as a tag
register clocked 137 ps early. The two figures carry the 5% early and late
derates on about 1,050 ps of latency, and the reference pin was chosen by the
clock tree stage, whose arrivals the global route's parasitics move by up to
40 ps. The register was within a few picoseconds of the registers' mean.

Clock: links taken back
=======================

The top's clock script balances each tap with links at an assumed 22 ps a
link. In cts-top-35 the first pass overshot, so the second pass found every
row's latest tap late by its own links and added links ahead of every
partition clock pin. Every tap then kept at least four links of its own, and
the pins waited three. The script now lets a tap lose links, and once every
tap has links to spare it takes them from ahead of the pins again, up to the
pins' own, and rebalances the taps (``12c49d7``)::

   [INFO FLW-0056] trim 1: 3 links taken from ahead of every partition clock pin buffer, 0 left
   [INFO FLW-0040] row 0: 29 of 29 taps from -10 to 12 ps off the target

On place-top-35 (cts-top-36) the partition pins came at 345 to 374 ps at FF
instead of 387 to 416, hold buffers fell from 7,404 to 6,528, and hold from
-38.0 to -25.4 ps. Setup at the stage stayed at -649.1 ps, set by the reset.

Core reset
==========

place-top-36 (``fd6aadf``) gave the reset's last stage a copy for each row.
Synthesis merged the north strip's last stage into one of the kept row
copies, so the east strip's output registers took their reset from a row
(-442.2 ps at ``u_port_out.phv_sop``), and the first stage still fed the far
partitions over the die's height (-190.4 ps at ``u_part6``). place-top-37
(``d3b9746``) copies the whole pipeline, both stages, for the north strip and
each row, all taken from the synchronizer with a whole cycle and all kept.
Every register still leaves reset on the same edge (specification, Resets,
and review row T6). Placement then failed only on the tenant read:

.. list-table::
   :header-rows: 1

   * - run
     - setup
     - TNS
   * - place-top-35 (``ab0f162``)
     - -296.4 ps
     - -76,212 ps
   * - place-top-37 (``d3b9746``)
     - -154.2 ps
     - -1,940 ps

cts-top-37 on it ended at -335.9 ps with 7,272 hold buffers (cts-top-35:
-657.1 ps, 7,404). Its global route through the flow's own stage, without
``-allow_congestion``, kept 27 overflow on M6 after 30 extra iterations, in
six gcells on the west edge of ``u_part0`` beside its lowest header pins, and
stopped (grt-top-37, GRT-0116)::

   M6             1053325        178388           16.94%             1 /  0 / 27
   [ERROR GRT-0116] Global routing finished with congestion.

Tenant read
===========

The read from the bridge's index through the first row's copy missed
placement by 154.2 ps in one cycle. An index register beside the copy was
merged by synthesis with the write bus's first index stage (place-top-38,
-337.9 ps), and kept apart it still missed by 271.1 ps (place-top-39), on
the select tree across the copy's 688 bits and the wire to the read data
register. The read is now a two-cycle path: the bridge holds the index
through the access and takes the data three cycles after setting it
(``6a66628``, review row T7), which the probe ``tenant_read`` checks beside
the bench.

The synthesis step writes its SDC from the Verilog netlist, and there the
multicycle path came out with empty start and end lists (``-from 2``), so the
placement of place-top-40 (``f912c22``) still timed the read as one cycle
(-446.1 ps). The clock tree stage reads the constraints again after the tree,
so from cts-top-40 on the read has its two cycles. The top's floorplan hook now
reads them again too (``1ec4e37``).

Tag byte copies
===============

Each port's match took its tag bytes on first beats only, with an enable from
``hdr_valid`` and ``hdr_sop``. Their hold buffers stood ahead of all 32 copy
registers of a port, and that setup path was the worst at grt-top-35
(-228.1 ps). The copies now load on every beat, since the compare registers
hold the first beat's result in the cycle the partition samples it (review row
T8). Synthesis then merged 32 crossing registers a port into the copies,
which the floorplan check caught (``row 0 holds 239 input and 258 output
registers, expected 271 and 258``), so both are kept (``f912c22``).

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - setup
     - TNS
     - hold
     - hold cells
     - top registers at SS
   * - cts-top-35 (``ab0f162``)
     - -657.1 ps
     - -515,845 ps
     - -38.0 ps
     - 7,404
     - not recorded
   * - cts-top-36 (``12c49d7``, place-top-35)
     - -649.1 ps
     - -495,106 ps
     - -25.4 ps
     - 6,528
     - 867 to 1,159 ps
   * - cts-top-37 (``d3b9746``)
     - -335.9 ps
     - -30,367 ps
     - -30.1 ps
     - 7,272
     - 825 to 1,222 ps
   * - cts-top-39 (``7526f45``)
     - -286.1 ps
     - -29,009 ps
     - -55.9 ps
     - 7,297
     - 855 to 1,113 ps
   * - cts-top-40 (``f912c22``)
     - -70.9 ps
     - -8,080 ps
     - -40.0 ps
     - 7,317
     - 900 to 1,032 ps

The hold repair of cts-top-39 and -40 ended on scan shift paths into gated
registers (``RSZ-0064`` at ``u_apb.tenant_index[4]/SI`` and
``u_tblbus.g_row[2].row_wdata[23]/SI``). grt-top-39, on cts-top-39, ran the
top's own global route stage with the flow's repair steps added
(``grt_top.tcl``): no overflow, and setup -127.9 ps and hold -41.8 ps before the
repair, -77.8 ps and -27.6 ps after it (TNS -7,475 ps). Its detailed route
was stopped before it began, in favour of place-top-40.
