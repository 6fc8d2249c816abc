==========================================
Partition cell count and EXTRACTORS choice
==========================================

The partition was synthesized by the flow's own synthesis script
(``flow/scripts/synth.tcl``, ASAP7 LVT and RVT, WC corner) at commit
``c7240a8``, once for each accepted value of ``EXTRACTORS``, by overriding the
top parameter of ``cobia_part`` (``VERILOG_TOP_PARAMS``). Counts are taken
from the flow's ``synth_stat.txt`` and include the 14 macros and the 327 clock
gates, before placement, repair and scan.

.. list-table::
   :header-rows: 1

   * - EXTRACTORS
     - cells
     - flops
     - cell area (um2, macros included)
     - distance from 24,000
   * - 2
     - 20,407
     - 4,595
     - 10,775
     - -3,593
   * - 3
     - 22,532
     - 4,703
     - 11,018
     - -1,468
   * - 4
     - 25,231
     - 4,811
     - 11,290
     - +1,231
   * - 5
     - 27,762
     - 4,919
     - 11,565
     - +3,762
   * - 6
     - 30,365
     - 5,027
     - 11,839
     - +6,365

Each extractor adds about 2,560 cells and 108 flops. The value nearest the
24,000 cells of the estimate is 4, the planned value, so ``EXTRACTORS`` stays
at 4 and the cases of the reference model are generated for 4.

An earlier count, on the partition RTL as it stood about 40 minutes before
that commit, gave 20,505, 22,810, 25,478, 28,098 and 30,633 cells for 2 to 6.
There 3 was nearer (by 1,190 against 1,478). The final RTL gates the vector
registers per byte, which removed their hold multiplexers and moved the count
of every value down, and the choice was made on the count of the committed
RTL.
