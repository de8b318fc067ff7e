# ECO stage: the routed database of either level repaired in place on
# sign-off's parasitics, then the final stage. It closes a level whose flow
# leaves a few misses, as ECO 2 closed release 4.1.

ECO_VARIANT := eco
ECO_DIR := $(LEVEL_BUILD)/eco
ECO_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/$(LEVEL)/$(ECO_VARIANT)
ECO_FINAL := $(ECO_RESULTS)/6_final
ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT)

# Slack that the repair aims to keep in hand (doc/spec.rst, Release 4.1)
ECO_SETUP_MARGIN := 0.05
ECO_HOLD_MARGIN := 0.03

.PHONY: eco-route eco-final eco-start

eco-start: $(ECO_DIR)/start/parasitics/slow_1p08V_125C.spef
eco-route: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_FINAL).odb

# Sign-off's extraction of the flow's routed layout, which the repair reads
$(ECO_DIR)/start.sha256: $(LAYOUT_RESULTS)/6_final.odb FORCE
	$(call content_stamp,$(LAYOUT_RESULTS)/6_final.def signoff/$(LEVEL).toml signoff/kit_corners.toml)

$(ECO_DIR)/start/parasitics/slow_1p08V_125C.spef: $(ECO_DIR)/start.sha256
	signoff run signoff/$(LEVEL).toml -D variant=base --only parasitics --out $(ECO_DIR)/start > $(ECO_DIR)/start.log 2>&1 || \
	  { tail -n 20 $(ECO_DIR)/start.log; exit 1; }
	test -s $(ECO_DIR)/start/parasitics/fast_1p32V_m40C.spef

# Repair of the routed database: sizing, buffers, placement of the changed
# cells alone, routing of their nets, fill
$(ECO_DIR)/route.sha256: $(ECO_DIR)/start/parasitics/slow_1p08V_125C.spef FORCE
	$(call content_stamp,$(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.sdc \
	  $(ECO_DIR)/start/parasitics/slow_1p08V_125C.spef $(ECO_DIR)/start/parasitics/fast_1p32V_m40C.spef \
	  flow/eco_timing.tcl $(LAYOUT_SETTINGS) flow/route_layers.tcl $(CELLS)/dont_use.txt \
	  $(FUNC_SDC) $(SHIFT_SDC) $(SLOW_LIB) $(FAST_LIB) $(SRAM_SLOW_LIB) $(SRAM_FAST_LIB),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(PNR_ECO_HOLD_ARGS))

$(ECO_RESULTS)/5_route.odb: $(ECO_DIR)/route.sha256
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/5_route.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF_DIR=$(abspath $(ECO_DIR)/start/parasitics) \
	  ECO_FUNC_SDC="$(abspath $(FUNC_SDC))" ECO_SHIFT_SDC="$(abspath $(SHIFT_SDC))" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_ARGS="$(PNR_ECO_HOLD_ARGS)"
	test -s $@

# The flow's final stage: extraction, reports, DEF, netlist and GDS
$(ECO_FINAL).odb: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) do-final do-gds

# The routed database as DEF, for the floorplan check
$(ECO_RESULTS)/5_route.def: $(ECO_RESULTS)/5_route.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit -no_init -threads 4 flow/write_def.tcl

.PHONY: eco-picture eco-classes

# Where the changed cells are
eco-picture: $(ECO_FINAL).odb
	python3 scripts/eco_picture.py $(ECO_FINAL).def $(LAYOUT_REPORTS)/$(ECO_VARIANT)/5_4_eco.rpt \
	  $(ECO_DIR)/eco-cells.png --lef $(LAYOUT_LEFS)

# Worst slack by path class of the ECO's layout, from the parasitics of its
# sign-off run
eco-classes: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory path-classes CLASS_RUN=$(BUILD)/signoff/$(LEVEL) \
	  CLASS_DEF=$(ECO_FINAL).def CLASS_OUT=$(LEVEL_BUILD)/path-classes-eco \
	  CLASS_TITLE="$(CLASS_TITLE) after the ECO stage"
