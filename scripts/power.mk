# POWER BY CLASS
# The sign-off's power of every instance, summed by class on the final database. Another build is read by giving
# POWER_ODB and POWER_SIGNOFF_DIR, and POWER_REPORT_DIR takes the outputs elsewhere.
POWER_ODB ?= build/flow/6_final.odb
POWER_SIGNOFF_DIR ?= build/signoff/unimak_cse
POWER_REPORT_DIR ?= build/reports
POWER_WORKLOAD ?= tests/cases/workload
POWER_PYTHON ?= $(or $(PYTHON),python3)
POWER_SRAM_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
POWER_NODE_LIB ?= $(POWER_SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_CURVE_LIB ?= $(POWER_SRAM_LIB)/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
POWER_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(POWER_NODE_LIB) $(POWER_CURVE_LIB)

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown:
	mkdir -p $(POWER_REPORT_DIR)
	POWER_ODB=$(POWER_ODB) POWER_LIBS="$(POWER_LIBS)" POWER_CLASSES_OUT=$(POWER_REPORT_DIR)/power_classes.tsv \
	  timeout 1800 openroad -no_init -no_splash -threads 1 -exit -log $(POWER_REPORT_DIR)/power_classes.log \
	  scripts/power_classes.tcl
	$(POWER_PYTHON) scripts/power_breakdown.py \
	  --classes $(POWER_REPORT_DIR)/power_classes.tsv \
	  --instances $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	  --report $(POWER_SIGNOFF_DIR)/report.json \
	  --node-lib $(POWER_NODE_LIB) \
	  --curve-lib $(POWER_CURVE_LIB) \
	  --workload $(POWER_WORKLOAD) \
	  --activity $(POWER_SIGNOFF_DIR)/activity/activity.tcl \
	  --out $(POWER_REPORT_DIR)/power_breakdown.rst

power-breakdown-selftest:
	$(POWER_PYTHON) scripts/power_breakdown.py --selftest
