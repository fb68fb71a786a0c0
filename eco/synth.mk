# A1 SYNTHESIS
# The patched RTL is synthesized exactly as A0 was, since the sign-off proves the metal change equal to it.
A1_FLOW_DIR ?= build/a1/flow
A1_ORFS_DIR := build/a1/orfs
A1_SYNTH_INPUTS := $(wildcard eco/a1/*.patch) $(wildcard rtl/*.sv) flow/config.mk constraints/unimak_cse.sdc \
  eco/sources.mk

.PHONY: a1-synth
a1-synth: $(A1_FLOW_DIR)/1_synth.v

$(A1_FLOW_DIR)/1_synth.v: $(A1_SYNTH_INPUTS)
	$(MAKE) --no-print-directory a1-sources
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(A1_SOURCE_DIR))/flow/config.mk WORK_HOME=$(abspath $(A1_ORFS_DIR)) \
	  PROJECT_ROOT=$(abspath $(A1_SOURCE_DIR)) KNOTS=$(KNOTS) NUM_CORES=$(FLOW_THREADS) synth
	mkdir -p $(A1_FLOW_DIR)
	cp $(A1_ORFS_DIR)/results/ihp-sg13g2/unimak_cse/base/1_2_yosys.v $@
