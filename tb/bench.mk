.PHONY: bench-random-start test-bench-random-start bench-probes test-bench-probes
bench-random-start test-bench-random-start bench-probes test-bench-probes: private THREADS = 4

BENCH_BUILD ?= build/bench/random_start
BENCH_FILES := tb/twc_ref_pkg.sv tb/twc_top_assertions.sv tb/twc_top_tb.sv
CLOCK_GATE_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RANDOM_START_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12

design_files = $(addprefix $(2),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# $(call random_start_runs,FOLDER,DEFINES,DESIGN FILE[,SOURCE FOLDER])
# The resets run from every seed, each with its log, and a summary line per
# seed: the bench's verdict and the first failed assertion, if any.
define random_start_runs
rm -rf $(1) && mkdir -p $(1)
$(call build_bench,$(1)/obj,$(2),$(call design_files,$(3),$(4)) $(CLOCK_GATE_MODEL) $(BENCH_FILES),twc_top_tb) \
    > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
for seed in $(RANDOM_START_SEEDS); do \
    timeout 300 $(1)/obj/twc_top_tb $(call random_start,$$seed) +test=resets +period_ns=0.891 > $(1)/seed_$$seed.log 2>&1; \
    echo "seed $$seed: exit $$? $$(grep -o -E 'BENCH (PASS|FAIL)' $(1)/seed_$$seed.log | tail -n 1)" \
        "$$(grep -o -m 1 '$(ASSERTION_FAILED) [^:]*' $(1)/seed_$$seed.log)"; \
done | tee $(1)/summary.txt
endef

# RANDOM START
# The RTL, started from random register values, must pass the resets run
# from every seed with no assertion failing before or after the first reset.
#
# The power-up runs start both resets together at their minimum lengths,
# which vary with the seed, and the bench fails if the core starts an access
# before the master's first request. That happens when the core leaves reset
# before the front end has been reset, with the front end's request level
# powered up high. About one seed in sixteen powers the front end's reset
# synchroniser and request level up that way, so the runs are short and many.
POWER_UP_SEEDS := $(shell seq 1 64)

bench-random-start:
	$(call random_start_runs,$(BENCH_BUILD)/rtl,TWC_STEP_SHIFT TWC_PORT_PROBES,designs/twc_top.json)
	for seed in $(POWER_UP_SEEDS); do \
	    timeout 60 $(BENCH_BUILD)/rtl/obj/twc_top_tb $(call random_start,$$seed) +seed=$$seed +minimum_resets \
	        +test=power_up +period_ns=0.891 > $(BENCH_BUILD)/rtl/power_up_$$seed.log 2>&1; \
	    echo "seed $$seed power-up: exit $$? $$(grep -o -E 'BENCH (PASS|FAIL)' $(BENCH_BUILD)/rtl/power_up_$$seed.log | tail -n 1)" \
	        "$$(grep -m 1 -o 'cycle [0-9]*: .*' $(BENCH_BUILD)/rtl/power_up_$$seed.log \
	            || grep -m 1 -o '$(ASSERTION_FAILED) [^:]*' $(BENCH_BUILD)/rtl/power_up_$$seed.log)"; \
	done | tee $(BENCH_BUILD)/rtl/power_up.txt
	@if [ $$(grep -c 'exit 0 BENCH PASS $$' $(BENCH_BUILD)/rtl/summary.txt) -ne $(words $(RANDOM_START_SEEDS)) ]; then \
	    echo "FAIL: not every random start passed"; exit 1; fi
	@if [ $$(grep -c 'exit 0 BENCH PASS $$' $(BENCH_BUILD)/rtl/power_up.txt) -ne $(words $(POWER_UP_SEEDS)) ]; then \
	    echo "FAIL: not every power-up at the minimum reset lengths passed"; exit 1; fi
	@echo "RANDOM START PASS: $(words $(RANDOM_START_SEEDS)) seeds, $(words $(POWER_UP_SEEDS)) power-ups at the minimum reset lengths"

# Release 1.0's RTL, taken from its commit, must fail the same starts on the
# tile bus hub's select_one_hot, which checked the random bus select before
# any reset.
RELEASE_1.0_SOURCES := $(BENCH_BUILD)/release_1.0_sources/

.PHONY: release-1.0-sources
release-1.0-sources:
	rm -rf $(RELEASE_1.0_SOURCES) && mkdir -p $(RELEASE_1.0_SOURCES)
	git archive $(RELEASE_COMMIT_1.0) rtl designs/twc_top.json | tar -x -C $(RELEASE_1.0_SOURCES)

test-bench-random-start: release-1.0-sources
	$(call random_start_runs,$(BENCH_BUILD)/release_1.0,,$(RELEASE_1.0_SOURCES)designs/twc_top.json,$(RELEASE_1.0_SOURCES))
	@grep -q 'select_one_hot' $(BENCH_BUILD)/release_1.0/summary.txt \
	    || { echo "FAIL: release 1.0 was expected to fail on select_one_hot"; exit 1; }
	@echo "failed as expected: $$(grep -c select_one_hot $(BENCH_BUILD)/release_1.0/summary.txt) of $(words $(RANDOM_START_SEEDS)) seeds fire select_one_hot"

# SECOND ECO
.PHONY: bench-random-start-eco2 test-bench-saturated
bench-random-start-eco2 test-bench-saturated: private THREADS = 4

ECO2_DEFINES := TWC_STEP_SHIFT TWC_SATURATED_FLAG
ECO2_BENCH_FILES = $(call design_files,designs/twc_top_eco2.json) $(CLOCK_GATE_MODEL) $(BENCH_FILES)

# The patched RTL from the same starts, in the resets run and in the saturated
# run, whose first STATUS read follows the start-up reset.
bench-random-start-eco2: eco2-rtl
	$(call random_start_runs,$(BENCH_BUILD)/eco2,$(ECO2_DEFINES),designs/twc_top_eco2.json)
	for seed in $(RANDOM_START_SEEDS); do \
	    timeout 300 $(BENCH_BUILD)/eco2/obj/twc_top_tb $(call random_start,$$seed) +test=saturated +period_ns=0.891 \
	        > $(BENCH_BUILD)/eco2/saturated_$$seed.log 2>&1; \
	    echo "seed $$seed saturated: exit $$? $$(grep -o -E 'BENCH (PASS|FAIL)' $(BENCH_BUILD)/eco2/saturated_$$seed.log | tail -n 1)" \
	        "$$(grep -o -m 1 '$(ASSERTION_FAILED) [^:]*' $(BENCH_BUILD)/eco2/saturated_$$seed.log)"; \
	done | tee -a $(BENCH_BUILD)/eco2/summary.txt
	@if [ $$(grep -c 'exit 0 BENCH PASS $$' $(BENCH_BUILD)/eco2/summary.txt) -ne $$((2 * $(words $(RANDOM_START_SEEDS)))) ]; then \
	    echo "FAIL: not every random start passed"; exit 1; fi
	@echo "RANDOM START PASS: $(words $(RANDOM_START_SEEDS)) seeds, resets and saturated runs"

# Each planted fault of STATUS.saturated, applied to a copy of the patched
# RTL, must fail the saturated run.
SATURATED_FAULTS := $(sort $(wildcard tests/cases/saturated_flag/*.patch))
SATURATED_BUILD ?= build/bench/saturated_faults

test-bench-saturated: eco2-rtl
	rm -rf $(SATURATED_BUILD) && mkdir -p $(SATURATED_BUILD)
	for fault in $(SATURATED_FAULTS); do \
	    folder=$(SATURATED_BUILD)/$$(basename $$fault .patch); \
	    mkdir -p $$folder && cp -r $(ECO2_BUILD)/rtl $$folder/rtl && \
	    patch -p1 -d $$folder --no-backup-if-mismatch < $$fault > $$folder/patch.log || exit 1; \
	    $(call build_bench,$$folder/obj,$(ECO2_DEFINES),$(patsubst $(ECO2_BUILD)/%,$$folder/%,$(ECO2_BENCH_FILES)),twc_top_tb) \
	        > $$folder/build.log 2>&1 || { tail -n 20 $$folder/build.log; exit 1; }; \
	    timeout 300 $$folder/obj/twc_top_tb +verilator+seed+1 +test=saturated +period_ns=0.891 > $$folder/run.log 2>&1; \
	    status=$$?; \
	    echo "$$(basename $$fault .patch): exit $$status $$(grep -o -E 'BENCH (PASS|FAIL)' $$folder/run.log | tail -n 1)" \
	        "$$(grep -m 1 -o 'cycle [0-9]*: .*' $$folder/run.log)"; \
	done | tee $(SATURATED_BUILD)/summary.txt
	@if [ $$(grep -c -v -e 'exit 0 BENCH PASS' -e 'exit 0  ' $(SATURATED_BUILD)/summary.txt) -ne $(words $(SATURATED_FAULTS)) ]; then \
	    echo "FAIL: a planted fault passed the saturated run"; exit 1; fi
	@echo "failed as expected: $(words $(SATURATED_FAULTS)) planted faults of STATUS.saturated"

# PORT PROBES
# Every run of the sign-off's bench on the RTL, with the probes inside the
# register port: the access time against 4 cfg_clk plus 30 clk cycles, the
# core's read data held for one clk period before the edge that samples it,
# and no core access before the master's first request. Four runs at a time.
PROBES_BUILD := $(BENCH_BUILD)/probes
bench_defines = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["defines"]))' $(1))
bench_runs = $(shell python3 -c 'import json, sys; print(" ".join(a.replace("+test=", "") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))

# $(call probe_runs,FOLDER,DESIGN FILE[,SOURCE FOLDER])
define probe_runs
rm -rf $(1) && mkdir -p $(1)
$(call build_bench,$(1)/obj,$(call bench_defines,$(2)) TWC_PORT_PROBES,$(call design_files,$(2),$(3)) $(CLOCK_GATE_MODEL) $(BENCH_FILES),twc_top_tb) \
    > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
echo $(call bench_runs,$(2)) | tr ' ' '\n' | xargs -P 4 -I RUN sh -c \
    'timeout 300 $(1)/obj/twc_top_tb +test=RUN +verilator+error+limit+100 +period_ns=0.891 > $(1)/RUN.log 2>&1; \
     echo "RUN: exit $$? $$(grep -o -E "BENCH (PASS|FAIL)" $(1)/RUN.log | tail -n 1)"' | sort | tee $(1)/summary.txt
endef

bench-probes:
	$(call probe_runs,$(PROBES_BUILD)/rtl,designs/twc_top.json)
	@if [ $$(grep -c 'exit 0 BENCH PASS$$' $(PROBES_BUILD)/rtl/summary.txt) -ne $(words $(call bench_runs,designs/twc_top.json)) ]; then \
	    echo "FAIL: not every run passed with the probes"; exit 1; fi
	@grep -h '^longest timed access' $(PROBES_BUILD)/rtl/*.log | sort -t' ' -k4 -g | tail -n 1
	@echo "PROBES PASS: $(words $(call bench_runs,designs/twc_top.json)) runs"

# The RTL of release 3.0, frozen at 0444377, must fail the probes: an access
# held off by hits and the read data reloaded under a core reset.
RELEASE_3.0_SOURCES := $(BENCH_BUILD)/release_3.0_sources/

.PHONY: release-3.0-sources
release-3.0-sources:
	rm -rf $(RELEASE_3.0_SOURCES) && mkdir -p $(RELEASE_3.0_SOURCES)
	git archive $(RELEASE_COMMIT_3.0) rtl | tar -x -C $(RELEASE_3.0_SOURCES)

test-bench-probes: release-3.0-sources
	$(call probe_runs,$(PROBES_BUILD)/release_3.0,designs/twc_top.json,$(RELEASE_3.0_SOURCES))
	@for message in 'no reg_ack for the access' 'core read data changed'; do \
	    grep -q "$$message" $(PROBES_BUILD)/release_3.0/port_resets.log \
	        || { echo "FAIL: release 3.0 was expected to fail with: $$message"; exit 1; }; \
	done
	@echo "failed as expected: $$(grep -c 'Assertion failed' $(PROBES_BUILD)/release_3.0/port_resets.log) errors in port_resets"
