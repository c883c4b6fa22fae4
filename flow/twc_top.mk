.PHONY: top top-views top-synth top-floorplan top-power-grid top-scan-swap top-global-place top-spares \
        top-scan-stitch top-place top-report top-picture top-cts top-global-route top-detailed-route \
        top-finish top-gds top-final-report top-final-picture top-bumps top-check-flow top-early

# TOP
# TOP_LEVEL names the level that is built: the base twc_top, or a derivative
# with the same RTL and tile in another array, which has its own settings,
# build folder and sign-off configuration.
TOP := twc_top
TOP_LEVEL ?= $(TOP)
TOP_BUILD := build/$(TOP_LEVEL)
TOP_SETTINGS := flow/settings/$(TOP_LEVEL).tcl
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_THREADS ?= 8
TOP_ENV = DESIGN=$(TOP) SETTINGS=$(TOP_SETTINGS) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS)
TOP_SCRIPTS := flow/open.tcl $(TOP_SETTINGS) $(TILE_SETTINGS)

# The tile's modules stay out, so that synthesis takes the tile from its view.
TOP_RTL := rtl/twc_pkg.sv $(filter-out rtl/twc_pkg.sv rtl/$(TILE).sv,$(wildcard rtl/*.sv))

TOP_TARGETS := top top-views top-synth top-floorplan top-power-grid top-scan-swap top-global-place top-spares \
               top-scan-stitch top-place top-report top-picture top-cts top-global-route top-detailed-route \
               top-finish top-gds top-final-report top-final-picture top-bumps top-check-flow top-early
$(TOP_TARGETS): private THREADS = $(TOP_THREADS)

# TILE VIEWS
# Each corner is written in a session of its own, from the routed tile, once
# for every top level.
VIEWS := build/$(TOP)/views
VIEW_NAME := $(VIEWS)/$(TILE)
VIEW_ENV = DESIGN=$(TILE) SETTINGS=$(TILE_SETTINGS) SDC_FILE=$(TILE_SDC) INPUT=$(TILE_BUILD)/final.odb
VIEW_INPUTS := flow/tile_views.tcl $(TILE_SETTINGS) $(TILE_SDC) $(TILE_BUILD)/final.stamp

top-views: tile-finish
	@mkdir -p $(VIEWS)
	$(call stage,views_SS,$(VIEW_NAME)_SS.lib,$(VIEW_ENV) CORNER=SS OUTPUT=$(VIEW_NAME)_SS ABSTRACT=$(VIEW_NAME).lef $(LAYOUT) flow/tile_views.tcl,$(VIEW_INPUTS))
	$(call stage,views_TT,$(VIEW_NAME)_TT.lib,$(VIEW_ENV) CORNER=TT OUTPUT=$(VIEW_NAME)_TT $(LAYOUT) flow/tile_views.tcl,$(VIEW_INPUTS))
	$(call stage,views_FF,$(VIEW_NAME)_FF.lib,$(VIEW_ENV) CORNER=FF OUTPUT=$(VIEW_NAME)_FF $(LAYOUT) flow/tile_views.tcl,$(VIEW_INPUTS))

# STAGES
top-synth: top-views
	$(call stage,synth,$(TOP_BUILD)/synth.v,$(TOP_ENV) RESULTS=$(TOP_BUILD) RTL_FILES="$(TOP_RTL)" $(SYNTHESIZE) && cp $(TOP_SDC) $(TOP_BUILD)/synth.sdc,tools/synth.tcl $(TOP_SETTINGS) $(TILE_SETTINGS) $(TOP_SDC) $(TOP_RTL) $(VIEWS)/views_SS.stamp)
	@grep -e '^cells' -e '^flavour' -e 'FLOW-040' $(TOP_BUILD)/logs/synth.log

top-floorplan: top-synth
	$(call stage,1_floorplan,$(TOP_BUILD)/1_floorplan.odb,$(TOP_ENV) INPUT=$(TOP_BUILD)/synth.v OUTPUT=$(TOP_BUILD)/1_floorplan $(LAYOUT) flow/top_floorplan.tcl,flow/top_floorplan.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BUILD)/synth.stamp)

top-power-grid: top-floorplan
	$(call stage,2_power_grid,$(TOP_BUILD)/2_power_grid.odb,$(TOP_ENV) INPUT=$(TOP_BUILD)/1_floorplan.odb OUTPUT=$(TOP_BUILD)/2_power_grid $(LAYOUT) flow/top_power_grid.tcl,flow/top_power_grid.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/1_floorplan.stamp)

top-scan-swap: top-power-grid
	$(call stage,3_scan_swap,$(TOP_BUILD)/3_scan_swap.odb,$(TOP_ENV) INPUT=$(TOP_BUILD)/2_power_grid.odb OUTPUT=$(TOP_BUILD)/3_scan_swap $(LAYOUT) flow/top_scan_swap.tcl,flow/top_scan_swap.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/2_power_grid.stamp)

top-global-place: top-scan-swap
	$(call stage,4_global_place,$(TOP_BUILD)/4_global_place.odb,$(TOP_ENV) INPUT=$(TOP_BUILD)/3_scan_swap.odb OUTPUT=$(TOP_BUILD)/4_global_place $(LAYOUT) flow/top_global_place.tcl,flow/top_global_place.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BUILD)/3_scan_swap.stamp)

# The spare list is written when the spares are placed, and again with their
# chains once they are stitched.
TOP_SPARES := $(TOP_BUILD)/spares.tsv

top-spares: top-global-place
	$(call stage,4_spares,$(TOP_BUILD)/4_spares.odb,$(TOP_ENV) INPUT=$(TOP_BUILD)/4_global_place.odb OUTPUT=$(TOP_BUILD)/4_spares SPARE_LIST=$(TOP_SPARES) $(LAYOUT) flow/spares.tcl,flow/spares.tcl flow/spare_list.tcl $(TOP_SCRIPTS) $(TOP_BUILD)/4_global_place.stamp)
	@grep -e '^spares:' $(TOP_BUILD)/logs/4_spares.log

top-scan-stitch: top-spares
	$(call stage,5_scan_stitch,$(TOP_BUILD)/5_scan_stitch.odb,$(TOP_ENV) INPUT=$(TOP_BUILD)/4_spares.odb OUTPUT=$(TOP_BUILD)/5_scan_stitch CHAIN_FILE=$(TOP_BUILD)/scan_chains.tsv SPARE_LIST=$(TOP_SPARES) $(LAYOUT) flow/top_scan_stitch.tcl,flow/top_scan_stitch.tcl flow/spare_list.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BUILD)/4_spares.stamp)

top-place: top-scan-stitch
	$(call stage,6_place,$(TOP_BUILD)/6_place.odb,$(TOP_ENV) INPUT=$(TOP_BUILD)/5_scan_stitch.odb OUTPUT=$(TOP_BUILD)/6_place $(LAYOUT) flow/top_place.tcl,flow/top_place.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BUILD)/5_scan_stitch.stamp)

top-report: top-place
	@mkdir -p $(TOP_BUILD)/reports/final
	$(call stage,report,$(TOP_BUILD)/reports/summary.rpt,$(TOP_ENV) INPUT=$(TOP_BUILD)/6_place.odb REPORTS=$(TOP_BUILD)/reports $(LAYOUT) flow/top_report.tcl,flow/top_report.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_BUILD)/6_place.stamp)
	@cat $(TOP_BUILD)/reports/summary.rpt

top-picture: top-place
	$(call stage,picture,$(TOP_BUILD)/6_place.png,$(TOP_ENV) INPUT=$(TOP_BUILD)/6_place.def OUTPUT=$(TOP_BUILD)/6_place.png $(DRAW) flow/top_picture.tcl,flow/top_picture.tcl $(TOP_SETTINGS) $(TILE_SETTINGS) $(TOP_BUILD)/6_place.stamp)

# CLOCK TREE TO GDS
TOP_AFTER_TREE := flow/open_corners.tcl $(TOP_SETTINGS) $(TILE_SETTINGS) $(TOP_SDC) $(HOOK_FILES)

top-cts: top-place
	$(call stage,7_cts,$(TOP_BUILD)/7_cts.odb,$(TOP_ENV) $(LAYOUT_HOOKS) INPUT=$(TOP_BUILD)/6_place.odb OUTPUT=$(TOP_BUILD)/7_cts $(LAYOUT) flow/top_cts.tcl,flow/top_cts.tcl flow/spine_balance.tcl $(TOP_AFTER_TREE) $(TOP_BUILD)/6_place.stamp)
	@grep -e '^spine delay' -e '^setup slack' $(TOP_BUILD)/logs/7_cts.log

top-global-route: top-cts
	@mkdir -p $(TOP_BUILD)/reports/final
	$(call stage,8_global_route,$(TOP_BUILD)/8_global_route.odb,$(TOP_ENV) $(LAYOUT_HOOKS) INPUT=$(TOP_BUILD)/7_cts.odb OUTPUT=$(TOP_BUILD)/8_global_route REPORTS=$(TOP_BUILD)/reports $(LAYOUT) flow/top_global_route.tcl,flow/top_global_route.tcl flow/spine_balance.tcl $(TOP_AFTER_TREE) $(TOP_BUILD)/7_cts.stamp)
	@grep -e '^setup slack' -e 'overflow' $(TOP_BUILD)/logs/8_global_route.log | tail -n 3

top-detailed-route: top-global-route
	@mkdir -p $(TOP_BUILD)/reports/final
	$(call stage,9_detailed_route,$(TOP_BUILD)/9_detailed_route.odb,$(TOP_ENV) $(LAYOUT_HOOKS) INPUT=$(TOP_BUILD)/8_global_route.odb OUTPUT=$(TOP_BUILD)/9_detailed_route REPORTS=$(TOP_BUILD)/reports $(LAYOUT) flow/top_detailed_route.tcl,flow/top_detailed_route.tcl $(TOP_AFTER_TREE) $(TOP_BUILD)/8_global_route.stamp)
	@grep -e 'Number of violations' -e '^Total wire length =' $(TOP_BUILD)/logs/9_detailed_route.log | tail -n 2

# The routed spares are held to the placed list, and the final list is
# written from the routed database.
top-finish: top-detailed-route
	$(call stage,final,$(TOP_BUILD)/final.odb,$(TOP_ENV) INPUT=$(TOP_BUILD)/9_detailed_route.odb OUTPUT=$(TOP_BUILD)/final SPARE_LIST=$(TOP_SPARES) SPARE_FINAL=$(TOP_BUILD)/spares_final.tsv $(LAYOUT) flow/top_finish.tcl,flow/top_finish.tcl flow/spare_list.tcl $(TOP_AFTER_TREE) $(TOP_BUILD)/9_detailed_route.stamp)
	@grep -e '^spares:' $(TOP_BUILD)/logs/final.log

# The tile's GDS stands in for its abstract, beside the cells' GDS. Paths are
# absolute, because the GDS merge counts relative ones from the DEF's folder.
TOP_LEFS := $(abspath $(shell echo 'source $(TOP_SETTINGS); puts "$$tech_lef $$cell_lefs"' | tclsh))
TOP_CELL_GDS := $(abspath $(shell echo 'source $(TOP_SETTINGS); puts "$$cell_gds"' | tclsh) $(TILE_BUILD)/final.gds)

top-gds: top-finish tile-gds
	$(call stage,gds,$(TOP_BUILD)/final.gds,$(STREAM) flow/merge_gds.py -rd design=$(TOP) -rd def=$(TOP_BUILD)/final.def -rd gds=$(TOP_BUILD)/final.gds -rd technology=$(TILE_LAYER_MAP) -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_CELL_GDS)",flow/merge_gds.py $(TOP_SETTINGS) $(TOP_BUILD)/final.stamp $(TILE_BUILD)/gds.stamp)
	@tail -n 1 $(TOP_BUILD)/logs/gds.log

# Timing of both modes on extracted wires at every corner, with the clock and
# the area.
TOP_REPORT_ENV = $(TOP_ENV) CORNERS="slow typical fast" INPUT=$(TOP_BUILD)/final.odb REPORTS=$(TOP_BUILD)/reports/final

top-final-report: top-finish
	$(call stage,report_func,$(TOP_BUILD)/reports/final/func.rpt,$(TOP_REPORT_ENV) MODE=func $(LAYOUT) flow/top_final_report.tcl,flow/top_final_report.tcl $(TOP_AFTER_TREE) $(TOP_BUILD)/final.stamp)
	$(call stage,report_shift,$(TOP_BUILD)/reports/final/shift.rpt,$(TOP_REPORT_ENV) SDC_FILE=$(TOP_SHIFT_SDC) MODE=shift $(LAYOUT) flow/top_final_report.tcl,flow/top_final_report.tcl $(TOP_AFTER_TREE) $(TOP_SHIFT_SDC) $(TOP_BUILD)/final.stamp)
	@cat $(TOP_BUILD)/reports/final/func.rpt $(TOP_BUILD)/reports/final/shift.rpt

top-final-picture: top-finish
	$(call stage,final_picture,$(TOP_BUILD)/final.png,$(TOP_ENV) INPUT=$(TOP_BUILD)/final.def OUTPUT=$(TOP_BUILD)/final.png $(DRAW) flow/top_final_picture.tcl,flow/top_final_picture.tcl $(TOP_SETTINGS) $(TILE_SETTINGS) $(TOP_BUILD)/final.stamp)

# The [power] table of the sign-off configuration, with the bumps' feed points
# on the final grid.
top-bumps: top-finish
	$(call stage,bumps,$(TOP_BUILD)/power_sources.toml,$(TOP_ENV) INPUT=$(TOP_BUILD)/final.odb OUTPUT=$(TOP_BUILD)/power_sources.toml $(LAYOUT) flow/top_bumps.tcl,flow/top_bumps.tcl $(TOP_SETTINGS) $(TOP_BUILD)/final.stamp)
	@grep -e 'bumps' $(TOP_BUILD)/logs/bumps.log

top: top-report top-picture top-gds top-final-report top-final-picture top-bumps

# README PICTURES
# The committed layout pictures in doc/images, scaled down from the flow's.
IMAGES := doc/images
.PHONY: pictures
pictures: tile-picture tile-final-picture tile-spare-picture tile-gate-picture top-picture top-final-picture top-spare-picture
	convert $(TILE_BUILD)/6_place.png -resize 500x500 -colors 256 $(IMAGES)/twc_tile_placed.png
	convert $(TILE_BUILD)/final.png -resize 500x500 -colors 256 $(IMAGES)/twc_tile_routed.png
	convert $(TILE_BUILD)/spares.png -resize 500x500 -colors 256 $(IMAGES)/twc_tile_spares.png
	convert $(TILE_BUILD)/gates.png -resize 500x500 -colors 256 $(IMAGES)/twc_tile_gates.png
	convert $(TOP_BUILD)/6_place.png -resize 600x600 -colors 256 $(IMAGES)/twc_top_placed.png
	convert $(TOP_BUILD)/final.png -resize 600x600 -colors 256 $(IMAGES)/twc_top_routed.png
	convert $(TOP_BUILD)/spares.png -resize 600x600 -colors 256 $(IMAGES)/twc_top_spares.png

# The routed top's placement with its spare cells picked out.
.PHONY: top-spare-picture
top-spare-picture: top-finish
	$(call stage,spare_picture,$(TOP_BUILD)/spares.png,$(TOP_ENV) INPUT=$(TOP_BUILD)/final.def OUTPUT=$(TOP_BUILD)/spares.png RESOLUTION=0.3 $(DRAW) flow/spare_picture.tcl,flow/spare_picture.tcl $(TOP_SETTINGS) $(TILE_SETTINGS) $(TOP_BUILD)/final.stamp)

# CHECKS
# The flow's checks on the top through global placement and scan stitching,
# in both modes.
top-check-flow: top-scan-stitch
	@for mode in func shift; do \
	    $(TOP_ENV) SDC_FILE=constraints/$(TOP).$$mode.sdc INPUT=$(TOP_BUILD)/5_scan_stitch.odb REPORTS=$(TOP_BUILD)/checks/$$mode \
	        $(LAYOUT) flow/check_flow.tcl > $(TOP_BUILD)/logs/check_flow_$$mode.log 2>&1 \
	        || { tail -n 60 $(TOP_BUILD)/logs/check_flow_$$mode.log; exit 1; }; \
	    echo "$$mode: $$(tail -n 1 $(TOP_BUILD)/logs/check_flow_$$mode.log)"; \
	done

# EARLY SIGN-OFF
# The constraints of both modes, on the placed top.
top-early: top-place
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_BUILD)/6_place.def

# FLOORPLAN AND SCAN CHECKS
# The placed and the routed top, each with its chains and spare cells. The
# tile's abstract comes from the top's settings.
.PHONY: check-floorplan-top check-floorplan-top-placed check-floorplan-top-routed
FLOORPLAN_TOP = python3 scripts/check_floorplan.py --level top --settings $(TOP_SETTINGS) \
    --chains $(TOP_BUILD)/scan_chains.tsv

check-floorplan-top: check-floorplan-top-placed check-floorplan-top-routed

check-floorplan-top-placed: top-place
	$(RUN_CHECK) pass $(CHECKS)/floorplan_top_placed.log 300 "floorplan check passed" \
	    '$(FLOORPLAN_TOP) --def $(TOP_BUILD)/6_place.def --spares $(TOP_SPARES) --stage placed'

check-floorplan-top-routed: top-finish
	$(RUN_CHECK) pass $(CHECKS)/floorplan_top_routed.log 600 "floorplan check passed" \
	    '$(FLOORPLAN_TOP) --def $(TOP_BUILD)/final.def --spares $(TOP_FINAL_SPARES) --stage routed'

# FAILING CASES OF THE OUTLINE AND CLOCK PIN
# The placed top must fail with its die made 160.65 um high, one 2.16 um grid
# step over the 158.49 um that the base's spine would give, and with its clock
# pin moved to the middle of the other edge that the floorplan knows. The
# first case needs a level with a slot (die_limit).
.PHONY: test-check-floorplan-slot test-check-floorplan-clock-edge
TOP_DIE_LIMIT := $(shell echo 'source $(TOP_SETTINGS); if {[info exists die_limit]} { puts $$die_limit }' | tclsh)
TOP_CLOCK_EDGE := $(shell echo 'source $(TOP_SETTINGS); puts $$clock_edge' | tclsh)
WRONG_CLOCK_EDGE := $(if $(filter south,$(TOP_CLOCK_EDGE)),west,south)
TEST_FLOORPLAN_TOP = $(CHECKS)/test/floorplan_top

test-check-floorplan-slot: top-place
	@test -n "$(TOP_DIE_LIMIT)" || { echo "FAIL: $(TOP_SETTINGS) gives no slot (die_limit) to exceed"; exit 1; }
	python3 tests/cases/check_floorplan/stretch_die.py --def $(TOP_BUILD)/6_place.def --height 160.65 \
	    --out $(TEST_FLOORPLAN_TOP)/slot.def
	$(RUN_CHECK) fail $(TEST_FLOORPLAN_TOP)/slot.log 300 "die is 160.65 um high, over the slot's" \
	    '$(FLOORPLAN_TOP) --def $(TEST_FLOORPLAN_TOP)/slot.def --spares $(TOP_SPARES) --stage placed'

test-check-floorplan-clock-edge: top-place
	python3 tests/cases/check_floorplan/move_pin.py --def $(TOP_BUILD)/6_place.def --pin clk --edge $(WRONG_CLOCK_EDGE) \
	    --out $(TEST_FLOORPLAN_TOP)/clock.def
	$(RUN_CHECK) fail $(TEST_FLOORPLAN_TOP)/clock.log 300 \
	    "clock pin clk enters on the $(WRONG_CLOCK_EDGE) edge, not on the $(TOP_CLOCK_EDGE) edge" \
	    '$(FLOORPLAN_TOP) --def $(TEST_FLOORPLAN_TOP)/clock.def --spares $(TOP_SPARES) --stage placed'
