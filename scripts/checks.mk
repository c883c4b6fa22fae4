CHECK_TARGETS := checks checks-top check-slvt check-stage-balance check-clones check-scan-shift check-scan-shift-tile \
                 check-scan-shift-top check-reset-x check-reset-x-tile check-reset-x-top check-insertion \
                 check-flat-timing check-floorplan check-floorplan-top-final check-status-reset check-gating
TEST_CHECK_TARGETS := test-checks test-check-slvt test-check-stage-balance test-check-clones \
                      test-check-clones-spares test-check-scan-shift test-check-reset-x test-check-insertion \
                      test-check-flat-timing test-check-floorplan-marks test-check-clones-marks \
                      test-check-status-reset test-check-gating
.PHONY: $(CHECK_TARGETS) $(TEST_CHECK_TARGETS)
CHECKS := build/checks
TEST := $(CHECKS)/test
$(CHECK_TARGETS) $(TEST_CHECK_TARGETS) $(TEST)/flat/tile.spef: private THREADS = 4

RUN_CHECK := scripts/run_check.sh

# The flat scripts run in OpenSTA. The router's session reads no block SPEF
# under an instance path (STA-0276), and OpenROAD's hierarchical link keeps
# only the first copy of the tile as an instance, so the other copies would go
# without parasitics.
TIMER = sta -threads $(THREADS) -no_splash -exit

# INPUTS
# The final views of the tile and of the top level that TOP_LEVEL selects,
# and the parasitics that sign-off extracts for each corner.
TOP_SIGNOFF_RUN := build/signoff/$(TOP_LEVEL)_full
TILE_FINAL_DEF ?= build/twc_tile/final.def
TILE_FINAL_NETLIST ?= build/twc_tile/final.v
TOP_FINAL_NETLIST ?= $(TOP_BUILD)/final.v
TOP_FINAL_DEF ?= $(TOP_BUILD)/final.def
TILE_SPEF_DIR ?= build/signoff/twc_tile_full/parasitics
TOP_SPEF_DIR ?= $(TOP_SIGNOFF_RUN)/parasitics
TILE_CHAINS := build/twc_tile/scan_chains.tsv
TOP_CHAINS := $(TOP_BUILD)/scan_chains.tsv
TILE_SPARES ?= build/twc_tile/spares.tsv
TOP_SPARES ?= $(TOP_BUILD)/spares.tsv
TILE_FINAL_SPARES ?= build/twc_tile/spares_final.tsv
TOP_FINAL_SPARES ?= $(TOP_BUILD)/spares_final.tsv
FLAT_NETLISTS := $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST)
FLAT_ENV = SETTINGS=$(TILE_SETTINGS) DESIGN=twc_top BLOCK=twc_tile NETLISTS='$(FLAT_NETLISTS)'

# Cell models for the simulator, written into the build at each run.
CELL_MODELS := $(CHECKS)/cells/cells.f

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --out $(CHECKS)/cells

checks: check-slvt check-stage-balance check-clones check-clones-top check-scan-shift check-reset-x check-insertion \
        check-flat-timing check-floorplan

# TOP LEVEL
# Every own check that reads the top, on the level that TOP_LEVEL selects,
# with the proof of the routed top and its failing case. Stage balance and
# the gating check read the tile alone, and stay with checks and own-checks.
checks-top: check-slvt check-clones-top check-scan-shift-top check-reset-x-top check-insertion check-flat-timing \
            check-floorplan-top check-status-reset equivalence-top test-equivalence-top

# FLOORPLAN, SCAN AND SPARE CELLS
# Both levels, placed and routed. Each level's targets stand with its flow.
check-floorplan: check-floorplan-tile check-floorplan-top

# SLVT SHARE
check-slvt:
	$(RUN_CHECK) pass $(CHECKS)/slvt.log 300 PASS \
	    'python3 scripts/check_vt_share.py --top twc_top $(FLAT_NETLISTS)'

# STAGE BALANCE
# Without the extracted SPEF the parasitics are estimated, and the log says so.
TILE_SPEF_SS := $(wildcard $(TILE_SPEF_DIR)/SS.spef)
STAGE_ENV = SETTINGS=$(TILE_SETTINGS) DESIGN=twc_tile SDC_FILE=$(TILE_SDC) RANKS=scripts/tile_ranks.tsv \
            FLOOR_PS=490 CORNER=SS

