.PHONY: power-breakdown power-idle power-compare power-8x2

# POWER BREAKDOWN
# The power at TT for the workload, from the sign-off runs of
# any built tree: POWER_BUILD holds the runs, POWER_OUT takes the tables.
# A derivative top (TOP_LEVEL) keeps its tables in a folder of its own under
# the base's, and its tile's tables are made again there from the same tile
# run, so that each folder stands alone.
POWER_BUILD ?= build
POWER_OUT ?= build/power$(if $(filter-out $(TOP),$(TOP_LEVEL)),/$(TOP_LEVEL))
POWER_TILE_RUN ?= $(POWER_BUILD)/signoff/twc_tile_full
POWER_TOP_RUN ?= $(POWER_BUILD)/signoff/$(TOP_LEVEL)_full

# The timer computes each cell's power in one thread, as sign-off does.
POWER_TIMER = openroad -threads 1 -no_splash -exit

# Four timer runs at a time. One tile copy of the idle window takes 0.67 GB
# and about 3 minutes, most of it spent reading the top's dump, and four jobs
# together peaked at 5.4 GB.
POWER_JOBS ?= 4

$(POWER_OUT)/tile/instances.tsv: flow/power_breakdown.tcl $(POWER_TILE_RUN)/report.json
	mkdir -p $(@D)
	RUN=$(POWER_TILE_RUN) OUT=$(@D) IDLE_KEEP='seq_slot*' $(POWER_TIMER) flow/power_breakdown.tcl > $(@D)/timer.log 2>&1

$(POWER_OUT)/top/instances.tsv: flow/power_breakdown.tcl $(POWER_TOP_RUN)/report.json
	mkdir -p $(@D)
	RUN=$(POWER_TOP_RUN) OUT=$(@D) IDLE_KEEP='bx_strobe' $(POWER_TIMER) flow/power_breakdown.tcl > $(@D)/timer.log 2>&1

power-breakdown: $(POWER_OUT)/tile/instances.tsv $(POWER_OUT)/top/instances.tsv scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --level tile --run $(POWER_TILE_RUN) --tables $(POWER_OUT)/tile \
	    --out $(POWER_OUT)
	python3 scripts/power_breakdown.py --level top --run $(POWER_TOP_RUN) --tables $(POWER_OUT)/top \
	    --tile-json $(POWER_OUT)/tile.json --out $(POWER_OUT)

# IDLE WINDOW
# Power with every hit flag low, from a simulation of each routed netlist and
# the same timer run at TT as the sign-off's. The top's own logic is measured
# with its tiles as macros, and each tile copy on its own from the top's run.
# Every timer run is a target of its own, so that make -j runs them side by
# side.
POWER_TILE_NETLIST ?= $(POWER_BUILD)/twc_tile/final.v
POWER_TOP_NETLIST ?= $(POWER_BUILD)/$(TOP_LEVEL)/final.v
POWER_ESTIMATE ?= $(POWER_OUT)
IDLE := $(POWER_OUT)/idle
IDLE_SCOPE := idle_window/dut
IDLE_COPIES := $(shell seq 0 15)
IDLE_SIMULATE = $(SIMULATE_GATES) $(call random_gates,1) -f $(IDLE)/cells/cells.f

$(IDLE)/cells/cells.f: scripts/cell_models.py
	python3 scripts/cell_models.py --out $(@D)

# Every flop starts from a value drawn from the seed, as at power up. The
# coefficients are never written in the window, and random words switch their
# read mux as programmed ones would, where X would not switch at all.
$(IDLE)/tile.vcd: scripts/idle_window.sv $(POWER_TILE_NETLIST) $(IDLE)/cells/cells.f
	$(IDLE_SIMULATE) $(POWER_TILE_NETLIST) scripts/idle_window.sv --top idle_window \
	    +define+IDLE_VCD='"$@"' > $(IDLE)/tile_sim.log 2>&1 || { tail -n 20 $(IDLE)/tile_sim.log; exit 1; }

