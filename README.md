# Cobia-PRS

Cobia-PRS is a multi-tenant packet parser for the eight 100GbE ports of one ingress
pipe of a 6.4 Tb/s switch. Each port has a parser partition, `cobia_part`, that
walks the tenant's parse graph with one compressed-bitmap transition lookup per
cycle and fills a 512-bit header vector with four field extractors. Eight identical
hardened partitions stand around the top level, `cobia_prs`, which registers the
port buses, maps port and outer VLAN to one of 16 tenants, and carries APB4 table
accesses to the 112 SRAM macros. The design is built on ASAP7 with
OpenROAD-flow-scripts at 1.0625 GHz (941 ps).

<img src="runs/pictures/cobia_prs_frozen_routed.png" width="200" alt="routed top with its eight partitions">

The top at the frozen outline (354.048 x 707.904 um, north up) in run route-top-30
of commit `f35fd34`, routed with its violations left (runs/top_frozen.rst). Its
partitions stand in four rows, `u_part0` and `u_part1` in the north row. With one
tenant table, its wires spill over `u_part2` at 350 to 450 um.

## Sign-off state

The partition is signed off on the flow of commit `91af32a`, whose build
part-outline-3 with the hold ECO eco-part-10 gives `SIGNOFF PASS cobia_part` in
signoff-part-7. The committed partition flow has changed since
(runs/partition_clock.rst), and `a472fd9` gives the partition's miss counter a
register enable instead of a clock gate (specification, sections Clocks and RTL
freeze, design review row T5). The partition is being rebuilt, so a partition built
from this checkout is not yet signed off. The top is not signed off. The open items
stand in signoff/pending, each with its figure.

## Targets and results

The figures come from commit `c3c8f23` and the runs it names, and `a472fd9` changed
the partition RTL after those runs. The top's sign-off figures are of the design
with one tenant table, and the top with a copy for each row (`ab0f162`) has run only
through global route. Sign-off timing is at SS and FF with extracted parasitics and
5% derates. Paths that touch the SRAMs rest on their typical-only views and are
estimates. How the design reached this state is in runs/history.rst, which lists
every run record in runs/.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 1.0625 GHz, APB and scan shift at 100 MHz | clk timed at 941 ps, pclk and shift clk at 10 ns | signoff-part-7 `3d06887`, signoff-top-4 `f35fd34` |
| latency from first header beat to last vector beat, throughput per port | at most 48 cycles and identical, at least 151.8 Mpps | 48 max and 48 min, 151.81 Mpps | bench `workload` in the partition's sign-off run, RTL `0d5952a` |
| transition loop | at most five cycles | five cycles (specification, Transition loop), every stage with at least +9.9 ps of setup (estimate) | signoff-part-7 `3d06887` |
| per-layer R and C before routing | fitted to OpenRCX on this block | refitted on the routed partition's worst-path nets, no level rebuilt with it yet | runs/correlation.rst, `fd421e6` |
| coverage | 90% of lines and branches | passes at both levels (3 of 3 items each) | `make test`, `485b216` |
| mutants | 26 of 30 and 14 of 20 caught | 48 of 50 at the top, and a survivor proved equivalent with ideal synchronizers (`make -f formal.mk check-apb-queued`) | `make test`, `08d1a00` (later runs in tb/README.rst) |
| no control output unknown after reset | four-state simulation | passes | `make check-reset-x`, `0d5952a` |
| bridge hold rule | specification, APB crossing | 234 hold pulses, each seen by pclk | `make check-hold-rule`, `08d1a00` |
| CI time | about 20 minutes | not measured, since no run record times `make test` | none |
| both levels from a clean build | every target through `make signoff` | not run as one run, though part-outline-3 was built from an empty build and the top's runs were made by hand from the committed scripts | runs/partition_grid.rst, runs/top_frozen.rst |

| partition target | specification | measured | run, commit |
|---|---|---|---|
| cells and extractors | about 24,000 (estimate), 4 extractors planned and 2 to 6 accepted | 25,372 at synthesis with `EXTRACTORS` = 4, 34,991 routed | signoff-part-7 `3d06887`, eco-part-10 `91af32a`, runs/cell_count.rst `c7240a8` |
| utilization | 53% | 53.3% (53.8% with taps) of a 158.976 um square | `make utilization` on eco-part-10, `91af32a` |
| SLVT share | at most 32% | 6.9% | `make slvt-share-part`, `91af32a` |
| setup at placement | zero at the 95 ps margin | -17.6 ps (miss), +2.66 ps in the flow since | part-outline-3 `260092e`, part-clock-4 `6d2dd89` |
| setup at clock tree | zero at the 57 ps margin | +0.06 ps with hold +6.9 ps, -17.73 ps (miss) in the flow since, at the clock gate that `a472fd9` removes | part-outline-3 `260092e`, part-clock-4 `6d2dd89` |
| setup at global route | zero at the 29 ps margin, no overflow | +9.95 ps, no overflow, +2.36 ps in the flow since | part-outline-3 `260092e`, part-clock-4 `6d2dd89` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS cobia_part, 27 passed, slew, DRC, LVS, equivalence and simulations among them | signoff-part-7 `3d06887` |
| setup and hold at sign-off | at least 0 | setup +9.9 ps at SS, hold +1.8 ps at FF | same |
| static drop | at most 0.5% a rail | 0.40% VDD, 0.40% VSS | same |
| port-register skew | 5% of the period (47 ps) from the mean | 51.9 ps at SS (miss), 42.3 ps at FF, the sign-off clocks check passes | `make port-skew-part-SS` and `-FF`, `91af32a` |
| global route against extracted slack | 90% of 1,000 endpoints within 20 ps | 84.9% (miss) on the refitted layer file, 56.3% before | `make correlation-part` on part-outline-3, `fd421e6` |
| scan shift | every chain | 8 of 8 chains, 4,799 flops | `make check-scan-shift-part`, `91af32a` |

