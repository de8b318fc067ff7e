# Rembang-PUW build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
SEARCH_X ?= 3

# Level: the product puw (320x240) or its derivative puw_vga (640x480). Each
# level builds in a folder of its own, the product's at the top of the build.
LEVEL ?= puw
ifeq ($(LEVEL),puw)
LEVEL_BUILD := $(BUILD)
SRAM_MASTER := RM_IHPSG13_2P_512x32_c2_bm_bist
else ifeq ($(LEVEL),puw_vga)
LEVEL_BUILD := $(BUILD)/puw_vga
SRAM_MASTER := RM_IHPSG13_2P_1024x32_c2_bm_bist
else
$(error LEVEL is puw or puw_vga, not $(LEVEL))
endif

# Layout that a level signs off and hands off: the ECO stage's at both levels
SIGNOFF_VARIANT_puw := eco
SIGNOFF_VARIANT_puw_vga := eco
SIGNOFF_VARIANT ?= $(SIGNOFF_VARIANT_$(LEVEL))

# Kit views. The standard-cell Liberty of every step comes from flow/libraries.mk.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
include flow/libraries.mk
SLOW_LIB := $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB := $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB := $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIBS := $(SLOW_LIB) $(FAST_LIB) $(TYP_LIB)
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
SRAM_FAST_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
SRAM_TYP_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM_MASTER).lef

# Sources and constraints
RTL_FILES ?= $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
CLOCKS_SDC := constraints/$(LEVEL)_clocks.sdc
FUNC_SDC := $(CLOCKS_SDC) constraints/func.sdc constraints/func_test_off.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_SDC := $(LEVEL_BUILD)/constraints/flow.sdc

# Results
CELLS := $(LEVEL_BUILD)/cells
SYNTH := $(LEVEL_BUILD)/synth
SYNTH_NETLIST := $(SYNTH)/$(LEVEL).v $(SYNTH)/counts.txt
EQUIV_PLACE := $(LEVEL_BUILD)/equiv-place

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
	@$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(CELLS)/dont_use.txt $(SLOW_LIB) $(SRAM_SLOW_LIB),LEVEL=$(LEVEL) SEARCH_X=$(SEARCH_X))

equiv: $(SYNTH)/equiv/report.json

# Register bits behind clock gates and on the free clock, from the synthesized netlist
.PHONY: gating
gating: $(SYNTH)/$(LEVEL).v
	python3 scripts/gating_bits.py $< --list > $(SYNTH)/gating.txt
	head -n 6 $(SYNTH)/gating.txt

equiv-place: $(EQUIV_PLACE)/report.json

$(EQUIV_PLACE)/report.json: $(LAYOUT_RESULTS)/3_place.odb

check-cells: $(CELLS)/allowed.txt $(SYNTH)/$(LEVEL).v
	tclsh scripts/cell_list.tcl check $(SYNTH)/$(LEVEL).v $(CELLS)/allowed.txt

# Layout, defined in flow/flow.mk
flow: place

# The flow times the functional mode with the test inputs free
$(FLOW_SDC): $(CLOCKS_SDC) constraints/func.sdc constraints/flow_scan.sdc
	mkdir -p $(@D)
	cat $^ > $@

# Whole sign-off of one level: the build to GDS, the sign-off command and
# our own checks on the routed layout. Each own check adds a line to
# OWN_CHECKS with its result and the netlist, layout or RTL that it ran on.
FINAL = $(LAYOUT_DIR)/results/ihp-sg13g2/$(LEVEL)/$(SIGNOFF_VARIANT)/6_final
SIGNOFF_FLAGS ?=
OWN_CHECKS = $(BUILD)/signoff/$(LEVEL).own-checks.txt

# $(call own_check,NAME,INPUT,COMMAND) runs a check and records it
own_check = if $(3); then result=PASS; else result=FAIL; status=1; fi; \
	printf '%-22s %-4s %s\n' '$(1)' $$result '$(2)' >> $(OWN_CHECKS)

# The floorplan targets are read from the routed layout, because the final
# report removes the keep-out's routing blockages before the GDS is written.
.PHONY: signoff-level
signoff-level: $(FINAL).odb
	status=0; \
	signoff run signoff/$(LEVEL).toml -D variant=$(SIGNOFF_VARIANT) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(LEVEL) || status=1; \
	printf '%-22s %-4s %s\n' check result input > $(OWN_CHECKS); \
	$(call own_check,cell-list,$(FINAL).v,tclsh scripts/cell_list.tcl check $(FINAL).v $(CELLS)/allowed.txt); \
	$(call own_check,floorplan,$(dir $(FINAL))5_route.def,$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(dir $(FINAL))5_route.def); \
	$(call own_check,clock-lead-bad,bad case on $(LAYOUT_RESULTS)/6_final.odb,$(MAKE) --no-print-directory check-lead-bad); \
	$(call own_check,xprop,RTL rtl/*.sv,$(MAKE) --no-print-directory check-xprop); \
	$(call own_check,xprop-netlist,$(FINAL).v,$(MAKE) --no-print-directory check-xprop-netlist XPROP_NETLIST=$(FINAL).v); \
	$(call own_check,scan-shift,$(FINAL).v,$(MAKE) --no-print-directory check-shift SHIFT_NETLIST=$(FINAL).v); \
	$(call own_check,hold-buffers,$(FINAL).def,$(MAKE) --no-print-directory check-hold-buffers HOLD_DEF=$(FINAL).def); \
	$(call own_check,retry-path,$(FINAL).def $(FINAL).spef,$(MAKE) --no-print-directory check-retry RETRY_DEF=$(FINAL).def RETRY_SPEF=$(FINAL).spef); \
	cat $(OWN_CHECKS); \
	exit $$status

# Both levels, one after the other
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-level LEVEL=puw || status=1; \
	$(MAKE) --no-print-directory signoff-level LEVEL=puw_vga || status=1; \
	exit $$status

# Constraints against the limits, on the synthesized netlist
early: $(SYNTH)/$(LEVEL).v
	signoff run signoff/$(LEVEL).toml --early $(SYNTH)/$(LEVEL).v --out $(BUILD)/signoff/$(LEVEL).early

# Power of a sign-off run by group and unit, with the activity behind it
POWER_RUN ?= $(BUILD)/signoff/$(LEVEL)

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
	rm -rf $(CELLS) $(SYNTH) $(FLOW_SDC) $(BUILD)/signoff/$(LEVEL).early
