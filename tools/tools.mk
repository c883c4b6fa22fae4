# VERSIONS
# They join every stage's stamp, so a new tool version redoes the stages.
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1; laypnr --version 2>&1 | head -n 1; eqcheck --version 2>&1 | head -n 1)

# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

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

# $(call prove_equivalence,DESIGN,ENVIRONMENT,ODB,STAGES,FOLDER,RTL)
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
    -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/job.yaml.in > $(5)/job.yaml
cd $$(realpath $(5)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 3 eqcheck.out; exit $$status
endef

# SIMULATION
# Gate-level runs of the project's own scan and reset checks: four states, no
# timing checks, one thread and a fixed seed so that a run repeats exactly.
# The simulator exits 1 on $error.
SIMULATE_GATES = poppy sim -nospecify --threads 1 --seed 1
