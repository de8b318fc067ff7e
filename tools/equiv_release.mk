# Equivalence of the RTL with release 4.1's synthesized netlist

RELEASE_COMMIT := c3662b4
RELEASE := $(BUILD)/release-4.1
RELEASE_NETLIST := $(RELEASE)/build/synth/puw.v
RELEASE_EQUIV := $(RELEASE)/equiv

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
$(RELEASE_EQUIV)/report.json: $(RELEASE_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(RELEASE_EQUIV)
	mkdir -p $(RELEASE_EQUIV)/in
	cp -r $(SYNTH)/reference.v $(SYNTH)/reference.v.boxes $(RELEASE)/build/synth/hints $(RELEASE_EQUIV)/in/
	sed 's/\.u_ram\.u_macro /.u_ram.g_macro.u_macro /' $(RELEASE_NETLIST) > $(RELEASE_EQUIV)/in/puw.v
	sed -i 's/\.u_ram\.u_macro /.u_ram.g_macro.u_macro /' $(RELEASE_EQUIV)/in/hints/*.v
	test $$(grep -c '\.u_ram\.g_macro\.u_macro ' $(RELEASE_EQUIV)/in/puw.v) -eq 10
	$(call equiv_job,$(RELEASE_EQUIV))
	$(call equiv_run,$(RELEASE_EQUIV))
