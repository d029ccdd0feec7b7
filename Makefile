# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of brx
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
PYTHON      ?= python3
BUILD       := build
SIGNOFF_CFG := signoff/brx.toml
# Options of each whole sign-off run, such as -j 8 --release
SIGNOFF_ARGS ?= -j 8

.PHONY: all test model-test schedule-check unit counter-unit overrun-unit bench bench-misses rom vectors \
        signoff-function signoff-early signoff check-route picture-route clean

all: test

# Test command ---------------------------------------------------------------

test: model-test schedule-check unit counter-unit overrun-unit bench

model-test:
	$(PYTHON) -m pytest -q tests/model

schedule-check:
	$(PYTHON) model/schedule.py --check

unit:
	bash tests/unit/run.sh

# Counter and interrupt unit bench, then its broken copies
counter-unit:
	bash tests/counter_unit/run.sh all

# Overrun flag unit bench, then its broken copies
overrun-unit:
	bash tests/overrun_unit/run.sh all

bench:
	bash tb/run.sh all

# Runs of the bench that must fail as tests/bench_misses/list.txt says
bench-misses:
	bash tests/bench_misses/run.sh

# Generated sources ----------------------------------------------------------

rom:
	$(PYTHON) model/base_matrix.py
	$(PYTHON) model/schedule.py

vectors:
	$(PYTHON) model/vectors.py

# Sign-off -------------------------------------------------------------------

signoff-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(BUILD)/signoff/function

signoff-early: place
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/flow/place/brx.def --out $(BUILD)/signoff/early

# Routed layout against the CI gates: router violations, unrouted nets,
# macros, supply pins, and the slack of both modes at both corners unless
# signoff/pending lists it.
check-route: final
	FINAL_DIR=$(FLOW_DIR)/final DRC_REPORT=$(FLOW_DIR)/eco/drc.rpt PENDING=signoff/pending \
	    $(PNR_RUN) flow/check_route.tcl 2>&1 | tee $(FLOW_DIR)/final/check_route.txt \
	    | grep -E '^(ok|FAIL|check_route)'; exit $${PIPESTATUS[0]}

# Layout picture of the final DEF, for the README or a run record
ROUTE_IMAGE ?= runs/layout_route.png

picture-route: final
	DEF=$(FLOW_DIR)/final/brx.def IMAGE=$(ROUTE_IMAGE) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/picture_route.tcl \
	    > $(FLOW_DIR)/final/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/final/picture.log; exit 1; }

# Power of the workload by group and by unit, from the per-instance table
# of the sign-off's power check (the stated SRAM powers come on top)
POWER_TABLE ?= $(BUILD)/signoff/full/power/instances.tsv

.PHONY: power-groups
power-groups:
	python3 flow/power_groups.py $(POWER_TABLE)

# The whole sign-off run, then the project's own checks. Every step runs,
# so one report shows all misses, and the target fails if any did.
SIGNOFF_FAILED := $(BUILD)/signoff/failed.txt

signoff: final
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full > $(BUILD)/signoff/full.log 2>&1 \
	    || echo "signoff run brx" >> $(SIGNOFF_FAILED)
	tail -n 60 $(BUILD)/signoff/full.log
	$(MAKE) --no-print-directory xcheck || echo xcheck >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-shift || echo scan-shift >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-floorplan || echo check-floorplan >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-targets CHECK_STAGE=final || echo check-targets >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-congestion || echo check-congestion >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-route || echo check-route >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory interface-timing || echo interface-timing >> $(SIGNOFF_FAILED)
	$(PYTHON) model/schedule.py --check || echo schedule-check >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory counter-unit || echo counter-unit >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory overrun-unit || echo overrun-unit >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory bench-misses || echo bench-misses >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "make signoff: every step passed"

clean:
	rm -rf $(BUILD)/*

include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include flow/flow.mk
include tools/equiv.mk
