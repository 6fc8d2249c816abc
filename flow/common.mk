# settings of both levels

export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export TECH_DIR ?= $(PROJECT_ROOT)/build/flow/tech/LVT_RVT_SLVT
include $(TECH_DIR)/tech.mk
export TECH_NO_SCAN_CELLS

export PLATFORM = asap7
export FLOW_STAGE ?= place

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_count.tcl
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export PRE_SYNTH_TCL = $(FLOW_SCRIPTS)/check_sdc.tcl
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 818

# corners
export MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64
export MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS += $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS) $(SLOW_BLOCK_LIBS)
export CORNERS ?= slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(FAST_BLOCK_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TYPICAL_BLOCK_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# per-layer R and C of the estimates before routing, fitted to OpenRCX extraction of the routed partition
# (make layer-rc writes it)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/rc/layer_rc.tcl

# floorplan
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supply.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SLVT_CAP_PERCENT = $(TECH_SLVT_CAP_PERCENT)

# clock tree
export CTS_BUF_LIST = $(TECH_CTS_BUF_LIST)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export STAGE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 8

# routing
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
export SKIP_REPORT_METRICS = 1
