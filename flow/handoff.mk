# HAND-OFF SDC
# Each mode's constraints with the port budgets as plain delays against the stepping's mean clock arrival, one file a
# corner. A plain timing session on the views must read each file without a warning or an unconstrained endpoint, and
# must time every port path within HANDOFF_TOLERANCE_PS of the sign-off constraints on the same netlist and parasitics.
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SOURCE_func := constraints/unimak_cse.sdc
HANDOFF_SOURCE_shift := constraints/unimak_cse_shift.sdc
HANDOFF_CELL_LIBERTY_slow := slow_1p08V_125C
HANDOFF_CELL_LIBERTY_typ := typ_1p20V_25C
HANDOFF_CELL_LIBERTY_fast := fast_1p32V_m40C
HANDOFF_SRAM_LIBERTY_slow := slow_1p08V_125C
HANDOFF_SRAM_LIBERTY_typ := typ_1p20V_25C
HANDOFF_SRAM_LIBERTY_fast := fast_1p32V_m55C
HANDOFF_TOLERANCE_PS ?= 2
HANDOFF_PYTHON ?= python3

handoff_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(HANDOFF_CELL_LIBERTY_$(1)).lib \
	$(foreach macro,$(BACKEND_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(HANDOFF_SRAM_LIBERTY_$(1)).lib)

# $(1) stepping, $(2) views folder, $(3) work folder, $(4) mode, $(5) corner
define handoff_rules
$(3)/$(4)_$(5).arrival $(3)/$(4)_$(5).signoff_slacks &: $(2)/unimak_cse.v $(2)/unimak_cse_$(5).spef \
		$(HANDOFF_SOURCE_$(4)) flow/handoff_signoff.tcl flow/handoff_session.tcl
	mkdir -p $(3)
	HANDOFF_LIBERTY="$(call handoff_liberty,$(5))" HANDOFF_NETLIST=$(2)/unimak_cse.v HANDOFF_SPEF=$(2)/unimak_cse_$(5).spef \
	  HANDOFF_SIGNOFF_SDC=$(HANDOFF_SOURCE_$(4)) HANDOFF_ARRIVAL=$(3)/$(4)_$(5).arrival \
	  HANDOFF_SIGNOFF_SLACKS=$(3)/$(4)_$(5).signoff_slacks \
	  sta -no_init -no_splash -exit flow/handoff_signoff.tcl > $(3)/$(4)_$(5).signoff.log 2>&1

$(2)/unimak_cse_$(4)_$(5).sdc: $(3)/$(4)_$(5).arrival $(HANDOFF_SOURCE_$(4)) flow/handoff_sdc.py
	$(HANDOFF_PYTHON) flow/handoff_sdc.py write --sdc $(HANDOFF_SOURCE_$(4)) --arrival $$< --mode $(4) --corner $(5) \
	  --stepping $(1) --out $$@

$(3)/$(4)_$(5).passed: $(2)/unimak_cse_$(4)_$(5).sdc $(3)/$(4)_$(5).signoff_slacks flow/handoff_load.tcl flow/handoff_sdc.py
	status=0; HANDOFF_LIBERTY="$(call handoff_liberty,$(5))" HANDOFF_NETLIST=$(2)/unimak_cse.v \
	  HANDOFF_SPEF=$(2)/unimak_cse_$(5).spef HANDOFF_SDC=$(2)/unimak_cse_$(4)_$(5).sdc \
	  HANDOFF_SLACKS=$(3)/$(4)_$(5).handoff_slacks \
	  sta -no_init -no_splash -exit flow/handoff_load.tcl > $(3)/$(4)_$(5).load.log 2>&1 || status=$$$$?; \
	$(HANDOFF_PYTHON) flow/handoff_sdc.py check-load --log $(3)/$(4)_$(5).load.log --status $$$$status --sdc $$<
	$(HANDOFF_PYTHON) flow/handoff_sdc.py compare --signoff $(3)/$(4)_$(5).signoff_slacks \
	  --handoff $(3)/$(4)_$(5).handoff_slacks --arrival $(3)/$(4)_$(5).arrival --sdc $(HANDOFF_SOURCE_$(4)) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) > $$@.tmp
	cat $$@.tmp
	mv $$@.tmp $$@
