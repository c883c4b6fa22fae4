# VERSIONS
# They join every stage's stamp, so a new tool version redoes the stages.
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1; laypnr --version 2>&1 | head -n 1; eqcheck --version 2>&1 | head -n 1)

# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# A patch of a metal-only ECO, mapped onto the kinds of a spare group alone.
SYNTHESIZE_PATCH = gatesyn tools/synth_patch.tcl

# LAYOUT
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
DRAW = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# The stages from the clock tree on take the router's own options and commands
# from these files.
LAYOUT_HOOKS := HOOKS=tools/hooks
HOOK_FILES := $(wildcard tools/hooks/*.tcl)

# GDS
STREAM = klayout -zz -r

# EQUIVALENCE
comma := ,
empty :=
space := $(empty) $(empty)

# $(call prove_equivalence,DESIGN,ENVIRONMENT,ODB,STAGES,FOLDER,RTL[,JOB])
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
define prove_equivalence
rm -rf $(5)
mkdir -p $(5)/in
$(2) INPUT=$(3) OUTPUT=$(5)/in/net.v $(LAYOUT) tools/eqcheck/strip_scan_outputs.tcl > $(5)/strip.log 2>&1
gatesyn ref --top $(1) $(addprefix --lib ,$(LIBERTY_SLOW)) --remove-port scan_out \
    --findings $(5)/in/ref.found -o $(5)/in/ref.v $(6) > $(5)/ref.log 2>&1
cp -r $(4) $(5)/in/stages
sed -e 's|@DESIGN@|$(1)|g' -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY_SLOW),'$(lib)'))|" \
    -e 's|@THREADS@|$(THREADS)|' $(or $(7),tools/eqcheck/job.yaml.in) > $(5)/job.yaml
cd $$(realpath $(5)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 3 eqcheck.out; exit $$status
endef

# EQUIVALENCE OF THE TOP
# Both clocks, no control rule, and an x of the reference may match any value
# (Tools, section Equivalence).
TOP_EQUIVALENCE_JOB := tools/eqcheck/job_top.yaml.in

# The verdict that a planted fault must give.
EQUIVALENCE_DIFFERENCE := NOT-EQUIVALENT (exit 1)

# EQUIVALENCE OF THE ECO'D TOP
# $(call prove_synthesis,DESIGN,NETLIST,STAGES,FOLDER,RTL,JOB)
# The netlist of synthesis keeps its scan outputs, so the reference keeps
# them too. The checker's exit status is kept in FOLDER/status.
define prove_synthesis
rm -rf $(4)
mkdir -p $(4)/in
gatesyn ref --top $(1) $(addprefix --lib ,$(LIBERTY_SLOW)) --findings $(4)/in/ref.found -o $(4)/in/ref.v $(5) > $(4)/ref.log 2>&1
cp $(2) $(4)/in/net.v
cp -r $(3) $(4)/in/stages
sed -e 's|@DESIGN@|$(1)|g' -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY_SLOW),'$(lib)'))|" \
    -e 's|@THREADS@|$(THREADS)|' $(6) > $(4)/job.yaml
cd $$(realpath $(4)) || exit 1; eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; echo $$status > status; tail -n 3 eqcheck.out; exit $$status
endef

# $(call prove_netlists,DESIGN,ENVIRONMENT,GOLDEN,ODB,SPARES,MAP,FOLDER)
# Gate to gate, with the registers paired by name. Both netlists lose their
# scan outputs, the unused spare flops are taken out of the candidate's scan
# chains, and the map renames the candidate's used spare flops after the
# golden's registers, because the checker has no map of names of its own.
define prove_netlists
rm -rf $(7)
mkdir -p $(7)/in
$(2) INPUT=$(3) OUTPUT=$(7)/in/golden.v $(LAYOUT) tools/eqcheck/strip_scan_outputs.tcl > $(7)/golden.log 2>&1 \
    || { tail -n 20 $(7)/golden.log; exit 1; }
$(2) INPUT=$(4) SPARES=$(5) OUTPUT=$(7)/layout.v $(LAYOUT) tools/eqcheck/eco_candidate.tcl > $(7)/candidate.log 2>&1 \
    || { tail -n 20 $(7)/candidate.log; exit 1; }
@grep -e '^spare flops' $(7)/candidate.log
python3 tools/eqcheck/rename_instances.py --map $(6) --netlist $(7)/layout.v --reference $(7)/in/golden.v --out $(7)/in/net.v
sed -e 's|@DESIGN@|$(1)|g' -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY_SLOW),'$(lib)'))|" \
    -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/job_netlists.yaml.in > $(7)/job.yaml
cd $$(realpath $(7)) || exit 1; eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; echo $$status > status; tail -n 3 eqcheck.out; exit $$status
endef

# SIMULATION
# Gate-level runs of the project's own scan and reset checks: four states, no
# timing checks, one thread and a fixed seed so that a run repeats exactly.
# The simulator exits 1 on $error.
SIMULATE_GATES = poppy sim -nospecify --threads 1 --seed 1

# GATE-LEVEL RUNS FROM A RANDOM START
# Every flop and latch of the kit's models starts at a 0 or 1 drawn from the
# seed, as at power up, where the plain runs start them at X. The build of
# each run also keeps to one thread.
# $(call random_gates,SEED)
random_gates = -initreg random:$(1) --build-threads 1

# TOP BENCH FROM A RANDOM START
# The simulator's Verilator interface builds the top's testbench, and each run
# starts every register of the design from random values drawn from its seed,
# as at power up, before the bench applies its first reset. Variables with an
# initial value in the declaration keep it.
# $(call build_bench,FOLDER,DEFINES,FILES,TOP)
build_bench = poppy verilate --binary --timing --timescale 1ns/1ps -j $(THREADS) --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module $(4) -Mdir $(1) -o $(4) -Itb $(addprefix -D,$(2)) $(3)

# $(call random_start,SEED)
random_start = +verilator+seed+$(1) +verilator+rand+reset+2

# The message of a failed assertion.
ASSERTION_FAILED := Assertion failed in