| top target | specification | measured | run, commit |
|---|---|---|---|
| cells | about 17,000 in the top, about 209,000 placed in the block | 18,430 at synthesis and 36,337 routed in the top, the block not counted as one figure | signoff-top-4 and route-top-30, `f35fd34` |
| outline | about 1:2, fixed at RTL freeze | 354.048 x 707.904 um, die area goal met | signoff-top-4 `f35fd34` |
| channels between partitions | at most 12 um | 11.904 um | `make channel-widths` on route-top-30, `f35fd34` |
| SLVT share | at most 32% | 12.5% | `make slvt-share-top` on route-top-30, `f35fd34` |
| setup at placement | zero at the 95 ps margin | -275.0 ps (miss), -296.4 ps with a table copy for each row (miss) | place-top-22 `d418db5`, place-top-35 `ab0f162` |
| setup at clock tree | zero at the 57 ps margin | -492.6 ps (miss) with hold -41.1 ps after 5,483 hold buffers, -657.1 ps with the copies (miss) | cts-top-25 `d418db5`, cts-top-35 `ab0f162` |
| global route | no overflow, zero at the 29 ps margin | 1,570 overflow and setup -331.5 ps (miss), with the copies no overflow but setup -228.1 ps (miss) | grt-top-30 `f35fd34`, grt-top-35 `ab0f162` |
| detailed route | no violations | 11,215 after the flow's two bounded iterations (miss) | route-top-30 `f35fd34` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 21 checks passed, routing, drc, lvs, slack, clocks and electrical open, and ir and levels failed only on pending rows since removed | signoff-top-4 `f35fd34` |
| setup and hold at sign-off, with port budgets of 425 ps in, 375 ps out and 4 ns on APB | at least 0 | setup -404.3 ps SS, -137.9 ps TT, met at FF, hold -89.9 ps SS, -54.7 ps FF (miss) | same |
| slew | at most 0.32 ns | 1,203 pins over at SS, 41 at FF (miss) | same |
| static drop | at most 2.5% a rail | 1.91% VDD, 1.91% VSS | same |
| DRC | no class of error beyond a stock block's | 17 of 20 rule items fail on the unfinished route (miss), and the M4.W.3 pads are gone from the GDS since merge-top-1, with drc not run again | signoff-top-4 `f35fd34`, merge-top-1 `da67930` |
| LVS | no short | 284 shorts from the unfinished route (miss) | signoff-top-4 `f35fd34` |
| port-register skew | 47 ps from the mean | 70.2 ps SS, 50.6 ps FF (miss), 65.7 ps SS in the sign-off clocks check | `make port-skew-top-SS` and `-FF` on route-top-30, `f35fd34` |
| flat timing across the levels | at least 0 | func SS setup -404.3 ps and hold -91.0 ps, func FF setup +5.4 ps and hold -62.5 ps, shift hold -61.0 ps SS and -47.3 ps FF (miss) | `make flat-timing` on route-top-30, `f35fd34` |
| global route against extracted slack | 90% of 1,000 endpoints within 20 ps | 24.0% (miss) on the refitted layer file, 19.7% before | grt-top-30 against route-top-30, `fd421e6` |
| scan shift | every chain | 17 of 17 chains, 44,326 flops | `make check-scan-shift-top` on route-top-30, `f35fd34` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels | written and read back, the abstract up to 254 ps optimistic at partition inputs | `make views`, `make check-views` and `make abstract-accuracy` on route-top-30 `f35fd34` and eco-part-10 `3d06887` (runs/abstract_accuracy.rst) |

## Tools

The project's sign-off is the installed `signoff` command (`signoff help`), and only
a run that ends in SIGNOFF PASS counts. The flow needs Yosys with read_slang,
OpenROAD-flow-scripts (/opt/orfs/flow) with OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, and Python 3.11 with pytest. SymbiYosys runs formal.mk outside CI.

| target | what it does |
|---|---|
| `make test` | what CI runs (.ci/run): model, cases, bench with coverage and mutants, four-state reset, hold rule, the placed partition's floorplan and flow checks, early sign-off of both levels |
| `make place-part`, `make route-part` | partition through placement, or through detailed route (`make grt-part` stops after global route) |
| `make eco-part` | partition to GDS, then hold repair of the routed partition by threshold swap |
| `make final-top` | the partition's ECO and views, then the top through its own global route stage, detailed route and GDS merge |
| `make route-top-grt` | the top to detailed route on views of the partition's global route |
| `make views`, `make check-views` | hand-off views of both levels in build/views (doc/integration.rst), then each read back |
| `make abstract-accuracy` | the top on the partition's Liberty view against the flat netlist, SS and FF, both modes |
| `make measure` | flat timing, port-register skew, correlation, SLVT share, utilization and channel widths, each also alone |
| `make check-scan-shift-part`, `-top` | scan shift simulation through every chain |
| `make signoff` | both levels to GDS with their views, the sign-off command on each, then the project's own checks |
| `make pictures` | layout pictures of both routed levels |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/`, `views/` | SystemVerilog of both levels, one module per file, and simulation models of the five SRAM macros |
| `model/`, `tests/cases/` | reference model and the cases that its generator writes |
| `tb/` | self-checking top-level testbench, its probe and the bridge proof |
| `constraints/`, `flow/` | SDC of each level and mode, and the OpenROAD-flow-scripts configurations, hook scripts and layer RC |
| `scripts/` | floorplan, scan, reset, view and measurement scripts |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `runs/` | table of runs (runs.csv), run records and layout pictures |
