THREADS ?= 8
SHELL := /bin/bash

include tools/tools.mk

.PHONY: ci tile tile-synth tile-floorplan tile-power-grid tile-scan-swap tile-global-place tile-spares \
        tile-scan-stitch tile-place tile-report tile-picture \
        tile-cts tile-global-route tile-detailed-route tile-finish tile-gds tile-final-report tile-final-picture \
        ci-tile equivalence-tile check-floorplan-tile check-floorplan-tile-placed check-floorplan-tile-routed \
        test-check-floorplan test-check-floorplan-spares \
        ci-model ci-function ci-early

# Three jobs at a time: the function checks of the tile and of the top side
# by side, each on 5 cores, beside the tile's flow and the other checks, so
# that CI stays near 20 minutes.
CI_SIGNOFF_CORES ?= 5

ci:
	$(MAKE) -j 3 --output-sync=target ci-function-tile ci-function-top ci-layout SIGNOFF_CORES=$(CI_SIGNOFF_CORES)

.PHONY: ci-layout
ci-layout: ci-model bench-probes ci-tile equivalence-tile test-check-floorplan check-floorplan-top-placed ci-early ci-derivative

# STAGES
# $(call stage,NAME,OUTPUT,COMMAND,INPUTS) runs COMMAND unless its stamp shows
# the same command, tool versions and input contents as last time.
define stage
@mkdir -p $(dir $(2))logs
@if scripts/stamp.sh check $(dir $(2))$(1).stamp $(2) '$(3) $(TOOL_VERSIONS)' $(4); then \
    echo "$(1): up to date"; \
else \
    echo "$(1): running"; \
    ( $(3) ) > $(dir $(2))logs/$(1).log 2>&1 || { tail -n 40 $(dir $(2))logs/$(1).log; exit 1; }; \
    scripts/stamp.sh write $(dir $(2))$(1).stamp $(2) '$(3) $(TOOL_VERSIONS)' $(4); \
fi
endef

# TILE
TILE := twc_tile
TILE_BUILD := build/$(TILE)
TILE_SETTINGS := flow/settings/$(TILE).tcl
TILE_SDC := constraints/$(TILE).func.sdc
TILE_ENV := DESIGN=$(TILE) SETTINGS=$(TILE_SETTINGS) SDC_FILE=$(TILE_SDC) THREADS=$(THREADS)
LIBERTY_SLOW := $(shell echo 'source $(TILE_SETTINGS); puts $$liberty_slow' | tclsh)

