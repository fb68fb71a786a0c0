# CLOCK TREE REPORT
# Tree cells by class, levels below the gates, insertion delay, skew, slew and port-register spread of a final database
# at each corner, on the flow's extracted SPEF. Another build is read by giving CLOCK_TREE_ODB and CLOCK_TREE_SPEF_DIR,
# or each corner's SPEF as CLOCK_TREE_SPEF_slow, _typ and _fast. CLOCK_TREE_OUT and CLOCK_TREE_WORK take the report and
# the dumps elsewhere.
CLOCK_TREE_ODB ?= build/flow/6_final.odb
CLOCK_TREE_SPEF_DIR ?= $(patsubst %/,%,$(dir $(CLOCK_TREE_ODB)))
CLOCK_TREE_SPEF_slow ?= $(CLOCK_TREE_SPEF_DIR)/6_final_slow.spef
CLOCK_TREE_SPEF_typ ?= $(CLOCK_TREE_SPEF_DIR)/6_final_typ.spef
CLOCK_TREE_SPEF_fast ?= $(CLOCK_TREE_SPEF_DIR)/6_final_fast.spef
CLOCK_TREE_OUT ?= build/reports/clock_tree.rst
CLOCK_TREE_WORK ?= build/clock_tree
CLOCK_TREE_SDC ?= constraints/unimak_cse.sdc
CLOCK_TREE_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
CLOCK_TREE_PYTHON ?= $(or $(PYTHON),python3)
CLOCK_TREE_CORNERS := slow typ fast

# One session of corner $(1) on database $(2) with SPEF $(3), dumping to $(4)
CLOCK_TREE_SESSION = PLATFORM_DIR=$(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/ihp-sg13g2) \
  SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram MACRO_NAMES="$(CLOCK_TREE_MACROS)" FUNC_SDC=$(CLOCK_TREE_SDC) \
  CLOCK_TREE_CORNER=$(1) CLOCK_TREE_ODB=$(2) CLOCK_TREE_SPEF=$(3) CLOCK_TREE_DUMP=$(4).txt \
  timeout 1800 openroad -no_init -no_splash -threads 1 -exit scripts/clock_tree.tcl > $(4).log 2>&1

.PHONY: clock-tree-report clock-tree-report-fails

# The three sessions run side by side, and every one must finish before the report is written
clock-tree-report:
	mkdir -p $(CLOCK_TREE_WORK)
	rm -f $(CLOCK_TREE_OUT)
	pids=""; \
	$(foreach corner,$(CLOCK_TREE_CORNERS),$(call CLOCK_TREE_SESSION,$(corner),$(CLOCK_TREE_ODB),$(CLOCK_TREE_SPEF_$(corner)),$(CLOCK_TREE_WORK)/$(corner)) & pids="$$pids $$!"; ) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	tail -q -n 1 $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_WORK)/$(corner).log); \
	exit $$status
	$(CLOCK_TREE_PYTHON) scripts/clock_tree.py $(foreach corner,$(CLOCK_TREE_CORNERS),--$(corner) $(CLOCK_TREE_WORK)/$(corner).txt) \
	  --out $(CLOCK_TREE_OUT)

# A missing SPEF, a SPEF cut after 20,000 of its nets, a database whose pclk port is disconnected and a dump with a
# truncated line must all be refused. The last one cuts a copy of the slow dump that clock-tree-report left.
CLOCK_TREE_BAD = $(CLOCK_TREE_WORK)/fails

clock-tree-report-fails:
	test -s $(CLOCK_TREE_WORK)/slow.txt || { echo "no slow dump in $(CLOCK_TREE_WORK): run clock-tree-report first"; exit 1; }
	mkdir -p $(CLOCK_TREE_BAD)
	if $(call CLOCK_TREE_SESSION,slow,$(CLOCK_TREE_ODB),$(CLOCK_TREE_BAD)/no_such.spef,$(CLOCK_TREE_BAD)/spef); then \
	  echo "the tree report passed without its SPEF"; exit 1; fi
	grep 'CLOCKTREE ERROR .*no_such.spef not found' $(CLOCK_TREE_BAD)/spef.log
	awk '/^\*D_NET/ { nets++ } nets > 20000 { exit } { print }' $(CLOCK_TREE_SPEF_slow) > $(CLOCK_TREE_BAD)/cut.spef
	if $(call CLOCK_TREE_SESSION,slow,$(CLOCK_TREE_ODB),$(CLOCK_TREE_BAD)/cut.spef,$(CLOCK_TREE_BAD)/cut_spef); then \
	  echo "the tree report passed a SPEF without most of its nets"; exit 1; fi
	grep 'CLOCKTREE ERROR .*drivers with loads are not annotated' $(CLOCK_TREE_BAD)/cut_spef.log
	printf '%s\n' 'read_db $(abspath $(CLOCK_TREE_ODB))' 'set port [[ord::get_db_block] findBTerm pclk]' \
	  '$$port disconnect' 'write_db $(abspath $(CLOCK_TREE_BAD))/open_pclk.odb' > $(CLOCK_TREE_BAD)/open_pclk.tcl
	timeout 600 openroad -no_init -no_splash -threads 1 -exit $(CLOCK_TREE_BAD)/open_pclk.tcl > $(CLOCK_TREE_BAD)/open_pclk_write.log 2>&1
	if $(call CLOCK_TREE_SESSION,slow,$(CLOCK_TREE_BAD)/open_pclk.odb,$(CLOCK_TREE_SPEF_slow),$(CLOCK_TREE_BAD)/open_pclk); then \
	  echo "the tree report passed a database whose pclk port is disconnected"; exit 1; fi
	grep 'CLOCKTREE ERROR .*pclk' $(CLOCK_TREE_BAD)/open_pclk.log
	sed '0,/^SINK /s/^\(SINK [^ ]* [^ ]* [^ ]*\).*/\1/' $(CLOCK_TREE_WORK)/slow.txt > $(CLOCK_TREE_BAD)/slow_cut.txt
	if $(CLOCK_TREE_PYTHON) scripts/clock_tree.py --slow $(CLOCK_TREE_BAD)/slow_cut.txt \
	  --typ $(CLOCK_TREE_WORK)/typ.txt --fast $(CLOCK_TREE_WORK)/fast.txt > $(CLOCK_TREE_BAD)/cut.log; then \
	  echo "the tree report passed a truncated dump"; exit 1; fi
	grep 'CLOCK TREE FAIL: .*truncated or unparsed' $(CLOCK_TREE_BAD)/cut.log
	@echo "the tree report refused all four bad inputs, as it must"
