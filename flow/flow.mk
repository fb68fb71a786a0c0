FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
KNOTS ?= 9
FLOW_THREADS ?= 8

# Electrical repair at placement and after the clock tree buffers any net longer than this (um). The extracted layout reads about 0.37 fF/um on long signal
# nets, twice the platform's placement estimate, so a flop's 300 fF limit is reached near 700 um of wire.
MAX_WIRE_LENGTH ?= 600

# Ties of one kind within this reach (um) share a cell at placement, up to this many pins a cell
TIE_RADIUS ?= 20
TIE_FANOUT ?= 4

# CORE OUTLINE
# Fixed at the first synthesis of the full design from its cell area. The floorplan stage prints the derivation again
# in reports/synth_size.txt, so that a later netlist can be compared with it.
CORE_WIDTH ?= 2078.40
CORE_HEIGHT ?= 1300.32

ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/unimak_cse/base
ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD)/orfs PROJECT_ROOT=$(PROJECT_ROOT) KNOTS=$(KNOTS) NUM_CORES=$(FLOW_THREADS)
OPENROAD_STAGE = cd $(FLOW_BUILD) && mkdir -p logs reports && \
  FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) MAX_WIRE_LENGTH=$(MAX_WIRE_LENGTH) TIE_RADIUS=$(TIE_RADIUS) TIE_FANOUT=$(TIE_FANOUT) \
  QT_QPA_PLATFORM=offscreen openroad -threads $(FLOW_THREADS) -no_init -exit

.PHONY: synth floorplan scan pdn global_place spares stitch place flow-report check-floorplan check-floorplan-fails

synth: $(FLOW_BUILD)/1_synth.odb
$(FLOW_BUILD)/1_synth.odb: $(wildcard $(PROJECT_ROOT)/rtl/*.sv) $(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/constraints/unimak_cse.sdc
	mkdir -p $(FLOW_BUILD)/reports
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/unimak_cse/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

# STAGES
# Each stage reads the database of the one before and writes its own with a log
STAGE_DEPENDS = $(PROJECT_ROOT)/flow/session.tcl $(PROJECT_ROOT)/constraints/unimak_cse.sdc

floorplan: $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.odb $(PROJECT_ROOT)/flow/floorplan.tcl $(STAGE_DEPENDS)
	$(OPENROAD_STAGE) -log logs/2_floorplan.log $(PROJECT_ROOT)/flow/floorplan.tcl

scan: $(FLOW_BUILD)/3_scan.odb
$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_floorplan.odb $(PROJECT_ROOT)/flow/scan.tcl $(STAGE_DEPENDS)
	$(OPENROAD_STAGE) -log logs/3_scan.log $(PROJECT_ROOT)/flow/scan.tcl

pdn: $(FLOW_BUILD)/4_pdn.odb
$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_scan.odb $(PROJECT_ROOT)/flow/pdn.tcl $(STAGE_DEPENDS)
	$(OPENROAD_STAGE) -log logs/4_pdn.log $(PROJECT_ROOT)/flow/pdn.tcl

global_place: $(FLOW_BUILD)/5_global_place.odb
$(FLOW_BUILD)/5_global_place.odb: $(FLOW_BUILD)/4_pdn.odb $(PROJECT_ROOT)/flow/global_place.tcl $(STAGE_DEPENDS)
	$(OPENROAD_STAGE) -log logs/5_global_place.log $(PROJECT_ROOT)/flow/global_place.tcl

spares: $(FLOW_BUILD)/6_spares.odb
$(FLOW_BUILD)/6_spares.odb: $(FLOW_BUILD)/5_global_place.odb $(PROJECT_ROOT)/flow/spares.tcl $(STAGE_DEPENDS)
	$(OPENROAD_STAGE) -log logs/6_spares.log $(PROJECT_ROOT)/flow/spares.tcl

stitch: $(FLOW_BUILD)/7_stitch.odb
$(FLOW_BUILD)/7_stitch.odb: $(FLOW_BUILD)/6_spares.odb $(PROJECT_ROOT)/flow/stitch.tcl $(STAGE_DEPENDS)
	$(OPENROAD_STAGE) -log logs/7_stitch.log $(PROJECT_ROOT)/flow/stitch.tcl

place: $(FLOW_BUILD)/8_place.odb
$(FLOW_BUILD)/8_place.odb: $(FLOW_BUILD)/7_stitch.odb $(PROJECT_ROOT)/flow/place.tcl $(STAGE_DEPENDS)
	$(OPENROAD_STAGE) -log logs/8_place.log $(PROJECT_ROOT)/flow/place.tcl

flow-report: $(FLOW_BUILD)/8_place.odb $(PROJECT_ROOT)/flow/report.tcl
	$(OPENROAD_STAGE) -log logs/8_report.log $(PROJECT_ROOT)/flow/report.tcl

# FLOORPLAN CHECK
check_floorplan = cd $(FLOW_BUILD) && mkdir -p logs && PLACED_DB=$(1) openroad -no_init -exit -threads 1 $(PROJECT_ROOT)/scripts/check_floorplan.tcl

check-floorplan: $(FLOW_BUILD)/8_place.odb
	$(call check_floorplan,$(FLOW_BUILD)/8_place.odb) > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1 || \
	  { grep -E '^(ok|FAIL|note)' $(FLOW_BUILD)/logs/check_floorplan.log; exit 1; }
	grep -E '^(ok|FAIL|note)|^check_floorplan' $(FLOW_BUILD)/logs/check_floorplan.log

# A copy of the placed database with bank 4 moved 40 um west must be refused
check-floorplan-fails: $(FLOW_BUILD)/8_place.odb
	printf '%s\n' 'read_db $(FLOW_BUILD)/8_place.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {![string match *g_bank*4*bank/macro [$$inst getName]]} continue' \
	  '  lassign [$$inst getLocation] x y' \
	  '  $$inst setPlacementStatus PLACED' \
	  '  $$inst setLocation [expr {$$x - 40000}] $$y' \
	  '  $$inst setPlacementStatus FIRM' \
	  '}' \
	  'write_db $(FLOW_BUILD)/bad_macro.odb' > $(FLOW_BUILD)/move_bank4.tcl
	cd $(FLOW_BUILD) && openroad -no_init -exit -threads 1 move_bank4.tcl > logs/move_bank4.log 2>&1
	if $(call check_floorplan,$(FLOW_BUILD)/bad_macro.odb) > $(FLOW_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a database with a moved macro"; exit 1; fi
	grep -E '^FAIL' $(FLOW_BUILD)/logs/check_floorplan_bad.log
	@echo "check_floorplan refused the moved macro"
