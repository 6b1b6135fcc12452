export DESIGN_NAME = ibadan_cfr
export DESIGN_NICKNAME = ibadan_cfr
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc

# sources and constraints
export SYNTH_HDL_FRONTEND = slang
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
endif
export SDC_FILE = $(FUNC_SDC)

# macros
RAMS = fakeram7_64x28 fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# ABC maps for the logic budget of the loop and tap-2 cones (860 ps after clock-to-Q, setup, uncertainty and derate), less about 100 ps of wire; at 1085 it left ripple adders on those paths
export ABC_CLOCK_PERIOD_IN_PS = 760
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# the platform's area script is the one that maps for delay (map -B 0.9, then buffer and upsize); the speed script turned the pre-loop and product adders into MAJ ripple chains
export ABC_AREA = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep.tcl

# floorplan
# The outline is release 1.0's, fixed so that a later revision drops in where 1.0 stood. Four rows of margin surround the core.
export DIE_AREA = 0 0 169.344 105.840
export CORE_AREA = 1.080 1.080 168.264 104.760
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export SLICE_PLAN = $(FLOW_SCRIPTS)/slice_plan
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_place.tcl
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
# The pins are placed with the floorplan, so the flow skips its placement without pins and the chains are stitched after the real one. The spares are added after stitching, so they stay out of the chains.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/after_global_place.tcl

# The extracted slew of one long net came out 2% over the SS limit where the flow's estimate had it under, so repair keeps 10% in hand.
export SLEW_MARGIN = 10

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# The routed hold at FF came out up to 22 ps below the estimate of the tree stage on short scan paths.
export HOLD_SLACK_MARGIN = 25

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
