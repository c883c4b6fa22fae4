.PHONY: eco2-rtl eco2-synth eco2-plan

# ECO2
# The sticky saturation flag (STATUS.saturated) in the metal layers of the
# routed top of release 2.0, made with the top's spare cells.
ECO2 := $(TOP)_eco2
ECO2_BUILD := build/$(ECO2)
ECO2_PATCH ?= eco/eco2.patch
ECO2_SETTINGS := flow/settings/$(ECO2).tcl
ECO2_RTL := $(addprefix $(ECO2_BUILD)/,$(TOP_RTL))
ECO2_ENV = $(TOP_ENV) SETTINGS=$(ECO2_SETTINGS)

ECO2_TARGETS := eco2-rtl eco2-synth eco2-plan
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

# PLAN OF THE FIX
# The fix alone is mapped onto the spare kinds, its tap nets are timed on the
# sign-off parasitics of release 2.0, and each of its cells takes the nearest
# unused spare of its kind.
ECO2_PLAN := $(ECO2_BUILD)/plan
ECO2_FIX := eco/eco2_fix.v
ECO2_TAPS := eco/eco2_taps.tsv
ECO2_TIMING_ENV = $(TOP_ENV) SETTINGS=$(ECO2_SETTINGS) INPUT=$(TOP_BUILD)/final.odb TAPS=$(ECO2_TAPS)
ECO2_TIMING_INPUTS := flow/eco_tap_timing.tcl flow/open_corners.tcl $(ECO2_SETTINGS) $(TOP_SETTINGS) $(ECO2_TAPS) $(TOP_BUILD)/final.stamp
ECO2_PLAN_ARGS := --spares $(TOP_BUILD)/spares_final.tsv --taps $(ECO2_TAPS) --def $(TOP_BUILD)/final.def --settings $(ECO2_SETTINGS)

eco2-plan: top-finish
	@for corner in SS FF; do \
	    test -f $(TOP_SPEF_DIR)/$$corner.spef || { echo "$(TOP_SPEF_DIR)/$$corner.spef is missing: the tap slacks need release 2.0's sign-off parasitics"; exit 1; }; \
	done
	@mkdir -p $(ECO2_PLAN)
	$(call stage,patch,$(ECO2_PLAN)/patch.v,$(ECO2_ENV) PATCH_TOP=eco2_fix PATCH_FILE=$(ECO2_FIX) RESULTS=$(ECO2_PLAN) $(SYNTHESIZE_PATCH),tools/synth_patch.tcl $(ECO2_FIX) $(ECO2_SETTINGS) $(TOP_SETTINGS) $(TILE_SETTINGS))
	@grep -e '^cells' -e '^kind' $(ECO2_PLAN)/logs/patch.log
	$(call stage,taps_slow,$(ECO2_PLAN)/taps_slow.tsv,$(ECO2_TIMING_ENV) CORNERS=slow SPEF=$(TOP_SPEF_DIR)/SS.spef OUTPUT=$(ECO2_PLAN)/taps_slow.tsv $(LAYOUT) flow/eco_tap_timing.tcl,$(ECO2_TIMING_INPUTS) $(TOP_SPEF_DIR)/SS.spef)
	$(call stage,taps_fast,$(ECO2_PLAN)/taps_fast.tsv,$(ECO2_TIMING_ENV) CORNERS=fast SPEF=$(TOP_SPEF_DIR)/FF.spef OUTPUT=$(ECO2_PLAN)/taps_fast.tsv $(LAYOUT) flow/eco_tap_timing.tcl,$(ECO2_TIMING_INPUTS) $(TOP_SPEF_DIR)/FF.spef)
	$(call stage,spares,$(ECO2_PLAN)/connections.tsv,python3 scripts/eco_pick_spares.py $(ECO2_PLAN_ARGS) --patch $(ECO2_PLAN)/patch.v --out $(ECO2_PLAN),scripts/eco_pick_spares.py scripts/netlist.py $(ECO2_PLAN)/patch.stamp $(TOP_BUILD)/final.stamp)
	$(call stage,plan,$(ECO2_PLAN)/plan.rpt,python3 scripts/eco_plan.py $(ECO2_PLAN_ARGS) --plan $(ECO2_PLAN),scripts/eco_plan.py scripts/eco_pick_spares.py $(ECO2_PLAN)/spares.stamp $(ECO2_PLAN)/taps_slow.stamp $(ECO2_PLAN)/taps_fast.stamp)
	@sed -n -e '/^nets_rerouted/p' -e '/^the fix does not need/p' -e '/^RESULT/,$$p' $(ECO2_PLAN)/plan.rpt

