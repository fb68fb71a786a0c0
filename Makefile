# Unimak-CSE build: model, bench, flow, sign-off and hand-off views
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/unimak_cse.toml
JOBS ?= 8

.PHONY: all check-model cases cases-check bench ci signoff handoff clean

all: handoff

# REFERENCE MODEL
check-model:
	$(PYTHON) model/check_node_map.py
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# The committed vectors must be exactly what the generator writes.
cases-check:
	rm -rf build/cases-check && mkdir -p build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r -x README.rst tests/cases build/cases-check

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk

clean:
	rm -rf build/*