endef

# $(1) stepping, $(2) views folder, $(3) work folder
handoff_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(2)/unimak_cse_$(mode)_$(corner).sdc $(3)/$(mode)_$(corner).passed))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_rules,A0,$(BACKEND_VIEWS_DIR),$(abspath build/handoff/a0),$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_rules,A1,$(A1_VIEWS_DIR),$(abspath build/handoff/a1),$(mode),$(corner)))))

HANDOFF_A0 := $(call handoff_files,A0,$(BACKEND_VIEWS_DIR),$(abspath build/handoff/a0))
HANDOFF_A1 := $(call handoff_files,A1,$(A1_VIEWS_DIR),$(abspath build/handoff/a1))

views: $(HANDOFF_A0) handoff-sdc-fails
a1-views: $(HANDOFF_A1)

# The load check must refuse a file that names a missing port or leaves the ink outputs without a delay, and the slack
# comparison one whose pclk arrival is 0.2 ns off
HANDOFF_BAD := $(abspath build/handoff/bad)
HANDOFF_BAD_ENV = HANDOFF_LIBERTY="$(call handoff_liberty,slow)" HANDOFF_NETLIST=$(BACKEND_VIEWS_DIR)/unimak_cse.v \
	HANDOFF_SPEF=$(BACKEND_VIEWS_DIR)/unimak_cse_slow.spef

.PHONY: handoff-sdc-fails
handoff-sdc-fails: $(BACKEND_VIEWS_DIR)/unimak_cse_func_slow.sdc $(abspath build/handoff/a0)/func_slow.passed
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp $< $(HANDOFF_BAD)/missing_port.sdc
	echo 'set_input_delay 1.0 -clock pclk [get_ports no_such_port]' >> $(HANDOFF_BAD)/missing_port.sdc
	grep -v 'ink_outputs$$' $< > $(HANDOFF_BAD)/no_ink_delay.sdc
	sed 's/^set pclk_arrival .*/&\nset pclk_arrival [expr {$$pclk_arrival + 0.2}]/' $< > $(HANDOFF_BAD)/late_arrival.sdc
	for bad in missing_port no_ink_delay; do \
	  status=0; $(HANDOFF_BAD_ENV) HANDOFF_SDC=$(HANDOFF_BAD)/$$bad.sdc HANDOFF_SLACKS=$(HANDOFF_BAD)/$$bad.slacks \
	    sta -no_init -no_splash -exit flow/handoff_load.tcl > $(HANDOFF_BAD)/$$bad.log 2>&1 || status=$$?; \
	  if $(HANDOFF_PYTHON) flow/handoff_sdc.py check-load --log $(HANDOFF_BAD)/$$bad.log --status $$status \
	      --sdc $$bad.sdc; then echo "the load check passed $$bad.sdc"; exit 1; fi; \
	done
	$(HANDOFF_BAD_ENV) HANDOFF_SDC=$(HANDOFF_BAD)/late_arrival.sdc HANDOFF_SLACKS=$(HANDOFF_BAD)/late_arrival.slacks \
	  sta -no_init -no_splash -exit flow/handoff_load.tcl > $(HANDOFF_BAD)/late_arrival.log 2>&1
	if $(HANDOFF_PYTHON) flow/handoff_sdc.py compare --signoff $(abspath build/handoff/a0)/func_slow.signoff_slacks \
	    --handoff $(HANDOFF_BAD)/late_arrival.slacks --arrival $(abspath build/handoff/a0)/func_slow.arrival \
	    --sdc $(HANDOFF_SOURCE_func) --tolerance-ps $(HANDOFF_TOLERANCE_PS); then \
	  echo "the slack comparison passed late_arrival.sdc"; exit 1; fi
	echo "the hand-off checks refused all three bad files, as they must"
