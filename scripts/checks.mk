# PROJECT CHECKS
# Each check prints one verdict line and exits non-zero on a miss or when it cannot run.
# Each selftest builds a bad input under build/checks and passes only when the check refuses it.
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_FINAL_ODB ?= build/flow/6_final.odb
CHECK_FINAL_GDS ?= build/flow/6_final.gds
CHECK_FINAL_NETLIST ?= build/flow/6_final.v
CHECK_PLACED_ODB ?= build/flow/8_place.odb
CHECK_SCAN_CHAINS ?= build/flow/reports/scan_chains.txt
CHECK_SYNTH_NETLIST ?= build/flow/1_synth.v
CHECK_SPEF ?= build/flow/6_final_CORNER.spef
CHECK_A1_GDS ?= build/a1/flow/6_final.gds
SPARE_PREFIX ?= spare_

CHECKS := scan-flush fourstate-reset check-spares check-utilization check-tm2 check-clock-slew check-fraction-copies
.PHONY: checks checks-a1 checks-selftest $(CHECKS) check-layers-a0-a1 check-antenna check-antenna-a1 \
	$(addsuffix -selftest,$(CHECKS) check-layers-a0-a1 check-antenna)

# Every check runs even after one fails, and the target fails if any did.
checks:
	@status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# A1 has its own final database, netlist and GDS. Its chains and placed database are A0's. The layer comparison and
# its refusal of a GDS with one moved cell run with them.
checks-a1:
	@status=0; \
	$(MAKE) --no-print-directory checks CHECK_FINAL_ODB=build/a1/flow/6_final.odb CHECK_FINAL_GDS=build/a1/flow/6_final.gds \
	  CHECK_FINAL_NETLIST=build/a1/flow/6_final.v CHECK_SPEF=build/a1/flow/6_final_CORNER.spef || status=1; \
	$(MAKE) --no-print-directory check-layers-a0-a1 check-layers-fails || status=1; \
	exit $$status

checks-selftest:
	@status=0; for check in $(CHECKS) check-layers-a0-a1 check-antenna; do $(MAKE) --no-print-directory $$check-selftest || status=1; done; exit $$status

scan-flush:
	$(CHECKS_PYTHON) scripts/scan_flush.py --netlist $(CHECK_FINAL_NETLIST) --chains $(CHECK_SCAN_CHAINS)

scan-flush-selftest:
	$(CHECKS_PYTHON) scripts/scan_flush.py --selftest

# The slot-stage fractions stand in two copies in the synthesized netlist, one for each lane group
check-fraction-copies:
	$(CHECKS_PYTHON) scripts/check_fraction_copies.py --netlist $(CHECK_SYNTH_NETLIST)

check-fraction-copies-selftest:
	$(CHECKS_PYTHON) scripts/check_fraction_copies.py --netlist $(CHECK_SYNTH_NETLIST) --selftest

fourstate-reset:
	$(CHECKS_PYTHON) scripts/fourstate_reset.py --netlist $(CHECK_FINAL_NETLIST)

fourstate-reset-selftest:
	$(CHECKS_PYTHON) scripts/fourstate_reset.py --selftest

check-spares:
	SPARE_PREFIX=$(SPARE_PREFIX) scripts/check_spares.sh $(CHECK_FINAL_ODB)

check-spares-placed:
	SPARE_PREFIX=$(SPARE_PREFIX) scripts/check_spares.sh $(CHECK_PLACED_ODB)

check-spares-selftest:
	scripts/check_spares.sh --selftest

check-utilization:
	scripts/check_utilization.sh $(CHECK_PLACED_ODB)

check-utilization-selftest:
	scripts/check_utilization.sh --selftest

check-tm2:
	$(CHECKS_PYTHON) scripts/check_tm2.py $(CHECK_FINAL_GDS)

check-tm2-selftest:
	$(CHECKS_PYTHON) scripts/check_tm2.py --selftest

check-clock-slew:
	$(CHECKS_PYTHON) scripts/check_clock_slew.py --odb $(CHECK_FINAL_ODB) --spef $(CHECK_SPEF)

check-clock-slew-selftest:
	$(CHECKS_PYTHON) scripts/check_clock_slew.py --selftest

check-layers-a0-a1:
	$(CHECKS_PYTHON) scripts/check_layers_a0_a1.py $(CHECK_FINAL_GDS) $(CHECK_A1_GDS)

check-layers-a0-a1-selftest:
	$(CHECKS_PYTHON) scripts/check_layers_a0_a1.py --selftest

# The kit's antenna deck, made strict, on the whole GDS with the SRAMs' insides. It takes over half an hour a stepping,
# so A0 and A1 run side by side, each in its own folder.
ANTENNA_THREADS ?= 4

check-antenna:
	$(CHECKS_PYTHON) scripts/check_antenna.py $(CHECK_FINAL_GDS) --top unimak_cse --work build/checks/antenna-a0 \
	  --threads $(ANTENNA_THREADS)

check-antenna-a1:
	$(CHECKS_PYTHON) scripts/check_antenna.py $(CHECK_A1_GDS) --top unimak_cse --work build/checks/antenna-a1 \
	  --threads $(ANTENNA_THREADS)

check-antenna-selftest:
	$(CHECKS_PYTHON) scripts/check_antenna.py --selftest --work build/checks/antenna-selftest
