# ------------------------------------------------------------------
# eco.mk  Release 1.1, a functional ECO on the release 1.0 layout
# ------------------------------------------------------------------
# The patches in eco/ are applied to a copy of the sources, and the
# layout stages start from the final database of release 1.0. Each stage
# is keyed on its inputs as in flow.mk. The commands come from
# tools/tools.mk and tools/eco.mk.

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES  := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))
BENCH_FILES  := $(sort $(wildcard tb/*.sv tb/*.svh tb/models/*.v))

ECO_SRC_KEY    := $(call stage_key,eco-src,$(RTL_SOURCES) $(BENCH_FILES) design.json $(ECO_PATCHES) eco/design.py)
# Synthesis reads only the patched RTL of the copy, so a bench patch
# leaves it and the layout stages alone.
ECO_SYNTH_KEY  := $(call stage_key,eco-synth,$(RTL_SOURCES) eco/rtl.patch $(SDC_SOURCES) $(SYNTH_SCRIPTS) tools/tools.mk)
ECO_PATCH_KEY  := $(call stage_key,eco-patch,eco/brx_backlog_patch.v eco/brx_backlog_patch.sdc $(PATCH_SYNTH_SCRIPTS))
ECO_LAYOUT_KEY := $(call stage_key,$(FINAL_KEY) $(ECO_SYNTH_KEY) $(ECO_PATCH_KEY),$(SDC_SOURCES) \
                    flow/settings.tcl flow/libraries.tcl eco/layout.tcl \
                    flow/rotate_region.tcl flow/congestion.tcl)
ECO_REPAIR_KEY := $(call stage_key,$(ECO_LAYOUT_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl \
                    eco/repair.tcl)
ECO_FILL_KEY   := $(call stage_key,$(ECO_REPAIR_KEY),flow/settings.tcl flow/libraries.tcl flow/fill.tcl)
ECO_FINAL_KEY  := $(call stage_key,$(ECO_FILL_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl \
                    flow/final.tcl flow/views.tcl flow/report_modes.tcl flow/stream.sh)

ECO_SRC_DONE    := $(ECO_SRC)/key-$(ECO_SRC_KEY)
ECO_SYNTH_DONE  := $(ECO_DIR)/synth/key-$(ECO_SYNTH_KEY)
ECO_PATCH_DONE  := $(ECO_DIR)/patch/key-$(ECO_PATCH_KEY)
ECO_LAYOUT_DONE := $(ECO_DIR)/layout/key-$(ECO_LAYOUT_KEY)
ECO_REPAIR_DONE := $(ECO_DIR)/repair/key-$(ECO_REPAIR_KEY)
ECO_FILL_DONE   := $(ECO_DIR)/fill/key-$(ECO_FILL_KEY)
ECO_FINAL_DONE  := $(ECO_DIR)/final/key-$(ECO_FINAL_KEY)

.PHONY: eco-bench eco-sources eco-synth eco-patch eco-layout eco-repair eco-fill eco-final

eco-sources: $(ECO_SRC_DONE)
eco-synth: $(ECO_SYNTH_DONE)
eco-patch: $(ECO_PATCH_DONE)
eco-layout: $(ECO_LAYOUT_DONE)
eco-repair: $(ECO_REPAIR_DONE)
eco-fill: $(ECO_FILL_DONE)
eco-final: $(ECO_FINAL_DONE)

# ------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------

# The copy holds rtl/, tb/ and the design file, and reaches the test
# cases through a link. A patch that does not
# apply cleanly stops the target.
$(ECO_SRC_DONE):
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	ln -s $(CURDIR)/tests $(ECO_SRC)/tests
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch --reject-file=- -s < $$patch || exit 1; \
	done
	python3 eco/design.py $(ECO_SRC)/design.json $(ECO_DIR)/design.json $(ECO_SRC)
	touch $@

$(ECO_SYNTH_DONE): | $(ECO_SRC_DONE)
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	$(SYNTH_RUN) $(ECO_DIR)/synth $(FLOW_THREADS) $(ECO_SOURCES) > $(ECO_DIR)/synth/log.txt 2>&1 \
	    || { tail -20 $(ECO_DIR)/synth/log.txt; exit 1; }
	grep -h "FLOW-040" $(ECO_DIR)/synth/log.txt
	touch $@

$(ECO_PATCH_DONE):
	rm -rf $(ECO_DIR)/patch
	mkdir -p $(ECO_DIR)/patch
	$(PATCH_SYNTH_RUN) $(ECO_DIR)/patch brx_backlog_patch eco/brx_backlog_patch.sdc eco/brx_backlog_patch.v \
	    > $(ECO_DIR)/patch/log.txt 2>&1 || { tail -20 $(ECO_DIR)/patch/log.txt; exit 1; }
	grep -h "FLOW-040" $(ECO_DIR)/patch/log.txt
	touch $@

# The patched bench on the patched RTL, every run of its design file
eco-bench: $(ECO_SRC_DONE)
	bash $(ECO_SRC)/tb/run.sh all

# Runs of the patched bench that must fail as eco/bench_misses.txt lists
.PHONY: eco-bench-misses

eco-bench-misses: $(ECO_SRC_DONE)
	bash eco/bench_misses.sh eco/bench_misses.txt

# Unit testbench of the patched counters and interrupt, and its broken copies
.PHONY: eco-unit

eco-unit: $(ECO_SRC_DONE)
	ECO_SRC=$(ECO_SRC) bash tests/eco_unit/run.sh all

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

$(ECO_LAYOUT_DONE): | $(FINAL_DONE) $(ECO_SYNTH_DONE) $(ECO_PATCH_DONE)
	rm -rf $(ECO_DIR)/layout
	mkdir -p $(ECO_DIR)/layout
	START_DB=$(FLOW_DIR)/final/brx.odb START_CHAINS=$(FLOW_DIR)/place/scan_chains.txt \
	    SYNTH_NETLIST=$(ECO_DIR)/synth/brx.v PATCH_NETLIST=$(ECO_DIR)/patch/patch.v STAGE_DIR=$(ECO_DIR)/layout \
	    $(PNR_RUN) eco/layout.tcl > $(ECO_DIR)/layout/log.txt 2>&1 \
	    || { tail -20 $(ECO_DIR)/layout/log.txt; exit 1; }
	cat $(ECO_DIR)/layout/layout.txt
	touch $@

$(ECO_REPAIR_DONE): | $(ECO_LAYOUT_DONE)
	rm -rf $(ECO_DIR)/repair
	mkdir -p $(ECO_DIR)/repair
	LAYOUT_DB=$(ECO_DIR)/layout/brx.odb STAGE_DIR=$(ECO_DIR)/repair \
	    $(PNR_RUN) eco/repair.tcl > $(ECO_DIR)/repair/log.txt 2>&1 \
	    || { tail -20 $(ECO_DIR)/repair/log.txt; exit 1; }
	cat $(ECO_DIR)/repair/repair.txt
	touch $@

$(ECO_FILL_DONE): | $(ECO_REPAIR_DONE)
	rm -rf $(ECO_DIR)/fill
	mkdir -p $(ECO_DIR)/fill
	ECO_DB=$(ECO_DIR)/repair/brx.odb STAGE_DIR=$(ECO_DIR)/fill \
	    $(PNR_RUN) flow/fill.tcl > $(ECO_DIR)/fill/log.txt 2>&1 \
	    || { tail -20 $(ECO_DIR)/fill/log.txt; exit 1; }
	cat $(ECO_DIR)/fill/fill.txt
	touch $@

# As the release's final stage: views a corner a session, each mode's
# slack at both corners, and the GDS.
$(ECO_FINAL_DONE): | $(ECO_FILL_DONE)
	rm -rf $(ECO_DIR)/final
	mkdir -p $(ECO_DIR)/final
	FILL_DB=$(ECO_DIR)/fill/brx.odb STAGE_DIR=$(ECO_DIR)/final \
	    $(PNR_RUN) flow/final.tcl > $(ECO_DIR)/final/log.txt 2>&1 \
	    || { tail -20 $(ECO_DIR)/final/log.txt; exit 1; }
	cat $(ECO_DIR)/final/final.txt
	for corner in ss ff; do \
	    CORNER=$$corner FINAL_DB=$(ECO_DIR)/final/brx.odb STAGE_DIR=$(ECO_DIR)/final \
	        $(PNR_RUN) flow/views.tcl > $(ECO_DIR)/final/views_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/final/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    MODE=$$mode STAGE_DIR=$(ECO_DIR)/final OUT_DIR=$(ECO_DIR)/final \
	        $(PNR_RUN) flow/report_modes.tcl > $(ECO_DIR)/final/modes_$$mode.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/final/modes_$$mode.log; exit 1; }; \
	done
	cat $(ECO_DIR)/final/modes_func.txt $(ECO_DIR)/final/modes_shift.txt
	$(GDS_RUN) $(ECO_DIR)/final > $(ECO_DIR)/final/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/final/gds.log; exit 1; }
	touch $@

# ------------------------------------------------------------------
# Checks of the ECO layout
# ------------------------------------------------------------------

.PHONY: eco-check-route eco-check-targets eco-check-congestion eco-picture-route eco-picture-cells

eco-check-route: $(ECO_FINAL_DONE)
	FINAL_DIR=$(ECO_DIR)/final DRC_REPORT=$(ECO_DIR)/repair/drc.rpt PENDING=signoff/pending PENDING_NAME=brx_backlog \
	    $(PNR_RUN) flow/check_route.tcl 2>&1 | tee $(ECO_DIR)/final/check_route.txt \
	    | grep -E '^(ok|FAIL|check_route)'; exit $${PIPESTATUS[0]}

eco-check-targets: $(ECO_FINAL_DONE)
	DEF=$(ECO_DIR)/final/brx.def $(PNR_RUN) flow/check_targets.tcl 2>&1 \
	    | tee $(ECO_DIR)/final/check_targets.txt | grep -E '^(ok|FAIL|check_targets)'; \
	    exit $${PIPESTATUS[0]}

# The release's global-route map, and the usage that the ECO's router
# read in the rotate region before and after the edits
eco-check-congestion: $(ECO_LAYOUT_DONE) $(GROUTE_DONE)
	python3 flow/check_congestion.py $(FLOW_DIR)/groute/congestion_map.csv \
	    $(ECO_DIR)/layout/congestion_before.csv $(ECO_DIR)/layout/congestion_map.csv

eco-picture-route: $(ECO_FINAL_DONE)
	DEF=$(ECO_DIR)/final/brx.def IMAGE=runs/layout_eco_backlog.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/picture_route.tcl \
	    > $(ECO_DIR)/final/picture.log 2>&1 || { tail -20 $(ECO_DIR)/final/picture.log; exit 1; }

eco-picture-cells: $(ECO_FINAL_DONE)
	python3 eco/picture.py $(FLOW_DIR)/final/brx.def $(ECO_DIR)/final/brx.def \
	    $(ECO_DIR)/layout/added_cells.txt runs/layout_eco_cells.png

# Liberty views against flat timing at the port budgets, as for release 1.0
.PHONY: eco-interface-timing

eco-interface-timing: $(ECO_FINAL_DONE)
	for corner in ss ff; do \
	    FINAL_DIR=$(ECO_DIR)/final CORNER=$$corner REPORT=$(ECO_DIR)/final/interface_timing_$$corner.txt \
	        $(PNR_RUN) flow/interface_timing.tcl > $(ECO_DIR)/final/interface_timing_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/final/interface_timing_$$corner.log; exit 1; }; \
	done
	cat $(ECO_DIR)/final/interface_timing_ss.txt $(ECO_DIR)/final/interface_timing_ff.txt \
	    > $(ECO_DIR)/final/interface_timing.txt
	cat $(ECO_DIR)/final/interface_timing.txt
	! grep -q "misses" $(ECO_DIR)/final/interface_timing.txt || { echo "interface-timing: a budget is missed"; exit 1; }
