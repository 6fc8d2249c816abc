==============================
Clock tree of the partition
==============================

The partition's tree was built four times from its placed database, at 941 ps,
SS and FF, with the 57 ps stage margin on the 28 ps uncertainty, before a run
went on to global route. Each run is ``make cts-part`` with the hooks of its
commit, on 8 threads.

First run: stock tree
=====================

The stock tree put the 22 memory clock pins on a macro tree of their own,
together with the 327 clock gates, and balanced it against the register tree
with delay buffers at the root. Repair then stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 3623 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6524 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Register clock arrivals spread from 226 to 532 ps at SS. The clock gates were
clustered in groups of up to 4 over 168 um, with an average sink wire of
161 um, and the memories came 100 to 300 ps after the registers that feed them,
while every memory input needs 50 ps of hold.

Second run: memories on the register tree
=========================================

The memory clock pins were taken off the net before the tree and joined to
the nearest leaf net afterwards. The first version of that hook could pick a
leaf below a clock gate, which would have stopped a memory's clock whenever
the gate was off. It now walks the tree from the clock port through buffers
only. The memories still came 60 to 190 ps late, because a leaf net chosen for
its distance carried a long branch. Hold repair reached the same buffer limit.

Third run: a buffer per memory, fed at the matching arrival
===========================================================

Each memory now gets a buffer beside its clock pins, fed from the register tree
net whose arrival plus the buffer and its wire comes nearest the registers'
mean arrival. The buffer allowance of hold repair is twice the default, because
about a thousand memory inputs each need a few buffers for their 50 ps of hold.

.. code-block:: text

   [INFO FLW-0022] u_lookup.u_bitmap_lo.u_macro/clk at 382 ps, registers' mean 393 ps
   [INFO FLW-0022] u_lookup.u_look_3.u_macro/rclk at 410 ps, registers' mean 393 ps
   [INFO RSZ-0032] Inserted 8421 hold buffers.
   worst slack max -79.16

Hold closed. Setup was left at -79 ps on 5 endpoints, all on the egress data
gate's enable. The enable includes the reset, which came from the partition
pin with half the period spent outside, through the whole reset fan-out, into
a clock gate clocked about 200 ps before the registers.

Fourth run: the partition registers its reset
=============================================

The top now sends the reset from the first stage of its pipeline and each
partition registers it (commit ``43b99e0``), so the reset fan-out starts at a
register inside the partition and every partition register still leaves reset
on the same edge as the top's. The bench and the four-state reset simulation
pass unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps), 57 ps margin
     - TNS (ps)
     - hold WNS (ps)
     - hold buffers
     - cells
   * - first
     - -79.1
     - -1,801
     - stopped at -49.6
     - 6,529 (limit)
     -
   * - third
     - -79.2
     - -2,350
     - 6.5
     - 8,421
     - 36,101
   * - fourth
     - -9.3
     - -18
     - 6.7
     - 7,188
     - 35,094
   * - fifth
     - -0.4
     - -0.4
     - 6.3
     - 5,568
     - 33,190

The fourth run's global route overflowed in the extraction channel at the
program memory's corners (runs/routing.rst). The fifth run has the program
memory at the south end of its column. It is the one routed, and misses the
stage's zero by 0.4 ps on one endpoint.
