# The project's own checks beside sign-off, each with a bad input that it must reject

include tools/checks_tools.mk

CHECKS := $(LEVEL_BUILD)/checks

# The benches take the derivative's frame size and top from one define
SIM_DEFINES := $(if $(filter puw_vga,$(LEVEL)),+define+PUW_VGA)
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/$(SRAM_MASTER).v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PLACED_DEF := $(LAYOUT_RESULTS)/3_place.def

.PHONY: checks checks-bad check-xprop check-xprop-bad check-win-store-bad check-xprop-netlist check-xprop-netlist-bad check-shift check-shift-bad check-search-x6 \
	check-hold-buffers check-hold-buffers-bad check-retry check-retry-bad

checks: check-xprop check-xprop-netlist check-shift check-hold-buffers check-retry
checks-bad: check-xprop-bad check-win-store-bad check-xprop-netlist-bad check-shift-bad check-hold-buffers-bad check-retry-bad

# Four-state RTL run, no control output unknown after the resets
XPROP_TB := tb/puw_tb_pkg.sv tb/puw_xprop_tb.sv

check-xprop:
	mkdir -p $(CHECKS)
	$(call rtl_sim,puw_xprop_tb,$(RTL_FILES) $(SRAM_MODELS) $(XPROP_TB),$(CELL_MODELS)) 2>&1 | tee $(CHECKS)/xprop.log
	grep -q '^XPROP PASS' $(CHECKS)/xprop.log

# The same run on a copy of the RTL in which f2_ready's register has no reset
XPROP_BAD := $(CHECKS)/xprop-bad

check-xprop-bad:
	rm -rf $(XPROP_BAD)
	mkdir -p $(XPROP_BAD)
	cp -r rtl $(XPROP_BAD)/
	patch -d $(XPROP_BAD) -p1 < tests/cases/bad_xprop_reset.patch
	! $(call rtl_sim,puw_xprop_tb,$(addprefix $(XPROP_BAD)/,$(RTL_FILES)) $(SRAM_MODELS) $(XPROP_TB),$(CELL_MODELS)) 2>&1 | tee $(XPROP_BAD)/xprop.log
	grep -q '^XPROP FAIL' $(XPROP_BAD)/xprop.log

# The workload run on two copies of the RTL, one whose retry pins capture
# after every slot and one that reads window macro 2 in every cycle. Neither
# changes an output, so only the window store's port-B assertions can fail.
WIN_STORE_BAD := $(CHECKS)/win-store-bad

check-win-store-bad:
	rm -rf $(WIN_STORE_BAD)
	for fault in retry_capture retry_read; do \
	  copy=$(WIN_STORE_BAD)/$$fault; \
	  mkdir -p $$copy && cp -r rtl tb $$copy/ && \
	  patch -d $$copy -p1 < tests/cases/bad_win_store_$$fault.patch && \
	  (cd $$copy && verilator --binary --timing -Wno-fatal -j 4 -Mdir obj -f tb/puw_tb.f > build.log 2>&1) || exit 1; \
	  ! $$copy/obj/Vpuw_tb +test=workload +period_ns=6.944 > $$copy/workload.log 2>&1 || exit 1; \
	  grep -H 'u_win_store.g_ram.*a_b_' $$copy/workload.log || { echo "$$fault was not caught"; exit 1; }; \
	done

# The same run on a layout netlist, with the kit's cell models, the placed
# one unless XPROP_NETLIST names another
XPROP_NETLIST ?= $(CHECKS)/shift/3_place.v

check-xprop-netlist: $(XPROP_NETLIST)
	mkdir -p $(CHECKS)
	$(call netlist_sim,puw_xprop_tb,$(XPROP_NETLIST) $(SRAM_MODELS) $(XPROP_TB),$(CELL_MODELS)) 2>&1 | tee $(CHECKS)/xprop-netlist.log
	grep -q '^XPROP PASS' $(CHECKS)/xprop-netlist.log

# The netlist run with every register's reset pin tied off, which must fail
XPROP_BAD_NETLIST := $(CHECKS)/xprop-bad-netlist

