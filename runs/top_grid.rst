=====================
Top power grid
=====================

The top's sign-off run on ``final-top-16`` (``signoff-top-2``) read a static
drop of 10.17% on VDD and 6.75% on VSS against 2.5%:

.. code-block:: text

   Worstcase IR drop: 7.12e-02 V
   Percentage drop  : 10.17 %
   Average IR drop  : 6.10e-03 V

Diagnosis
=========

The sign-off command's drop script for each rail was run again on a copy of
that database (``build/signoff/cobia_prs/layout/final.odb``), with the
instance powers of the run (each partition 111.8 mW) and the bump file of the
time, and gave the same figures. Reading its voltage and current files showed
three causes.

- The first row above each partition. Along the channel row at y 336.15 um
  the drop rises linearly from the spine to 71.2 mV at x 260 um and falls
  again towards the east strip, while the row 0.54 um above it reads 19.5 mV.
  The core's M5 straps started at the first M6 strap (y 336.633), because the
  partitions' grid kept them a full row halo (1.08 um) from the partition,
  so the rail at the row's lower edge had no via to any strap and was fed
  only from the ends of the channel.
- The partitions' pins. The script draws each partition's current at the
  middle of each of its 29 M6 supply pins of a rail. In the east column that
  point stood 4.2 and 6.6 um from the nearest M7 straps, against 0.7 um in
  the west column, and the 0.288 um pins (1.32 ohm/um) added about 19 mV:
  the east partitions read 47 mV, the west ones 27 mV.
- The mesh and the bumps. M8 and M9 were 1.6 um at a 20 um pitch on each
  rail, about 5 ohm a square in each direction with the sign-off command's
  0.401 ohm a square, and each 16 um bump pad covered one M9 stripe of its
  rail. VDD had 128 bumps and VSS 153, since VDD's array was offset half a
  pitch from a centred one and lost a row and a column at the edges.

Probe
=====

A diagnostic probe, not a check of the project: the grid of the copy removed
and drawn again by a variant of ``flow/scripts/pdn.tcl``, the bump file
regenerated from the variant's grid by ``scripts/bump_sources.py``, then the
sign-off drop script of each rail, as in runs/partition_grid.rst. Worst drop:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - A, as built
     - 10.17%
     - 6.75%
   * - B, A with the partitions' grid halo at 0.54 um
     - 7.22%
     - 6.74%
   * - C, B with M8 and M9 at 2.0 um on a 10 um pitch
     - 4.32%
     - 4.06%
   * - D, C with M7 on a 5.4 um pitch
     - 3.10%
     - 1.86%
   * - E, C with M7 on a 5.401 um pitch, straps 0.544 um either side of the partitions' middles
     - 2.47%
     - 1.93%
   * - F, as E on a 10.464 um pitch
     - 2.66%
     - 2.25%
   * - G, E with M8 and M9 on an 8 um pitch
     - 2.29%
     - 1.34%
   * - H, G with the bump array centred as one array of half the pitch
     - 1.36%
     - 2.29%
   * - I, H with bump columns either side of the partitions' middles
     - 2.04%
     - 1.71%
   * - J, ``flow/scripts/pdn.tcl`` of commit ``4faafd6`` with the bumps of I
     - 1.61%
     - 1.53%

In B the worst standard cell fell from 71.2 to 11.5 mV, and the partitions
were then the worst nodes. In H the rail whose bump columns fell beside the
partitions' middles dropped 9.5 mV and the other 16 mV, with 153 and 136
bumps, so the columns are placed by the partitions (I, J). J differs from I
only in the M9 offset and in the exact M7 pitch that pdn.tcl derives.

Fix
===

- ``pdn.tcl`` (commit ``4faafd6``): the partitions' grid halo is half the row
  halo; the M7 pitch divides the distance between the partition columns'
  middles (5.34 um at the frozen outline) with a VSS and a VDD strap 0.544 um
  either side of every middle; M8 and M9 are 2.0 um, their maximum width, on
  an 8 um pitch, so that every 16 um pad covers two stripes of its rail.
- ``scripts/bump_sources.py``: bump columns 34.176 um apart on each rail, five
  rail pitches between the partition columns' middles, a VDD column just
  west and a VSS column just east of each; rows 40 um apart, VSS half a pitch
  from VDD. At the frozen outline it gives 180 VDD and 170 VSS bumps
  (signoff/cobia_prs.bumps.toml).

The probe redrew the grid on a routed database at the old outline (347.136 x
694.08 um), so the top at the frozen outline can differ; only its sign-off
run decides. M7 straps now take about twice the tracks they took (two 0.544
um straps each 5.34 um against 10.8 um), which the top's next global route
has to show it can bear. The V7 and V8 arrays at 2 um wide straps have not
yet been through the sign-off command's DRC.