check-stage-balance:
	$(RUN_CHECK) pass $(CHECKS)/stage_balance.log 900 PASS \
	    '$(STAGE_ENV) $(if $(TILE_SPEF_SS),SPEF=$(TILE_SPEF_SS)) LAYOUT_FILE=$(TILE_FINAL_DEF) \
	    $(LAYOUT) scripts/stage_balance.tcl'

# CLONES
check-clones:
	$(RUN_CHECK) pass $(CHECKS)/clones.log 300 PASS \
	    'python3 scripts/check_clones.py --top twc_tile --synth build/twc_tile/synth.v \
	        --final $(TILE_FINAL_NETLIST) --chains $(TILE_CHAINS) --listed build/twc_tile/clones.tsv \
	        --spares $(TILE_FINAL_SPARES) --equivalence build/signoff/twc_tile/report.json'

# SCAN SHIFT
check-scan-shift: check-scan-shift-tile check-scan-shift-top

check-scan-shift-tile: $(CELL_MODELS)
	$(RUN_CHECK) pass $(CHECKS)/scan_tile/check.log 900 "SCAN PASS" \
	    'python3 scripts/scan_shift.py --top twc_tile --netlist $(TILE_FINAL_NETLIST) \
	        --chains twc_tile=$(TILE_CHAINS) --out $(CHECKS)/scan_tile && \
	    $(SIMULATE_GATES) -f $(CELL_MODELS) $(TILE_FINAL_NETLIST) +incdir+$(CHECKS)/scan_tile \
	        tb/scan/scan_shift_tb.sv --top scan_shift_tb'

check-scan-shift-top: $(CELL_MODELS)
	$(RUN_CHECK) pass $(CHECKS)/scan_top/check.log 1800 "SCAN PASS" \
	    'python3 scripts/scan_shift.py --top twc_top --netlist $(TOP_FINAL_NETLIST) --netlist $(TILE_FINAL_NETLIST) \
	        --chains twc_top=$(TOP_CHAINS) --chains twc_tile=$(TILE_CHAINS) --clocks clk,cfg_clk \
	        --out $(CHECKS)/scan_top && \
	    $(SIMULATE_GATES) -f $(CELL_MODELS) $(FLAT_NETLISTS) +incdir+$(CHECKS)/scan_top \
	        tb/scan/scan_shift_tb.sv --top scan_shift_tb'

# RESET FROM X
# Minimum reset lengths from the interface note, section Resets. Every other
# input is X while the reset of its domain is held. The top's two resets are
# released in each order and together, each from X. After them CAL_REFERENCE
# is read, written and read back through the register port, because only an
# access takes the core side of the port out of idle, and this register needs
# no tile programming.
TILE_RESET_ARGS := --clock clk=0.891 --reset rst_n=clk:16 --static scan_en=0 \
                   --check "lb_data,cal_valid,cal_bin,cal_time,csr_rdata"
TOP_RESET_ARGS := --clock clk=0.891 --clock cfg_clk=10 --reset rst_n=clk:16 --reset "cfg_rst_n=cfg_clk:4:reg_*" \
                  --static scan_en=0 --check "lb_data,reg_ack,reg_rdata" --handshake reg_req:reg_ack \
                  --access "reg_we=0,reg_addr=0x0001:reg_rdata=0" \
                  --access "reg_we=1,reg_addr=0x0001,reg_wdata=0x5a5c:reg_rdata=0" \
                  --access "reg_we=0,reg_addr=0x0001:reg_rdata=0x5a5c"

check-reset-x: check-reset-x-tile check-reset-x-top

check-reset-x-tile: $(CELL_MODELS)
	$(RUN_CHECK) pass $(CHECKS)/reset_tile/check.log 600 "RESET PASS" \
	    'python3 scripts/reset_x.py --top twc_tile --netlist $(TILE_FINAL_NETLIST) $(TILE_RESET_ARGS) \
	        --out $(CHECKS)/reset_tile && \
	    $(SIMULATE_GATES) -f $(CELL_MODELS) $(TILE_FINAL_NETLIST) $(CHECKS)/reset_tile/reset_x_tb.sv --top reset_x_tb'

