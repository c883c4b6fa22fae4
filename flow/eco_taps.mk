.PHONY: eco-tap-timing test-eco-tap-timing
eco-tap-timing test-eco-tap-timing: private THREADS = 4

# TAP TIMING OF AN ECO PLAN
# The nets that a metal-only fix taps are timed on the built tree with the
# sign-off parasitics. The script is shown here on release 2.1.1's layout and
# fix, which make release-2.1.1-layout builds in its work tree.
TAP_RELEASE ?= $(RELEASE_TREES)/2.1.1
TAP_TOP_BUILD ?= $(TAP_RELEASE)/build/twc_top
TAP_SPEF_DIR ?= $(TAP_RELEASE)/build/signoff/twc_top_parasitics/parasitics
TAP_LIST ?= $(TAP_RELEASE)/eco/eco2_taps.tsv
TAP_OUT := build/eco_taps
TAP_ENV = DESIGN=$(TOP) SETTINGS=$(TAP_RELEASE)/flow/settings/twc_top_eco2.tcl \
    SDC_FILE=$(TAP_RELEASE)/constraints/twc_top.func.sdc THREADS=$(THREADS) \
    INPUT=$(TAP_TOP_BUILD)/final.odb TAPS=$(TAP_LIST)

# $(call tap_timing,CORNER,SPEF CORNER,OUTPUT[,MORE VARIABLES])
tap_timing = $(TAP_ENV) $(4) CORNERS=$(1) SPEF=$(TAP_SPEF_DIR)/$(2).spef OUTPUT=$(3) $(LAYOUT) flow/eco_tap_timing.tcl

eco-tap-timing:
	@for file in $(TAP_TOP_BUILD)/final.odb $(TAP_SPEF_DIR)/SS.spef $(TAP_SPEF_DIR)/FF.spef $(TAP_LIST); do \
	    test -s $$file || { echo "FAIL: $$file is missing (make release-2.1.1-layout builds it)"; exit 1; }; \
	done
	@mkdir -p $(TAP_OUT)
	$(call tap_timing,slow,SS,$(TAP_OUT)/taps_slow.tsv) > $(TAP_OUT)/slow.log 2>&1 || { tail -n 20 $(TAP_OUT)/slow.log; exit 1; }
	$(call tap_timing,fast,FF,$(TAP_OUT)/taps_fast.tsv) > $(TAP_OUT)/fast.log 2>&1 || { tail -n 20 $(TAP_OUT)/fast.log; exit 1; }
	@awk -F '\t' '$$1 == "tap" && $$4 != "-" { if (min == "" || $$4 < min) min = $$4 } END { print "least tap setup slack at SS " min " ps" }' $(TAP_OUT)/taps_slow.tsv
	@awk -F '\t' '$$1 == "tap" && $$5 != "-" { if (min == "" || $$5 < min) min = $$5 } END { print "least tap hold slack at FF " min " ps" }' $(TAP_OUT)/taps_fast.tsv

# Read on ideal clocks, as before the built-tree flag was set, the tap timing
# must stop, because its slacks would leave out the skew of the built tree.
test-eco-tap-timing:
	$(RUN_CHECK) fail $(TAP_OUT)/test/check.log 600 "FAIL: clock clk is ideal" \
	    '$(call tap_timing,slow,SS,$(TAP_OUT)/test/taps_slow.tsv,CLOCK_TREE_BUILT=0)'
