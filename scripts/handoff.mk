# Read-backs of the hand-off views with open tools, and their manifest

HANDOFF_DIR ?= $(LEVEL_BUILD)/handoff
READBACK := $(LEVEL_BUILD)/handoff-readback
ROUTED_DEF = $(HANDOFF_RESULTS)/6_final.def
PYTHON_EXE ?= python3

# The read-back reads the product's block settings, and the derivative's own
HANDOFF_CONFIG_puw := signoff/puw_block.toml
HANDOFF_CONFIG_puw_vga := signoff/puw_vga.toml

LEF_READBACK = DESIGN=$(LEVEL) TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	ROUTED_DEF=$(ROUTED_DEF) \
	PIN_SCRIPT=flow/pins.tcl \
	FLOW_CONFIG="$(LAYOUT_SETTINGS)" \
	openroad -exit -no_init scripts/readback_lef.tcl

# $(call liberty_readback,CORNER,KIT_LIB) reads one timing model in a session of its own
liberty_readback = CORNER=$(1) \
	DESIGN=$(LEVEL) \
	LIB_FILE=$(HANDOFF_DIR)/$(LEVEL)_$(1).lib \
	KIT_LIB=$(2) \
	NETLIST=$(HANDOFF_DIR)/$(LEVEL).v \
	FUNC_SDC=$(HANDOFF_DIR)/$(LEVEL)_func.sdc \
	SHIFT_SDC=$(HANDOFF_DIR)/$(LEVEL)_shift.sdc \
	SIGNOFF_CONFIG=$(HANDOFF_CONFIG_$(LEVEL)) \
	SCRATCH=$(READBACK) \
	$(3) sta -no_init -exit scripts/readback_liberty.tcl

# $(call sdc_readback,NAME,SDC files) writes the constraints back out as OpenSTA reads them
sdc_readback = DESIGN=$(LEVEL) LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" NETLIST=$(HANDOFF_DIR)/$(LEVEL).v SDC="$(2)" \
	OUT=$(READBACK)/$(1).sdc sta -no_init -exit scripts/readback_sdc.tcl

# $(call sdc_compare,MODE): the hand-off copy must read exactly as our constraints do
sdc_compare = if cmp $(READBACK)/ours_$(1).sdc $(READBACK)/handoff_$(1).sdc; then \
	  echo "PASS sdc_$(1): the hand-off constraints read as ours do with ideal clocks"; \
	else echo "FAIL sdc_$(1): the hand-off constraints read differently from ours"; false; fi

.PHONY: handoff-readback handoff-readback-bad

# Every read-back runs, and the target fails if any of them fails. The fast
# model is also held against the slow one's clock-to-output figures.
handoff-readback:
	mkdir -p $(READBACK)
	status=0; \
	BLOCK_LEF=$(HANDOFF_DIR)/$(LEVEL).lef $(LEF_READBACK) > $(READBACK)/lef.txt 2>&1 || status=1; \
	$(call liberty_readback,slow,$(SLOW_LIB)) > $(READBACK)/liberty_slow.txt 2>&1 || status=1; \
	$(call liberty_readback,fast,$(FAST_LIB),SLOW_FIGURES=$(READBACK)/liberty_slow.txt) > $(READBACK)/liberty_fast.txt 2>&1 || status=1; \
	$(PYTHON_EXE) scripts/readback_gds.py --gds $(HANDOFF_DIR)/$(LEVEL).gds --lef $(HANDOFF_DIR)/$(LEVEL).lef --top $(LEVEL) \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp > $(READBACK)/gds.txt 2>&1 || status=1; \
	LEF_FILES="$(LAYOUT_LEFS)" ROUTED_DEF=$(ROUTED_DEF) NETLIST=$(HANDOFF_DIR)/$(LEVEL).v \
	  openroad -exit -no_init -threads 4 scripts/readback_netlist.tcl > $(READBACK)/netlist.txt 2>&1 || status=1; \
	{ $(call sdc_readback,ours_func,$(FUNC_SDC)) && $(call sdc_readback,handoff_func,$(HANDOFF_DIR)/$(LEVEL)_func.sdc) && \
	  $(call sdc_compare,func); } > $(READBACK)/sdc_func.txt 2>&1 || status=1; \
	{ $(call sdc_readback,ours_shift,$(SHIFT_SDC)) && $(call sdc_readback,handoff_shift,$(HANDOFF_DIR)/$(LEVEL)_shift.sdc) && \
	  $(call sdc_compare,shift); } > $(READBACK)/sdc_shift.txt 2>&1 || status=1; \
	for name in lef liberty_slow liberty_fast gds netlist sdc_func sdc_shift; do \
	  grep -H -E '^FAIL|^Error|read-back|^PASS sdc' $(READBACK)/$$name.txt || echo "$(READBACK)/$$name.txt: no verdict"; \
	done; \
	exit $$status

# The LEF read-back on a copy with clk on the east edge and the keep-out closed,
# and the constraint writer on a file that still needs the sign-off procedures
handoff-readback-bad:
	mkdir -p $(READBACK)
	tclsh tests/cases/bad_handoff_lef.tcl $(HANDOFF_DIR)/$(LEVEL).lef $(READBACK)/bad_$(LEVEL).lef
	! BLOCK_LEF=$(READBACK)/bad_$(LEVEL).lef $(LEF_READBACK) > $(READBACK)/lef_bad.txt 2>&1
	grep '^FAIL pin_clk:' $(READBACK)/lef_bad.txt
	grep '^FAIL keepout:' $(READBACK)/lef_bad.txt
	! tclsh scripts/handoff_sdc.tcl $(READBACK)/bad.sdc func tests/cases/bad_handoff_constraints.sdc 2> $(READBACK)/sdc_bad.txt
	grep 'still needs the sign-off procedures' $(READBACK)/sdc_bad.txt

# The kit's extra DRC rules on the hand-off GDS. Sign-off leaves them out at
# this size, and they run for hours in one process, so start them in the background.
EXTRA_DRC_THREADS ?= 8

.PHONY: extra-drc
extra-drc:
	scripts/extra_drc.sh $(HANDOFF_DIR)/$(LEVEL).gds $(LEVEL_BUILD)/extra-drc $(EXTRA_DRC_THREADS) $(LEVEL)

# The same rules on the kit's own SRAM layout, read where the kit keeps it
SRAM_GDS := $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

.PHONY: extra-drc-sram
EXTRA_DRC_MODE ?= deep

extra-drc-sram:
	scripts/extra_drc.sh $(SRAM_GDS) $(BUILD)/extra-drc-sram-$(EXTRA_DRC_MODE) $(EXTRA_DRC_THREADS) \
	  RM_IHPSG13_2P_512x32_c2_bm_bist $(EXTRA_DRC_MODE)

# And on the macro placed twice, unrotated and mirrored, in an empty top cell
.PHONY: extra-drc-sram-placed
extra-drc-sram-placed:
	mkdir -p $(BUILD)/extra-drc-sram-placed
	$(PYTHON_EXE) scripts/sram_placed_gds.py $(SRAM_GDS) $(BUILD)/extra-drc-sram-placed/sram_placed.gds
	scripts/extra_drc.sh $(BUILD)/extra-drc-sram-placed/sram_placed.gds \
	  $(BUILD)/extra-drc-sram-placed/$(EXTRA_DRC_MODE) $(EXTRA_DRC_THREADS) sram_placed $(EXTRA_DRC_MODE)