check-reset-x-top: $(CELL_MODELS)
	$(RUN_CHECK) pass $(CHECKS)/reset_top/check.log 1800 "RESET PASS" \
	    'python3 scripts/reset_x.py --top twc_top --netlist $(TOP_FINAL_NETLIST) --netlist $(TILE_FINAL_NETLIST) \
	        $(TOP_RESET_ARGS) --out $(CHECKS)/reset_top && \
	    $(SIMULATE_GATES) -f $(CELL_MODELS) $(FLAT_NETLISTS) $(CHECKS)/reset_top/reset_x_tb.sv --top reset_x_tb'

# INSERTION DELAY AND SKEW
# On the flat design at every corner, in both modes, from the SPEF that
# sign-off extracts. In shift mode scan_en is freed for the arrivals, since
# OpenSTA passes no edge through a clock gate whose test enable is held at 1.
check-insertion:
	@for mode in func shift; do \
	    for corner in SS TT FF; do \
	        $(RUN_CHECK) pass $(CHECKS)/insertion_$${mode}_$$corner.log 900 PASS \
	            "$(FLAT_ENV) MODE=$$mode CORNER=$$corner TOP_SPEF=$(TOP_SPEF_DIR)/$$corner.spef BLOCK_SPEF=$(TILE_SPEF_DIR)/$$corner.spef \
	            SDC_FILE=constraints/twc_top.$$mode.sdc CLOCK=clk MAX_INSERTION_PS=590 MAX_SKEW_PS=100 \
	            $$([ $$mode = shift ] && echo FREE_PORTS=scan_en) $(TIMER) scripts/clock_insertion.tcl" || exit 1; \
	    done; \
	done

# FLAT TIMING
check-flat-timing:
	@for mode in func shift; do \
	    for corner in SS FF; do \
	        $(RUN_CHECK) pass $(CHECKS)/flat_$${mode}_$$corner.log 1200 PASS \
	            "$(FLAT_ENV) MODE=$$mode CORNER=$$corner SDC_FILE=constraints/twc_top.$$mode.sdc \
	            TOP_SPEF=$(TOP_SPEF_DIR)/$$corner.spef BLOCK_SPEF=$(TILE_SPEF_DIR)/$$corner.spef \
	            $(TIMER) scripts/flat_timing.tcl" || exit 1; \
	    done; \
	done

# FAILING CASES
# Each check must fail, with its own reason, on an input that is wrong in one
# known way. The inputs are derived from the stitched netlists of the flow
# into build/checks/test, and parasitics are estimated from placement.
TEST_TILE := build/twc_tile/5_scan_stitch
TEST_TOP := $(TOP_BUILD)/5_scan_stitch

test-checks: test-check-slvt test-check-stage-balance test-check-clones test-check-clones-spares \
             test-check-scan-shift test-check-reset-x test-check-insertion test-check-flat-timing \
             test-check-floorplan-marks test-check-clones-marks test-check-status-reset

test-check-slvt:
	python3 tests/cases/check_vt_share/make_slvt_heavy.py $(TEST_TILE).v $(TEST)/slvt/tile.v
	$(RUN_CHECK) fail $(TEST)/slvt/check.log 300 "SLVT cells, above" \
	    'python3 scripts/check_vt_share.py --top twc_tile $(TEST)/slvt/tile.v'

test-check-stage-balance:
	$(RUN_CHECK) fail $(TEST)/stage_balance/check.log 900 "below the floor" \
	    '$(STAGE_ENV) RANKS=tests/cases/check_stage_balance/copy_ranks.tsv CLOCK_TREE_BUILT=0 \
	    LAYOUT_FILE=$(TEST_TILE).def $(LAYOUT) scripts/stage_balance.tcl'
	@grep -q "no register matches" $(TEST)/stage_balance/check.log || { echo "FAIL: a rank without registers passed"; exit 1; }