# METAL-ONLY LAYOUT
# The fix rewires spare cells of the routed top of release 2.0 and routes its
# own nets with every other net held as in the release. The connections come
# from the fix's plan, one pin and its new net a line.
.PHONY: eco2-layout eco2-picture
ECO2_CONNECTIONS ?= $(ECO2_BUILD)/plan/connections.tsv
ECO2_REPORTS := $(ECO2_BUILD)/reports
ECO2_LAYOUT_SCRIPTS := $(ECO2_SETTINGS) $(TOP_SETTINGS) $(TILE_SETTINGS)
ECO2_REPORT_ENV = $(ECO2_ENV) CORNERS="slow typical fast" INPUT=$(ECO2_BUILD)/final.odb REPORTS=$(ECO2_REPORTS)/final
eco2-layout eco2-picture: private THREADS = 4

# The edit is made in the release's database. The routing session starts from
# the edited DEF, and the fix's routed nets are then spliced into that DEF
# and read back.
eco2-layout: eco2-plan top-finish tile-gds
	@test -s $(ECO2_CONNECTIONS) || { echo "$(ECO2_CONNECTIONS) is missing: the fix's plan (make eco2-plan) writes it"; exit 1; }
	@mkdir -p $(ECO2_REPORTS)/final
	$(call stage,rewire,$(ECO2_BUILD)/rewired.def,$(ECO2_ENV) INPUT=$(TOP_BUILD)/final.odb CONNECTIONS=$(ECO2_CONNECTIONS) OUTPUT=$(ECO2_BUILD)/rewired REPORTS=$(ECO2_REPORTS) $(LAYOUT) flow/eco_rewire.tcl,flow/eco_rewire.tcl $(ECO2_LAYOUT_SCRIPTS) $(ECO2_CONNECTIONS) $(TOP_BUILD)/final.stamp)
	@grep -e '^connections' -e '^nets to route' -e '^release cells' $(ECO2_BUILD)/logs/rewire.log
	$(call stage,route,$(ECO2_BUILD)/routed.def,$(ECO2_ENV) INPUT=$(ECO2_BUILD)/rewired.def FIX_NETS=$(ECO2_REPORTS)/fix_nets.tsv OUTPUT=$(ECO2_BUILD)/routed REPORTS=$(ECO2_REPORTS) $(LAYOUT) flow/eco_route.tcl,flow/eco_route.tcl $(ECO2_LAYOUT_SCRIPTS) $(ECO2_BUILD)/rewire.stamp $(VIEWS)/views_SS.stamp)
	@grep -e '^held nets' -e '^router violations' $(ECO2_BUILD)/logs/route.log
	$(call stage,splice,$(ECO2_BUILD)/final.def,python3 scripts/eco_splice.py --release $(TOP_BUILD)/final.def --patched $(ECO2_BUILD)/rewired.def --routed $(ECO2_BUILD)/routed.def --fix-nets $(ECO2_REPORTS)/fix_nets.tsv --lef $(firstword $(TOP_LEFS)) --out $(ECO2_BUILD)/final.def --report $(ECO2_REPORTS)/eco_splice.rpt,scripts/eco_splice.py $(ECO2_BUILD)/route.stamp $(TOP_BUILD)/final.stamp)
	$(call stage,final,$(ECO2_BUILD)/final.odb,$(ECO2_ENV) INPUT=$(ECO2_BUILD)/final.def REPORTS=$(ECO2_REPORTS) OUTPUT=$(ECO2_BUILD)/final SPARE_FINAL=$(ECO2_BUILD)/spares_final.tsv $(LAYOUT) flow/eco_finish.tcl,flow/eco_finish.tcl flow/spare_list.tcl $(ECO2_LAYOUT_SCRIPTS) $(ECO2_BUILD)/splice.stamp $(VIEWS)/views_SS.stamp)
	cp $(TOP_BUILD)/scan_chains.tsv $(ECO2_BUILD)/scan_chains.tsv
	cat $(ECO2_REPORTS)/eco_rewire.rpt $(ECO2_REPORTS)/fix_nets.tsv $(ECO2_REPORTS)/eco_route.rpt \
	    $(ECO2_REPORTS)/eco_splice.rpt $(ECO2_REPORTS)/eco_finish.rpt > $(ECO2_REPORTS)/eco.rpt
	@cat $(ECO2_REPORTS)/eco.rpt
	$(call stage,gds,$(ECO2_BUILD)/final.gds,$(STREAM) flow/merge_gds.py -rd design=$(TOP) -rd def=$(ECO2_BUILD)/final.def -rd gds=$(ECO2_BUILD)/final.gds -rd technology=$(TILE_LAYER_MAP) -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_CELL_GDS)",flow/merge_gds.py $(TOP_SETTINGS) $(ECO2_BUILD)/final.stamp $(TILE_BUILD)/gds.stamp)
	@tail -n 1 $(ECO2_BUILD)/logs/gds.log
	$(call stage,report_func,$(ECO2_REPORTS)/final/func.rpt,$(ECO2_REPORT_ENV) MODE=func $(LAYOUT) flow/top_final_report.tcl,flow/top_final_report.tcl $(TOP_AFTER_TREE) $(ECO2_SETTINGS) $(ECO2_BUILD)/final.stamp)
	$(call stage,report_shift,$(ECO2_REPORTS)/final/shift.rpt,$(ECO2_REPORT_ENV) SDC_FILE=$(TOP_SHIFT_SDC) MODE=shift $(LAYOUT) flow/top_final_report.tcl,flow/top_final_report.tcl $(TOP_AFTER_TREE) $(ECO2_SETTINGS) $(TOP_SHIFT_SDC) $(ECO2_BUILD)/final.stamp)
	@cat $(ECO2_REPORTS)/final/func.rpt $(ECO2_REPORTS)/final/shift.rpt

