# Layout stages, each from the saved database of the one before

LAYOUT_DIR ?= $(LEVEL_BUILD)/flow
LAYOUT_CONFIG_puw := flow/config.mk
LAYOUT_CONFIG_puw_vga := flow/puw_vga.mk
LAYOUT_CONFIG := $(LAYOUT_CONFIG_$(LEVEL))
LAYOUT_NETLIST ?= $(SYNTH)/$(LEVEL).v
LAYOUT_SDC ?= $(FLOW_SDC)
LAYOUT_DONT_USE ?= $(CELLS)/dont_use.txt
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/ihp-sg13g2/$(LEVEL)
LAYOUT_LOGS := $(LAYOUT_DIR)/logs/ihp-sg13g2/$(LEVEL)
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/$(LEVEL)/base
LAYOUT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(SRAM_LEF)

# Every file of the flow's settings, which each stage's stamp counts
LAYOUT_SETTINGS := $(LAYOUT_CONFIG) flow/common.mk flow/libraries.mk

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) \
	WORK_HOME=$(abspath $(LAYOUT_DIR)) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	DONT_USE_LIST=$(abspath $(LAYOUT_DONT_USE))

# $(call layout_def,STAGE) writes the stage's database as DEF for the open tools
layout_def = ODB_FILE=$(LAYOUT_RESULTS)/$(1).odb DEF_FILE=$(LAYOUT_RESULTS)/$(1).def \
	$(PNR_EXE) -exit -no_init -threads 4 flow/write_def.tcl

.PHONY: floorplan place cts route final check-floorplan check-floorplan-bad check-lead-bad layout-picture congestion-picture handoff

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(LAYOUT_RESULTS)/3_place.odb
cts: $(LAYOUT_RESULTS)/4_cts.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(LAYOUT_RESULTS)/6_final.odb

# Floorplan: outline, keep-out, macros, scan flops, grid
$(LAYOUT_DIR)/floorplan.sha256: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_DONT_USE) FORCE
	$(call content_stamp,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_DONT_USE) $(LAYOUT_SETTINGS) $(STDCELL_LIBS) flow/outline.tcl flow/tracks.tcl flow/floorplan.tcl flow/macros_$(LEVEL).tcl flow/scan_swap.tcl flow/pdn.tcl)

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_DIR)/floorplan.sha256
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	$(call layout_def,2_floorplan)

# Placement: scan chains, pins, timing-driven global and detailed placement
$(LAYOUT_DIR)/place.sha256: $(LAYOUT_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_SETTINGS) flow/place_prepare.tcl flow/pin_registers.tcl flow/scan_chains.tcl flow/pins.tcl flow/pin_places.txt flow/place_finish.tcl flow/check_design.tcl)

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_DIR)/place.sha256
	$(LAYOUT_FLOW) do-place
	$(call layout_def,3_place)

# Clock tree: register trees, macro branch, root delays, repair
$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_SETTINGS) flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_arrival.tcl scripts/clock_lead.tcl)

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_DIR)/cts.sha256
	$(LAYOUT_FLOW) do-cts
	$(call layout_def,4_cts)

# Routing: global route, repair, antennas, detailed route, fill
$(LAYOUT_DIR)/route.sha256: $(LAYOUT_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_SETTINGS) flow/route_layers.tcl)

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_DIR)/route.sha256
	$(LAYOUT_FLOW) do-route
	$(call layout_def,5_route)

# Extraction, reports, DEF and GDS
$(LAYOUT_DIR)/final.sha256: $(LAYOUT_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_SETTINGS) flow/clock_arrival.tcl scripts/clock_lead.tcl)

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_DIR)/final.sha256
	$(LAYOUT_FLOW) do-final do-gds

# The final report's lead check on the routed layout with a window that the
# lead misses, in a scratch variant, which must stop
LEAD_BAD := $(LAYOUT_DIR)/results/ihp-sg13g2/$(LEVEL)/lead_bad

check-lead-bad: $(LAYOUT_RESULTS)/6_final.odb
	rm -rf $(LEAD_BAD) $(LAYOUT_LOGS)/lead_bad $(LAYOUT_REPORTS)/lead_bad
	mkdir -p $(LEAD_BAD)
	cp $(LAYOUT_RESULTS)/6_1_fill.odb $(LAYOUT_RESULTS)/6_1_fill.sdc $(LEAD_BAD)/
	if $(LAYOUT_FLOW) FLOW_VARIANT=lead_bad MACRO_LEAD_MIN=1.40 do-6_report > $(LAYOUT_DIR)/lead_bad.log 2>&1; then \
	  echo "the lead check passed a lead outside its window"; exit 1; \
	fi
	grep -h "window 1.40 to 1.50 ns: FAIL" $(LAYOUT_LOGS)/lead_bad/6_report.log
	rm -rf $(LEAD_BAD)

# Floorplan and scan targets on the placed design
FLOORPLAN_DEF ?= $(LAYOUT_RESULTS)/3_place.def

check-floorplan: $(FLOORPLAN_DEF)
	LEF_FILES="$(LAYOUT_LEFS)" \
	PLACED_DEF=$(FLOORPLAN_DEF) \
	SYNTH_NETLIST=$(LAYOUT_NETLIST) \
	FLOW_CONFIG="$(LAYOUT_SETTINGS)" \
	openroad -exit -no_init scripts/check_floorplan.tcl

