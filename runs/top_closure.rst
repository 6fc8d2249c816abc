==============================
Top: closing the clock tree
==============================

Clock gates' registers
======================

Both runs are clock tree stages from the same top placement (the one
``3_place.odb``, copied into a flow variant of each run). cts-top-41 ran the
clock scripts of ``12c49d7``, and its log gives no thread count. cts-top-42
ran ``d450c5d`` at 4 threads. Their logs agree line for line up to the tap
balance (128 repeaters, 99 taps, the same row and register chains).

Cause
-----

cts-top-41 balanced every tap by its registers' mean, but its top registers
still spread over 258 ps at SS:

.. code-block:: text

   [INFO FLW-0040] row 0: 32 of 32 taps from -11 to 13 ps off the target
   [INFO FLW-0052] clkbuf_tap_0_28 (gate) at 349 538: 126 registers, 17 links, slow +1 ps, fast -3 ps
   [INFO FLW-0052] clkbuf_tap_0_29 (gate) at 348 617: 79 registers, 15 links, slow -6 ps, fast -9 ps
   [INFO FLW-0027] slow: top registers from 855 to 1113 ps
   [INFO FLW-0027] fast: top registers from 504 to 661 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 631 hold buffers.
   worst slack min -55.92

Its database was probed with a scratch script, which is not part of the
repository. The script walks each register's clock pin up to its tap and its
clock gate. It reads each arrival midway between early and late, as the
flow's tap means do, against the row's target (its partition clock pins'
late arrival plus the partition's insertion delay). The registers
without a clock gate were within -13 to +16 ps of their target at SS and -23
to +5 ps at FF. So no tap over a long strip is off, and every register more
than 40 ps off sits behind a clock gate (190 at SS, 137 at FF).

A gate tap feeds all the clock gates of its zone within the tap span, and it
was balanced by the mean of all their registers. The gates' own delays
differ, because each ICGx1 drives the first buffer (BUFx24) of the tree that
the tree builder grew at the centre of its registers:

.. list-table::
   :header-rows: 1

   * - clock gate
     - tap
     - wire to its tree
     - gate delay, slew at SS
     - registers at SS
   * - ``u_apb.u_tenant_gate``
     - 0_29
     - 133 um
     - 174 ps, 419 ps
     - +104 to +160 ps
   * - ``u_tblbus.g_row[0].u_row_gate``
     - 0_29
     - 35 um
     - 71 ps, 139 ps
     - -96 to -94 ps
   * - ``u_apb.u_response_gate``
     - 0_28
     - 88 um
     - 129 ps, 290 ps
     - +66 to +126 ps
   * - ``u_tblbus.u_root_gate``
     - 0_28
     - 83 um
     - 123 ps, 276 ps
     - +31 to +46 ps
   * - ``u_tblbus.g_row[1].u_row_gate``
     - 0_28
     - 8 um
     - 40 ps, 63 ps
     - -98 to -91 ps

Tap 0_29 met its target at -6 ps while the tenant gate's registers stood
125 ps late on average and the row 0 gate's 95 ps early. The APB registers
lie along 150 um of the north strip and 140 um of the east strip, while all
these gates stand in the east strip. Hold repair stopped at the scan path into
the tenant gate's registers (report_checks on the stage's database):

