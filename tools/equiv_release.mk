# Equivalence of the RTL with release 4.1's synthesized netlist. Release 5.1
# repaired the register file's event handshake (rtl/puw_regs.sv), which
# changes what irq and STATUS show, so the reference is the RTL with the
# register file of 9d69731, the last commit before that repair. The recipe
# stops if any other RTL file differs from that commit's; the repair itself
# is checked by the bench's events run and the RTL against the layouts by
# sign-off.

RELEASE_COMMIT := c3662b4
RELEASE := $(BUILD)/release-4.1
RELEASE_NETLIST := $(RELEASE)/build/synth/puw.v
RELEASE_EQUIV := $(RELEASE)/equiv
REGS_COMMIT := 9d69731
REGS_REF := $(RELEASE)/ref-$(REGS_COMMIT)

.PHONY: equiv-release
equiv-release: $(RELEASE_EQUIV)/report.json

# The release's own tree and synthesis, as its Makefile runs them. Overrides
# given to this make must not reach that one, so its flags are cleared.
$(RELEASE_NETLIST):
	rm -rf $(RELEASE)/src $(RELEASE)/build
	mkdir -p $(RELEASE)/src
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE)/src
	MAKEFLAGS= $(MAKE) -C $(RELEASE)/src synth BUILD=$(abspath $(RELEASE)/build) SEARCH_X=$(SEARCH_X)

# Release 4.1 names its macros u_ram.u_macro, and the wrapper's generate block
# now puts them at u_ram.g_macro.u_macro. The checker pairs macros by instance
# name, so a copy of the release netlist and of its hints takes the new names,
# and exactly ten instances must change.
$(REGS_REF)/reference.v: $(RTL_FILES)
	rm -rf $(REGS_REF)
	mkdir -p $(REGS_REF)
	git diff --quiet $(REGS_COMMIT) -- $(filter-out rtl/puw_regs.sv,$(RTL_FILES))
	git show $(REGS_COMMIT):rtl/puw_regs.sv > $(REGS_REF)/puw_regs.sv
	$(SYNTH_EXE) ref --top $(LEVEL) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  -o $@ $(filter-out rtl/puw_regs.sv,$(RTL_FILES)) $(REGS_REF)/puw_regs.sv

$(RELEASE_EQUIV)/report.json: $(RELEASE_NETLIST) $(REGS_REF)/reference.v
	rm -rf $(RELEASE_EQUIV)
	mkdir -p $(RELEASE_EQUIV)/in
	cp -r $(REGS_REF)/reference.v* $(RELEASE)/build/synth/hints $(RELEASE_EQUIV)/in/
	sed 's/\.u_ram\.u_macro /.u_ram.g_macro.u_macro /' $(RELEASE_NETLIST) > $(RELEASE_EQUIV)/in/puw.v
	sed -i 's/\.u_ram\.u_macro /.u_ram.g_macro.u_macro /' $(RELEASE_EQUIV)/in/hints/*.v
	test $$(grep -c '\.u_ram\.g_macro\.u_macro ' $(RELEASE_EQUIV)/in/puw.v) -eq 10
	$(call equiv_job,$(RELEASE_EQUIV))
	$(call equiv_run,$(RELEASE_EQUIV))
