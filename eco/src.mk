# ECO 1: the patched copy of the sources that release 2.1 is built and tested from

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CASES := $(ECO_SRC)/tests/cases

# Expected outputs, case by scene and setting
ECO_CASE_NAMES := s43_cfga s54_cfgb s43_cfgb s54_cfga bright_cfga
ECO_SETTING_cfga := --ratio 0 --res-thresh 256 --amp-min 16
ECO_SETTING_cfgb := --ratio 1 --res-thresh 200 --amp-min 24

.PHONY: eco-src eco-cases eco-bench-2.0 eco-line-faults

eco-src: $(ECO_SRC)/applied $(ECO_DIR)/design.json

$(ECO_DIR)/src.sha256: FORCE
	@$(call content_stamp,$(ECO_PATCHES) eco/src.mk design.json $(wildcard rtl/*.sv tb/* model/*.py tests/cases/*.hex))

# $(call eco_expected,CASE) runs the patched model on one case's scene and setting
ECO_NEW := $(ECO_SRC).new
eco_scene = $(ECO_NEW)/tests/cases/$(word 1,$(subst _, ,$(1)))
define eco_expected
python3 $(ECO_NEW)/model/puw_model.py $(call eco_scene,$(1))_f1.hex $(call eco_scene,$(1))_f2.hex $(ECO_SETTING_$(word 2,$(subst _, ,$(1)))) --search-x 3 --out $(ECO_NEW)/tests/cases/$(1).hex

endef

# Copy, patch, then the expected outputs of the patched model. The model
# rewrites the four cases of release 2.0 in the copy, because the confidence
# rule changed. The copy is made beside and then moved into place, so that a
# bench or synthesis run reading it never sees it half made.
$(ECO_SRC)/applied: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_NEW)
	mkdir -p $(ECO_NEW)/tests
	cp -r rtl tb model design.json $(ECO_NEW)/
	cp -r tests/cases $(ECO_NEW)/tests/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -r - -s -d $(ECO_NEW) < $$patch_file || exit 1; \
	done
	$(foreach case,$(ECO_CASE_NAMES),$(call eco_expected,$(case)))
	touch $(ECO_NEW)/applied
	rm -rf $(ECO_SRC)
	mv $(ECO_NEW) $(ECO_SRC)

# Sign-off's view of release 2.1: the copy's RTL, bench and model, and the
# scenes beside the copy's expected outputs
$(ECO_DIR)/design.json: design.json $(ECO_DIR)/src.sha256
	python3 -c 'import json; \
	design = json.load(open("design.json")); \
	source = "$(ECO_SRC)/"; \
	design["files"] = [source + name for name in design["files"]]; \
	design["bench"]["files"] = [source + name for name in design["bench"]["files"]]; \
	design["bench"]["data"] = ["$(ECO_CASES)", "tests/cases"]; \
	design["model"] = source + design["model"]; \
	json.dump(design, open("$@", "w"), indent=2)'

# The scene that release 2.1 added, from the patched generator
eco-cases: $(ECO_SRC)/applied
	python3 $(ECO_SRC)/model/make_cases.py --scene bright --out tests/cases

# The bench of release 2.1 on release 2.0's RTL must fail, and only on
# confidence words that differ in bits 4:0 of a pixel that failed its try.
ECO_BENCH_2_0 := $(ECO_DIR)/bench-2.0
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/tb/,puw_tb_pkg.sv puw_tb_source.sv puw_tb_sink.sv puw_tb_ahb.sv puw_tb.sv)

$(ECO_BENCH_2_0)/obj/Vpuw_tb: $(ECO_SRC)/applied $(RTL_FILES)
	rm -rf $(ECO_BENCH_2_0)
	mkdir -p $(ECO_BENCH_2_0)
	verilator --binary --timing -Wno-fatal -j 4 --top-module puw_tb --timescale 1ns/1ps +define+FUNCTIONAL \
	  -Mdir $(ECO_BENCH_2_0)/obj $(RTL_FILES) $(SRAM_MODELS) $(ECO_BENCH_FILES) > $(ECO_BENCH_2_0)/build.log 2>&1

# Fields of a pixel's failure line: 5 the case, 9 the place, 11 and 20 the
# distances, 13 and 22 the confidences, 15 sof and 17 eol
define eco_confidence_only
BEGIN { digits = "0123456789abcdef" }
function hex(text) {
  return 16 * (index(digits, substr(text, 1, 1)) - 1) + index(digits, substr(text, 2, 1)) - 1
}
/^BENCH PASS/ { passed = 1 }
/^BENCH FAIL cycle/ {
  split($$9, place, /[(,)]/)
  seen = hex($$13)
  wanted = hex($$22)
  if ($$10 == "dist" && $$11 == $$20 && $$15 == (place[2] == 0 && place[3] == 0) && $$17 + 0 == (place[3] == 319) &&
      int(seen / 32) == int(wanted / 32) && wanted < 128 && wanted % 32 == 0 && seen % 32 != 0) {
    if (++explained == 1)
      print
  } else {
    print "not the confidence rule: " $$0
    other++
  }
}
END {
  printf "%d confidence words of failed pixels with bits 4:0 set, %d other failures\n", explained, other
  exit !(explained > 0 && other == 0 && !passed)
}
endef
export eco_confidence_only

eco-bench-2.0: $(ECO_BENCH_2_0)/obj/Vpuw_tb
	for test in ahb workload; do \
	  $(ECO_BENCH_2_0)/obj/Vpuw_tb +test=$$test +period_ns=8.333 > $(ECO_BENCH_2_0)/$$test.log 2>&1; \
	  echo "$$test on release 2.0's RTL:"; \
	  grep '^BENCH FAIL \(stopped\|with\)\|^BENCH PASS' $(ECO_BENCH_2_0)/$$test.log; \
	  awk "$$eco_confidence_only" $(ECO_BENCH_2_0)/$$test.log || exit 1; \
	done

# Faults in the line that the ECO changed, each in a copy of the patched RTL:
# the bench of release 2.1 must fail on every one
ECO_LINE_FAULTS := $(sort $(wildcard tests/cases/eco1_level_*.patch))
ECO_LINE_DIR := $(ECO_DIR)/line-faults

.PHONY: eco-line-faults

eco-line-faults: $(ECO_SRC)/applied
	rm -rf $(ECO_LINE_DIR)
	for fault in $(ECO_LINE_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  mkdir -p $(ECO_LINE_DIR)/$$name; \
	  cp -r $(ECO_SRC)/rtl $(ECO_LINE_DIR)/$$name/; \
	  patch -p1 -s -d $(ECO_LINE_DIR)/$$name < $$fault || exit 1; \
	  verilator --binary --timing -Wno-fatal -j 4 --top-module puw_tb --timescale 1ns/1ps +define+FUNCTIONAL \
	    -Mdir $(ECO_LINE_DIR)/$$name/obj $(addprefix $(ECO_LINE_DIR)/$$name/,$(RTL_FILES)) $(SRAM_MODELS) \
	    $(ECO_BENCH_FILES) > $(ECO_LINE_DIR)/$$name/build.log 2>&1 || exit 1; \
	  $(ECO_LINE_DIR)/$$name/obj/Vpuw_tb +test=workload +period_ns=8.333 > $(ECO_LINE_DIR)/$$name/workload.log 2>&1; \
	  if grep -q '^BENCH PASS' $(ECO_LINE_DIR)/$$name/workload.log; then \
	    echo "$$name: the bench passed"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -m1 '^BENCH FAIL cycle' $(ECO_LINE_DIR)/$$name/workload.log)"; \
	done
