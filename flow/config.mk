export WINKLE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = winkle_dl
export DESIGN_NICKNAME = winkle_dl
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(addprefix $(WINKLE_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(WINKLE_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(WINKLE_ROOT)/flow/constraints/flow.sdc

# MACROS
# The register file has one typical view, which stands in at both corners.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 888.889

# FLOORPLAN
# floorplan.py sizes the outline and the west region from the synthesized area. The three are
# frozen at RTL freeze, as derived from the base netlist at 44% (run r06), so that the integrity
# revision keeps the macro field in place.
export CORE_UTILIZATION_TARGET = 44
export CORE_WIDTH_FROZEN = 239.76
export CORE_HEIGHT_FROZEN = 119.88
export WEST_WIDTH_FROZEN = 110.592
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
export PRE_FLOORPLAN_TCL = $(WINKLE_ROOT)/flow/hooks/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(WINKLE_ROOT)/flow/hooks/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WINKLE_ROOT)/flow/hooks/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.95
export PDN_TCL = $(WINKLE_ROOT)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WINKLE_ROOT)/flow/hooks/preplace.tcl
export POST_GLOBAL_PLACE_TCL = $(WINKLE_ROOT)/flow/hooks/post_global_place.tcl
export PRE_RESIZE_TCL = $(WINKLE_ROOT)/flow/hooks/pre_resize.tcl
export POST_RESIZE_TCL = $(WINKLE_ROOT)/flow/hooks/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(WINKLE_ROOT)/flow/hooks/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(WINKLE_ROOT)/flow/hooks/post_detail_place.tcl

# CLOCK TREE
# Timing is repaired in the post-tree hook, once the port budgets follow the tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export WINKLE_FLOW_SDC = $(WINKLE_ROOT)/flow/constraints/flow.sdc
export PRE_CTS_TCL = $(WINKLE_ROOT)/flow/hooks/pre_cts.tcl
export POST_CTS_TCL = $(WINKLE_ROOT)/flow/hooks/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export OR_SEED = 1
export PRE_GLOBAL_ROUTE_TCL = $(WINKLE_ROOT)/flow/hooks/pre_global_route.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(WINKLE_ROOT)/flow/hooks/pre_final_report.tcl