test-check-clones:
	python3 tests/cases/check_clones/add_clone.py --netlist $(TEST_TILE).v --top twc_tile \
	    --register 'rank12_time[3]' --out $(TEST)/clones/tile.v
	$(RUN_CHECK) fail $(TEST)/clones/check.log 300 "not listed by the flow; not on a scan chain" \
	    'python3 scripts/check_clones.py --top twc_tile --synth build/twc_tile/synth.v --final $(TEST)/clones/tile.v \
	        --chains $(TILE_CHAINS) --listed $(TEST)/clones/none.tsv --spares $(TILE_SPARES) \
	        --equivalence $(TEST)/clones/none.json'

# A spare flop left off the spare list is an unlisted clone.
test-check-clones-spares:
	python3 tests/cases/check_clones/drop_spare_flop.py --spares $(TILE_SPARES) --out $(TEST)/clones/spares.tsv
	$(RUN_CHECK) fail $(TEST)/clones/spares.log 300 "not listed by the flow" \
	    'python3 scripts/check_clones.py --top twc_tile --synth build/twc_tile/synth.v --final $(TEST_TILE).v \
	        --chains $(TILE_CHAINS) --listed $(TEST)/clones/none.tsv --spares $(TEST)/clones/spares.tsv \
	        --equivalence $(TEST)/clones/none.json'

test-check-scan-shift: $(CELL_MODELS)
	python3 tests/cases/check_scan_shift/break_chain.py --netlist $(TEST_TILE).v --top twc_tile \
	    --chains $(TILE_CHAINS) --out $(TEST)/scan/tile.v
	$(RUN_CHECK) fail $(TEST)/scan/check.log 900 "SCAN FAIL: 1 of 4 chains" \
	    'python3 scripts/scan_shift.py --top twc_tile --netlist $(TEST)/scan/tile.v \
	        --chains twc_tile=$(TILE_CHAINS) --out $(TEST)/scan && \
	    $(SIMULATE_GATES) -f $(CELL_MODELS) $(TEST)/scan/tile.v +incdir+$(TEST)/scan \
	        tb/scan/scan_shift_tb.sv --top scan_shift_tb'

# The tile loses the reset of one hit flag. At the top the core no longer
# waits for cfg_rst_n, so with rst_n released first it takes the front end's
# request level before the front end's own reset has cleared it.
test-check-reset-x: $(CELL_MODELS)
	python3 tests/cases/check_reset_x/remove_reset.py --netlist $(TEST_TILE).v --top twc_tile \
	    --register 'rank_hit[0]' --out $(TEST)/reset/tile.v
	$(RUN_CHECK) fail $(TEST)/reset/check.log 600 "RESET FAIL" \
	    'python3 scripts/reset_x.py --top twc_tile --netlist $(TEST)/reset/tile.v $(TILE_RESET_ARGS) \
	        --out $(TEST)/reset && \
	    $(SIMULATE_GATES) -f $(CELL_MODELS) $(TEST)/reset/tile.v $(TEST)/reset/reset_x_tb.sv --top reset_x_tb'
	python3 tests/cases/check_reset_x/tie_register.py --netlist $(TEST_TOP).v --top twc_top \
	    --register u_front_end_ready_sync.stage1 --value 1 --out $(TEST)/reset_top/top.v
	$(RUN_CHECK) fail $(TEST)/reset_top/check.log 1800 "rst_n first: access 1 not acknowledged" \
	    'python3 scripts/reset_x.py --top twc_top --netlist $(TEST)/reset_top/top.v --netlist $(TEST_TILE).v \
	        $(TOP_RESET_ARGS) --out $(TEST)/reset_top && \
	    $(SIMULATE_GATES) -f $(CELL_MODELS) $(TEST)/reset_top/top.v $(TEST_TILE).v \
	        $(TEST)/reset_top/reset_x_tb.sv --top reset_x_tb'

# The stitched top and tiles have no clock tree yet, so the flat scripts must
# fail on them for insertion, skew and slack.
$(TEST)/flat/tile.spef $(TEST)/flat/top.spef &:
	@mkdir -p $(TEST)/flat
	SETTINGS=$(TILE_SETTINGS) DESIGN=twc_tile LAYOUT_FILE=$(TEST_TILE).def OUTPUT=$(TEST)/flat/tile.spef CORNER=SS \
	    $(LAYOUT) tests/cases/check_flat_timing/estimate_spef.tcl > $(TEST)/flat/tile_spef.log 2>&1
	SETTINGS=$(TILE_SETTINGS) DESIGN=twc_top LAYOUT_FILE=$(TEST_TOP).def OUTPUT=$(TEST)/flat/top.spef CORNER=SS \
	    BLOCK_LEFS=$(VIEW_NAME).lef \
	    $(LAYOUT) tests/cases/check_flat_timing/estimate_spef.tcl > $(TEST)/flat/top_spef.log 2>&1