# The package comes first. Until designs/twc_tile.json lists the sources, every
# RTL file but the top's is read.
TILE_RTL := $(shell if [ -f designs/$(TILE).json ]; then \
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(TILE).json; \
    else echo rtl/twc_pkg.sv $$(ls rtl/*.sv | grep -v -e '^rtl/twc_pkg.sv$$' -e '^rtl/twc_top.sv$$'); fi)

tile-synth:
	$(call stage,synth,$(TILE_BUILD)/synth.v,$(TILE_ENV) RESULTS=$(TILE_BUILD) RTL_FILES="$(TILE_RTL)" $(SYNTHESIZE) && cp $(TILE_SDC) $(TILE_BUILD)/synth.sdc,tools/synth.tcl $(TILE_SETTINGS) $(TILE_SDC) $(TILE_RTL))
	@grep -e '^cells' -e '^flavour' -e 'FLOW-040' $(TILE_BUILD)/logs/synth.log

tile-floorplan: tile-synth
	$(call stage,1_floorplan,$(TILE_BUILD)/1_floorplan.odb,$(TILE_ENV) INPUT=$(TILE_BUILD)/synth.v OUTPUT=$(TILE_BUILD)/1_floorplan $(LAYOUT) flow/floorplan.tcl,flow/floorplan.tcl flow/open.tcl $(TILE_SETTINGS) $(TILE_SDC) $(TILE_BUILD)/synth.v)

tile-power-grid: tile-floorplan
	$(call stage,2_power_grid,$(TILE_BUILD)/2_power_grid.odb,$(TILE_ENV) INPUT=$(TILE_BUILD)/1_floorplan.odb OUTPUT=$(TILE_BUILD)/2_power_grid $(LAYOUT) flow/power_grid.tcl,flow/power_grid.tcl flow/open.tcl $(TILE_SETTINGS) $(TILE_BUILD)/1_floorplan.stamp)

tile-scan-swap: tile-power-grid
	$(call stage,3_scan_swap,$(TILE_BUILD)/3_scan_swap.odb,$(TILE_ENV) INPUT=$(TILE_BUILD)/2_power_grid.odb OUTPUT=$(TILE_BUILD)/3_scan_swap $(LAYOUT) flow/scan_swap.tcl,flow/scan_swap.tcl flow/open.tcl $(TILE_SETTINGS) $(TILE_BUILD)/2_power_grid.stamp)

tile-global-place: tile-scan-swap
	$(call stage,4_global_place,$(TILE_BUILD)/4_global_place.odb,$(TILE_ENV) INPUT=$(TILE_BUILD)/3_scan_swap.odb OUTPUT=$(TILE_BUILD)/4_global_place $(LAYOUT) flow/global_place.tcl,flow/global_place.tcl flow/open.tcl $(TILE_SETTINGS) $(TILE_SDC) $(TILE_BUILD)/3_scan_swap.stamp)

# The spare list is written when the spares are placed, and again with their
# chains once they are stitched.
TILE_SPARES := $(TILE_BUILD)/spares.tsv

tile-spares: tile-global-place
	$(call stage,4_spares,$(TILE_BUILD)/4_spares.odb,$(TILE_ENV) INPUT=$(TILE_BUILD)/4_global_place.odb OUTPUT=$(TILE_BUILD)/4_spares SPARE_LIST=$(TILE_SPARES) $(LAYOUT) flow/spares.tcl,flow/spares.tcl flow/spare_list.tcl flow/open.tcl $(TILE_SETTINGS) $(TILE_BUILD)/4_global_place.stamp)
	@grep -e '^spares:' $(TILE_BUILD)/logs/4_spares.log

tile-scan-stitch: tile-spares
	$(call stage,5_scan_stitch,$(TILE_BUILD)/5_scan_stitch.odb,$(TILE_ENV) INPUT=$(TILE_BUILD)/4_spares.odb OUTPUT=$(TILE_BUILD)/5_scan_stitch CHAIN_FILE=$(TILE_BUILD)/scan_chains.tsv SPARE_LIST=$(TILE_SPARES) $(LAYOUT) flow/scan_stitch.tcl,flow/scan_stitch.tcl flow/spare_list.tcl flow/open.tcl $(TILE_SETTINGS) $(TILE_SDC) $(TILE_BUILD)/4_spares.stamp)

tile-place: tile-scan-stitch
	$(call stage,6_place,$(TILE_BUILD)/6_place.odb,$(TILE_ENV) INPUT=$(TILE_BUILD)/5_scan_stitch.odb OUTPUT=$(TILE_BUILD)/6_place $(LAYOUT) flow/place.tcl,flow/place.tcl flow/open.tcl $(TILE_SETTINGS) $(TILE_SDC) $(TILE_BUILD)/5_scan_stitch.stamp)

tile-report: tile-place
	@mkdir -p $(TILE_BUILD)/reports/final
	$(call stage,report,$(TILE_BUILD)/reports/summary.rpt,$(TILE_ENV) INPUT=$(TILE_BUILD)/6_place.odb REPORTS=$(TILE_BUILD)/reports $(LAYOUT) flow/report.tcl,flow/report.tcl flow/open.tcl $(TILE_SETTINGS) $(TILE_SDC) $(TILE_BUILD)/6_place.stamp)
	@cat $(TILE_BUILD)/reports/summary.rpt

tile-picture: tile-place
	$(call stage,picture,$(TILE_BUILD)/6_place.png,$(TILE_ENV) INPUT=$(TILE_BUILD)/6_place.def OUTPUT=$(TILE_BUILD)/6_place.png $(DRAW) flow/picture.tcl,flow/picture.tcl $(TILE_SETTINGS) $(TILE_BUILD)/6_place.stamp)

# CLOCK TREE TO GDS
TILE_AFTER_TREE := flow/open_corners.tcl $(TILE_SETTINGS) $(TILE_SDC) $(HOOK_FILES)

tile-cts: tile-place
	$(call stage,7_cts,$(TILE_BUILD)/7_cts.odb,$(TILE_ENV) $(LAYOUT_HOOKS) INPUT=$(TILE_BUILD)/6_place.odb OUTPUT=$(TILE_BUILD)/7_cts $(LAYOUT) flow/cts.tcl,flow/cts.tcl $(TILE_AFTER_TREE) $(TILE_BUILD)/6_place.stamp)

tile-global-route: tile-cts
	@mkdir -p $(TILE_BUILD)/reports/final
	$(call stage,8_global_route,$(TILE_BUILD)/8_global_route.odb,$(TILE_ENV) $(LAYOUT_HOOKS) INPUT=$(TILE_BUILD)/7_cts.odb OUTPUT=$(TILE_BUILD)/8_global_route REPORTS=$(TILE_BUILD)/reports $(LAYOUT) flow/global_route.tcl,flow/global_route.tcl $(TILE_AFTER_TREE) $(TILE_BUILD)/7_cts.stamp)

tile-detailed-route: tile-global-route
	@mkdir -p $(TILE_BUILD)/reports/final
	$(call stage,9_detailed_route,$(TILE_BUILD)/9_detailed_route.odb,$(TILE_ENV) $(LAYOUT_HOOKS) INPUT=$(TILE_BUILD)/8_global_route.odb OUTPUT=$(TILE_BUILD)/9_detailed_route REPORTS=$(TILE_BUILD)/reports $(LAYOUT) flow/detailed_route.tcl,flow/detailed_route.tcl $(TILE_AFTER_TREE) $(TILE_BUILD)/8_global_route.stamp)
	@grep -e 'Number of violations' -e '^Total wire length =' $(TILE_BUILD)/logs/9_detailed_route.log | tail -n 2

# The routed spares are held to the placed list, and the final list is
# written from the routed database.
tile-finish: tile-detailed-route
	$(call stage,final,$(TILE_BUILD)/final.odb,$(TILE_ENV) INPUT=$(TILE_BUILD)/9_detailed_route.odb OUTPUT=$(TILE_BUILD)/final SPARE_LIST=$(TILE_SPARES) SPARE_FINAL=$(TILE_BUILD)/spares_final.tsv $(LAYOUT) flow/finish.tcl,flow/finish.tcl flow/spare_list.tcl $(TILE_AFTER_TREE) $(TILE_BUILD)/9_detailed_route.stamp)
	@grep -e '^spares:' $(TILE_BUILD)/logs/final.log

# The cells' GDS takes the place of their LEF abstracts in the final DEF.
TILE_LEFS := $(shell echo 'source $(TILE_SETTINGS); puts "$$tech_lef $$cell_lefs"' | tclsh)
TILE_CELL_GDS := $(shell echo 'source $(TILE_SETTINGS); puts $$cell_gds' | tclsh)
TILE_LAYER_MAP := $(shell echo 'source $(TILE_SETTINGS); puts $$layout_technology' | tclsh)

tile-gds: tile-finish
	$(call stage,gds,$(TILE_BUILD)/final.gds,$(STREAM) flow/merge_gds.py -rd design=$(TILE) -rd def=$(TILE_BUILD)/final.def -rd gds=$(TILE_BUILD)/final.gds -rd technology=$(TILE_LAYER_MAP) -rd lefs="$(TILE_LEFS)" -rd cells="$(TILE_CELL_GDS)",flow/merge_gds.py $(TILE_SETTINGS) $(TILE_BUILD)/final.stamp)
	@tail -n 1 $(TILE_BUILD)/logs/gds.log

# Timing of both modes on extracted wires at every corner, with the clock and
# the area.
TILE_REPORT_ENV := $(TILE_ENV) CORNERS="slow typical fast" INPUT=$(TILE_BUILD)/final.odb REPORTS=$(TILE_BUILD)/reports/final

tile-final-report: tile-finish
	$(call stage,report_func,$(TILE_BUILD)/reports/final/func.rpt,$(TILE_REPORT_ENV) MODE=func $(LAYOUT) flow/final_report.tcl,flow/final_report.tcl $(TILE_AFTER_TREE) $(TILE_BUILD)/final.stamp)
	$(call stage,report_shift,$(TILE_BUILD)/reports/final/shift.rpt,$(TILE_REPORT_ENV) SDC_FILE=constraints/$(TILE).shift.sdc MODE=shift $(LAYOUT) flow/final_report.tcl,flow/final_report.tcl $(TILE_AFTER_TREE) constraints/$(TILE).shift.sdc $(TILE_BUILD)/final.stamp)
	@cat $(TILE_BUILD)/reports/final/func.rpt $(TILE_BUILD)/reports/final/shift.rpt

tile-final-picture: tile-finish
	$(call stage,final_picture,$(TILE_BUILD)/final.png,$(TILE_ENV) INPUT=$(TILE_BUILD)/final.def OUTPUT=$(TILE_BUILD)/final.png $(DRAW) flow/picture.tcl,flow/picture.tcl $(TILE_SETTINGS) $(TILE_BUILD)/final.stamp)

tile: tile-report tile-picture tile-gds tile-final-report tile-final-picture

# The routed tile's placement with its spare cells picked out.
.PHONY: tile-spare-picture
tile-spare-picture: tile-finish
	$(call stage,spare_picture,$(TILE_BUILD)/spares.png,$(TILE_ENV) INPUT=$(TILE_BUILD)/final.def OUTPUT=$(TILE_BUILD)/spares.png RESOLUTION=0.1 $(DRAW) flow/spare_picture.tcl,flow/spare_picture.tcl $(TILE_SETTINGS) $(TILE_BUILD)/final.stamp)

# The routed tile's placement with its clock gates and the delay line's
# entries picked out.
.PHONY: tile-gate-picture
tile-gate-picture: tile-finish
	$(call stage,gate_picture,$(TILE_BUILD)/gates.png,$(TILE_ENV) INPUT=$(TILE_BUILD)/final.def OUTPUT=$(TILE_BUILD)/gates.png RESOLUTION=0.1 $(DRAW) flow/gate_picture.tcl,flow/gate_picture.tcl $(TILE_SETTINGS) $(TILE_BUILD)/final.stamp)

# CI
# The flow through global placement and scan stitching, its checks, the
# floorplan and scan targets, and equivalence of that netlist with the RTL.
ci-tile: tile-scan-stitch
	@mkdir -p $(TILE_BUILD)/logs
	$(TILE_ENV) INPUT=$(TILE_BUILD)/5_scan_stitch.odb REPORTS=$(TILE_BUILD)/checks \
	    $(LAYOUT) flow/check_flow.tcl > $(TILE_BUILD)/logs/check_flow.log 2>&1 || { tail -n 60 $(TILE_BUILD)/logs/check_flow.log; exit 1; }
	@tail -n 3 $(TILE_BUILD)/logs/check_flow.log
	python3 scripts/check_floorplan.py --settings $(TILE_SETTINGS) --def $(TILE_BUILD)/5_scan_stitch.def \
	    --chains $(TILE_BUILD)/scan_chains.tsv --spares $(TILE_SPARES) --stage placed

equivalence-tile: tile-scan-stitch
	$(call prove_equivalence,$(TILE),$(TILE_ENV),$(TILE_BUILD)/5_scan_stitch.odb,$(TILE_BUILD)/stages,$(TILE_BUILD)/equivalence,$(TILE_RTL))

# FLOORPLAN AND SCAN TARGETS
# The placed and the routed tile, each with its chains and spare cells.
FLOORPLAN_TILE = python3 scripts/check_floorplan.py --level tile --settings $(TILE_SETTINGS) \
    --chains $(TILE_BUILD)/scan_chains.tsv

check-floorplan-tile: check-floorplan-tile-placed check-floorplan-tile-routed

check-floorplan-tile-placed: tile-place
	$(RUN_CHECK) pass $(CHECKS)/floorplan_tile_placed.log 300 "floorplan check passed" \
	    '$(FLOORPLAN_TILE) --def $(TILE_BUILD)/6_place.def --spares $(TILE_SPARES) --stage placed'

check-floorplan-tile-routed: tile-finish
	$(RUN_CHECK) pass $(CHECKS)/floorplan_tile_routed.log 300 "floorplan check passed" \
	    '$(FLOORPLAN_TILE) --def $(TILE_BUILD)/final.def --spares $(TILE_FINAL_SPARES) --stage routed'

# The check must fail on a tile whose pins, layers, chains, spares and
# utilisation are all wrong, with its own verdict (exit 1), not a crash.
test-check-floorplan: test-check-floorplan-spares
	@mkdir -p $(TILE_BUILD)
	@python3 scripts/check_floorplan.py --settings $(TILE_SETTINGS) \
	    --def tests/cases/check_floorplan/bad_tile.def --chains tests/cases/check_floorplan/bad_chains.tsv \
	    --spares tests/cases/check_floorplan/bad_spares.tsv \
	    --stage placed > $(TILE_BUILD)/test_check_floorplan.log 2>&1; status=$$?; cat $(TILE_BUILD)/test_check_floorplan.log; \
	if [ $$status -ne 1 ]; then echo "expected the check to fail with status 1, got $$status"; exit 1; fi

# The stitched tile with its corner group r0c0 taken out must fail on the
# group count, and on the distance from the core's corner to a group.
TEST_FLOORPLAN = $(CHECKS)/test/floorplan

test-check-floorplan-spares: tile-scan-stitch
	python3 tests/cases/check_floorplan/drop_spare_group.py --def $(TILE_BUILD)/5_scan_stitch.def \
	    --spares $(TILE_SPARES) --group r0c0 --out-def $(TEST_FLOORPLAN)/tile.def --out-spares $(TEST_FLOORPLAN)/spares.tsv
	$(RUN_CHECK) fail $(TEST_FLOORPLAN)/check.log 300 "15 spare groups, 16 wanted" \
	    'python3 scripts/check_floorplan.py --level tile --settings $(TILE_SETTINGS) --def $(TEST_FLOORPLAN)/tile.def \
	        --chains $(TILE_BUILD)/scan_chains.tsv --spares $(TEST_FLOORPLAN)/spares.tsv --stage placed'
	@grep -q "from the nearest spare group" $(TEST_FLOORPLAN)/check.log || { echo "FAIL: the corner without a group passed"; exit 1; }
include flow/twc_top.mk
include flow/eco_taps.mk

# EQUIVALENCE OF THE TOP
# The routed top against its RTL, with the tile compared at its pins as the
# top's synthesis sees it, from its Liberty view. Paths go through realpath,
# because the checker refuses a path through the build folder's link.
TOP_LIBERTY_SLOW := $(shell echo 'source $(TOP_SETTINGS); puts $$liberty_slow' | tclsh)
TOP_EQUIVALENCE ?= $(TOP_BUILD)/equivalence
TOP_EQUIVALENCE_ODB ?= $(TOP_BUILD)/final.odb
TOP_EQUIVALENCE_TARGETS := equivalence-top test-equivalence-top
.PHONY: $(TOP_EQUIVALENCE_TARGETS)
$(TOP_EQUIVALENCE_TARGETS): private THREADS = 4
$(TOP_EQUIVALENCE_TARGETS): private LIBERTY_SLOW = $(realpath $(TOP_LIBERTY_SLOW))

equivalence-top: top-finish
	$(call prove_equivalence,$(TOP),$(TOP_ENV),$(TOP_EQUIVALENCE_ODB),$(TOP_BUILD)/stages,$(TOP_EQUIVALENCE),$(TOP_RTL),$(TOP_EQUIVALENCE_JOB))

# The proof must fail on the routed top with its first AND2x2 made an OR2x2.
TOP_EQUIVALENCE_TEST = $(CHECKS)/test/equivalence

test-equivalence-top: top-finish
	@mkdir -p $(TOP_EQUIVALENCE_TEST)
	$(TOP_ENV) INPUT=$(TOP_BUILD)/final.odb OUTPUT=$(TOP_EQUIVALENCE_TEST)/swapped.odb PREFIX= \
	    $(LAYOUT) tests/cases/check_equivalence/swap_gate.tcl > $(TOP_EQUIVALENCE_TEST)/swap.log 2>&1 \
	    || { tail -n 20 $(TOP_EQUIVALENCE_TEST)/swap.log; exit 1; }
	@grep '^swapped' $(TOP_EQUIVALENCE_TEST)/swap.log
	@$(MAKE) --no-print-directory -o top-finish equivalence-top TOP_EQUIVALENCE_ODB=$(TOP_EQUIVALENCE_TEST)/swapped.odb \
	    TOP_EQUIVALENCE=$(TOP_EQUIVALENCE_TEST)/proof > $(TOP_EQUIVALENCE_TEST)/proof.log 2>&1; \
	status=$$?; tail -n 3 $(TOP_EQUIVALENCE_TEST)/proof.log; \
	if [ $$status -eq 0 ] || ! grep -qF '$(EQUIVALENCE_DIFFERENCE)' $(TOP_EQUIVALENCE_TEST)/proof.log; then \
	    echo "FAIL: expected the proof to find a difference"; exit 1; fi
	@echo "failed as expected: a difference was found"

# SIGN-OFF IN CI
# Function checks on the sources of both levels, and the early checks of the
# constraints on the placed tile and the synthesized top. Each run gets its
# own folder, because a run empties its folder first.
SIGNOFF_CORES ?= 8

ci-model:
	python3 -m unittest discover -s tests -p 'test_*.py'

.PHONY: ci-function-tile ci-function-top
ci-function: ci-function-tile ci-function-top

ci-function-tile:
	signoff run signoff/twc_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_tile_function

ci-function-top:
	signoff run signoff/twc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top_function

ci-early: tile-place top-synth
	signoff run signoff/twc_tile.toml --early build/twc_tile/6_place.def -j $(SIGNOFF_CORES) --out build/signoff/ci_tile_early
	signoff run signoff/twc_top.toml --early build/twc_top/synth.v -j $(SIGNOFF_CORES) --out build/signoff/ci_top_early

# DERIVATIVE
# twc_top_8x2 is built and judged by the top's own targets with TOP_LEVEL set.
# Its own checks write to a folder of their own. CI places it, checks its
# floorplan with the two failing cases of its slot and clock pin, and runs
# its early sign-off on the placed DEF.
DERIVATIVE := twc_top_8x2
DERIVATIVE_MAKE = $(MAKE) --no-print-directory TOP_LEVEL=$(DERIVATIVE) CHECKS=build/checks/$(DERIVATIVE)
.PHONY: derivative ci-derivative

derivative: top-views
	$(DERIVATIVE_MAKE) top

# The derivative's committed pictures, placed and routed.
.PHONY: derivative-pictures
derivative-pictures: top-views
	$(DERIVATIVE_MAKE) top-picture top-final-picture
	convert build/$(DERIVATIVE)/6_place.png -resize 900x900 -colors 256 $(IMAGES)/$(DERIVATIVE)_placed.png
	convert build/$(DERIVATIVE)/final.png -resize 900x900 -colors 256 $(IMAGES)/$(DERIVATIVE)_routed.png

ci-derivative: top-views
	$(DERIVATIVE_MAKE) top-place check-floorplan-top-placed test-check-floorplan-slot test-check-floorplan-clock-edge
	signoff run signoff/$(DERIVATIVE).toml --early build/$(DERIVATIVE)/6_place.def -j $(SIGNOFF_CORES) --out build/signoff/ci_$(DERIVATIVE)_early
include scripts/checks.mk
include tb/bench.mk
include scripts/power.mk
include scripts/bench_runs.mk

# SIGN-OFF
# The tile and both tops from a clean checkout to GDS, the flow's own proof of
# each top against its RTL, the whole sign-off of the three levels, and the
# project's own checks.
.PHONY: signoff signoff-runs own-checks
signoff: signoff-runs
	$(MAKE) own-checks own-checks-8x2

signoff-runs: tile top equivalence-top
	$(DERIVATIVE_MAKE) top equivalence-top
	signoff run signoff/twc_tile.toml -j $(SIGNOFF_CORES) --record --out build/signoff/twc_tile_full
	signoff run signoff/twc_top.toml -j $(SIGNOFF_CORES) --record --out build/signoff/twc_top_full
	signoff run signoff/$(DERIVATIVE).toml -j $(SIGNOFF_CORES) --record --out build/signoff/$(DERIVATIVE)_full

# The own checks, with the clock gating's, the STATUS read after each reset,
# the random starts of the top's RTL with and without the flag's bench runs,
# the bench's probes of the register port, and the failing cases of the
# gating check, the flag's runs, the probes and the proof.
own-checks:
	$(MAKE) checks
	$(MAKE) check-status-reset check-gating
	$(MAKE) bench-random-start bench-random-start-saturated bench-probes
	$(MAKE) test-check-gating test-bench-saturated-rtl test-equivalence-top test-bench-probes

# OWN CHECKS OF THE DERIVATIVE
# The top's checks on twc_top_8x2 with the failing cases of its own outline,
# clock edge and proof, logged apart from the base's. The run goes on past a
# failed check, so that every verdict is seen, and still fails.
.PHONY: own-checks-8x2
own-checks-8x2:
	$(MAKE) -k TOP_LEVEL=twc_top_8x2 CHECKS=build/checks/twc_top_8x2 \
	    checks-top test-check-floorplan-slot test-check-floorplan-clock-edge

# RELEASE
# After the sign-off runs of a clean build, the three levels are judged again
# with the release bars, and the hand-off views of both tops are written and
# read back. The own checks read only the first runs' parasitics, so they run
# beside the release runs (4 threads each and SIGNOFF_CORES). The power runs
# go side by side, each in one thread, and the derivative's after the base's,
# which its comparison reads.
.PHONY: release release-runs
release: signoff-runs
	$(MAKE) -j 3 release-runs own-checks own-checks-8x2
	$(MAKE) -j $(POWER_JOBS) power-breakdown power-idle
	$(MAKE) power-8x2
	$(MAKE) views views-8x2

release-runs:
	signoff run signoff/twc_tile.toml -j $(SIGNOFF_CORES) --release --out build/signoff/twc_tile_release
	signoff run signoff/twc_top.toml -j $(SIGNOFF_CORES) --release --out build/signoff/twc_top_release
	signoff run signoff/$(DERIVATIVE).toml -j $(SIGNOFF_CORES) --release --out build/signoff/$(DERIVATIVE)_release

# HAND-OFF VIEWS
# Each level from its routed database and the parasitics of its sign-off run:
# the merged GDS, the abstract, Liberty at SS, TT and FF (one session a
# corner), the netlist, SPEF, the SDC of each mode as signed off, timing
# reports and the spare-cell list, with a manifest. Both levels' abstracts and
# Liberty are then read back in a fresh session, and the Liberty is compared
# with the routed level at its ports. Each level's build, sign-off run and
# spare list can be named, and an empty spare list leaves the list out.
# A derivative top (TOP_LEVEL) gets a folder of its own with the tile's views
# beside its own. Its file and folder names carry the level's name, while the
# cell in every view stays the design's, because a chip holds one of the tops.
TOP_DERIVATIVE := $(filter-out $(TOP),$(TOP_LEVEL))
HANDOFF := build/handoff$(if $(TOP_DERIVATIVE),_$(TOP_LEVEL))
HANDOFF_TILE_BUILD ?= $(TILE_BUILD)
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_TILE_LAYOUT ?= tile-gds
HANDOFF_TOP_LAYOUT ?= top-gds
HANDOFF_TILE_SIGNOFF ?= build/signoff/$(TILE)_full
HANDOFF_TOP_SIGNOFF ?= build/signoff/$(TOP_LEVEL)_full
HANDOFF_TILE_SPARES ?= $(HANDOFF_TILE_BUILD)/spares_final.tsv
HANDOFF_TOP_SPARES ?= $(HANDOFF_TOP_BUILD)/spares_final.tsv
SPARE_HEADER := group instance cell x_um y_um clock chain tie_net
.PHONY: views views-8x2 test-check-views test-check-views-8x2 compare-views test-compare-views
views test-check-views test-check-views-8x2 compare-views test-compare-views: private THREADS = 4

# $(call write_views,LEVEL,BUILD,SIGNOFF,SPARES,DESIGN)
# DESIGN is the cell's name, where it is not the level's.
define write_views
@mkdir -p $(HANDOFF)/$(1)/logs $(HANDOFF)/$(1)/timing
@for corner in SS TT FF; do \
    spef=$(3)/parasitics/$$corner.spef; \
    test -s $$spef || { echo "FAIL: no parasitics $$spef from the sign-off run of $(1)"; exit 1; }; \
    cp $$spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
    env DESIGN=$(or $(5),$(1)) SETTINGS=flow/settings/$(1).tcl SDC_FILE=constraints/$(or $(5),$(1)).func.sdc INPUT=$(2)/final.odb \
        SPEF=$(HANDOFF)/$(1)/$(1)_$$corner.spef CORNER=$$corner OUTPUT=$(HANDOFF)/$(1)/$(1)_$$corner \
        $$([ $$corner = SS ] && echo ABSTRACT=$(HANDOFF)/$(1)/$(1).lef) \
        $(LAYOUT) flow/write_views.tcl > $(HANDOFF)/$(1)/logs/views_$$corner.log 2>&1 \
        || { tail -n 20 $(HANDOFF)/$(1)/logs/views_$$corner.log; exit 1; }; \
done
@for run in func:SS func:FF shift:SS shift:FF; do \
    mode=$${run%%:*}; corner=$${run##*:}; \
    env DESIGN=$(or $(5),$(1)) SETTINGS=flow/settings/$(1).tcl SDC_FILE=constraints/$(or $(5),$(1)).$$mode.sdc \
        INPUT=$(2)/final.odb SPEF=$(HANDOFF)/$(1)/$(1)_$$corner.spef MODE=$$mode CORNER=$$corner \
        REPORTS=$(HANDOFF)/$(1)/timing $(LAYOUT) flow/handoff_timing.tcl > $(HANDOFF)/$(1)/logs/timing_$${mode}_$$corner.log 2>&1 \
        || { tail -n 20 $(HANDOFF)/$(1)/logs/timing_$${mode}_$$corner.log; exit 1; }; \
    grep 'worst' $(HANDOFF)/$(1)/logs/timing_$${mode}_$$corner.log; \
done
cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
for mode in func shift; do cp constraints/$(or $(5),$(1)).$$mode.sdc $(HANDOFF)/$(1)/$(1).$$mode.sdc; done
@spares="$(4)"; \
if [ -z "$$spares" ]; then \
    echo "note: no spare-cell list for $(1)"; \
elif [ ! -s "$$spares" ]; then \
    echo "FAIL: the spare-cell list $$spares is missing"; exit 1; \
elif [ "$$(head -n 1 "$$spares" | sed 's/\tfix$$//')" != "$$(echo $(SPARE_HEADER) | tr ' ' '\t')" ]; then \
    echo "FAIL: $$spares does not start with the header '$(SPARE_HEADER)' (and fix, where spares are used)"; exit 1; \
else \
    cp "$$spares" $(HANDOFF)/$(1)/spares.tsv; \
    echo "$(1): $$(($$(wc -l < "$$spares") - 1)) spare cells"; \
fi
endef

# $(call check_views,LEVEL,LEF,LIBS,LOG,EXPECT,TEXT,DESIGN)
check_views = $(RUN_CHECK) $(5) $(4) 300 "$(6)" \
    'SETTINGS=flow/settings/$(1).tcl DESIGN=$(or $(7),$(1)) LEF=$(2) LIBS="$(3)" $(LAYOUT) scripts/check_views.tcl'

# The manifest of a derivative names the cell that its files hold.
MANIFEST_NOTE = $(if $(TOP_DERIVATIVE),"cell $(TOP) in every view of $(TOP_LEVEL)")

views: $(HANDOFF_TILE_LAYOUT) $(HANDOFF_TOP_LAYOUT)
	@rm -rf $(HANDOFF)
	$(call write_views,$(TILE),$(HANDOFF_TILE_BUILD),$(HANDOFF_TILE_SIGNOFF),$(HANDOFF_TILE_SPARES))
	$(call write_views,$(TOP_LEVEL),$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_SPARES),$(TOP))
	scripts/manifest.sh $(HANDOFF) $(MANIFEST_NOTE) > $(HANDOFF)/MANIFEST
	$(call check_views,$(TILE),$(HANDOFF)/$(TILE)/$(TILE).lef,$(foreach corner,SS TT FF,$(HANDOFF)/$(TILE)/$(TILE)_$(corner).lib),$(HANDOFF)/logs/check_$(TILE).log,pass,VIEWS PASS)
	$(call check_views,$(TOP_LEVEL),$(HANDOFF)/$(TOP_LEVEL)/$(TOP_LEVEL).lef,$(foreach corner,SS TT FF,$(HANDOFF)/$(TOP_LEVEL)/$(TOP_LEVEL)_$(corner).lib),$(HANDOFF)/logs/check_$(TOP_LEVEL).log,pass,VIEWS PASS,$(TOP))
	@$(MAKE) --no-print-directory compare-views

# The derivative twc_top_8x2, from its routed database and sign-off run.
views-8x2:
	$(MAKE) TOP_LEVEL=twc_top_8x2 views
	$(MAKE) test-check-views-8x2

# $(call lose_pin,LEVEL,PIN)
lose_pin = python3 tests/cases/check_views/drop_pin.py --lef $(HANDOFF)/$(1)/$(1).lef --pin $(2) --out $(CHECKS)/test/views/$(1).lef

# The read-back must fail on an abstract that has lost one pin, at each level.
test-check-views:
	$(call lose_pin,$(TILE),cal_valid)
	$(call check_views,$(TILE),$(CHECKS)/test/views/$(TILE).lef,$(HANDOFF)/$(TILE)/$(TILE)_SS.lib,$(CHECKS)/test/views/check_$(TILE).log,fail,pins only in the Liberty)
	$(call lose_pin,$(TOP),reg_ack)
	$(call check_views,$(TOP),$(CHECKS)/test/views/$(TOP).lef,$(HANDOFF)/$(TOP)/$(TOP)_SS.lib,$(CHECKS)/test/views/check_$(TOP).log,fail,pins only in the Liberty)

# The derivative's abstract, read back against the base top's pin sides,
# must fail on its clock pin alone, which moved to the south edge.
VIEWS_8X2 := build/handoff_twc_top_8x2/twc_top_8x2

VIEWS_8X2_TEST := build/checks/twc_top_8x2/test/views

test-check-views-8x2:
	$(call check_views,$(TOP),$(VIEWS_8X2)/twc_top_8x2.lef,$(VIEWS_8X2)/twc_top_8x2_SS.lib,$(VIEWS_8X2_TEST)/base_sides.log,fail,FAIL: 1 pin shapes off their edge or layer)
	@grep -q "pin clk on M7 at the south edge, expected M6 at the west edge" $(VIEWS_8X2_TEST)/base_sides.log \
	    || { echo "FAIL: the clock pin was not the pin found off its edge"; exit 1; }

# PORT TIMING OF THE VIEWS
# Each level is timed in func at every corner on its routed database with the
# sign-off parasitics and its own SDC, and each port's setup, hold and
# clock-to-output is compared with its Liberty view. A larger difference at
# any port fails (Integration notes, section Views).
VIEW_TOLERANCE_PS := 5
PORT_TIMING := $(if $(TOP_DERIVATIVE),build/checks/$(TOP_LEVEL),$(CHECKS))/views

# $(call time_ports,LEVEL,BUILD,SPEF,CORNER,TABLE,DESIGN)
time_ports = env DESIGN=$(or $(6),$(1)) SETTINGS=flow/settings/$(1).tcl SDC_FILE=constraints/$(or $(6),$(1)).func.sdc \
    INPUT=$(2)/final.odb SPEF=$(3) MODE=func CORNER=$(4) PORTS=$(5) \
    $(LAYOUT) flow/handoff_timing.tcl > $(basename $(5)).log 2>&1 \
    || { tail -n 20 $(basename $(5)).log; exit 1; }

# $(call compare_ports,LEVEL,BUILD,SIGNOFF,DESIGN)
define compare_ports
@mkdir -p $(PORT_TIMING)
@for corner in SS TT FF; do \
    $(call time_ports,$(1),$(2),$(3)/parasitics/$$corner.spef,$$corner,$(PORT_TIMING)/$(1)_$$corner.tsv,$(4)); \
    tail -n 1 $(PORT_TIMING)/$(1)_$$corner.log; \
done
$(RUN_CHECK) pass $(PORT_TIMING)/$(1).log 300 "PORT TIMING PASS" \
    'python3 scripts/compare_views.py --design $(or $(4),$(1)) --sdc constraints/$(or $(4),$(1)).func.sdc --tolerance $(VIEW_TOLERANCE_PS) \
        --table $(PORT_TIMING)/$(1)_ports.tsv --bits $(PORT_TIMING)/$(1)_port_bits.tsv \
        $(foreach corner,SS TT FF,--corner $(corner) $(HANDOFF)/$(1)/$(1)_$(corner).lib $(PORT_TIMING)/$(1)_$(corner).tsv)'
endef

compare-views:
	$(call compare_ports,$(TILE),$(HANDOFF_TILE_BUILD),$(HANDOFF_TILE_SIGNOFF))
	$(call compare_ports,$(TOP_LEVEL),$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_SIGNOFF),$(TOP))

# The comparison must fail on the tile's FF view given as its SS view.
test-compare-views:
	@mkdir -p $(CHECKS)/test/views
	@$(call time_ports,$(TILE),$(HANDOFF_TILE_BUILD),$(HANDOFF_TILE_SIGNOFF)/parasitics/SS.spef,SS,$(CHECKS)/test/views/$(TILE)_SS.tsv)
	$(RUN_CHECK) fail $(CHECKS)/test/views/compare.log 300 "differ by more than" \
	    'python3 scripts/compare_views.py --design $(TILE) --sdc constraints/$(TILE).func.sdc --tolerance $(VIEW_TOLERANCE_PS) \
	        --table $(CHECKS)/test/views/$(TILE)_ports.tsv --bits $(CHECKS)/test/views/$(TILE)_port_bits.tsv \
	        --corner SS $(HANDOFF)/$(TILE)/$(TILE)_FF.lib $(CHECKS)/test/views/$(TILE)_SS.tsv'

include releases.mk
