# Cobia-PRS

Cobia-PRS is a multi-tenant packet parser for the eight 100GbE ports of one
ingress pipe of a 6.4 Tb/s switch. Each port has a parser partition,
`cobia_part`, that walks the tenant's parse graph with one compressed-bitmap
transition lookup per cycle and fills a 512-bit header vector with four field
extractors. Eight identical hardened partitions stand around the top level,
`cobia_prs`, which registers the port buses, maps port and outer VLAN to one of
16 tenants, and carries APB4 table accesses to the 112 SRAM macros. The design
is built on ASAP7 with OpenROAD-flow-scripts at 1.0625 GHz (941 ps).

![placed top level](runs/pictures/cobia_prs_placed_small.png)

The placed top: eight partitions (blue, with their pins in red) in two
columns and four rows, the strips and channels between them.

Status: first full pass in progress, not signed off. The partition is routed
to its detailed-route database at commit `cc3f0be` (runs/clock_tree.rst,
runs/routing.rst); its finish stage, GDS, views and whole sign-off run, and the
whole top from clock tree on, are not done yet. RTL freeze is not declared.
`signoff/pending` lists every open item.

## Targets and results

Figures are from the runs named here, at the commits given. The placement
figures come from `make place-part abstract-part place-top` at `6d04a6e`
(runs/placement.rst); the commits after it up to `19b11d3` change only checks,
pictures and the added TT view of the partition, not the layout. Placement figures
are at SS (0.63 V, 100 C) with 5% derates, 10% on the typical-only SRAM
views, 28 ps uncertainty and the 95 ps placement margin, so they rest on the
SRAMs' typical-only views and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| partition setup at placement | within 5% of the period (-47 ps) | -11.7 ps WNS, -128 ps TNS | `make place-part`, `6d04a6e` |
| top setup at placement | within 5% of the period (-47 ps) | -38.6 ps WNS, -55 ps TNS | `make place-top`, `6d04a6e` |
| latency, first header beat to last vector beat | at most 48 cycles, identical | 48 max, 48 min | bench `workload` in `make test`, `19b11d3` |
| throughput per port | at least 151.8 Mpps | 151.81 Mpps | bench `workload` in `make test`, `19b11d3` |
| partition cells | about 24,000 (estimate) | 25,231 at synthesis with `EXTRACTORS` = 4 | runs/cell_count.rst, `c7240a8` |
| SLVT share | at most 32% | 8.6% of the partition's cells at placement | `make place-part`, `6d04a6e` |
| partition utilization | 53% | 51% at placement (cells and macros over the core) | `make place-part`, `6d04a6e` |
| channels between partitions | at most 12 um | 11.904 um | flow/cobia_prs/config.mk |
| mutants | 26 of 30 and 14 of 20 caught | passed; the one survivor is equivalent (see tb/README.rst) | `make test`, `19b11d3` |
| no control output unknown after reset | four-state simulation | passes (`make check-reset-x`) | `make test`, `43c9d4f` |
| partition setup, clock tree | zero at the 57 ps margin | -0.4 ps WNS, -0.4 ps TNS; hold +6.3 ps after 5,568 hold buffers | `make cts-part`, `cc3f0be` |
| partition setup, global route | zero at the 29 ps margin | +1.1 ps WNS; no overflow | `make route-part`, `cc3f0be` |
| scan shift | every chain | passes on the placed partition and a placed top (`make check-scan-shift-part`) | `bb78968` |
| crossings of the top | signoff crossings | passes on the placed top (8 of 8 items) | `1df7f0a` |
| hold at sign-off, IR drop, DRC, LVS, correlation, flat timing | as the specification's limits | not run yet | |

## What is open

- The partition's finish stage, GDS and views; the top's clock tree, routing
  and GDS on them; the whole sign-off run of both levels (`make signoff`).
- The own measurement scripts (measure.mk) are written but not yet run on
  final databases.
- RTL freeze and the outline at 53% partition utilization; coverage in CI
  from the freeze on (coverage measured this pass: 100% lines, 99.5% branches
  at the top, 100% in the partition, before the reset change of `43b99e0`).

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
    make signoff        # both levels rebuilt, the sign-off command and the own checks
    make pictures       # layout pictures of both routed levels