TEST_FLAT_ENV = SETTINGS=$(TILE_SETTINGS) DESIGN=twc_top BLOCK=twc_tile NETLISTS="$(TEST_TOP).v $(TEST_TILE).v" \
                TOP_SPEF=$(TEST)/flat/top.spef BLOCK_SPEF=$(TEST)/flat/tile.spef CORNER=SS

test-check-insertion: $(TEST)/flat/tile.spef $(TEST)/flat/top.spef
	$(RUN_CHECK) fail $(TEST)/flat/insertion.log 900 "insertion delay" \
	    '$(TEST_FLAT_ENV) SDC_FILE=constraints/twc_top.func.sdc CLOCK=clk MAX_INSERTION_PS=590 MAX_SKEW_PS=100 \
	    $(TIMER) scripts/clock_insertion.tcl'

test-check-flat-timing: $(TEST)/flat/tile.spef $(TEST)/flat/top.spef
	$(RUN_CHECK) fail $(TEST)/flat/timing.log 1200 "FAIL: setup slack" \
	    '$(TEST_FLAT_ENV) MODE=func SDC_FILE=constraints/twc_top.func.sdc $(TIMER) scripts/flat_timing.tcl'

# CLONES AT THE TOP
# The tile's netlist is read beside the top's, because the script knows the
# pins of kit cells alone and would stop at the first tile instance.
TOP_SYNTH_NETLIST ?= $(TOP_BUILD)/synth.v
TOP_SIGNOFF_REPORT ?= $(TOP_SIGNOFF_RUN)/report.json
TOP_CLONES ?= $(TOP_BUILD)/clones.tsv

.PHONY: check-clones-top
check-clones-top:
	@mkdir -p $(CHECKS)
	cat $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) > $(CHECKS)/clones_flat.v
	$(RUN_CHECK) pass $(CHECKS)/clones_top.log 300 PASS \
	    'python3 scripts/check_clones.py --top twc_top --synth $(TOP_SYNTH_NETLIST) --final $(CHECKS)/clones_flat.v \
	        --chains $(TOP_CHAINS) --listed $(TOP_CLONES) $(if $(TOP_FINAL_SPARES),--spares $(TOP_FINAL_SPARES)) \
	        --equivalence $(TOP_SIGNOFF_REPORT)'

# ROUTED TOP AFTER A FIX
# The floorplan and scan check of a routed top named by the variables above,
# without remaking it. After a fix on the routed layout every spare and chain
# is also compared with the layout that the fix started from.
TOP_BASE_SPARES ?=
TOP_BASE_CHAINS ?=

check-floorplan-top-final:
	$(RUN_CHECK) pass $(CHECKS)/floorplan_top_final.log 600 "floorplan check passed" \
	    'python3 scripts/check_floorplan.py --level top --settings $(TOP_SETTINGS) --stage routed \
	        --def $(TOP_FINAL_DEF) --chains $(TOP_CHAINS) --spares $(TOP_FINAL_SPARES) \
	        $(if $(TOP_BASE_SPARES),--base-spares $(TOP_BASE_SPARES) --base-chains $(TOP_BASE_CHAINS))'

# STATUS AFTER RESET
# The routed top with the routed tiles, from random flop values drawn from
# each seed. STATUS is read after each reset, and the flag is set by an update
# before the register-port reset and before a core reset.
STATUS_NETLIST ?= $(TOP_FINAL_NETLIST)
STATUS_FLAG ?= u_reg_core.saturated*
STATUS_SEEDS := 1 2 3 4 5 6 7 8
STATUS_BENCH := tb/status/status_reset_tb.sv

# $(call status_run,NETLIST,SEED)
status_run = $(SIMULATE_GATES) $(call random_gates,$(2)) -f $(CELL_MODELS) $(1) $(TILE_FINAL_NETLIST) \
    $(STATUS_BENCH) --top status_reset_tb

