# ------------------------------------------------------------------
# eco.mk  Release 2.1, overrun flag in the release 2.0 metal layers
# ------------------------------------------------------------------
# The patches in eco/ are applied to a copy of the sources, and the
# layout stages start from the final database of release 2.0. Each stage
# is keyed on its inputs as in flow.mk. The commands come from
# tools/tools.mk and tools/eco.mk.

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES  := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))
BENCH_FILES  := $(sort $(wildcard tb/*.sv tb/*.svh tb/*.rst tb/run.sh tb/models/*.v))

# The spare kinds of the release 2.0 layout, less the flop
SPARE_GATES  := NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L \
                BUFx2_ASAP7_75t_L AOI22x1_ASAP7_75t_L

ECO_SRC_KEY    := $(call stage_key,eco-src,$(RTL_SOURCES) $(BENCH_FILES) design.json $(ECO_PATCHES) eco/design.py)
# Synthesis reads only the patched RTL of the copy, so a bench patch
# leaves it and the layout stages alone.
ECO_SYNTH_KEY  := $(call stage_key,eco-synth,$(RTL_SOURCES) eco/rtl.patch $(SDC_SOURCES) $(SYNTH_SCRIPTS) tools/tools.mk)
ECO_PATCH_KEY  := $(call stage_key,eco-patch $(SPARE_GATES),eco/brx_overrun_patch.v eco/brx_overrun_patch.sdc \
                    $(PATCH_SYNTH_SCRIPTS))
ECO_LAYOUT_KEY := $(call stage_key,$(FINAL_KEY) $(ECO_PATCH_KEY),$(SDC_SOURCES) flow/settings.tcl \
                    flow/libraries.tcl eco/layout.tcl)
ECO_FINAL_KEY  := $(call stage_key,$(ECO_LAYOUT_KEY),$(SDC_SOURCES) flow/settings.tcl flow/libraries.tcl \
                    flow/final.tcl flow/views.tcl flow/report_modes.tcl flow/stream.sh)

ECO_SRC_DONE    := $(ECO_SRC)/key-$(ECO_SRC_KEY)
ECO_SYNTH_DONE  := $(ECO_DIR)/synth/key-$(ECO_SYNTH_KEY)
ECO_PATCH_DONE  := $(ECO_DIR)/patch/key-$(ECO_PATCH_KEY)
ECO_LAYOUT_DONE := $(ECO_DIR)/layout/key-$(ECO_LAYOUT_KEY)
ECO_FINAL_DONE  := $(ECO_DIR)/final/key-$(ECO_FINAL_KEY)

.PHONY: eco-sources eco-synth eco-patch eco-layout eco-final eco-bench eco-bench-misses eco-overrun-unit \
        eco-nets eco-layers

eco-sources: $(ECO_SRC_DONE)
eco-synth: $(ECO_SYNTH_DONE)
eco-patch: $(ECO_PATCH_DONE)
eco-layout: $(ECO_LAYOUT_DONE)
eco-final: $(ECO_FINAL_DONE)

# ------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------

# The copy holds rtl/, tb/ and the design file, and reaches the test
# cases through a link. A patch that does not apply cleanly stops the
# target.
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

# The patch logic, mapped to the spare kinds alone
$(ECO_PATCH_DONE):
	rm -rf $(ECO_DIR)/patch
	mkdir -p $(ECO_DIR)/patch
	$(PATCH_SYNTH_RUN) $(ECO_DIR)/patch brx_overrun_patch eco/brx_overrun_patch.sdc "$(SPARE_GATES)" \
	    eco/brx_overrun_patch.v > $(ECO_DIR)/patch/log.txt 2>&1 || { tail -20 $(ECO_DIR)/patch/log.txt; exit 1; }
	grep -h "FLOW-040" $(ECO_DIR)/patch/log.txt
	cat $(ECO_DIR)/patch/cells.txt
	touch $@

# ------------------------------------------------------------------
# Benches of the patched copy
# ------------------------------------------------------------------

# The patched bench on the patched RTL, every run of its design file
eco-bench: $(ECO_SRC_DONE)
	bash $(ECO_SRC)/tb/run.sh all

# Runs of the patched bench that must fail as eco/bench_misses.txt lists
eco-bench-misses: $(ECO_SRC_DONE)
	bash eco/bench_misses.sh eco/bench_misses.txt

# Unit bench of the overrun flag and its broken copies
eco-overrun-unit: $(ECO_SRC_DONE)
	SOURCE_ROOT=$(ECO_SRC) bash tests/overrun_unit/run.sh all

# The loader nets that the patch joins, against their functions on the
# release 2.0 netlist, then a wrong net that the check must refuse
eco-nets: $(FINAL_DONE)
	python3 eco/check_nets.py $(FLOW_DIR)/final/brx.v
	! python3 eco/check_nets.py $(FLOW_DIR)/final/brx.v --swap > $(ECO_DIR)/check_nets_swap.txt 2>&1 \
	    || { echo "eco-nets: the check passed two swapped nets"; exit 1; }
	@echo "eco-nets: swapped nets refused"

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

$(ECO_LAYOUT_DONE): | $(FINAL_DONE) $(ECO_PATCH_DONE)
	rm -rf $(ECO_DIR)/layout
	mkdir -p $(ECO_DIR)/layout
	START_DB=$(FLOW_DIR)/final/brx.odb PATCH_NETLIST=$(ECO_DIR)/patch/patch.v STAGE_DIR=$(ECO_DIR)/layout \
	    $(PNR_RUN) eco/layout.tcl > $(ECO_DIR)/layout/log.txt 2>&1 \
	    || { tail -20 $(ECO_DIR)/layout/log.txt; exit 1; }
	cat $(ECO_DIR)/layout/layout.txt
	touch $@

# As the release's final stage: views a corner a session, each mode's
# slack at both corners, and the GDS. Fill is that of release 2.0.
$(ECO_FINAL_DONE): | $(ECO_LAYOUT_DONE)
	rm -rf $(ECO_DIR)/final
	mkdir -p $(ECO_DIR)/final
	FILL_DB=$(ECO_DIR)/layout/brx.odb STAGE_DIR=$(ECO_DIR)/final \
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

.PHONY: eco-check-route eco-check-targets eco-interface-timing eco-picture-route eco-picture-spares

eco-check-route: $(ECO_FINAL_DONE)
	FINAL_DIR=$(ECO_DIR)/final DRC_REPORT=$(ECO_DIR)/layout/drc.rpt PENDING=signoff/pending PENDING_NAME=brx_overrun \
	    $(PNR_RUN) flow/check_route.tcl 2>&1 | tee $(ECO_DIR)/final/check_route.txt \
	    | grep -E '^(ok|FAIL|check_route)'; exit $${PIPESTATUS[0]}

eco-check-targets: $(ECO_FINAL_DONE)
	DEF=$(ECO_DIR)/final/brx.def $(PNR_RUN) flow/check_targets.tcl 2>&1 \
	    | tee $(ECO_DIR)/final/check_targets.txt | grep -E '^(ok|FAIL|check_targets)'; \
	    exit $${PIPESTATUS[0]}

# Shapes of the final DEF against release 2.0's, layer by layer: the
# layers that changed and the nets whose wires changed
eco-layers: $(ECO_FINAL_DONE)
	python3 eco/layers.py $(FLOW_DIR)/final/brx.def $(ECO_DIR)/final/brx.def $(ECO_DIR)/final/layers.txt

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

eco-picture-route: $(ECO_FINAL_DONE)
	DEF=$(ECO_DIR)/final/brx.def IMAGE=runs/layout_release_2_1.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/picture_route.tcl \
	    > $(ECO_DIR)/final/picture.log 2>&1 || { tail -20 $(ECO_DIR)/final/picture.log; exit 1; }

eco-picture-spares: $(ECO_LAYOUT_DONE)
	python3 eco/picture.py $(ECO_DIR)/final/brx.def $(ECO_DIR)/layout/spares_used.txt runs/spares_release_2_1.png

# ------------------------------------------------------------------
# Hand-off views of release 2.1
# ------------------------------------------------------------------

.PHONY: eco-handoff

eco-handoff: $(ECO_FINAL_DONE)
	$(call collect_views,$(ECO_DIR)/final,build/handoff/release-2.1)
handoff: eco-handoff