layout-picture: $(LAYOUT_RESULTS)/3_place.odb
	LEF_FILES="$(LAYOUT_LEFS)" \
	LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def \
	PICTURE=$(LAYOUT_DIR)/place.png \
	QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init scripts/layout_picture.tcl

# The same check on a layout that misses every target
congestion-picture: $(LAYOUT_RESULTS)/3_place.odb
	LEF_FILES="$(LAYOUT_LEFS)" \
	LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def \
	PICTURE=$(LAYOUT_DIR)/congestion.png \
	QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init scripts/congestion_picture.tcl

check-floorplan-bad:
	LEF_FILES="$(LAYOUT_LEFS)" \
	PLACED_DEF=tests/cases/bad_floorplan.def \
	SYNTH_NETLIST=tests/cases/bad_floorplan.v \
	FLOW_CONFIG="$(LAYOUT_SETTINGS)" \
	openroad -exit -no_init scripts/check_floorplan.tcl

# Hand-off views: GDS, LEF, a Liberty model for each corner, netlist, SPEF and constraints
HANDOFF_DIR ?= $(LEVEL_BUILD)/handoff

# The views come from the routed database that the level signs off, the ECO
# stage's at both levels, unless HANDOFF_VARIANT names another
HANDOFF_VARIANT ?= $(SIGNOFF_VARIANT)
HANDOFF_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/$(LEVEL)/$(HANDOFF_VARIANT)
HANDOFF_LOGS = $(LAYOUT_DIR)/logs/ihp-sg13g2/$(LEVEL)/$(HANDOFF_VARIANT)

# The timing models come from a copy of the final layout whose constraints
# drop set_driving_cell: those lines name the slow library, which a fast-corner
# session lacks, and the port driver would otherwise count into every arc.
handoff: $(HANDOFF_RESULTS)/6_final.odb
	$(if $(HANDOFF_RUN),,$(error HANDOFF_RUN names the run that the views come from, for example HANDOFF_RUN=SO4))
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_handoff.odb
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_RESULTS)/6_handoff.spef
	grep -v '^set_driving_cell' $(HANDOFF_RESULTS)/6_final.sdc > $(HANDOFF_RESULTS)/6_handoff.sdc
	for corner in slow fast; do \
	  $(LAYOUT_FLOW) FLOW_VARIANT=$(HANDOFF_VARIANT) do-generate_abstract ABSTRACT_SOURCE=6_handoff CORNERS=$$corner || exit 1; \
	  cp $(HANDOFF_RESULTS)/$(LEVEL)_$$corner.lib $(HANDOFF_DIR)/; \
	  cp $(HANDOFF_LOGS)/generate_abstract.log $(HANDOFF_LOGS)/generate_abstract_$$corner.log; \
	done
	tclsh flow/handoff_lef.tcl $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/$(LEVEL).lef $(HANDOFF_DIR)/$(LEVEL).lef
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/$(LEVEL).spef
	rm -f $(HANDOFF_DIR)/*.sdc
	tclsh scripts/handoff_sdc.tcl $(HANDOFF_DIR)/$(LEVEL)_func.sdc func $(FUNC_SDC)
	tclsh scripts/handoff_sdc.tcl $(HANDOFF_DIR)/$(LEVEL)_shift.sdc shift $(SHIFT_SDC)
	cp scripts/cell_list.tcl $(HANDOFF_DIR)/
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) $(HANDOFF_RUN) $(SLOW_LIB) $(LEVEL)

# The pin table from a routed DEF, release 3.0's (SO9's) in the committed file
PIN_PLACES_DEF ?= $(LAYOUT_RESULTS)/6_final.def

.PHONY: pin-places
pin-places:
	LEF_FILES="$(LAYOUT_LEFS)" LAYOUT_DEF=$(PIN_PLACES_DEF) PLACES_FILE=flow/pin_places.txt \
	openroad -exit -no_init scripts/pin_places.tcl

# Setup and hold of the placed layout by mode and corner, on placement
# parasitics with ideal clocks and the flow's repair before the tree
PLACED_TIMING := $(LAYOUT_DIR)/placed-timing

# $(call placed_timing,MODE,CORNER,STANDARD-CELL LIBERTY,SRAM LIBERTY,SDC FILES)
placed_timing = LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(3) $(4)" LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def \
	SDC_FILES="$(5)" RC_FILE=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl TIMING_MODE=$(1) TIMING_CORNER=$(2) \
	openroad -exit -no_init -threads 2 scripts/placed_timing.tcl > $(PLACED_TIMING)/$(1)_$(2).log 2>&1

.PHONY: placed-timing
placed-timing: $(LAYOUT_RESULTS)/3_place.odb
	rm -rf $(PLACED_TIMING)
	mkdir -p $(PLACED_TIMING)
	$(call placed_timing,func,slow,$(SLOW_LIB),$(SRAM_SLOW_LIB),$(FUNC_SDC)) & \
	$(call placed_timing,func,fast,$(FAST_LIB),$(SRAM_FAST_LIB),$(FUNC_SDC)) & \
	$(call placed_timing,shift,slow,$(SLOW_LIB),$(SRAM_SLOW_LIB),$(SHIFT_SDC)) & \
	$(call placed_timing,shift,fast,$(FAST_LIB),$(SRAM_FAST_LIB),$(SHIFT_SDC)) & \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	grep -h '^PLACED' $(PLACED_TIMING)/*.log
	grep -h '^END' $(PLACED_TIMING)/func_slow.log
