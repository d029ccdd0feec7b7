# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of brx
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
PYTHON      ?= python3
BUILD       := build
SIGNOFF_CFG := signoff/brx.toml

.PHONY: all test model-test schedule-check unit bench rom vectors \
        signoff-function signoff-early signoff clean

all: test

# Test command ---------------------------------------------------------------

test: model-test schedule-check unit bench

model-test:
	$(PYTHON) -m pytest -q tests/model

schedule-check:
	$(PYTHON) model/schedule.py --check

unit:
	bash tests/unit/run.sh

bench:
	bash tb/run.sh all

# Generated sources ----------------------------------------------------------

rom:
	$(PYTHON) model/base_matrix.py
	$(PYTHON) model/schedule.py

vectors:
	$(PYTHON) model/vectors.py

# Sign-off -------------------------------------------------------------------

signoff-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench

clean:
	rm -rf $(BUILD)/*

include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include flow/flow.mk
