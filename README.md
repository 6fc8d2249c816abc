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
edges. The routed top of this pass (final-top-16) is in
runs/pictures/cobia_prs_routed.png: the eight partitions, the strips, the
spine and channels, and top wires spilling over the west partitions beside
rows 1 and 2.

Status: first full pass done, not signed off. The RTL is frozen at `0d5952a`
(specification, section RTL freeze), with the outline that 53% partition
utilization gives. Both levels have a GDS and a whole run of the sign-off
command, every miss listed in `signoff/pending`. The partition at the frozen
outline (runs `part-outline-2` and `signoff-part-4`, flow of `22c7c25`,
recorded in `87bbf5b`) fails only its static drop, 0.60% and 0.51% against
0.5%, at four memory clock buffers beside the west column's lookahead
memories. The top (`final-top-16`, commit `51579a9`, sign-off runs
`signoff-top-2` and, with `--record`, `signoff-top-3`) was built at the outline
before the freeze on the first pass's partition and is routed dirty: its
global route never converged and its detailed route was bounded to two
iterations (24,295 violations), so routing, DRC, LVS, slack, electrical rules,
clocks and static drop stay open. Committed and not yet built into a top: pins
that face their buses (`e5ccd3b`), and a top grid and bump map (`4faafd6`,
`0a0a7f8`) whose probe on a copy of `final-top-16` reads 1.61% and 1.53%
against the run's 10.17% and 6.75%. Records: runs/first_pass.rst,
runs/top_route.rst, runs/spine_route.rst, runs/top_signoff.rst,
runs/partition_grid.rst, runs/top_grid.rst, runs/worst_paths.rst.

## Targets and results