check-xprop-netlist-bad: $(XPROP_NETLIST)
	rm -rf $(XPROP_BAD_NETLIST)
	mkdir -p $(XPROP_BAD_NETLIST)
	sed -E "s/\.RESET_B\([^)]*\)/.RESET_B(1'b1)/" $(XPROP_NETLIST) > $(XPROP_BAD_NETLIST)/puw.v
	! $(call netlist_sim,puw_xprop_tb,$(XPROP_BAD_NETLIST)/puw.v $(SRAM_MODELS) $(XPROP_TB),$(CELL_MODELS)) 2>&1 | tee $(XPROP_BAD_NETLIST)/xprop.log
	grep -q '^XPROP FAIL' $(XPROP_BAD_NETLIST)/xprop.log

# Scan shift through every chain of a layout netlist, the placed one unless
# SHIFT_NETLIST names another (the routed 6_final.v, for example)
SHIFT_NETLIST ?= $(CHECKS)/shift/3_place.v
SHIFT_TB := tb/puw_shift_macro_watch.sv tb/puw_shift_tb.sv

$(CHECKS)/shift/3_place.v: $(LAYOUT_RESULTS)/3_place.odb
	mkdir -p $(@D)
	LEF_FILES="$(LAYOUT_LEFS)" LAYOUT_DEF=$(PLACED_DEF) NETLIST=$@ \
	openroad -exit -no_init scripts/def_netlist.tcl

check-shift: $(SHIFT_NETLIST)
	mkdir -p $(CHECKS)/shift
	LEF_FILES="$(LAYOUT_LEFS)" NETLIST=$(SHIFT_NETLIST) TOP=$(LEVEL) CHAINS_FILE=$(CHECKS)/shift/chains.f \
	openroad -exit -no_init scripts/scan_chains.tcl
	$(call netlist_sim,puw_shift_tb,$(SHIFT_NETLIST) $(SRAM_MODELS) $(SHIFT_TB),$(CELL_MODELS),$(CHECKS)/shift/chains.f) 2>&1 | tee $(CHECKS)/shift/shift.log
	grep -q '^SHIFT PASS' $(CHECKS)/shift/shift.log

# The placed netlist with a flop's scan enable tied low and a macro enabled in shift
SHIFT_BAD := $(CHECKS)/shift-bad

check-shift-bad: $(LAYOUT_RESULTS)/3_place.odb
	rm -rf $(SHIFT_BAD)
	mkdir -p $(SHIFT_BAD)
	LEF_FILES="$(LAYOUT_LEFS)" LAYOUT_DEF=$(PLACED_DEF) NETLIST=$(SHIFT_BAD)/bad.v \
	openroad -exit -no_init tests/cases/bad_scan_shift.tcl
	LEF_FILES="$(LAYOUT_LEFS)" NETLIST=$(SHIFT_BAD)/bad.v TOP=$(LEVEL) CHAINS_FILE=$(SHIFT_BAD)/chains.f \
	openroad -exit -no_init scripts/scan_chains.tcl
	! $(call netlist_sim,puw_shift_tb,$(SHIFT_BAD)/bad.v $(SRAM_MODELS) $(SHIFT_TB),$(CELL_MODELS),$(SHIFT_BAD)/chains.f) 2>&1 | tee $(SHIFT_BAD)/shift.log
	grep -q '^SHIFT FAIL' $(SHIFT_BAD)/shift.log

# Hold-repair buffers under 8% of the standard-cell area
HOLD_DEF ?= $(PLACED_DEF)

check-hold-buffers:
	mkdir -p $(CHECKS)
	LEF_FILES="$(LAYOUT_LEFS)" LAYOUT_DEF=$(HOLD_DEF) \
	openroad -exit -no_init scripts/hold_buffers.tcl 2>&1 | tee $(CHECKS)/hold-buffers.log
	grep -q '^Hold buffers: PASS' $(CHECKS)/hold-buffers.log

check-hold-buffers-bad:
	mkdir -p $(CHECKS)
	! LEF_FILES="$(LAYOUT_LEFS)" LAYOUT_DEF=tests/cases/bad_hold_buffers.def \
	openroad -exit -no_init scripts/hold_buffers.tcl 2>&1 | tee $(CHECKS)/hold-buffers-bad.log
	grep -q '^Hold buffers: FAIL' $(CHECKS)/hold-buffers-bad.log