.. code-block:: text

   u_apb.tenant_index[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  688.77  632.84  -55.92 (VIOLATED)
   u_apb.tenant_wdata[22]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  696.73  664.71  -32.02 (VIOLATED)

The tenant table copies' gate taps in the west strip mix gates in the same
way, only less: the 64 key gates' registers were -26 to +47 ps off at SS and
the 64 act gates' -32 to +35 ps.

Fix
---

In ``clock_top_post.tcl`` (commit ``d450c5d``) a gate tap's links follow its
latest clock gate instead of the mean. Every other gate of the tap then gets
links of its own, placed next to its clock pin, until its registers' mean meets
the row's target. Like the tap links, these are added and taken again at every
balance pass. The partition clock pins and the row chains are left as they
were. FLW-0057 reports each gate and FLW-0058 the furthest register behind
any gate:

.. code-block:: text

   [INFO FLW-0057] u_apb.u_tenant_gate.u_cell under clkbuf_tap_0_29: 32 registers, 1 links, slow +0 ps (-21 to +35), fast -10 ps (-31 to +26)
   [INFO FLW-0057] u_tblbus.g_row\[0\].u_row_gate.u_cell under clkbuf_tap_0_29: 47 registers, 10 links, slow +1 ps (-0 to +2), fast -2 ps (-3 to -0)
   [INFO FLW-0057] u_apb.u_response_gate.u_cell under clkbuf_tap_0_28: 32 registers, 2 links, slow -10 ps (-31 to +29), fast -13 ps (-31 to +18)
   [INFO FLW-0058] clock gates: 135 gates, furthest register +35 ps off its row's target at slow and -31 ps at fast
   [INFO FLW-0027] slow: top registers from 922 to 989 ps
   [INFO FLW-0027] fast: top registers from 532 to 609 ps
   [INFO RSZ-0032] Inserted 691 hold buffers.
   worst slack max -286.08
   worst slack min -22.80

The gates' delays shrink more at FF than a link's (the tenant gate's from
174 to 67 ps, a link's by about two fifths), but the gates' registers now
stand within about 30 ps at both corners. The worst hold path has moved from the tenant gate's scan
input to the header inputs (``u_port_in.part_data[1870]``, -22.8 ps). These
inputs' hold is set by the clock latency of the input budget (the pending
row top_clock_spread).

Figures
-------

Offsets are from the row's target, partition clock pin plus the partition's
insertion delay (FLW-0040 and FLW-0051 for taps, the probe for registers).
Each log has one RSZ-0032 line.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-top-41 (``12c49d7``)
     - cts-top-42 (``d450c5d``)
   * - top registers, SS (FLW-0027)
     - 855 to 1,113 ps
     - 922 to 989 ps
   * - top registers, FF (FLW-0027)
     - 504 to 661 ps
     - 532 to 609 ps
   * - gated registers from the target, SS
     - -98 to +160 ps
     - -31 to +35 ps
   * - gated registers from the target, FF
     - -59 to +98 ps
     - -31 to +26 ps
   * - registers more than 40 ps off, SS / FF
     - 190 / 137
     - 0 / 0
   * - registers more than 30 ps off, SS / FF
     - 395 / 157
     - 4 / 5
   * - taps from the target, SS
     - -11 to +13 ps
     - -11 to +13 ps
   * - taps from the target, FF
     - -22 to +12 ps
     - -22 to +10 ps
   * - partition clock pins, SS (latest)
     - 632.2 to 643.6 ps
     - 632.2 to 643.6 ps
   * - links in taps, at clock gates
     - 543, 0
     - 507, 392
   * - hold violations before repair (RSZ-0046)
     - 5,577
     - 5,835
   * - hold buffers (RSZ-0032)
     - 631
     - 691
   * - worst setup, TNS
     - -286.07 ps, -29,009 ps
     - -286.08 ps, -30,724 ps
   * - worst hold
     - -55.92 ps (``u_apb.tenant_index[4]/SI``)
     - -22.80 ps (``u_port_in.part_data[1870]/D``)

Not done
--------

The registers furthest out in cts-top-42 are those of the two APB gates. Their
trees span 56 and 60 ps at SS (the north strip's leaf against the east
strip's), and the 22 ps link step cannot centre them closer. The ICGx1
outputs that drive long wires (the tenant gate at 419 ps of slew at SS) are
left as they were. A larger gate cell, or a gate placed at its registers'
centre, was not tried. Both runs stop at the clock tree stage, and neither
was taken through global route or sign-off. The fast corner's hold after
repair was not probed apart from the stage's own report.
