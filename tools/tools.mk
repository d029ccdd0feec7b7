# ------------------------------------------------------------------
# tools.mk  Synthesis and layout tool commands
# ------------------------------------------------------------------

# Four threads keep a run within its share of the shared machine.
# Synthesis gives the same netlist at any thread count.
FLOW_THREADS ?= 4

SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr

# SYNTH_RUN OUT_DIR SOURCES..
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl

# PNR_RUN SCRIPT, with the stage's inputs in the environment
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(FLOW_THREADS)

# Tool versions go into every stage key, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(PNR_TOOL) --version 2>/dev/null | head -1)
