# ------------------------------------------------------------------
# flow.mk  Synthesis, floorplan, placement and floorplan check
# ------------------------------------------------------------------
# Each stage is keyed on a hash of its inputs, scripts and settings and
# of the stage before it. A stage runs again only when its key changes,
# whatever the file dates. The commands come from tools/tools.mk.

FLOW_DIR    := build/flow
RTL_SOURCES := $(sort $(wildcard rtl/*.v))
SDC_SOURCES := constraints/brx_func.sdc constraints/brx_common.sdc constraints/brx_ports.sdc

stage_key = $(shell { echo '$(TOOL_VERSIONS) $(1)'; cat $(2); } | sha256sum | cut -c1-16)

SYNTH_KEY     := $(call stage_key,synth,$(RTL_SOURCES) $(SDC_SOURCES) $(SYNTH_SCRIPTS) tools/tools.mk)
FLOORPLAN_KEY := $(call stage_key,$(SYNTH_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl \
                   flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl \
                   flow/scan_swap.tcl flow/clock_gates.tcl)
PLACE_KEY     := $(call stage_key,$(FLOORPLAN_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl \
                   flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl flow/congestion.tcl)

SYNTH_DONE     := $(FLOW_DIR)/synth/key-$(SYNTH_KEY)
FLOORPLAN_DONE := $(FLOW_DIR)/floorplan/key-$(FLOORPLAN_KEY)
PLACE_DONE     := $(FLOW_DIR)/place/key-$(PLACE_KEY)

.PHONY: synth floorplan place check-floorplan picture

synth: $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
place: $(PLACE_DONE)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(SYNTH_DONE):
	rm -rf $(FLOW_DIR)/synth
	mkdir -p $(FLOW_DIR)/synth
	$(SYNTH_RUN) $(FLOW_DIR)/synth $(FLOW_THREADS) $(RTL_SOURCES) > $(FLOW_DIR)/synth/log.txt 2>&1 \
	    || { tail -20 $(FLOW_DIR)/synth/log.txt; exit 1; }
	grep -h "FLOW-040" $(FLOW_DIR)/synth/log.txt
	touch $@

$(FLOORPLAN_DONE): | $(SYNTH_DONE)
	rm -rf $(FLOW_DIR)/floorplan
	mkdir -p $(FLOW_DIR)/floorplan
	NETLIST=$(FLOW_DIR)/synth/brx.v STAGE_DIR=$(FLOW_DIR)/floorplan \
	    $(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/floorplan/log.txt 2>&1 \
	    || { tail -20 $(FLOW_DIR)/floorplan/log.txt; exit 1; }
	cat $(FLOW_DIR)/floorplan/floorplan.txt
	touch $@

$(PLACE_DONE): | $(FLOORPLAN_DONE)
	rm -rf $(FLOW_DIR)/place
	mkdir -p $(FLOW_DIR)/place
	FLOORPLAN_DB=$(FLOW_DIR)/floorplan/brx.odb STAGE_DIR=$(FLOW_DIR)/place \
	    $(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/place/log.txt 2>&1 \
	    || { tail -20 $(FLOW_DIR)/place/log.txt; exit 1; }
	cat $(FLOW_DIR)/place/place.txt
	touch $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check-floorplan: $(PLACE_DONE)
	DEF=$(FLOW_DIR)/place/brx.def $(PNR_RUN) flow/check_floorplan.tcl 2>&1 \
	    | tee $(FLOW_DIR)/place/check_floorplan.txt | grep -E '^(ok|FAIL|check_floorplan)'; \
	    exit $${PIPESTATUS[0]}

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

# OpenROAD draws the placement density of the placed DEF.
picture: runs/layout_place.png

runs/layout_place.png: $(PLACE_DONE) flow/picture.tcl
	DEF=$(FLOW_DIR)/place/brx.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/place/picture.log; exit 1; }
