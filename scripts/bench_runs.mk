.PHONY: bench-random-start-saturated test-bench-saturated-rtl
bench-random-start-saturated test-bench-saturated-rtl: private THREADS = 4

# RANDOM START WITH THE SATURATION FLAG
# The top's RTL holds STATUS.saturated, so the bench is built with the flag's
# define, and the resets run and the saturated run start from every seed. The
# macros are the bench's own.
SATURATED_DEFINES := TWC_STEP_SHIFT TWC_SATURATED_FLAG
SATURATED_RANDOM := $(BENCH_BUILD)/saturated

bench-random-start-saturated:
	$(call random_start_runs,$(SATURATED_RANDOM),$(SATURATED_DEFINES),designs/twc_top.json)
	for seed in $(RANDOM_START_SEEDS); do \
	    timeout 300 $(SATURATED_RANDOM)/obj/twc_top_tb $(call random_start,$$seed) +test=saturated +period_ns=0.891 \
	        > $(SATURATED_RANDOM)/saturated_$$seed.log 2>&1; \
	    echo "seed $$seed saturated: exit $$? $$(grep -o -E 'BENCH (PASS|FAIL)' $(SATURATED_RANDOM)/saturated_$$seed.log | tail -n 1)" \
	        "$$(grep -o -m 1 '$(ASSERTION_FAILED) [^:]*' $(SATURATED_RANDOM)/saturated_$$seed.log)"; \
	done | tee -a $(SATURATED_RANDOM)/summary.txt
	@if [ $$(grep -c 'exit 0 BENCH PASS $$' $(SATURATED_RANDOM)/summary.txt) -ne $$((2 * $(words $(RANDOM_START_SEEDS)))) ]; then \
	    echo "FAIL: not every random start passed"; exit 1; fi
	@echo "RANDOM START PASS: $(words $(RANDOM_START_SEEDS)) seeds, resets and saturated runs"

# PLANTED FAULTS OF THE FLAG
# Each planted fault of STATUS.saturated, applied to a copy of the RTL, must
# fail the saturated run.
SATURATED_RTL_BUILD ?= build/bench/saturated_rtl_faults
SATURATED_RTL_FILES = $(call design_files,designs/twc_top.json) $(CLOCK_GATE_MODEL) $(BENCH_FILES)

test-bench-saturated-rtl:
	rm -rf $(SATURATED_RTL_BUILD) && mkdir -p $(SATURATED_RTL_BUILD)
	for fault in $(SATURATED_FAULTS); do \
	    folder=$(SATURATED_RTL_BUILD)/$$(basename $$fault .patch); \
	    mkdir -p $$folder && cp -r rtl $$folder/rtl && \
	    patch -p1 -d $$folder --no-backup-if-mismatch < $$fault > $$folder/patch.log || exit 1; \
	    $(call build_bench,$$folder/obj,$(SATURATED_DEFINES),$(patsubst rtl/%,$$folder/rtl/%,$(SATURATED_RTL_FILES)),twc_top_tb) \
	        > $$folder/build.log 2>&1 || { tail -n 20 $$folder/build.log; exit 1; }; \
	    timeout 300 $$folder/obj/twc_top_tb +verilator+seed+1 +test=saturated +period_ns=0.891 > $$folder/run.log 2>&1; \
	    status=$$?; \
	    echo "$$(basename $$fault .patch): exit $$status $$(grep -o -E 'BENCH (PASS|FAIL)' $$folder/run.log | tail -n 1)" \
	        "$$(grep -m 1 -o 'cycle [0-9]*: .*' $$folder/run.log)"; \
	done | tee $(SATURATED_RTL_BUILD)/summary.txt
	@if [ $$(grep -c -v -e 'exit 0 BENCH PASS' -e 'exit 0  ' $(SATURATED_RTL_BUILD)/summary.txt) -ne $(words $(SATURATED_FAULTS)) ]; then \
	    echo "FAIL: a planted fault passed the saturated run"; exit 1; fi
	@echo "failed as expected: $(words $(SATURATED_FAULTS)) planted faults of STATUS.saturated"