# PICTURES
# The patched area with the used spares and the fix's wires, and the whole
# top.
eco2-picture: eco2-layout
	$(call stage,fix_picture,$(ECO2_BUILD)/eco_area.png,$(ECO2_ENV) INPUT=$(ECO2_BUILD)/final.def SPARES=$(ECO2_BUILD)/spares_final.tsv FIX_NETS=$(ECO2_REPORTS)/fix_nets.tsv OUTPUT=$(ECO2_BUILD)/eco_area.png $(DRAW) flow/eco_fix_picture.tcl,flow/eco_fix_picture.tcl $(ECO2_LAYOUT_SCRIPTS) $(ECO2_BUILD)/final.stamp)
	$(call stage,final_picture,$(ECO2_BUILD)/final.png,$(TOP_ENV) INPUT=$(ECO2_BUILD)/final.def OUTPUT=$(ECO2_BUILD)/final.png $(DRAW) flow/top_final_picture.tcl,flow/top_final_picture.tcl $(TOP_SETTINGS) $(TILE_SETTINGS) $(ECO2_BUILD)/final.stamp)

# The ECO'd top with the reference netlist for its sign-off and its pictures.
.PHONY: eco2
eco2: eco2-synth eco2-layout eco2-picture

# README PICTURES
.PHONY: eco2-pictures
eco2-pictures: eco2-picture
	convert $(ECO2_BUILD)/eco_area.png -resize 1200x1200 -colors 256 $(IMAGES)/twc_top_eco2_fix.png

# TIMING AGAINST ONE REFERENCE PIN
# The pixel and strobe budgets are taken against the register nearest the mean
# clock arrival, which each sign-off run chooses again for its own layout. Each
# top is timed here on its sign-off parasitics against the reference pin of its
# own run and against that of the other top's run, at SS for setup and at FF
# for hold.
.PHONY: eco2-reference-timing
REFERENCE_TIMING := $(ECO2_REPORTS)/reference_timing
REFERENCE_RUNS := $(TOP)_full:$(TOP_BUILD) $(ECO2)_full:$(ECO2_BUILD)
eco2-reference-timing: private THREADS = 2

eco2-reference-timing:
	@rm -rf $(REFERENCE_TIMING) && mkdir -p $(REFERENCE_TIMING)
	@for corner in SS:slow FF:fast; do \
	    for reference in $(REFERENCE_RUNS); do \
	        pin=$$(grep -m 1 -o -e '-clock \[get_clocks {clk}\] -min -add_delay -reference_pin \[get_pins {[^}]*}' \
	            build/signoff/$${reference%%:*}/timing/func/$${corner%%:*}/effective.sdc | sed -e 's/.*get_pins {//' -e 's/}$$//'); \
	        test -n "$$pin" || { echo "no reference pin in build/signoff/$${reference%%:*} at $${corner%%:*}"; exit 1; }; \
	        sed -e "s|\[at_mean_arrival clk\]|[list -clock clk -reference_pin [get_pins {$$pin}]]|" $(TOP_SDC) \
	            > $(REFERENCE_TIMING)/$${reference%%:*}_$${corner%%:*}.sdc; \
	        grep -q -F "$$pin" $(REFERENCE_TIMING)/$${reference%%:*}_$${corner%%:*}.sdc || { echo "the reference pin was not set"; exit 1; }; \
	        for timed in $(REFERENCE_RUNS); do \
	            label=$${timed%%:*}/$${reference%%:*}; \
	            log=$(REFERENCE_TIMING)/$${timed%%:*}.$${reference%%:*}.$${corner%%:*}.log; \
	            $(TOP_ENV) SDC_FILE=$(REFERENCE_TIMING)/$${reference%%:*}_$${corner%%:*}.sdc CORNERS=$${corner##*:} LABEL=$$label \
	                INPUT=$${timed##*:}/final.odb SPEF=build/signoff/$${timed%%:*}/parasitics/$${corner%%:*}.spef \
	                $(LAYOUT) flow/reference_timing.tcl > $$log 2>&1 & \
	        done; \
	        wait; \
	    done; \
	done
	@cat $(REFERENCE_TIMING)/*.log | grep '^RESULT' | sort > $(REFERENCE_TIMING)/summary.txt
	@test $$(wc -l < $(REFERENCE_TIMING)/summary.txt) -eq 8 || { echo "FAIL: 8 timing runs expected"; cat $(REFERENCE_TIMING)/summary.txt; exit 1; }
	@echo "top/reference-run corner side slack_ps"; sed -e 's/^RESULT //' $(REFERENCE_TIMING)/summary.txt
