# Tool commands

# Versions, for the stamps of every stage
TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

# Synthesis of one level: $(call synthesize,TOP,OUT_DIR,INPUTS)
# The run record makes the exit code tell a refused input or setting apart from a pass.
synthesize = gatesyn --run-record $2/run.json tools/synth.tcl $1 $2 $(THREADS) $3 2>&1 | tee $2/synth.log

# One layout stage: $(call layout_stage,SCRIPT,LOG)
# Every stage sources the hooks that hold the router's own commands and options.
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout_stage = FLOW_THREADS=$(THREADS) LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) laypnr -no_init -no_splash -exit -threads $(THREADS) -log $2 $1

# Netlist against RTL: $(call equivalence,TOP,NETLIST,STAGES,WORK_DIR,SOURCES)
equivalence = tclsh tools/equivalence.tcl $1 $2 $3 $4 $(THREADS) $5 2>&1 | tee $4.log

# Four-state simulation, for the unit tests
export SIMULATE := $(CURDIR)/tools/simulate.sh
