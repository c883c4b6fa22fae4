.PHONY: bench-random-start test-bench-random-start
bench-random-start test-bench-random-start: private THREADS = 4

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
bench-random-start:
	$(call random_start_runs,$(BENCH_BUILD)/rtl,TWC_STEP_SHIFT,designs/twc_top.json)
	@if [ $$(grep -c 'exit 0 BENCH PASS $$' $(BENCH_BUILD)/rtl/summary.txt) -ne $(words $(RANDOM_START_SEEDS)) ]; then \
	    echo "FAIL: not every random start passed"; exit 1; fi
	@echo "RANDOM START PASS: $(words $(RANDOM_START_SEEDS)) seeds"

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
