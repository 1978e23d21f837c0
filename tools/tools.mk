# Tool commands of the flow; the Makefile names only the variables below

# commands of the flow's tools, which make signoff checks for before it starts
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# synthesis script, run with the settings in the environment
RUN_SYNTH = gatesyn tools/synth.tcl

# layout step: $(call run_layout,SCRIPT,LOG)
run_layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# equivalence of a netlist with the RTL: $(call run_equiv,FOLDER,NETLIST,SYNTHESIS STAGES)
run_equiv = tools/equiv.sh $(1) $(2) $(3)

# a log line of the layout tool that means a constraint named nothing
run_log_check = tools/check_log.sh $(1)
