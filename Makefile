# Rembang-PUW build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
SEARCH_X ?= 3

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_FAST_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Sources and constraints
RTL_FILES ?= $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc constraints/func_test_off.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_SDC := $(BUILD)/constraints/flow.sdc

# Results
CELLS := $(BUILD)/cells
SYNTH := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH)/puw.v $(SYNTH)/counts.txt
EQUIV_PLACE := $(BUILD)/equiv-place

.PHONY: all cells synth equiv equiv-place check-cells flow early cases test signoff clean FORCE
all: synth

# $(call content_stamp,FILES,WORDS) rewrites the target only when the files' content or the words change
content_stamp = mkdir -p $(@D) && { sha256sum $(1) </dev/null && echo "$(2)"; } > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

include tools/tools.mk
include tools/equiv_release.mk
-include flow/flow.mk
-include flow/eco.mk
include scripts/checks.mk
include scripts/handoff.mk

# Cell list
cells: $(CELLS)/allowed.txt

$(CELLS)/allowed.txt $(CELLS)/dont_use.txt &: scripts/cell_list.tcl $(SLOW_LIB) $(SRAM_SLOW_LIB)
	tclsh scripts/cell_list.tcl $(CELLS) $(SLOW_LIB) $(SRAM_SLOW_LIB)

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH)/inputs.sha256: $(CELLS)/dont_use.txt FORCE
	@$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(CELLS)/dont_use.txt $(SLOW_LIB) $(SRAM_SLOW_LIB),SEARCH_X=$(SEARCH_X))

equiv: $(SYNTH)/equiv/report.json

equiv-place: $(EQUIV_PLACE)/report.json

$(EQUIV_PLACE)/report.json: $(LAYOUT_RESULTS)/3_place.odb

check-cells: $(CELLS)/allowed.txt $(SYNTH)/puw.v
	tclsh scripts/cell_list.tcl check $(SYNTH)/puw.v $(CELLS)/allowed.txt

# Layout, defined in flow/flow.mk
flow: place

# The flow times the functional mode with the test inputs free
$(FLOW_SDC): constraints/func.sdc constraints/flow_scan.sdc
	mkdir -p $(@D)
	cat $^ > $@

# Whole sign-off: the build to GDS, the ECO on its routed database, the
# sign-off command at both levels and our own checks on both routed layouts
FINAL := $(LAYOUT_RESULTS)/6_final

# The floorplan targets are read from the routed layout, because the final
# report removes the keep-out's routing blockages before the GDS is written.
SIGNOFF_FLAGS ?=

signoff: $(FINAL).odb $(ECO_FINAL).odb
	status=0; \
	signoff run signoff/puw.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw || status=1; \
	tclsh scripts/cell_list.tcl check $(FINAL).v $(CELLS)/allowed.txt || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_STAGE=5_route || status=1; \
	$(MAKE) --no-print-directory check-lead-bad || status=1; \
	$(MAKE) --no-print-directory checks SHIFT_NETLIST=$(FINAL).v HOLD_DEF=$(FINAL).def \
	  RETRY_DEF=$(FINAL).def RETRY_SPEF=$(FINAL).spef || status=1; \
	signoff run signoff/puw_eco2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_eco2 || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Constraints against the limits, on the synthesized netlist
early: $(SYNTH)/puw.v
	signoff run signoff/puw.toml --early $(SYNTH)/puw.v --out $(BUILD)/signoff/puw.early

# Power of a sign-off run by group and unit, with the activity behind it
POWER_RUN ?= $(BUILD)/signoff/puw

.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) > $(BUILD)/power-breakdown.rst
	cat $(BUILD)/power-breakdown.rst

# Test inputs from the reference model
cases:
	python3 model/make_cases.py

# The checks of every landing (CI)
test:
	BUILD=$(BUILD) scripts/run_checks.sh

clean:
	rm -rf $(CELLS) $(SYNTH) $(FLOW_SDC) $(BUILD)/signoff/puw.early
