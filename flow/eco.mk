# ECO 1: the patched cones into release 2.0's routed database, then the final stage

ECO_VARIANT := eco1
ECO_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/puw/$(ECO_VARIANT)
ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT)

# The registers whose input cones eco/rtl.patch changes
ECO_REGISTERS := u_vote.count_level_q*

.PHONY: eco-synth eco-cone eco-route eco-final

eco-synth: $(ECO_SYNTH)/puw.v
eco-cone: $(ECO_DIR)/cone.tcl
eco-route: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_RESULTS)/6_final.odb

# Cones in the resynthesized netlist
$(ECO_DIR)/cone.sha256: $(ECO_SYNTH)/puw.v FORCE
	$(call content_stamp,$(ECO_SYNTH)/puw.v flow/eco_cone.tcl flow/config.mk,$(ECO_REGISTERS))

$(ECO_DIR)/cone.tcl: $(ECO_DIR)/cone.sha256
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco_cone.tcl) RUN_LOG_NAME_STEM=5_4_eco_cone \
	  ECO_NETLIST=$(abspath $(ECO_SYNTH)/puw.v) ECO_REGISTERS='$(ECO_REGISTERS)' ECO_CONE=$(abspath $@.new)
	mv $@.new $@

# Edit of the routed database: cones out and in, placement, incremental routing, fill
$(ECO_DIR)/route.sha256: $(LAYOUT_RESULTS)/5_route.odb $(ECO_DIR)/cone.tcl FORCE
	$(call content_stamp,$(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.sdc $(ECO_DIR)/cone.tcl flow/eco.tcl flow/config.mk flow/route_layers.tcl)

$(ECO_RESULTS)/5_route.odb: $(ECO_DIR)/route.sha256
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/5_route.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_CONE=$(abspath $(ECO_DIR)/cone.tcl)

# The flow's final stage: extraction, reports, DEF, netlist and GDS
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) do-final do-gds

# The ECO's routed database as DEF, for the floorplan check
$(ECO_RESULTS)/5_route.def: $(ECO_RESULTS)/5_route.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit -no_init -threads 4 flow/write_def.tcl

# Own checks on the ECO's routed layout: the cell list, the floorplan and
# scan targets, the four-state reset run on its netlist, the scan shift
# through every chain, the hold-buffer share and the retry path
ECO_CHECKS := $(BUILD)/checks-$(ECO_VARIANT)

.PHONY: eco-checks eco-picture

eco-checks: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.def $(CELLS)/allowed.txt
	tclsh scripts/cell_list.tcl check $(ECO_RESULTS)/6_final.v $(CELLS)/allowed.txt
	LEF_FILES="$(LAYOUT_LEFS)" PLACED_DEF=$(ECO_RESULTS)/5_route.def SYNTH_NETLIST=$(LAYOUT_NETLIST) \
	FLOW_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-xprop-netlist CHECKS=$(ECO_CHECKS) XPROP_NETLIST=$(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory check-shift check-hold-buffers check-retry CHECKS=$(ECO_CHECKS) \
	  SHIFT_NETLIST=$(ECO_RESULTS)/6_final.v HOLD_DEF=$(ECO_RESULTS)/6_final.def \
	  RETRY_DEF=$(ECO_RESULTS)/6_final.def RETRY_SPEF=$(ECO_RESULTS)/6_final.spef

# Where the new cells went
eco-picture: $(ECO_RESULTS)/6_final.odb
	python3 scripts/eco_picture.py $(ECO_RESULTS)/6_final.def $(ECO_DIR)/eco-cells.png --lef $(LAYOUT_LEFS)

# Setup and hold into the changed registers, before and after the ECO
.PHONY: eco-paths

eco-paths: $(ECO_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.odb
	for stage in $(LAYOUT_RESULTS)/6_final $(ECO_RESULTS)/6_final; do \
	  LEF_FILES="$(LAYOUT_LEFS)" LAYOUT_DEF=$$stage.def SPEF_FILE=$$stage.spef SDC_FILES="$(FUNC_SDC)" \
	  REGISTERS='$(ECO_REGISTERS)' CORNER=slow LIB_FILES="$(SLOW_LIB) $(SRAM_SLOW_LIB)" \
	    openroad -exit -no_init -threads 4 scripts/eco_paths.tcl | grep 'slack' || exit 1; \
	  LEF_FILES="$(LAYOUT_LEFS)" LAYOUT_DEF=$$stage.def SPEF_FILE=$$stage.spef SDC_FILES="$(FUNC_SDC)" \
	  REGISTERS='$(ECO_REGISTERS)' CORNER=fast LIB_FILES="$(FAST_LIB) $(SRAM_FAST_LIB)" \
	    openroad -exit -no_init -threads 4 scripts/eco_paths.tcl | grep 'slack' || exit 1; \
	done
