# Tool choice: synthesis, layout, simulation and equivalence

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# The flow scripts run the layout tool in place of OpenROAD
OPENROAD_EXE := $(PNR_EXE)

# Hold repair in the ECO pads only the ends under its margin. Without this
# option the tool keeps slack in hand at every near end as well, which took
# 65 hold buffers in place of 5 on release 4.0's layout in the shift mode.
PNR_ECO_HOLD_ARGS := -hold_missed_only

# Synthesis. The derivative's top sets its own parameters.
SYNTH_PARAMETERS = $(if $(filter puw,$(LEVEL)),SEARCH_X=$(SEARCH_X))

synth_env = SYNTH_TOP=$(LEVEL) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	RTL_FILES="$(RTL_FILES)" \
	SYNTH_SDC="$(FUNC_SDC)" \
	SLOW_LIB=$(SLOW_LIB) \
	SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) \
	TECH_LEF=$(TECH_LEF) \
	CELL_LEF=$(CELL_LEF) \
	SRAM_LEF=$(SRAM_LEF) \
	DONT_USE_LIST=$(CELLS)/dont_use.txt

$(SYNTH_NETLIST) &: $(SYNTH)/inputs.sha256
	$(if $(RTL_FILES),,$(error no RTL files in rtl/))
	rm -rf $(SYNTH)/hints
	SYNTH_OUT=$(SYNTH) $(synth_env) \
	$(SYNTH_EXE) --run-record $(SYNTH)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH)/synth.log

# Trial synthesis with the units kept apart, for the area of each unit
UNITS := $(LEVEL_BUILD)/units

.PHONY: units
units: $(UNITS)/table.rst

$(UNITS)/table.rst: $(SYNTH)/inputs.sha256 tools/synth_units.tcl tools/unit_table.py
	rm -rf $(UNITS)
	mkdir -p $(UNITS)
	SYNTH_OUT=$(UNITS) $(synth_env) $(SYNTH_EXE) tools/synth_units.tcl > $(UNITS)/synth.log 2>&1
	grep 'FLOW-040' $(UNITS)/synth.log
	python3 tools/unit_table.py $(UNITS)/cell_usage.txt "Standard cells of $(LEVEL) by unit, SEARCH_X = $(SEARCH_X)" > $@

# Equivalence with the RTL
# The checker refuses inputs reached through a symbolic link or lying in its working folder,
# so each check runs in the real folder with copies of its inputs one level below.
# The reference holds x where a unique case matches nothing or a read can pass an array's
# end, and synthesis may build any value there, so its x counts as don't care.
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/$(LEVEL).v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: $(LEVEL)"; \
  echo "verilog_design2_top: $(LEVEL)"; \
  echo "liberty_files: ['$(SLOW_LIB)', '$(SRAM_SLOW_LIB)']"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk, hclk]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_n: 0, hresetn: 0}"; \
  echo "reset_cycles: 4"; \
  sed -n 's/^# the job needs //p' $(1)/in/hints/hints.lec; \
  echo "hints: ['in/hints']"; \
  echo "threads: 4"; \
  echo "budget_wall_s: 600"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; } > $(1)/job.yaml
endef

equiv_run = cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml | tail -n 3

# Synthesized netlist
$(SYNTH)/equiv/report.json: $(SYNTH_NETLIST)
	rm -rf $(SYNTH)/equiv
	mkdir -p $(SYNTH)/equiv/in
	cp -r $(SYNTH)/$(LEVEL).v $(SYNTH)/reference.v $(SYNTH)/reference.v.boxes $(SYNTH)/hints $(SYNTH)/equiv/in/
	$(call equiv_job,$(SYNTH)/equiv)
	$(call equiv_run,$(SYNTH)/equiv)

# Placed netlist, with scan_en held low and the scan outputs left out of both sides
$(EQUIV_PLACE)/report.json: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_PLACE)
	mkdir -p $(EQUIV_PLACE)/in
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb \
	NETLIST_FILE=$(EQUIV_PLACE)/in/$(LEVEL).v \
	$(PNR_EXE) -exit -no_init -threads 4 tools/place_netlist.tcl
	$(SYNTH_EXE) ref --top $(LEVEL) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  --remove-port scan_out \
	  -o $(EQUIV_PLACE)/in/reference.v $(RTL_FILES)
	cp -r $(SYNTH)/hints $(EQUIV_PLACE)/in/
	$(call equiv_job,$(EQUIV_PLACE))
	$(call equiv_run,$(EQUIV_PLACE))