check-status-reset: $(CELL_MODELS)
	@test -s $(STATUS_NETLIST) || { echo "FAIL: no netlist $(STATUS_NETLIST)"; exit 1; }
	@for seed in $(STATUS_SEEDS); do \
	    $(RUN_CHECK) pass $(CHECKS)/status/seed_$$seed.log 600 "STATUS PASS" \
	        "$(call status_run,$(STATUS_NETLIST),$$seed)" || exit 1; \
	done
	@echo "STATUS PASS: $(words $(STATUS_SEEDS)) seeds on $(STATUS_NETLIST)"

# The same netlist with the flag's reset input tied inactive must fail at the
# first read after a core reset that follows a set.
test-check-status-reset: $(CELL_MODELS)
	@mkdir -p $(TEST)/status
	$(TOP_ENV) INPUT=$(STATUS_NETLIST) OUTPUT=$(TEST)/status/top.v FLAG='$(STATUS_FLAG)' \
	    $(LAYOUT) tests/cases/check_status_reset/drop_flag_reset.tcl > $(TEST)/status/drop.log 2>&1 \
	    || { tail -n 20 $(TEST)/status/drop.log; exit 1; }
	@grep -e '^tied' $(TEST)/status/drop.log
	$(RUN_CHECK) fail $(TEST)/status/check.log 600 "after the core reset, 00000000 expected" \
	    "$(call status_run,$(TEST)/status/top.v,1)"

# CLOCK GATING
# The routed tile runs the bench's workload and bus runs from random flop
# values, and every gate's pulses are counted against the rule that its name
# maps to. The rules read the registers that feed each enable, never the
# gate's own enable pin.
GATING := $(CHECKS)/gating
GATING_RUNS := workload bus
GATING_BENCH := rtl/twc_pkg.sv tb/twc_ref_pkg.sv tb/twc_tile_tb.sv

# $(call gating_check,NETLIST,FOLDER,RUNS)
# The bench's own verdict does not decide the check, so a run counts once it
# reaches the bench's summary line, whatever the simulator's exit status.
gating_check = python3 scripts/check_gating.py probe --netlist $(1) --out $(2) && { \
    for run in $(3); do \
        $(SIMULATE_GATES) $(call random_gates,1) -f $(CELL_MODELS) $(1) $(GATING_BENCH) $(2)/gating_probe.sv \
            --top twc_tile_tb --top gating_probe +test=$$run +gating_vcd=$(2)/$$run.vcd > $(2)/$$run.log 2>&1; \
    done; \
    python3 scripts/check_gating.py check --netlist $(1) --folder $(2) $(addprefix --run ,$(3)); }

# The table of groups is printed whole, ahead of the verdict.
check-gating: $(CELL_MODELS)
	@mkdir -p $(GATING)
	@$(RUN_CHECK) pass $(GATING)/check.log 1200 "GATING PASS" \
	    '$(call gating_check,$(TILE_FINAL_NETLIST),$(GATING),$(GATING_RUNS))' > $(GATING)/verdict.log; \
	status=$$?; \
	sed -n -e '/ run: /p' -e '/^group /,/^all /p' $(GATING)/check.log; \
	grep -v -e '^rank ' -e ' run: ' $(GATING)/verdict.log; \
	exit $$status

# One rank gate of the same netlist with its enable tied high must fail on
# its pulses without hits, and with its enable tied low on the hits it never
# took. The bench itself fails the second netlist.
GATING_FAULT_GATE := field_rank[5].u_gate.u_icg

# $(call tie_gate_enable,VALUE)
tie_gate_enable = $(TILE_ENV) INPUT=$(TILE_FINAL_NETLIST) OUTPUT=$(TEST)/gating/tied_$(1)/tile.v \
    GATE='$(GATING_FAULT_GATE)' VALUE=$(1) $(LAYOUT) tests/cases/check_gating/tie_gate_enable.tcl \
    > $(TEST)/gating/tied_$(1)/tie.log 2>&1 || { tail -n 20 $(TEST)/gating/tied_$(1)/tie.log; exit 1; }