$(IDLE)/top.vcd: scripts/idle_window.sv $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $(IDLE)/cells/cells.f
	$(IDLE_SIMULATE) $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) scripts/idle_window.sv --top idle_window \
	    +define+IDLE_TOP +define+IDLE_VCD='"$@"' > $(IDLE)/top_sim.log 2>&1 || { tail -n 20 $(IDLE)/top_sim.log; exit 1; }

# $(call idle_timer,RUN,FOLDER,VCD,SCOPES)
# Without a dump the run reads the sign-off's own activity.
define idle_timer
mkdir -p $(2)
RUN=$(1) OUT=$(2) $(if $(3),VCD=$(3) SCOPES='$(4)') $(POWER_TIMER) flow/power_idle.tcl > $(2)/timer.log 2>&1 \
    || { grep -E '^(FAIL|ANNOTATED|  no activity|Error)' $(2)/timer.log; exit 1; }
@grep -E '^(ANNOTATED|POWER)' $(2)/timer.log
endef

IDLE_TIMER_FILES := flow/power_idle.tcl flow/power_kinds.tcl

$(IDLE)/tile/summary.tsv: $(IDLE_TIMER_FILES) $(IDLE)/tile.vcd $(POWER_TILE_RUN)/report.json
	$(call idle_timer,$(POWER_TILE_RUN),$(@D),$(IDLE)/tile.vcd,$(IDLE_SCOPE))

$(IDLE)/top/summary.tsv: $(IDLE_TIMER_FILES) $(IDLE)/top.vcd $(POWER_TOP_RUN)/report.json
	$(call idle_timer,$(POWER_TOP_RUN),$(@D),$(IDLE)/top.vcd,$(IDLE_SCOPE))

$(IDLE)/copy_%/summary.tsv: $(IDLE_TIMER_FILES) $(IDLE)/top.vcd $(POWER_TILE_RUN)/report.json
	$(call idle_timer,$(POWER_TILE_RUN),$(@D),$(IDLE)/top.vcd,$(IDLE_SCOPE)/g_tile[$*].u_tile)

$(IDLE)/tile_signoff/summary.tsv: $(IDLE_TIMER_FILES) $(POWER_TILE_RUN)/report.json
	$(call idle_timer,$(POWER_TILE_RUN),$(@D))

$(IDLE)/top_signoff/summary.tsv: $(IDLE_TIMER_FILES) $(POWER_TOP_RUN)/report.json
	$(call idle_timer,$(POWER_TOP_RUN),$(@D))

IDLE_SUMMARIES := $(addprefix $(IDLE)/,tile/summary.tsv top/summary.tsv tile_signoff/summary.tsv \
                    top_signoff/summary.tsv $(foreach copy,$(IDLE_COPIES),copy_$(copy)/summary.tsv))

# The estimate columns come from the breakdown's tables, so under make -j the
# tables of the same folder are written first.
power-idle: $(IDLE_SUMMARIES) scripts/power_idle.py $(if $(filter $(POWER_OUT),$(POWER_ESTIMATE)),power-breakdown)
	python3 scripts/power_idle.py --tables $(IDLE) --tile-run $(POWER_TILE_RUN) --top-run $(POWER_TOP_RUN) \
	    --top-netlist $(POWER_TOP_NETLIST) --estimate $(POWER_ESTIMATE)

# DERIVATIVE AGAINST THE BASE
# A derivative top's power by part (clock tree, repeaters, the top's own
# logic, the tiles) beside the base top's, on the workload and with no hits.
# The base's tables must have been made first (make power-breakdown
# power-idle).
POWER_BASE ?= build/power

power-compare:
	@if [ "$(TOP_LEVEL)" = "$(TOP)" ]; then echo "FAIL: power-compare needs a derivative top in TOP_LEVEL"; exit 1; fi
	python3 scripts/power_compare.py --base $(POWER_BASE) --derivative $(POWER_OUT) --name $(TOP_LEVEL) \
	    --out $(POWER_OUT)

# The derivative twc_top_8x2, whose sign-off run and routed netlist must be
# built first.
power-8x2:
	$(MAKE) -j $(POWER_JOBS) TOP_LEVEL=twc_top_8x2 power-breakdown power-idle
	$(MAKE) TOP_LEVEL=twc_top_8x2 power-compare
