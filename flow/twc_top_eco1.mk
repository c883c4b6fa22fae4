.PHONY: eco1 eco1-rtl eco1-synth eco1-size eco1-layout eco1-picture

# ECO1
ECO1 := $(TOP)_eco1
ECO1_BUILD := build/$(ECO1)
ECO1_PATCH ?= eco/eco1.patch
ECO1_SETTINGS := flow/settings/$(ECO1).tcl
ECO1_RTL := $(addprefix $(ECO1_BUILD)/,$(TOP_RTL))
ECO1_ENV = $(TOP_ENV) SETTINGS=$(ECO1_SETTINGS)
ECO1_SCRIPTS := flow/open_corners.tcl $(ECO1_SETTINGS) $(TOP_SETTINGS) $(TILE_SETTINGS) $(TOP_SDC) $(HOOK_FILES)
ECO1_REGISTERS := $(shell echo 'source $(ECO1_SETTINGS); puts $$changed_registers' | tclsh)

ECO1_TARGETS := eco1 eco1-rtl eco1-synth eco1-size eco1-layout eco1-picture
$(ECO1_TARGETS): private THREADS = $(TOP_THREADS)

# PATCHED RTL
# The tile is reused as routed, so a patch that reaches its sources stops here.
eco1-rtl:
	@test -f $(ECO1_PATCH) || { echo "$(ECO1_PATCH) is missing"; exit 1; }
	$(call stage,rtl,$(ECO1_BUILD)/rtl,rm -rf $(ECO1_BUILD)/rtl && cp -r rtl $(ECO1_BUILD)/rtl && patch -p1 -d $(ECO1_BUILD) --no-backup-if-mismatch < $(ECO1_PATCH),$(ECO1_PATCH) $(wildcard rtl/*.sv))
	@for file in $(TILE_RTL); do \
	    cmp -s $$file $(ECO1_BUILD)/$$file || { echo "the patch changes $$file, which the routed tile was built from"; exit 1; }; \
	done
	@grep -e '^patching' $(ECO1_BUILD)/logs/rtl.log

# SYNTHESIS
eco1-synth: eco1-rtl top-views
	$(call stage,synth,$(ECO1_BUILD)/synth.v,$(TOP_ENV) RESULTS=$(ECO1_BUILD) RTL_FILES="$(ECO1_RTL)" $(SYNTHESIZE) && cp $(TOP_SDC) $(ECO1_BUILD)/synth.sdc,tools/synth.tcl $(TOP_SETTINGS) $(TILE_SETTINGS) $(TOP_SDC) $(ECO1_BUILD)/rtl.stamp $(VIEWS)/views_SS.stamp)
	@grep -e '^cells' -e '^flavour' -e 'FLOW-040' $(ECO1_BUILD)/logs/synth.log

# CONE SIZE
# The changed registers' fan-in cones in the patched netlist, against the
# release's own synthesis.
eco1-size: eco1-synth top-synth
	@mkdir -p $(ECO1_BUILD)/reports
	$(call stage,cones,$(ECO1_BUILD)/cones.tsv,python3 scripts/eco_cones.py --netlist $(ECO1_BUILD)/synth.v --release $(TOP_BUILD)/synth.v --lef $(VIEWS)/$(TILE).lef --registers "$(ECO1_REGISTERS)" --cones $(ECO1_BUILD)/cones.tsv --report $(ECO1_BUILD)/reports/cone_size.rpt,scripts/eco_cones.py scripts/netlist.py $(ECO1_SETTINGS) $(ECO1_BUILD)/synth.stamp $(TOP_BUILD)/synth.stamp)
	@cat $(ECO1_BUILD)/reports/cone_size.rpt

# LAYOUT
# The edit, placement, routing and fill in one session on the release's routed
# database, then the GDS and the timing of both modes at every corner.
ECO1_REPORT_ENV = $(ECO1_ENV) CORNERS="slow typical fast" INPUT=$(ECO1_BUILD)/final.odb REPORTS=$(ECO1_BUILD)/reports/final

eco1-layout: eco1-size top-finish tile-gds
	@mkdir -p $(ECO1_BUILD)/reports/final
	$(call stage,final,$(ECO1_BUILD)/final.odb,$(ECO1_ENV) $(LAYOUT_HOOKS) INPUT=$(TOP_BUILD)/final.odb CONES=$(ECO1_BUILD)/cones.tsv CHAINS=$(TOP_BUILD)/scan_chains.tsv CHAIN_FILE=$(ECO1_BUILD)/scan_chains.tsv OUTPUT=$(ECO1_BUILD)/final REPORTS=$(ECO1_BUILD)/reports $(LAYOUT) flow/eco_layout.tcl,flow/eco_layout.tcl $(ECO1_SCRIPTS) $(ECO1_BUILD)/cones.stamp $(TOP_BUILD)/final.stamp)
	@grep -e '^placed' -e '^new paths on extracted' -e '^cells added [a-z]' -e '^cells removed [a-z]' -e '^release cells' $(ECO1_BUILD)/logs/final.log
	@grep -e 'Number of violations' -e '^nets rerouted' $(ECO1_BUILD)/logs/final.log | tail -n 2
	$(call stage,gds,$(ECO1_BUILD)/final.gds,$(STREAM) flow/merge_gds.py -rd design=$(TOP) -rd def=$(ECO1_BUILD)/final.def -rd gds=$(ECO1_BUILD)/final.gds -rd technology=$(TILE_LAYER_MAP) -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_CELL_GDS)",flow/merge_gds.py $(TOP_SETTINGS) $(ECO1_BUILD)/final.stamp $(TILE_BUILD)/gds.stamp)
	@tail -n 1 $(ECO1_BUILD)/logs/gds.log
	$(call stage,report_func,$(ECO1_BUILD)/reports/final/func.rpt,$(ECO1_REPORT_ENV) MODE=func $(LAYOUT) flow/top_final_report.tcl,flow/top_final_report.tcl $(ECO1_SCRIPTS) $(ECO1_BUILD)/final.stamp)
	$(call stage,report_shift,$(ECO1_BUILD)/reports/final/shift.rpt,$(ECO1_REPORT_ENV) SDC_FILE=$(TOP_SHIFT_SDC) MODE=shift $(LAYOUT) flow/top_final_report.tcl,flow/top_final_report.tcl $(ECO1_SCRIPTS) $(TOP_SHIFT_SDC) $(ECO1_BUILD)/final.stamp)
	@cat $(ECO1_BUILD)/reports/final/func.rpt $(ECO1_BUILD)/reports/final/shift.rpt

# PICTURES
eco1-picture: eco1-layout
	$(call stage,eco_picture,$(ECO1_BUILD)/eco_area.png,$(ECO1_ENV) INPUT=$(ECO1_BUILD)/final.def CELLS=$(ECO1_BUILD)/reports/eco_cells.rpt OUTPUT=$(ECO1_BUILD)/eco_area.png $(DRAW) flow/eco_picture.tcl,flow/eco_picture.tcl $(ECO1_SETTINGS) $(TOP_SETTINGS) $(TILE_SETTINGS) $(ECO1_BUILD)/final.stamp)
	$(call stage,final_picture,$(ECO1_BUILD)/final.png,$(TOP_ENV) INPUT=$(ECO1_BUILD)/final.def OUTPUT=$(ECO1_BUILD)/final.png $(DRAW) flow/top_final_picture.tcl,flow/top_final_picture.tcl $(TOP_SETTINGS) $(TILE_SETTINGS) $(ECO1_BUILD)/final.stamp)

eco1: eco1-layout eco1-picture
