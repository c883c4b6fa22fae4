# EQUIVALENCE OF THE ECO'D TOP
# Two proofs in a chain: the patched RTL against its own synthesis, led by
# that synthesis's stages, and then that netlist against the ECO netlist, gate
# to gate with the registers paired by name. The used spare flop is paired
# with the flag's register through the map of pairs.
ECO2_EQUIVALENCE ?= $(ECO2_BUILD)/equivalence
ECO2_EQUIVALENCE_NETLIST ?= $(ECO2_BUILD)/synth.v
ECO2_EQUIVALENCE_ODB ?= $(ECO2_BUILD)/final.odb
ECO2_REGISTER_MAP ?= eco/eco2_registers.tsv
ECO2_EQUIVALENCE_TARGETS := equivalence-eco2 equivalence-eco2-synthesis equivalence-eco2-layout test-equivalence-eco2
.PHONY: $(ECO2_EQUIVALENCE_TARGETS)
$(ECO2_EQUIVALENCE_TARGETS): private THREADS = 4
$(ECO2_EQUIVALENCE_TARGETS): private LIBERTY_SLOW = $(realpath $(TOP_LIBERTY_SLOW))

ECO2_PROVE_SYNTHESIS = $(call prove_synthesis,$(TOP),$(ECO2_EQUIVALENCE_NETLIST),$(ECO2_BUILD)/stages,$(ECO2_EQUIVALENCE)/synthesis,$(ECO2_RTL),$(TOP_EQUIVALENCE_JOB))
ECO2_PROVE_LAYOUT = $(call prove_netlists,$(TOP),$(TOP_ENV),$(ECO2_BUILD)/synth.v,$(ECO2_EQUIVALENCE_ODB),$(ECO2_BUILD)/spares_final.tsv,$(ECO2_REGISTER_MAP),$(ECO2_EQUIVALENCE)/layout)

equivalence-eco2: eco2-synth eco2-layout
	$(ECO2_PROVE_SYNTHESIS)
	$(ECO2_PROVE_LAYOUT)

equivalence-eco2-synthesis: eco2-synth
	$(ECO2_PROVE_SYNTHESIS)

equivalence-eco2-layout: eco2-synth eco2-layout
	$(ECO2_PROVE_LAYOUT)

# FAILING CASES
# Each proof must find a difference, with the checker's exit status 1, in
# the synthesis netlist with its first AND2x2 made an OR2x2, in the ECO'd top
# with one input of a used spare gate tied back to its group's tie net, and in
# the ECO'd top with the flag's register paired with the calibration enable.
# The status of make would be 2 on any failure, so the checker's own is read.
ECO2_EQUIVALENCE_TEST := build/checks_eco2/test/equivalence
ECO2_PROOF_MAKE = $(MAKE) --no-print-directory -o eco2-synth -o eco2-layout

# $(call expect_difference,PROOF,FOLDER,OVERRIDES)
define expect_difference
@rm -rf $(2); $(ECO2_PROOF_MAKE) equivalence-eco2-$(1) ECO2_EQUIVALENCE=$(2) $(3) > $(2).log 2>&1; \
status=$$(cat $(2)/$(1)/status 2>/dev/null); tail -n 3 $(2).log; \
if [ "$$status" != 1 ] || ! grep -qF '$(EQUIVALENCE_DIFFERENCE)' $(2).log; then \
    echo "FAIL: the $(1) proof in $(2) gave status '$$status', not a difference"; exit 1; fi
@echo "failed as expected: $(2)"
endef

test-equivalence-eco2: eco2-synth eco2-layout
	@mkdir -p $(ECO2_EQUIVALENCE_TEST)
	$(TOP_ENV) INPUT=$(ECO2_BUILD)/synth.v OUTPUT=$(ECO2_EQUIVALENCE_TEST)/swapped.v PREFIX= \
	    $(LAYOUT) tests/cases/check_equivalence/swap_gate.tcl > $(ECO2_EQUIVALENCE_TEST)/swap.log 2>&1 \
	    || { tail -n 20 $(ECO2_EQUIVALENCE_TEST)/swap.log; exit 1; }
	@grep '^swapped' $(ECO2_EQUIVALENCE_TEST)/swap.log
	$(call expect_difference,synthesis,$(ECO2_EQUIVALENCE_TEST)/gate,ECO2_EQUIVALENCE_NETLIST=$(ECO2_EQUIVALENCE_TEST)/swapped.v)

	$(TOP_ENV) INPUT=$(ECO2_BUILD)/final.odb SPARES=$(ECO2_BUILD)/spares_final.tsv FIX=eco2 \
	    OUTPUT=$(ECO2_EQUIVALENCE_TEST)/retied.odb $(LAYOUT) tests/cases/check_equivalence/retie_spare.tcl \
	    > $(ECO2_EQUIVALENCE_TEST)/retie.log 2>&1 || { tail -n 20 $(ECO2_EQUIVALENCE_TEST)/retie.log; exit 1; }
	@grep '^retied' $(ECO2_EQUIVALENCE_TEST)/retie.log
	$(call expect_difference,layout,$(ECO2_EQUIVALENCE_TEST)/retied,ECO2_EQUIVALENCE_ODB=$(ECO2_EQUIVALENCE_TEST)/retied.odb)

	$(call expect_difference,layout,$(ECO2_EQUIVALENCE_TEST)/map,ECO2_REGISTER_MAP=tests/cases/check_equivalence/eco2_registers_swapped.tsv)
