# ------------------------------------------------------------------
# eco.mk  Tool commands of the ECO stages
# ------------------------------------------------------------------

# PATCH_SYNTH_RUN OUT_DIR TOP SDC CELLS SOURCES..
PATCH_SYNTH_RUN     = $(SYNTH_TOOL) tools/synth_patch.tcl
PATCH_SYNTH_SCRIPTS = tools/synth_patch.tcl tools/eco.mk