# Retry decision in one clk cycle with no exception, at the slow corner.
# Clocks are ideal before the tree and propagated after it, and RETRY_SPEF
# takes extracted parasitics in place of the placement estimate. The flow
# repairs timing only after the clock tree, so on the placed design the
# slack is reported and only the structure is judged.
RETRY_DEF ?= $(PLACED_DEF)
RETRY_SPEF ?=
RETRY_PROPAGATED ?= $(if $(filter %/3_place.def,$(RETRY_DEF)),0,1)
RETRY_CHECK = LEF_FILES="$(LAYOUT_LEFS)" \
	SRAM_MASTER=$(SRAM_MASTER) \
	JUDGE_SLACK=$(RETRY_PROPAGATED) \
	LIB_FILES="$(SLOW_LIB) $(SRAM_SLOW_LIB)" \
	LAYOUT_DEF=$(RETRY_DEF) \
	SPEF_FILE=$(RETRY_SPEF) \
	RC_FILE=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	PROPAGATED_CLOCKS=$(RETRY_PROPAGATED) \
	openroad -exit -no_init -threads 4 scripts/retry_path.tcl

check-retry:
	mkdir -p $(CHECKS)
	SDC_FILES="$(FUNC_SDC)" $(RETRY_CHECK) 2>&1 | tee $(CHECKS)/retry.log
	grep -q '^Retry path: PASS' $(CHECKS)/retry.log

check-retry-bad:
	mkdir -p $(CHECKS)
	! SDC_FILES="$(FUNC_SDC) tests/cases/bad_retry_exceptions.sdc" $(RETRY_CHECK) 2>&1 | tee $(CHECKS)/retry-bad.log
	grep -q '^Retry path: FAIL' $(CHECKS)/retry-bad.log

# The testbench at the widest search range, SEARCH_X = 6, so that the lanes'
# bank assertion runs there too. A copy of the sources takes the wider range
# and the expected outputs that the model gives for it.
WIDE := $(LEVEL_BUILD)/search-x6

check-search-x6:
	rm -rf $(WIDE)
	mkdir -p $(WIDE)/build/tb/obj
	cp -r rtl tb model tests $(WIDE)/
	sed -i 's/parameter int SEARCH_X = 3/parameter int SEARCH_X = 6/' $(WIDE)/rtl/puw.sv
	grep -q 'parameter int SEARCH_X = 6' $(WIDE)/rtl/puw.sv
	cd $(WIDE) && python3 model/make_cases.py --search-x 6 > make_cases.log
	cd $(WIDE) && verilator --binary --timing -Wno-fatal -j 4 -Mdir build/tb/obj -f tb/puw_tb.f > build.log 2>&1
	cd $(WIDE) && for test in workload gaps; do \
	  build/tb/obj/Vpuw_tb +test=$$test +period_ns=6.944 > $$test.log 2>&1; \
	  { grep -q '^BENCH PASS' $$test.log && ! grep -q 'BENCH FAIL\|%Error' $$test.log; } || \
	    { echo "$$test failed at SEARCH_X 6"; exit 1; }; \
	  grep -H 'FIGURE latency_max_cycles\|BENCH PASS' $$test.log; \
	done

# Worst slack by path class in each mode and corner, on the routed layout that
# the level signs off and the parasitics that a sign-off run extracted from it
CLASS_RUN ?= $(BUILD)/signoff/$(LEVEL)
CLASS_DEF ?= $(LAYOUT_DIR)/results/ihp-sg13g2/$(LEVEL)/$(SIGNOFF_VARIANT)/6_final.def
CLASS_OUT ?= $(LEVEL_BUILD)/path-classes
CLASS_TITLE ?= Worst slack by path class

# The standard-cell Liberty: the kit's own (0.1.4), which every step reads, or
# with CLASS_LIBRARY=platform the flow platform's copy (revision 0.1.3), which
# release 4.0 was signed off on
CLASS_LIBRARY ?= kit
CLASS_LIB_DIR_platform := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CLASS_LIB_DIR_kit := $(STDCELL_LIB_DIR)
CLASS_LIB_DIR = $(or $(CLASS_LIB_DIR_$(CLASS_LIBRARY)),$(error CLASS_LIBRARY is platform or kit, not $(CLASS_LIBRARY)))

