# INTEGRATION NOTES FIGURES
# Every measured figure of the integration notes from one finished build: the sign-off reports, the views, the flow's
# reports and four timing sessions on the final database. Another clone's build is read by giving INTEGRATION_BUILD,
# and INTEGRATION_OUT takes the sessions and figures.txt elsewhere.
INTEGRATION_BUILD ?= build
INTEGRATION_OUT ?= $(INTEGRATION_BUILD)/integration
INTEGRATION_POWER ?= $(INTEGRATION_BUILD)/reports/power_breakdown.rst
INTEGRATION_SDC ?= constraints/unimak_cse.sdc
INTEGRATION_PYTHON ?= $(or $(PYTHON_EXE),python3)
INTEGRATION_JOBS ?= 3

.PHONY: integration-figures integration-figures-fails

integration-figures:
	$(INTEGRATION_PYTHON) scripts/integration_figures.py --build $(INTEGRATION_BUILD) --out $(INTEGRATION_OUT) \
	  --power-breakdown $(INTEGRATION_POWER) --sdc $(INTEGRATION_SDC) --jobs $(INTEGRATION_JOBS) --threads 1 \
	  --platform-dir $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/ihp-sg13g2) \
	  --sram-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# A build whose A1 ECO report is missing must be refused. The copy links every file of the build but that one.
INTEGRATION_BAD := $(INTEGRATION_OUT)/fails

integration-figures-fails:
	rm -rf $(INTEGRATION_BAD) && mkdir -p $(INTEGRATION_BAD)
	cp -rs $(abspath $(INTEGRATION_BUILD)) $(INTEGRATION_BAD)/build
	rm $(INTEGRATION_BAD)/build/a1/backend/reports/a1_eco.rpt
	if $(INTEGRATION_PYTHON) scripts/integration_figures.py --build $(INTEGRATION_BAD)/build \
	    --out $(INTEGRATION_BAD)/out --power-breakdown $(INTEGRATION_POWER) --sdc $(INTEGRATION_SDC) \
	    > $(INTEGRATION_BAD)/no_eco_report.log; then \
	  echo "the figures were written without the A1 ECO report"; exit 1; fi
	grep 'INTEGRATION FIGURES FAIL: .*a1_eco.rpt' $(INTEGRATION_BAD)/no_eco_report.log
	@echo "the figures script refused the build without its A1 ECO report, as it must"