test-check-gating: $(CELL_MODELS)
	@mkdir -p $(TEST)/gating/tied_1 $(TEST)/gating/tied_0
	$(call tie_gate_enable,1)
	@grep -e '^tied' $(TEST)/gating/tied_1/tie.log
	$(RUN_CHECK) fail $(TEST)/gating/tied_1/check.log 900 "u_gate.u_icg (rank 5) clocked in" \
	    '$(call gating_check,$(TEST)/gating/tied_1/tile.v,$(TEST)/gating/tied_1,workload)'
	$(call tie_gate_enable,0)
	@grep -e '^tied' $(TEST)/gating/tied_0/tie.log
	$(RUN_CHECK) fail $(TEST)/gating/tied_0/check.log 900 "u_gate.u_icg (rank 5) never clocked" \
	    '$(call gating_check,$(TEST)/gating/tied_0/tile.v,$(TEST)/gating/tied_0,workload)'

# USED SPARES LEFT UNMARKED
# The routed top of the release with three spares of a group rewired as a
# fix would use them. Both checks must pass with the spares marked and fail
# with them unmarked. The floorplan check must also fail on the reg_port
# group's cfg_clk flop fed from clk registers, even when it is marked.
MARKS := $(TEST)/marks
MARKS_BASE := $(TOP_BUILD)

# $(call use_spares,GROUP)
use_spares = $(TOP_ENV) INPUT=$(MARKS_BASE)/final.odb SPARES=$(MARKS_BASE)/spares_final.tsv GROUP=$(1) FIX=eco2 \
    OUTPUT=$(MARKS)/$(1) $(LAYOUT) tests/cases/check_floorplan/use_spares.tcl > $(MARKS)/$(1).log 2>&1 \
    || { tail -n 20 $(MARKS)/$(1).log; exit 1; }

$(MARKS)/calibration.def $(MARKS)/reg_port.def: $(MARKS)/%.def: $(MARKS_BASE)/final.odb tests/cases/check_floorplan/use_spares.tcl
	@mkdir -p $(MARKS)
	$(call use_spares,$*)
	@grep -e '^rewired' $(MARKS)/$*.log

# $(call floorplan_marks,GROUP,LIST)
floorplan_marks = python3 scripts/check_floorplan.py --level top --settings $(TOP_SETTINGS) --stage routed \
    --def $(MARKS)/$(1).def --chains $(MARKS_BASE)/scan_chains.tsv --spares $(MARKS)/$(1)_$(2).tsv \
    --base-spares $(MARKS_BASE)/spares_final.tsv --base-chains $(MARKS_BASE)/scan_chains.tsv

test-check-floorplan-marks: $(MARKS)/calibration.def $(MARKS)/reg_port.def
	$(RUN_CHECK) pass $(MARKS)/floorplan_marked.log 600 "floorplan check passed" \
	    '$(call floorplan_marks,calibration,marked)'
	$(RUN_CHECK) fail $(MARKS)/floorplan_unmarked.log 600 "is wired into the logic but not marked as used" \
	    '$(call floorplan_marks,calibration,unmarked)'
	$(RUN_CHECK) fail $(MARKS)/floorplan_config.log 600 "used by eco2 on cfg_clk (chain 67), joins" \
	    '$(call floorplan_marks,reg_port,marked)'

# The patched RTL's synthesis has the flag register that the used flop
# stands for. The release's sign-off report stands in for the proof.
$(MARKS)/clones_flat.v: $(MARKS)/calibration.def
	cat $(MARKS)/calibration.v $(TILE_FINAL_NETLIST) > $@

# $(call clones_marks,LIST)
clones_marks = python3 scripts/check_clones.py --top twc_top --synth $(MARKS_BASE)/synth.v \
    --final $(MARKS)/clones_flat.v --chains $(MARKS_BASE)/scan_chains.tsv --listed $(MARKS)/none.tsv \
    --spares $(MARKS)/calibration_$(1).tsv --equivalence $(TOP_SIGNOFF_RUN)/report.json

test-check-clones-marks: $(MARKS)/clones_flat.v
	$(RUN_CHECK) pass $(MARKS)/clones_marked.log 300 PASS '$(call clones_marks,marked)'
	$(RUN_CHECK) fail $(MARKS)/clones_unmarked.log 300 "so used but not marked" '$(call clones_marks,unmarked)'
