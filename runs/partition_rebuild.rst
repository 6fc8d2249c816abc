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
   * - detailed route
     - not run
     - 0 violations after 1 h 43 min at 8 threads

The routed partition read -36.4 ps of hold at FF on its extraction before the
hold ECO and -26.1 ps after it (``eco_vt.tcl``: 485 cells swapped to a slower
flavour in six rounds, 85 endpoints left under the 10 ps margin, setup
+35.3 ps).

Sign-off
========

signoff-part-8 ran ``signoff run signoff/cobia_part.toml -j 8 --record`` on
part-build-2 (commit ``14bd7b9``, whose partition RTL and flow are those of
``48112cf``)::

   FAIL  electrical   11 of 13 items passed
   FAIL  slack        34 of 36 items passed
   FAIL  clocks       7 of 10 items passed
   SIGNOFF FAIL cobia_part (not signed off): 25 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-part-7 (``3d06887``, flow of ``91af32a``)
     - signoff-part-8 (part-build-2)
   * - setup, SS
     - +9.9 ps
     - +35.3 ps
   * - hold, FF
     - +1.8 ps
     - -26.1 ps, 33 endpoints (``u_sched.pending_root[6]/SI``, a scan hop, then ``hdr_sop``, ``hdr_hit`` and ``hdr_root`` into their registers)
   * - port-register skew from the mean, SS / TT / FF
     - within 47 ps
     - 72.2 / 75.1 / 77.3 ps, 63 of 630 port registers over (``u_tblacc.request_new`` late)
   * - slew
     - met
     - 2 pins over at SS (0.3218 and 0.3202 ns against 0.32)
   * - DRC, LVS, static drop, equivalence, simulations
     - pass
     - pass

So the memory clocks taken early and the other clock tree changes of
``cf90d0b`` gave setup margin but broke the port registers' skew, which the
clock tree stage's own estimate had put at 47.5 ps (part-clock-4), and the
extracted hold at the inputs. The partition signed off stays the one of
signoff-part-7.

Hold ECO with buffers
=====================

eco-part-11 tried a scripted stage after the threshold swap that puts kit
hold buffers (HB1 to HB4) ahead of each endpoint still under the margin, with
every other cell locked, and routes only the touched nets again. All 86
buffers failed legalization (``DPL-0036``), because the fill of the routed
partition includes the kit's decap cells, which ``remove_fillers`` keeps, so
no free site was left. The script was not committed. Removing the decaps
near each endpoint before legalization is the next step.

Own checks
==========

On part-build-2 with signoff-part-8's parasitics (commit ``14bd7b9``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make correlation-part`` (global route against extracted slack, SS, func, on the refitted layer RC)
     - 82.1% of 1,000 endpoints within 20 ps (miss, 90% needed), mean +3.2 ps, from -41.3 to +73.6 ps
   * - ``make port-skew-part-SS`` and ``-FF``
     - furthest port register 72.2 ps (SS) and 77.3 ps (FF) from the mean of all registers (miss)
   * - ``make slvt-share-part``
     - 7.2% of standard cells (pass)
   * - ``make utilization``
     - 52.7% of the core, 53.3% with taps (pass)

Scan shift, the views and the abstract accuracy were not run on part-build-2.
