# Layout settings that both levels share, included by each level's own file

export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER := $(SRAM)

# Netlist, constraints and cell list
export SDC_FILE ?= $(PROJECT_ROOT)/build/constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export DONT_USE_CELLS = $(shell cat $(DONT_USE_LIST))

# Corners on the kit's standard-cell Liberty, with the SRAM in each
include $(PROJECT_ROOT)/flow/libraries.mk
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(TYP_LIB_FILES)

export NUM_CORES = 4

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/place_prepare.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_finish.tcl

# Clock tree
# CTS_ARGS replaces the flow's other tree settings. Clusters of eight keep the
# tree within the cells' fanout limit.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
# Repair runs in the POST_CTS_TCL hook, once the constraints are read against
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# Hold repair keeps 0.1 ns in hand, which the extracted wires take up at the
# fast corner.
export HOLD_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
# Fill without decap cells, which break the kit's rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Final reports
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/scripts/clock_lead.tcl
