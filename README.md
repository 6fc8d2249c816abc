# Cobia-PRS

Cobia-PRS is a multi-tenant packet parser for the eight 100GbE ports of one
ingress pipe of a 6.4 Tb/s switch. Each port has a parser partition,
`cobia_part`, that walks the tenant's parse graph with one compressed-bitmap
transition lookup per cycle and fills a 512-bit header vector with four field
extractors. Eight identical hardened partitions stand around the top level,
`cobia_prs`, which registers the port buses, maps port and outer VLAN to one of
16 tenants, and carries APB4 table accesses to the 112 SRAM macros. The design
is built on ASAP7 with OpenROAD-flow-scripts at 1.0625 GHz (941 ps).

![routed partition](runs/pictures/cobia_part_routed.png)

The routed partition: the 14 SRAM macros (blue) in their columns, with the
logic channels between them and the pins (red) on the west, east and north
edges.

Status: first full pass, not signed off. The RTL is frozen at `0d5952a`
(specification, section RTL freeze), with the outline that 53% partition
utilization gives. The partition is built to GDS and the sign-off command ran
whole on it. The top reaches its clock tree, and its global route does not
converge, so the top has no GDS and no sign-off run. `signoff/pending` lists
every open item with its figure. The records of the passes are
runs/first_pass.rst and runs/top_route.rst.

## Targets and results

The partition figures come from `make final-part` at `a87f4fa` (layout) and
`signoff run signoff/cobia_part.toml` on its GDS, the top figures from
`make route-top` at `b56fcc2` on the routed partition's views. Sign-off
timing is at SS and FF with extracted parasitics and 5% derates. Paths that
touch the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| latency, first header beat to last vector beat | at most 48 cycles, identical | 48 max, 48 min | bench `workload` in the partition's sign-off run, RTL `0d5952a` |
| throughput per port | at least 151.8 Mpps | 151.81 Mpps | bench `workload` in the partition's sign-off run, RTL `0d5952a` |
| partition cells | about 24,000 (estimate) | 25,372 at synthesis with `EXTRACTORS` = 4; 35,517 routed | sign-off run; runs/first_pass.rst |
| partition setup at sign-off | at least 0 | +15.3 ps | sign-off run on `make final-part`, `a87f4fa` |
| partition hold at sign-off | at least 0 | -7.7 ps at FF, 18 memory inputs (miss) | same |
| partition static drop | at most 0.5% a rail | 1.41% VDD, 1.36% VSS (miss) | same |
| partition DRC, LVS, antennas | signoff | pass | same |
| partition setup, clock tree | zero at the 57 ps margin | -7.6 ps (miss); hold +6.9 ps after 6,464 hold buffers | `make final-part`, `a87f4fa` |
| partition setup, global route | zero at the 29 ps margin | +3.3 ps; no overflow | same |
| SLVT share | at most 32% | 6.5% of the partition's cells | `make slvt-share-part`, `f55fb1e` |
| partition utilization | 53% | 55.8% (the frozen outline gives 53.4%) | `make utilization`, `f55fb1e` |
| port-register skew | 5% of the period (47 ps) from the mean | 49.7 ps at SS (miss), 42.4 ps at FF | `make port-skew-part-SS`, `f55fb1e` |
| global-route against extracted slack | 90% of 1,000 endpoints within 20 ps | 72% (miss) | `make correlation-part`, `f55fb1e` |
| scan shift | every chain | 8 of 8 partition chains (top not run) | `make check-scan-shift-part`, `f55fb1e` |
| coverage | 90% of lines and branches | passes at both levels (3 of 3 items each) | `make test`, `485b216` |
| mutants | 26 of 30 and 14 of 20 caught | 48 of 50 at the top; one survivor argued unreachable (tb/README.rst) | `make test`, `08d1a00` |
| bridge hold rule | specification, APB crossing | 234 hold pulses, each seen by pclk (`make check-hold-rule`) | `08d1a00` |
| no control output unknown after reset | four-state simulation | passes (`make check-reset-x`) | `0d5952a` |
| channels between partitions | at most 12 um | 11.904 um | flow/cobia_prs/config.mk |
| top setup, clock tree | zero at the 57 ps margin | -298.7 ps; hold -13.3 ps after 14,594 hold buffers (miss) | `make cts-top`, `e410a86` (runs/top_route.rst) |
| top global route | no overflow | did not converge: 63,758 to 81,754 over 25 iterations (miss); 33,877 after 10 iterations on the balanced taps, run unfinished | `make route-top`, `b56fcc2`; `e410a86` |
| top sign-off, flat timing, top measurements | as the specification's limits | not run: no top GDS | |

## What is open

- The top's global route. The router took M7 away over the partitions; that
  is fixed, and the crossing registers now sit in their channel bands, but
  the centre of the die, where the spine meets the centre channel, is short
  of tracks, and 362 nets still have no channel inside their box
  (runs/top_route.rst). A partition that leaves M6 to the top, or top logic
  held in the strips, are the next candidates.
- The top's clock tree. The tree builder's trees over the thin strips and
  channels clocked one row's registers up to 330 ps apart at FF. The flow now
  cuts each row's registers into local taps of at most 40 um, each with a
  delay chain of its own, and clock gates get taps of their own: the taps'
  means meet their targets within -11 to +73 ps, the registers span 902 to
  1,204 ps at SS, and hold repair still adds 14,594 buffers (in an earlier
  run 11,432 of 17,951 stood in the west strip, by the input registers)
  (runs/top_route.rst).
- The partition's hold at FF: the ECO stage `make eco-part` (3 ps margin, 47
  buffers) stopped twice in its detailed route on a pin without an access
  point (DRT-1231); it now retries on that pin, and that run was still going
  when this was written, so its result, GDS and a second sign-off run are not
  done. Also open: the partition's static drop over the west memory column,
  and one register of the RTL that the rtl check cannot match.
- The partition's port-register skew and slack correlation, and the stage
  margins at placement and clock tree.
- The frozen outline (158.976 um partitions) takes effect at the next layout.
- Flat timing across the levels, and the top's own measurements and scan
  shift, which need a finished top.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `views/` | simulation models of the five SRAM macros |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and hook scripts of both levels |
| `scripts/` | the floorplan and scan check, the four-state reset simulation |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys with read_slang, OpenROAD-flow-scripts with OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3.11 (pytest for the model's tests). Only a
`signoff` run that ends in SIGNOFF PASS counts as signed off.

## Use

    make test           # what CI runs (.ci/run installs pytest and calls it)
    make place-part     # partition through placement
    make route-part     # partition through detailed routing
    make final-top      # partition to GDS, its views, then the top to GDS
    make route-top-grt  # the top to detailed route on views of the partition's global route
    make eco-part       # hold repair of the routed partition on extracted parasitics
    make signoff        # both levels rebuilt, the sign-off command and the own checks
    make pictures       # layout pictures of both routed levels
