.PHONY: power-breakdown

# POWER BREAKDOWN
# The power of release 2.1 at TT for the workload, from the sign-off runs of
# any built tree: POWER_BUILD holds the runs, POWER_OUT takes the tables.
POWER_BUILD ?= build
POWER_OUT ?= build/power
POWER_TILE_RUN ?= $(POWER_BUILD)/signoff/twc_tile_full
POWER_TOP_RUN ?= $(POWER_BUILD)/signoff/$(ECO2)_full

# The timer computes each cell's power in one thread, as sign-off does.
POWER_TIMER = openroad -threads 1 -no_splash -exit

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
