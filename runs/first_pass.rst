=====================================
First full pass of both levels
=====================================

The partition was built from synthesis to GDS with the per-layer RC fitted
to OpenRCX (``make final-part``, commit ``a87f4fa`` for the flow and the
partition RTL of ``cc3f0be``), and the sign-off command ran whole on it. The
top was started on views of the partition's global-route database while the
partition was in detailed route (``make route-top-grt``) and stopped at
global route.

Partition
=========

Detailed route took 2 h 33 min on 8 threads and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 338962 um.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - margin (ps)
     - hold (ps)
     - cells
   * - placement
     - -9.4
     - 95
     - not repaired
     - 26,537
   * - clock tree
     - -7.6
     - 57
     - +6.9 after 6,464 hold buffers
     - 34,462
   * - global route
     - +3.3
     - 29
     - +8.0 after 525 hold buffers
     -
   * - sign-off, SS and FF
     - +15.3
     - 0
     - -7.7 at FF
     - 35,517

The whole sign-off run (``signoff run signoff/cobia_part.toml --record``)
failed three items of its own. Every other failure it printed was a row of
``signoff/pending`` under which nothing failed any more.

.. code-block:: text

   fail hold/func/FF: -0.007706 ns (at least 0), u_tblacc.g_stage[1].word[27]$_DFF_P_/QN
        to u_lookup.u_trans_hi.u_macro/wd_in[59]; 18 of 11263 endpoints miss, by 0.04294 ns in all
   fail drop/VDD: 1.407 % (at most 0.5), 9.85 mV at u_lookup.u_look_3.u_macro (14.98, 48.816)
   fail registers: 1 of 4939 registers' next states differ from the RTL: u_lookup.index_low_q[0]

The hold misses are memory inputs whose hold the flow repaired on global-route
parasitics with an 8 ps margin, and which lose up to 16 ps to the extracted
ones. A stage of its own (``make eco-part``, flow/scripts/eco_hold.tcl)
repairs hold on the extracted parasitics, places only the new buffers and
routes only their nets again. With a 12 ps margin it added 859 buffers and
rerouted 1,708 nets; its detailed route was still running when this record
was written, so its result is not recorded here.

The drop sits over the lookahead memories of the west column, whose own
straps end at M6. The unmatched register is reported by the rtl check only.
The equivalence of the final netlist with the synthesized one passes, so the
register was removed or merged in synthesis. Which of the two is not read yet.

Worst paths of the partition (sign-off run):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - start
     - end
     - slack (ps)
   * - func SS setup
     - ``u_extract.step1_base[0]``
     - ``u_extract.g_extractor[1].field_q[12]``
     - +15.3
   * - func FF hold
     - ``u_tblacc.g_stage[1].word[27]``
     - ``u_lookup.u_trans_hi.u_macro``
     - -7.7
   * - shift SS setup
     - ``tbl_sel``
     - ``u_tblacc.u_request_gate.u_cell``
     - +4,578.9
   * - shift FF hold
     - ``u_tblacc.g_stage[1].word[27]``
     - ``u_lookup.u_trans_hi.u_macro``
     - -7.7

The own measurements on the final partition (measure.mk) gave a utilization
of 55.8%, 6.5% SLVT cells, a scan shift through all 8 chains, a port-register
skew of 72.3 ps at SS whose furthest register is 49.7 ps from the mean (limit
47 ps), and a correlation of 72% of the 1,000 worst endpoints within 20 ps
(limit 90%). Global route is optimistic by 10.4 ps on average, most of the
outliers in ``u_extract``.

Top clock tree
==============

The first tree on the partition's views left the top at -360 ps before
repair. Two causes showed in the paths:

.. code-block:: text

   30.33   68.49 ^ clkbuf_trunk_0/Y (BUFx24_ASAP7_75t_L)
   60.85  451.99 ^ clkbuf_trunk_3/Y (BUFx24_ASAP7_75t_L)
  374.35 1120.46 ^ clone_1_clkbuf_chain_3_13/Y (BUFx4_ASAP7_75t_L)

The trunk buffers stand one after another down the spine, so row 3 saw the
clock 380 ps after row 0, and the tree builder cloned the last link of a
register chain into a net that it was not told to build, which a BUFx4 then
drove directly. Each row now has a balance chain between its trunk buffer and
its partition pin buffers, sized after the tree, the last chain links and
the clock gates are held in place while the tree is built, and the register
chains aim at the middle of the view's earliest and latest partition register
(361 ps at SS). The rows' partition pins then stood within 13 ps of each
other (656 to 669 ps) and each row's registers within 7 ps of their target:

.. code-block:: text

   [INFO FLW-0025] row 0: partition clock pins at 656 ps, registers 5 ps off the partitions' registers
   [INFO FLW-0025] row 3: partition clock pins at 658 ps, registers 3 ps off the partitions' registers

Setup repair reached -35.8 ps, but hold repair stopped at -190.9 ps on scan
links, and setup ended at -175.7 ps. A row's own registers lie in both strips,
the row channels and the north strip, across the whole die width, and one
tree serves them all, so at FF the row's registers are clocked 330 ps apart
(the input register ``u_port_in.part_data[1639]`` at 836 ps, the reference
register of the port budgets at 509 ps). The next attempt splits each row's
registers by strip and channel, each group with a chain of its own.

Top global route
================

Global route of the top did not converge. Three rounds of 30 extra
iterations each, the later ones after the router had dropped the clock nets'
non-default rules, still ended with overflow, and the run was stopped after
about 50 minutes. A probe with five iterations and the congestion allowed
was run to find the congested places; its result is not part of this record.
The top therefore has no detailed route, GDS or sign-off run, and every
``cobia_prs`` item stays in ``signoff/pending``.

Not run or not checked
======================

- The ECO stage's route, GDS, views and a second sign-off run of the
  partition.
- The top from detailed route on, flat timing, the top's own measurements and
  its scan shift.
- The cause of the unmatched register in the rtl check.
