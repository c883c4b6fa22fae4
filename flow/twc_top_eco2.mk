.PHONY: eco2-rtl eco2-synth

# ECO2
# The sticky saturation flag (STATUS.saturated) in the metal layers of the
# routed top of release 2.0, made with the top's spare cells.
ECO2 := $(TOP)_eco2
ECO2_BUILD := build/$(ECO2)
ECO2_PATCH ?= eco/eco2.patch
ECO2_SETTINGS := flow/settings/$(ECO2).tcl
ECO2_RTL := $(addprefix $(ECO2_BUILD)/,$(TOP_RTL))
ECO2_ENV = $(TOP_ENV) SETTINGS=$(ECO2_SETTINGS)

ECO2_TARGETS := eco2-rtl eco2-synth
$(ECO2_TARGETS): private THREADS = $(TOP_THREADS)

# PATCHED RTL
# The tile is reused as routed, so a patch that reaches its sources stops here.
eco2-rtl:
	@test -f $(ECO2_PATCH) || { echo "$(ECO2_PATCH) is missing"; exit 1; }
	$(call stage,rtl,$(ECO2_BUILD)/rtl,rm -rf $(ECO2_BUILD)/rtl && cp -r rtl $(ECO2_BUILD)/rtl && patch -p1 -d $(ECO2_BUILD) --no-backup-if-mismatch < $(ECO2_PATCH),$(ECO2_PATCH) $(wildcard rtl/*.sv))
	@for file in $(TILE_RTL); do \
	    cmp -s $$file $(ECO2_BUILD)/$$file || { echo "the patch changes $$file, which the routed tile was built from"; exit 1; }; \
	done
	@grep -e '^patching' $(ECO2_BUILD)/logs/rtl.log

# SYNTHESIS
# The whole patched RTL, which the sign-off's equivalence check reads as the
# reference netlist. The layout does not use it.
eco2-synth: eco2-rtl top-views
	$(call stage,synth,$(ECO2_BUILD)/synth.v,$(TOP_ENV) RESULTS=$(ECO2_BUILD) RTL_FILES="$(ECO2_RTL)" $(SYNTHESIZE) && cp $(TOP_SDC) $(ECO2_BUILD)/synth.sdc,tools/synth.tcl $(TOP_SETTINGS) $(TILE_SETTINGS) $(TOP_SDC) $(ECO2_BUILD)/rtl.stamp $(VIEWS)/views_SS.stamp)
	@grep -e '^cells' -e '^flavour' -e 'FLOW-040' $(ECO2_BUILD)/logs/synth.log
