export DESIGN_NAME = cobia_prs
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/cobia_prs.func.sdc

# The partition is read as its Liberty cell, which has no parameters, so its RTL stays out.
export VERILOG_FILES = $(filter-out %/cobia_part.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

# views of the routed partition
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/flow/views
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/cobia_part.lef
export SLOW_BLOCK_LIBS = $(PARTITION_VIEWS)/cobia_part_slow.lib
export FAST_BLOCK_LIBS = $(PARTITION_VIEWS)/cobia_part_fast.lib
export TYPICAL_BLOCK_LIBS = $(PARTITION_VIEWS)/cobia_part_typical.lib
export PARTITION_GDS ?= $(PROJECT_ROOT)/build/flow/results/asap7/cobia_part/base/6_final.gds
# The kit's memories have no GDS, so the partition's GDS holds them empty, and the top's merge takes the
# partition's GDS as it is, so that the partition is drawn at the top as in its own library (gds/cells and
# lvs pass on it, top-nopins-1). A merge that gave the memories their LEF pins (memory_pins.py, da67930 to
# ef3d06b) drew the partition unlike its own GDS, and lvs could not trace the top (signoff-top-5).
export ADDITIONAL_GDS = $(PARTITION_GDS)

# floorplan
# Partition origins sit on the 0.192 um pitch shared by M4, M5 and M6, so that every partition sits on
# the top's tracks. The channels are 62 such pitches, the widest within the 12 um limit.
export TOP_WEST_STRIP = 12.096
export TOP_EAST_STRIP = 12.096
export TOP_NORTH_STRIP = 24.192
export TOP_SOUTH_STRIP = 12.096
export TOP_CHANNEL = 11.904
export DIE_AREA = 0 0 354.048 707.904
export CORE_AREA = 1.08 1.08 352.968 706.824
export PLACE_DENSITY = 0.60

# placement
# The partitions obstruct M1 to M6 over most of the die, so the placer's routability estimate counts most
# tiles as overflowed and inflates cells without converging. Congestion is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0
# Global placement of the top is wirelength-driven. Timing-driven, it diverged twice after its second
# reweighting at overflow 0.19 (GPL-0305): once keeping the virtual repair's 11,445 cells, and once on
# the routed partition's views with none kept, the overflow climbing back to 0.6 to 0.7. The stage's
# repair_design and repair_timing then work on the placed netlist.
export GPL_TIMING_DRIVEN = 0
# Repair works on the worst 5% of the failing endpoints, as the stock flow suggests for run time.
export TNS_END_PERCENT = 5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The global router takes M7 away over the partitions while M7 is the top of its range (grt_pre_top.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre_top.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
# The top's global route is its own stage (grt_top.tcl), which keeps a route with overflow left. The
# flow's stage, without -allow_congestion, left 27 overflow on M6 in six gcells on the west edge of
# u_part0 beside its lowest header pins after 30 extra iterations (grt-top-37) and stopped (GRT-0116).
# The detailed route runs to the end, since the route has converged since the table copies (grt-top-35).
# buffers that take a net round a partition when the first route leaves it across one (waypoints.tcl)
export WAYPOINT_BUFFER = BUFx12f_ASAP7_75t_L
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
# scan flops, then the crossing registers held in their channels (floorplan_top.tcl)
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_top.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/regions_release.tcl
# the spine beside the partitions is closed to placement and legalization; cts_pre.tcl opens it for the
# clock tree and repair (spine_rows.tcl)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spine_rows_hide.tcl
# after global placement the west strip's densest stretches widen, each header input register keeping room
# for its hold buffers (strip_spread.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place_top.tcl
export TOP_STRIP_DENSITY ?= 0.55
export TOP_STRIP_HOLD_CELLS ?= 10
# clock: the span of a local tap of the top register tree along its strip or channel (clock_top.tcl)
export TOP_TAP_SPAN = 40
# the longest stretch of the clock spine between two BUFx24
# The tree builder's long-wire repair buffers any wire over 144.5 um with cells of its own: on the 171 um
# from one trunk buffer to the next it put a BUFx12f and a BUFx6f (cts-top-47).
export TOP_SPINE_PITCH ?= 140
