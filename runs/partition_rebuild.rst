=======================
Partition: the rebuild
=======================

The partition was rebuilt once with every change since its sign-off on the
flow of ``91af32a``: the memory clocks taken early and the placement repair
of ``cf90d0b`` (runs/partition_clock.rst), the per-layer R and C refitted on
the worst paths' nets (``fd421e6``, runs/correlation.rst), and the miss
counter's event registered (``48112cf``). Each build ran ``make eco-part
abstract-part`` in a clean checkout with an empty ``build/``, at 8 threads.

The miss counter
================

part-clock-4 missed the clock tree stage's 57 ps margin by 17.7 ps at one
endpoint, the enable of ``u_tblacc.g_counter[3].u_counter_gate``. The miss
event is ``packet_start & ~hdr_hit``, so the enable comes from an input port
with half the period left at the pin, while the gate's clock pin sees the
clock under its own tree, about 190 ps before the registers' mean.

part-build-1 (``a472fd9``) gave the miss counter a register enable and no
gate. Synthesis folded the enable into the increment, so ``hdr_hit`` ran
through a chain of 16 OR gates into the counter's top bit::

   0*  ... | -359.759 | ... | u_tblacc.g_counter\[3\].value\[31\]$_SDFFE_PN0P_/D
   final | ... | -357.612 | ... | u_tblacc.g_counter\[3\].value\[31\]$_SDFFE_PN0P_/D
   [INFO FLW-0009] Clock clk slack -296.859            (global route)

A ``keep`` on the incremented value did not stop it (a synthesis trial,
-46.9 ps at ideal clocks at ``value[20]``), and the build was stopped in
detailed route. part-build-2 (``48112cf``) keeps the gate and registers the
miss event, so the counter counts it one cycle later (specification, Clocks,
and review row T5).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - part-clock-4 (``6d2dd89``)
     - part-build-2 (``48112cf``)
   * - placement setup, 95 ps margin
     - +2.66 ps
     - +2.72 ps
   * - clock tree setup, 57 ps margin
     - -17.73 ps
     - -3.84 ps
   * - clock tree hold, 8 ps margin
     - +6.69 ps
     - -3.72 ps (``u_tblacc.g_stage[2].word[1]``, a shift path)
   * - global route setup, 29 ps margin
     - +2.36 ps
     - +11.38 ps