# $(call class_ends,MODE,CORNER,SPEF CORNER,SRAM LIBERTY,SDC FILES) lists the endpoints of one mode and corner
class_ends = LEF_FILES="$(LAYOUT_LEFS)" \
	LIB_FILES="$(CLASS_LIB_DIR)/sg13g2_stdcell_$(3).lib $(4)" \
	LAYOUT_DEF=$(CLASS_DEF) \
	SDC_FILES="$(5)" \
	SPEF_FILE=$(CLASS_RUN)/parasitics/$(3).spef \
	SLACK_LIMIT=1e9 \
	ENDS_FILE=$(CLASS_OUT)/$(1)_$(2).tsv \
	openroad -exit -no_init -threads 2 scripts/path_ends.tcl > $(CLASS_OUT)/$(1)_$(2).log 2>&1

.PHONY: path-classes
path-classes:
	rm -rf $(CLASS_OUT)
	mkdir -p $(CLASS_OUT)
	$(call class_ends,func,slow,slow_1p08V_125C,$(SRAM_SLOW_LIB),$(FUNC_SDC)) & \
	$(call class_ends,func,fast,fast_1p32V_m40C,$(SRAM_FAST_LIB),$(FUNC_SDC)) & \
	$(call class_ends,shift,slow,slow_1p08V_125C,$(SRAM_SLOW_LIB),$(SHIFT_SDC)) & \
	$(call class_ends,shift,fast,fast_1p32V_m40C,$(SRAM_FAST_LIB),$(SHIFT_SDC)) & \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	python3 scripts/path_classes.py "$(CLASS_TITLE)" $(CLASS_OUT)/func_slow.tsv $(CLASS_OUT)/func_fast.tsv \
	  $(CLASS_OUT)/shift_slow.tsv $(CLASS_OUT)/shift_fast.tsv > $(CLASS_OUT)/classes.rst
	cat $(CLASS_OUT)/classes.rst

# The same tables against release 3.0's 120 MHz constraints, taken from its
# release commit, to show whether this layout also serves the 120 MHz grade
GRADE_120_COMMIT := d9c7d80
GRADE_120_SDC := $(BUILD)/constraints-3.0
GRADE_120_FUNC := constraints/func.sdc constraints/func_test_off.sdc

.PHONY: path-classes-120
path-classes-120:
	mkdir -p $(GRADE_120_SDC)
	for file in $(GRADE_120_FUNC) $(SHIFT_SDC); do \
	  git show $(GRADE_120_COMMIT):$$file > $(GRADE_120_SDC)/$$(basename $$file) || exit 1; \
	done
	grep -q 'create_clock -name clk -period 8.333' $(GRADE_120_SDC)/func.sdc
	$(MAKE) --no-print-directory path-classes CLASS_OUT=$(BUILD)/path-classes-120 \
	  CLASS_TITLE="$(CLASS_TITLE) against 3.0's 120 MHz constraints" \
	  FUNC_SDC="$(addprefix $(GRADE_120_SDC)/,$(notdir $(GRADE_120_FUNC)))" \
	  SHIFT_SDC="$(GRADE_120_SDC)/$(notdir $(SHIFT_SDC))"

# Longer proofs of puw_vga's mutant survivors than sign-off gives them, one
# miter per survivor (make -j4 mutant-proofs). The bad input is the lost
# reset of irq_q, which the bench catches, so its miter must fail.
MUTANT_SURVIVORS := 3 8 11 16 21 23 24
MUTANT_PROOF_MINUTES ?= 30
MUTANT_PROOF := BUILD=$(abspath $(BUILD)) scripts/mutant_proof/run.sh

.PHONY: mutant-proofs mutant-proof-bad
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_SURVIVORS))

mutant-proof-%:
	$(MUTANT_PROOF) $* $(MUTANT_PROOF_MINUTES)

mutant-proof-bad:
	mkdir -p $(BUILD)/mutant_proof
	$(MUTANT_PROOF) 97 20 | tee $(BUILD)/mutant_proof/bad.log
	grep -q ' FAIL ' $(BUILD)/mutant_proof/bad.log
