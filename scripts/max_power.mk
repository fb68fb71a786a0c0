# MAXIMUM STREAMING POWER
# Power and static IR drop of the final database at typical, with the activity of a noise stream, an alternating
# 0/255 stream and the workload, each simulated on the final netlist. Another build is read by giving MAX_POWER_ODB,
# MAX_POWER_NETLIST and MAX_POWER_SPEF.
MAX_POWER_ODB ?= build/flow/6_final.odb
MAX_POWER_NETLIST ?= build/flow/6_final.v
MAX_POWER_SPEF ?= build/flow/6_final_typ.spef
MAX_POWER_DIR ?= build/reports/max_power
MAX_POWER_WORK ?= build/max_power
MAX_POWER_STDCELL_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MAX_POWER_PYTHON ?= $(or $(PYTHON),python3)
MAX_POWER = $(MAX_POWER_PYTHON) scripts/max_power.py --odb $(MAX_POWER_ODB) --netlist $(MAX_POWER_NETLIST) \
  --stdcell-lib $(MAX_POWER_STDCELL_LIB) --work $(MAX_POWER_WORK)

.PHONY: max-power max-power-fails

max-power:
	$(MAX_POWER) --spef $(MAX_POWER_SPEF) --out $(MAX_POWER_DIR)

# A missing SPEF and a VCD whose scope matches nothing, so that every pin is unannotated, must both be refused
max-power-fails:
	if $(MAX_POWER) --spef $(MAX_POWER_WORK)/no_such.spef --out $(MAX_POWER_WORK)/fails/spef; then \
	  echo "the power run passed without its SPEF"; exit 1; fi
	if $(MAX_POWER) --spef $(MAX_POWER_SPEF) --streams workload --scope power_streams_tb/no_such_instance \
	  --out $(MAX_POWER_WORK)/fails/scope; then \
	  echo "the power run passed a VCD whose scope matches nothing"; exit 1; fi
	@echo "the power run refused both bad inputs, as it must"
