==============================
Routing of the partition
==============================

Global route runs from the clock tree database with the 29 ps stage margin and
repairs setup and hold on global-route parasitics before detailed routing
(``make route-part``).

First global route: overflow at the program memory
==================================================

With the program memory halfway up the east column and the platform's 25% of
every layer held back, global route used 31% of the tracks and still ended
with 23 overflows on M5 after 60 extra iterations:

.. code-block:: text

   M5              495128        138666           28.01%             0 /  1 / 23
   [INFO GRT-0018] Total wirelength: 480962 um
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed gcell lay in the extraction channel, at x 105 to 125 um and
y 45 to 51 um, the program memory's south-west corner. The memory stood from
y 49 to 96 um with its 600 pins on its west edge, and the vector registers sat
both north and south of it by the east edge, so the program word's nets
wrapped round both corners. A second attempt with 15% held back, which the
placement database did not yet carry, overflowed in the same place.

Second global route: program memory at the south end
====================================================

The program memory now stands at the south end of its column, so the vector
registers and the output logic above it form one region by the output pins,
and the floorplan holds back 15% of each layer. The placement, the clock tree
and global route were run again from the floorplan.

.. code-block:: text

   M5              494882        115522           23.34%             0 /  0 /  0
   Total          2280314        574984           25.22%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 393390 um

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - wire length (um)
     - setup WNS after repair (ps), 29 ps margin
     - hold buffers added
   * - first
     - 23 (M5)
     - 480,962
     - not reached
     - not reached
   * - second
     - 0
     - 393,390
     - +1.1
     - 512

The wire length fell by 18%, and placement improved too (WNS at the 95 ps
margin -28.5 ps before, -16.7 ps after). Both changes went in together, so the
share of each is not known.
