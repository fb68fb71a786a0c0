# Unimak-CSE build: model, bench, flow, sign-off and hand-off views
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/unimak_cse.toml
JOBS ?= 8

.PHONY: all check-model cases cases-check bench ci signoff handoff clean check-global-place check-global-place-fails run-pictures

all: handoff

# STEPPING A1
include $(wildcard eco/*.mk)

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

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include flow/handoff.mk
include scripts/power.mk
include scripts/max_power.mk
include scripts/skip.mk
include scripts/clock_tree.mk
include scripts/integration.mk

# FLOW CHECKS AT GLOBAL PLACEMENT
FLOW_CHECK = cd build/flow && FLOW_BUILD=$(CURDIR)/build/flow PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads 4 -no_init -exit

check-global-place: build/flow/5_global_place.odb
	$(FLOW_CHECK) -log logs/check_global_place.log $(CURDIR)/flow/check_global_place.tcl

# A moved macro, a cell off its supply, a name that matches nothing and unconstrained outputs must all be refused
check-global-place-fails: build/flow/5_global_place.odb
	$(FLOW_CHECK) -log logs/check_global_place_bad_db.log $(CURDIR)/flow/check_global_place_bad.tcl
	grep -v -e '^set ink_outputs' -e 'ink_outputs$$' constraints/unimak_cse.sdc > build/flow/bad.sdc
	echo 'set_input_delay 1.0 -clock pclk [get_ports no_such_port]' >> build/flow/bad.sdc
	if cd build/flow && CHECK_ODB=$(CURDIR)/build/flow/bad_global_place.odb CHECK_SDC=$(CURDIR)/build/flow/bad.sdc \
	  FLOW_BUILD=$(CURDIR)/build/flow PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads 4 -no_init -exit \
	  -log logs/check_global_place_bad.log $(CURDIR)/flow/check_global_place.tcl; then \
	  echo "the global placement check passed a bad database"; exit 1; \
	else echo "the global placement check refused the bad database, as it must"; fi

# SIGN-OFF
# A0 through every stage to GDS, the A1 metal change on A0's final database, the views of both, then the sign-off
# command and the project's own checks on each stepping. The two sign-off runs and the own checks read only finished
# files and write folders of their own, so they run side by side; the own checks share their work folders, so A0's
# and A1's run one after the other, except the antenna deck, which has a folder per stepping. Each log is printed
# whole once all have ended.
A1_CONFIG := signoff/unimak_cse_a1.toml
SIGNOFF_LOGS := build/signoff-logs

signoff: finish views area-growth a1-synth a1-eco a1-views spare-map
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) > $(SIGNOFF_LOGS)/a0.log 2>&1 & a0=$$!; \
	$(SIGNOFF) run $(A1_CONFIG) -j $(JOBS) > $(SIGNOFF_LOGS)/a1.log 2>&1 & a1=$$!; \
	{ own=0; \
	  $(MAKE) --no-print-directory checks > $(SIGNOFF_LOGS)/checks.log 2>&1 || own=1; \
	  $(MAKE) --no-print-directory checks-a1 > $(SIGNOFF_LOGS)/checks-a1.log 2>&1 || own=1; \
	  exit $$own; } & checks=$$!; \
	$(MAKE) --no-print-directory check-antenna > $(SIGNOFF_LOGS)/antenna.log 2>&1 & antenna=$$!; \
	$(MAKE) --no-print-directory check-antenna-a1 > $(SIGNOFF_LOGS)/antenna-a1.log 2>&1 & antenna_a1=$$!; \
	for job in a0:$$a0 a1:$$a1 checks:$$checks antenna:$$antenna antenna-a1:$$antenna_a1; do \
	  wait $${job#*:} || { status=1; echo "$${job%%:*} failed"; }; \
	done; \
	for log in a0 checks antenna a1 checks-a1 antenna-a1; do echo "=== $$log"; cat $(SIGNOFF_LOGS)/$$log.log; done; \
	exit $$status

handoff: finish views a1-views spare-map

# RUN PICTURES
# The committed pictures are the flow's own, the routed one reduced to 1,000 pixels across
run-pictures: finish flow-report
	convert build/backend/reports/6_final.png -resize 1000x -colors 128 runs/route_final.png
	cp build/flow/8_place_units.png runs/place_units.png

# CONTINUOUS INTEGRATION
ci: check-model cases-check
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(JOBS)
	$(MAKE) skip-cover skip-cover-fails check-antenna-selftest
	$(MAKE) place check-global-place check-global-place-fails check-floorplan check-floorplan-fails
	$(SIGNOFF) run $(CONFIG) --early build/flow/8_place.odb --out build/signoff/early -j $(JOBS)

clean:
	rm -rf build/*