The partition figures come from `make eco-part` at the frozen outline
(`part-outline-2`, the routed partition with 107 cells given a slower
threshold flavour) and `signoff run signoff/cobia_part.toml` on it
(`signoff-part-4`); the top figures from the runs named in the table, on the
first pass's partition. Sign-off timing is at SS and FF with extracted
parasitics and 5% derates. Paths that touch the SRAMs rest on their
typical-only views and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| latency, first header beat to last vector beat | at most 48 cycles, identical | 48 max, 48 min | bench `workload` in the partition's sign-off run, RTL `0d5952a` |
| throughput per port | at least 151.8 Mpps | 151.81 Mpps | same |
| partition cells | about 24,000 (estimate) | 25,372 at synthesis with `EXTRACTORS` = 4; 34,929 routed | sign-off run; runs/first_pass.rst |
| partition setup at sign-off | at least 0 | +6.6 ps | `signoff-part-4` on `part-outline-2` |
| partition hold at sign-off | at least 0 | +0.4 ps | same |
| partition static drop | at most 0.5% a rail | 0.60% VDD, 0.51% VSS (miss; first pass 1.41% and 1.36%) | same |
| partition DRC, LVS, equivalence, RTL, gate simulation, every other check | signoff | pass | same |
| partition setup, clock tree | zero at the 57 ps margin | -0.26 ps (miss); hold +6.7 ps | `part-outline-1`, `706608d` |
| partition setup, global route | zero at the 29 ps margin | +11.2 ps; no overflow | same |
| SLVT share | at most 32% | 6.9% of the partition's cells | `make slvt-share-part`, `part-outline-2` |
| partition utilization | 53% | 53.2% (53.8% with taps) | `make utilization`, `part-outline-2` |
| port-register skew | 5% of the period (47 ps) from the mean | 51.2 ps at SS (miss), 42.0 ps at FF; the sign-off command's clocks check passes | `make port-skew-part-SS`, `part-outline-2` |
| global-route against extracted slack | 90% of 1,000 endpoints within 20 ps | 69.7% (miss) | `make correlation-part`, `part-outline-2` |
| scan shift | every chain | 8 of 8 partition chains, 4,799 flops | `make check-scan-shift-part`, `part-outline-2` |
| coverage | 90% of lines and branches | passes at both levels (3 of 3 items each) | `make test`, `485b216` |
| mutants | 26 of 30 and 14 of 20 caught | 48 of 50 at the top; one survivor argued unreachable (tb/README.rst) | `make test`, `08d1a00` |
| bridge hold rule | specification, APB crossing | 234 hold pulses, each seen by pclk (`make check-hold-rule`) | `08d1a00` |
| no control output unknown after reset | four-state simulation | passes (`make check-reset-x`) | `0d5952a` |
| channels between partitions | at most 12 um | 11.904 um | flow/cobia_prs/config.mk |
| top setup, placement | zero at the 95 ps margin | -79.7 ps (miss) | grt-top-spine, `796979e` (runs/spine_route.rst) |
| top setup, clock tree | zero at the 57 ps margin | -332.8 ps; hold -24.4 ps after 12,284 hold buffers (miss) | same |
| top global route | no overflow | 8,569 in the router's final table after 15 iterations (miss); setup -845.7 ps, hold -181.5 ps on its parasitics, unrepaired | `make route-top`, `7d95ed3` (route-top-14) |
| top detailed route | no violations | 51,508 violations after its first iteration (miss); stopped in the second, which would have taken about 48 minutes | same |
| top detailed route, two iterations | no violations | 24,295 (miss) | route-top-16, `3d7e19a` |
| top sign-off | SIGNOFF PASS | FAIL: open routing, drc, lvs, ir, slack, clocks, electrical, levels; record failed only on its stale pending row, now removed | signoff-top-3 with `--record` on final-top-16 (runs/top_signoff.rst) |
| top setup and hold at sign-off | at least 0 | setup -642.2 ps SS; hold -140.5 ps SS, -133.9 ps FF (miss) | same |
| top static drop | at most 2.5% a rail | 10.17% VDD, 6.75% VSS (miss); 1.61% and 1.53% in a probe of the grid of `4faafd6` on a copy of final-top-16 | signoff-top-2; runs/top_grid.rst |
| flat timing across the levels | at least 0 | func SS setup -642.2, hold -153.7 ps; func FF hold -180.9 ps (miss) | `make flat-timing`, `3dfa3fd` |
| top scan shift | every chain | 17 of 17 chains, 44,326 flops | `make check-scan-shift-top`, final-top-16 |
| top SLVT share, channels | at most 32%; at most 12 um | 8.1%; 11.904 um | final-top-16 |
| top port-register skew | 47 ps from the mean | 101.2 ps SS, 117.8 ps FF (miss) | `make port-skew-top-SS`, final-top-16 |
| top global-route against extracted slack | 90% within 20 ps | 44.7% (miss) | `make correlation-top`, final-top-16 |

## What is open

- The top at the frozen outline. No top has been built with the frozen
  outline, the pins of `e5ccd3b` or the grid of `4faafd6`. Its routing is the
  largest miss: nearly all overflow and violations of `final-top-16` sit in
  the west strip beside rows 1 and 2, where the tenant table stands and both
  header buses of a row ran vertically (runs/top_signoff.rst). The new grid
  takes about twice the M7 tracks of the old one.
- Static drop. The partition reads 0.60% and 0.51% against 0.5%, at memory
  clock buffers left at their rows' start 1.3 um from a strap
  (runs/partition_grid.rst). The top read 10.17% and 6.75%; its new grid is
  judged only by a probe (runs/top_grid.rst).
- Top timing: setup -642 ps on the table bus, hold -134 to -181 ps from the
  tree's balance at the slow corner only, port-register skew about 100 ps.
- The stage margins, the correlation at both levels, and the partition's
  port-register skew at SS (51.2 ps against 47).
- Per-layer R and C (flow/rc/layer_rc.tcl) are still those fitted on the
  first pass's routed partition; `make layer-rc` has not been run on the
  partition at the frozen outline.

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
    make eco-part       # hold repair of the routed partition by threshold swap
    make signoff        # both levels rebuilt, the sign-off command and the own checks
    make pictures       # layout pictures of both routed levels
