# A1 LAYOUT: METAL-ONLY ECO, VIEWS, SPARE MAP AND LAYER COMPARISON
# The Makefile reads this file ahead of flow/backend.mk, so prerequisites name their files here and only the recipes
# take the back end's environment.

# The A0 final database is read from build/flow. A copy elsewhere can stand in for it:
# make a1-eco A0_FINAL_DIR=/path/to/a0/flow
A0_FINAL_DIR ?= $(abspath build/flow)
A0_VIEWS_DIR ?= build/views/a0
A1_FLOW_DIR ?= build/a1/flow
A1_BACKEND_DIR ?= build/a1/backend
A1_CHECKS_DIR ?= build/a1/checks
A1_VIEWS_DIR ?= build/views/a1
A1_DESIGN := unimak_cse
A1_CORNERS := slow typ fast
A1_SDC := constraints/unimak_cse.sdc
LAYERS_PYTHON ?= $(or $(PYTHON_EXE),python3)

A1_ENV = $(BACKEND_ENV) \
	A0_ODB=$(A0_FINAL_DIR)/6_final.odb \
	FLOW_DIR=$(abspath $(A1_FLOW_DIR)) \
	BACKEND_DIR=$(abspath $(A1_BACKEND_DIR)) \
	REPORT_DIR=$(abspath $(A1_BACKEND_DIR))/reports \
	VIEWS_DIR=$(abspath $(A1_VIEWS_DIR))

A1_OPENROAD = $(A1_ENV) openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit

.PHONY: a1-eco a1-views spare-map check-layers-fails

$(A1_FLOW_DIR) $(A1_BACKEND_DIR)/reports $(A1_BACKEND_DIR)/logs $(A1_CHECKS_DIR) $(A1_VIEWS_DIR):
	mkdir -p $@

# ECO
A1_FINAL := $(addprefix $(A1_FLOW_DIR)/6_final,.odb .def .v .gds _slow.spef _typ.spef _fast.spef)

a1-eco: $(A1_FINAL)

$(A1_FINAL) &: $(addprefix $(A0_FINAL_DIR)/6_final,.odb _slow.spef _fast.spef) eco/a1_eco.tcl flow/backend.tcl \
		flow/macro_diodes.tcl $(A1_SDC) | $(A1_FLOW_DIR) $(A1_BACKEND_DIR)/reports $(A1_BACKEND_DIR)/logs
	$(A1_OPENROAD) -log $(A1_BACKEND_DIR)/logs/a1_eco.log eco/a1_eco.tcl

# HAND-OFF VIEWS
# The same set as A0's, with the timing models written one corner a session
A1_VIEWS := $(foreach corner,$(A1_CORNERS),$(addprefix $(A1_VIEWS_DIR)/$(A1_DESIGN)_$(corner),.lib .spef)) \
	$(addprefix $(A1_VIEWS_DIR)/$(A1_DESIGN),.lef .gds .v)

a1-views: $(A1_VIEWS)

$(A1_VIEWS_DIR)/$(A1_DESIGN)_%.lib: $(A1_FINAL) flow/views.tcl | $(A1_VIEWS_DIR) $(A1_BACKEND_DIR)/logs
	VIEW_CORNER=$* $(A1_OPENROAD) -log $(A1_BACKEND_DIR)/logs/views_$*.log flow/views.tcl

$(A1_VIEWS_DIR)/$(A1_DESIGN).lef: $(A1_VIEWS_DIR)/$(A1_DESIGN)_typ.lib ;

$(A1_VIEWS_DIR)/$(A1_DESIGN)_%.spef: $(A1_FLOW_DIR)/6_final_%.spef | $(A1_VIEWS_DIR)
	cp $< $@

$(A1_VIEWS_DIR)/$(A1_DESIGN).%: $(A1_FLOW_DIR)/6_final.% | $(A1_VIEWS_DIR)
	cp $< $@

# SPARE MAP
SPARE_MAP = SPARE_MAP_ODB=$(abspath $<) SPARE_MAP_CSV=$(abspath $@) openroad -no_init -no_splash -threads 1 -exit

spare-map: $(A0_VIEWS_DIR)/spare_map.csv $(A1_VIEWS_DIR)/spare_map.csv

$(A0_VIEWS_DIR)/spare_map.csv: $(A0_FINAL_DIR)/6_final.odb eco/spare_map.tcl | $(A1_BACKEND_DIR)/logs
	mkdir -p $(@D)
	$(SPARE_MAP) -log $(A1_BACKEND_DIR)/logs/spare_map_a0.log eco/spare_map.tcl

$(A1_VIEWS_DIR)/spare_map.csv: $(A1_FLOW_DIR)/6_final.odb eco/spare_map.tcl | $(A1_VIEWS_DIR) $(A1_BACKEND_DIR)/logs
	$(SPARE_MAP) -log $(A1_BACKEND_DIR)/logs/spare_map_a1.log eco/spare_map.tcl

# LAYER COMPARISON
# The comparison itself is check-layers-a0-a1 among the project checks.
# One standard cell of the A1 GDS is moved by a placement site, and the comparison must refuse the result
check-layers-fails: $(A0_FINAL_DIR)/6_final.gds $(A1_FLOW_DIR)/6_final.gds | $(A1_CHECKS_DIR)
	$(LAYERS_PYTHON) eco/move_cell.py $(A1_FLOW_DIR)/6_final.gds $(A1_CHECKS_DIR)/a1_moved_cell.gds
	if $(LAYERS_PYTHON) scripts/check_layers_a0_a1.py $(A0_FINAL_DIR)/6_final.gds \
	    $(A1_CHECKS_DIR)/a1_moved_cell.gds; then \
	  echo "the layer comparison passed a GDS with a moved cell"; exit 1; \
	else echo "the layer comparison refused the GDS with a moved cell, as it must"; fi
