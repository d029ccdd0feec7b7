# ------------------------------------------------------------------
# flow.mk  Flow stages from synthesis to GDS, checks and pictures
# ------------------------------------------------------------------
# Each stage is keyed on a hash of its inputs, scripts and settings and
# of the stage before it. A stage runs again only when its key changes,
# whatever the file dates. The commands come from tools/tools.mk.

FLOW_DIR    := build/flow
RTL_SOURCES := $(sort $(wildcard rtl/*.v))
SDC_SOURCES := constraints/brx_func.sdc constraints/brx_func_budgets.sdc constraints/brx_common.sdc \
               constraints/brx_ports.sdc constraints/brx_drivers.sdc constraints/brx_shift.sdc

stage_key = $(shell { echo '$(TOOL_VERSIONS) $(1)'; cat $(2); } | sha256sum | cut -c1-16)

SYNTH_KEY     := $(call stage_key,synth,$(RTL_SOURCES) $(SDC_SOURCES) $(SYNTH_SCRIPTS) tools/tools.mk)
FLOORPLAN_KEY := $(call stage_key,$(SYNTH_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl \
                   flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_places.tcl flow/power.tcl \
                   flow/scan_swap.tcl flow/clock_gates.tcl)
PLACE_KEY     := $(call stage_key,$(FLOORPLAN_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl \
                   flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/report_place.tcl flow/rotate_region.tcl \
                   flow/lift_nets.tcl flow/congestion.tcl)
CTS_KEY       := $(call stage_key,$(PLACE_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl flow/cts.tcl)
REPAIR_KEY    := $(call stage_key,$(CTS_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl flow/repair.tcl)
GROUTE_KEY    := $(call stage_key,$(REPAIR_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl \
                   flow/global_route.tcl flow/rotate_region.tcl flow/lift_nets.tcl flow/congestion.tcl)
ROUTE_KEY     := $(call stage_key,$(GROUTE_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl flow/route.tcl)
ECO_KEY       := $(call stage_key,$(ROUTE_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl flow/eco.tcl)
FILL_KEY      := $(call stage_key,$(ECO_KEY),flow/settings.tcl flow/libraries.tcl flow/fill.tcl)
FINAL_KEY     := $(call stage_key,$(FILL_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl \
                   flow/final.tcl flow/views.tcl flow/report_modes.tcl flow/stream.sh)
GDS_RUN       := flow/stream.sh

SYNTH_DONE     := $(FLOW_DIR)/synth/key-$(SYNTH_KEY)
FLOORPLAN_DONE := $(FLOW_DIR)/floorplan/key-$(FLOORPLAN_KEY)
PLACE_DONE     := $(FLOW_DIR)/place/key-$(PLACE_KEY)
CTS_DONE       := $(FLOW_DIR)/cts/key-$(CTS_KEY)
REPAIR_DONE    := $(FLOW_DIR)/repair/key-$(REPAIR_KEY)
GROUTE_DONE    := $(FLOW_DIR)/groute/key-$(GROUTE_KEY)
ROUTE_DONE     := $(FLOW_DIR)/route/key-$(ROUTE_KEY)
ECO_DONE       := $(FLOW_DIR)/eco/key-$(ECO_KEY)
FILL_DONE      := $(FLOW_DIR)/fill/key-$(FILL_KEY)
FINAL_DONE     := $(FLOW_DIR)/final/key-$(FINAL_KEY)

.PHONY: synth floorplan place cts repair groute route eco fill final check-floorplan check-targets \
        check-congestion picture

synth: $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
place: $(PLACE_DONE)
cts: $(CTS_DONE)
repair: $(REPAIR_DONE)
groute: $(GROUTE_DONE)
route: $(ROUTE_DONE)
eco: $(ECO_DONE)
fill: $(FILL_DONE)
final: $(FINAL_DONE)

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

# Each later stage reads the database of the one before it and writes
# its own, with a figures file named after the stage.
# run_stage STAGE SCRIPT INPUT_VARIABLE INPUT_STAGE
define run_stage
	rm -rf $(FLOW_DIR)/$(1)
	mkdir -p $(FLOW_DIR)/$(1)
	$(3)=$(FLOW_DIR)/$(4)/brx.odb STAGE_DIR=$(FLOW_DIR)/$(1) \
	    $(PNR_RUN) $(2) > $(FLOW_DIR)/$(1)/log.txt 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$(1)/log.txt; exit 1; }
	cat $(FLOW_DIR)/$(1)/$(1).txt
endef

$(CTS_DONE): | $(PLACE_DONE)
	$(call run_stage,cts,flow/cts.tcl,PLACE_DB,place)
	touch $@

$(REPAIR_DONE): | $(CTS_DONE)
	$(call run_stage,repair,flow/repair.tcl,CTS_DB,cts)
	touch $@

$(GROUTE_DONE): | $(REPAIR_DONE)
	$(call run_stage,groute,flow/global_route.tcl,REPAIR_DB,repair)
	touch $@

$(ROUTE_DONE): | $(GROUTE_DONE)
	$(call run_stage,route,flow/route.tcl,GROUTE_DB,groute)
	touch $@

$(ECO_DONE): | $(ROUTE_DONE)
	$(call run_stage,eco,flow/eco.tcl,ROUTE_DB,route)
	touch $@

$(FILL_DONE): | $(ECO_DONE)
	$(call run_stage,fill,flow/fill.tcl,ECO_DB,eco)
	touch $@

# The views of each corner are written in a session of their own, the
# slack of each mode is reported at both corners, and the GDS is the
# routed DEF merged with the cells' GDS.
$(FINAL_DONE): | $(FILL_DONE)
	$(call run_stage,final,flow/final.tcl,FILL_DB,fill)
	for corner in ss ff; do \
	    CORNER=$$corner FINAL_DB=$(FLOW_DIR)/final/brx.odb STAGE_DIR=$(FLOW_DIR)/final \
	        $(PNR_RUN) flow/views.tcl > $(FLOW_DIR)/final/views_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/final/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    MODE=$$mode STAGE_DIR=$(FLOW_DIR)/final OUT_DIR=$(FLOW_DIR)/final \
	        $(PNR_RUN) flow/report_modes.tcl > $(FLOW_DIR)/final/modes_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/final/modes_$$mode.log; exit 1; }; \
	done
	cat $(FLOW_DIR)/final/modes_func.txt $(FLOW_DIR)/final/modes_shift.txt
	$(GDS_RUN) $(FLOW_DIR)/final > $(FLOW_DIR)/final/gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/final/gds.log; exit 1; }
	touch $@

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The views of a final stage, and the constraints of both modes written
# out with their budgets resolved, are collected in one folder. A view
# that is missing or empty fails the target.
HANDOFF_VIEWS := brx.gds brx.lef brx.v brx.spef brx_ss.lib brx_ff.lib

.PHONY: handoff

# collect_views FINAL_DIR HANDOFF_DIR
define collect_views
	rm -rf $(2)
	mkdir -p $(2)
	for view in $(HANDOFF_VIEWS); do \
	    cp $(1)/$$view $(2)/$$view || exit 1; \
	done
	for mode in func shift; do \
	    MODE=$$mode FINAL_DB=$(1)/brx.odb OUT=$(2)/brx_$$mode.sdc \
	        $(PNR_RUN) flow/handoff.tcl > $(2)/sdc_$$mode.log 2>&1 \
	        || { tail -20 $(2)/sdc_$$mode.log; exit 1; }; \
	done
	rm -f $(2)/sdc_*.log
	for view in $(HANDOFF_VIEWS) brx_func.sdc brx_shift.sdc; do \
	    test -s $(2)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	cd $(2) && sha256sum $(HANDOFF_VIEWS) brx_func.sdc brx_shift.sdc > SHA256SUMS
	@ls -l $(2)
endef

handoff: $(FINAL_DONE)
	$(call collect_views,$(FLOW_DIR)/final,build/handoff/release-3.1)

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check-floorplan: $(PLACE_DONE)
	DEF=$(FLOW_DIR)/place/brx.def $(PNR_RUN) flow/check_floorplan.tcl 2>&1 \
	    | tee $(FLOW_DIR)/place/check_floorplan.txt | grep -E '^(ok|FAIL|check_floorplan)'; \
	    exit $${PIPESTATUS[0]}

# SLVT share and utilization of the DEF of one stage (CHECK_STAGE, by
# default the placement), and the rotate region's peak usage after the
# global route.
CHECK_STAGE ?= place

check-targets:
	DEF=$(FLOW_DIR)/$(CHECK_STAGE)/brx.def $(PNR_RUN) flow/check_targets.tcl 2>&1 \
	    | tee $(FLOW_DIR)/$(CHECK_STAGE)/check_targets.txt | grep -E '^(ok|FAIL|check_targets)'; \
	    exit $${PIPESTATUS[0]}

check-congestion: $(GROUTE_DONE)
	PENDING=signoff/pending python3 flow/check_congestion.py $(FLOW_DIR)/groute/congestion_map.csv

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

# OpenROAD draws the placement density of the placed DEF.
picture: runs/layout_place.png

runs/layout_place.png: $(PLACE_DONE) flow/picture.tcl
	DEF=$(FLOW_DIR)/place/brx.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/place/picture.log; exit 1; }

# ------------------------------------------------------------------
# Congestion picture
# ------------------------------------------------------------------

# Rotate region usage after the global route, M2 to M5
.PHONY: picture-congestion

CONGESTION_IMAGE ?= runs/congestion_rotate.png

picture-congestion: $(GROUTE_DONE)
	python3 flow/picture_congestion.py $(FLOW_DIR)/groute/congestion_map.csv $(CONGESTION_IMAGE)

# ------------------------------------------------------------------
# Interface timing
# ------------------------------------------------------------------

# The Liberty view of each corner against flat timing of the final
# layout at the port budgets, and the clock insertion delays, one corner
# in each session. A budget that the model or the flat timing misses
# fails the target.
.PHONY: interface-timing

interface-timing: $(FINAL_DONE)
	for corner in ss ff; do \
	    FINAL_DIR=$(FLOW_DIR)/final CORNER=$$corner REPORT=$(FLOW_DIR)/final/interface_timing_$$corner.txt \
	        $(PNR_RUN) flow/interface_timing.tcl > $(FLOW_DIR)/final/interface_timing_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/final/interface_timing_$$corner.log; exit 1; }; \
	done
	cat $(FLOW_DIR)/final/interface_timing_ss.txt $(FLOW_DIR)/final/interface_timing_ff.txt \
	    > $(FLOW_DIR)/final/interface_timing.txt
	cat $(FLOW_DIR)/final/interface_timing.txt
	! grep -q "misses" $(FLOW_DIR)/final/interface_timing.txt || { echo "interface-timing: a budget is missed"; exit 1; }

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Names, kinds and places of the spare cells in the final layout, and
# their picture for the run records
.PHONY: spare-cells picture-spare-cells

spare-cells: $(FINAL_DONE)
	python3 flow/spare_report.py $(FLOW_DIR)/final/brx.def $(FLOW_DIR)/final/spare_cells.txt

picture-spare-cells: $(FINAL_DONE)
	python3 flow/spare_report.py $(FLOW_DIR)/final/brx.def $(FLOW_DIR)/final/spare_cells.txt runs/spare_cells.png

# ------------------------------------------------------------------
# Release 2.0 clock gates
# ------------------------------------------------------------------

# Worst enable paths of the SRAM and aligner gates and of the macro
# inputs, setup at SS and hold at FF, one corner a session
.PHONY: report-gates

report-gates: $(FINAL_DONE)
	for corner in ss ff; do \
	    FINAL_DIR=$(FLOW_DIR)/final CORNER=$$corner REPORT=$(FLOW_DIR)/final/gates_$$corner.txt \
	        $(PNR_RUN) flow/report_gates.tcl > $(FLOW_DIR)/final/gates_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/final/gates_$$corner.log; exit 1; }; \
	done
	head -4 $(FLOW_DIR)/final/gates_ss.txt $(FLOW_DIR)/final/gates_ff.txt
