# BACK END: CLOCK TREE, ROUTING, FINISH, VIEWS AND ECO

BACKEND_THREADS ?= 6
FLOW_BUILD ?= $(abspath build/flow)
BACKEND_FLOW_DIR := $(FLOW_BUILD)
BACKEND_DIR := $(abspath build/backend)
BACKEND_VIEWS_DIR := $(abspath build/views/a0)
BACKEND_DESIGN := unimak_cse
BACKEND_PLACE_STAGE ?= 8_place
FINISH_SOURCE ?= 5_6_drc
DRC_THREADS ?= 4
BACKEND_SDC := constraints/unimak_cse.sdc
BACKEND_SCRIPTS := flow/backend.tcl $(BACKEND_SDC)
BACKEND_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# CLOCK TREE AND REPAIR SETTINGS
# The fanout limit of 8 binds the clock leaves too. Buffers 200 um apart gave 0.35 ns less insertion delay than 100 um
# and 240 fewer hold buffers at the same slack.
CTS_CLUSTER_SIZE ?= 8
CTS_CLUSTER_DIAMETER ?= 150
CTS_BUF_DISTANCE ?= 200
# Left to choose, the tree builder took sg13g2_buf_16 for every level: 1,220 tree buffers of 55,300 um2 in the run of
# commit d8a0cf4, half of what the back end added. Its own leaves drive gates and stand-ins and take buf_4, the levels
# buf_8.
CTS_BUFFERS ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER ?= sg13g2_buf_8
CTS_TREE_BUFFER ?= sg13g2_buf_8
CTS_SINK_BUFFER ?= sg13g2_buf_4
# Register leaves are built ahead of the tree builder. A leaf starts as buf_2, which costs half the energy of a buf_4
# per edge, and is sized up only while a sink is over CLOCK_SINK_SLEW. A gate drives the leaves within
# CLOCK_GATE_DIAMETER (width plus height, um) of each other, and each further group of its leaves gets a copy of the
# gate. A gate output still over CLOCK_TREE_SLEW gets a buf_8 beside it.
CLOCK_LEAF_BUFFERS ?= sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CLOCK_LEAF_DIAMETER ?= 300
CLOCK_GATE_DIAMETER ?= 300
CLOCK_STANDIN_BUFFER ?= sg13g2_buf_2
CLOCK_TREE_SLEW ?= 0.45
# The sign-off holds register clock pins to 150 ps at the typical corner. The leaf drivers' slew is 1.5 to 1.6 times
# larger at the slow corner (0.175 against 0.110 ns on the tree), so the bar is about 0.23 ns there. Leaves are built to
# 0.18 ns on the placement estimate, which the extracted 1.0.1 leaves matched within 13% on nine pins in ten, and the
# ECO judges the extracted wires at 0.20 ns. A slower edge costs little setup: at 0.18 ns against 0.10 ns
# sg13g2_sdfrbp_1 gains 0.035 ns of clock-to-output and loses 0.028 ns of setup time (slow Liberty).
CLOCK_SINK_SLEW ?= 0.18
CLOCK_LEAF_RADIUS ?= 50
# An SRAM clock pin leads its earliest address or write-data register by this much (ns), taken from a tree net
# within the reach (um). Without delay chains ahead of the gates, the nets early enough lie farther off than 400 um.
SRAM_CLOCK_LEAD ?= 0.8
SRAM_CLOCK_REACH ?= 600
# A leaf whose port registers lead the mean clock arrival by more than this (ns, slow corner, placement estimate) is
# held back by a buffer. The sign-off allows 0.5 ns either way, and the 1.0.1 tree's port registers spread from 0.32 ns
# at global routing to 0.50 ns at sign-off.
CLOCK_PORT_EARLY ?= 0.20
ECO_CLOCK_SINK_SLEW ?= 0.20
SETUP_SLACK_MARGIN ?= 0.0
ECO_SETUP_MARGIN ?= 0.1

# Global routes read long nets short and paths up to 1.3 ns fast against the extracted layout, so the repair
# after global routing works to a setup margin and to 30% below the slew and capacitance limits.
ROUTE_SETUP_MARGIN ?= 0.3
ROUTE_SLEW_MARGIN ?= 30
ROUTE_CAP_MARGIN ?= 30
ROUTE_MAX_SLEW ?= 1.0
HOLD_SLACK_MARGIN ?= 0.08

# A diode counts for an SRAM pin or a gate that an SRAM drives within this distance (um), which leaves 10 um of halo
# and one legalization step.
MACRO_DIODE_REACH ?= 25

# Repair adds no clock gate, no hold cell and none of the flops that have no scan twin.
BACKEND_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 \
	sg13g2_sdfrbpq_2 sg13g2_IOPad*

# The SRAM views come from the kit's own library, whose Liberty gives read-data capacitance in pF.
BACKEND_ENV = \
	QT_QPA_PLATFORM=offscreen \
	FLOW_HOME=$(FLOW_HOME) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	MACRO_NAMES="$(BACKEND_MACROS)" \
	RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	FUNC_SDC=$(BACKEND_SDC) \
	FLOW_DIR=$(BACKEND_FLOW_DIR) \
	BACKEND_DIR=$(BACKEND_DIR) \
	REPORT_DIR=$(BACKEND_DIR)/reports \
	VIEWS_DIR=$(BACKEND_VIEWS_DIR) \
	PLACE_STAGE=$(BACKEND_PLACE_STAGE) \
	ROUTE_STAGE=$(FINISH_SOURCE) \
	MIN_ROUTING_LAYER=Metal2 \
	MAX_ROUTING_LAYER=Metal5 \
	DONT_USE_CELLS="$(BACKEND_DONT_USE)" \
	CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
	CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
	CTS_BUF_DISTANCE=$(CTS_BUF_DISTANCE) \
	SRAM_CLOCK_BUFFER=sg13g2_buf_4 \
	SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) \
	SRAM_CLOCK_REACH=$(SRAM_CLOCK_REACH) \
	CTS_BUFFERS="$(CTS_BUFFERS)" \
	CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
	CTS_TREE_BUFFER=$(CTS_TREE_BUFFER) \
	CTS_SINK_BUFFER=$(CTS_SINK_BUFFER) \
	CLOCK_TREE_BUFFER=$(CTS_TREE_BUFFER) \
	CLOCK_LEAF_BUFFER=$(CTS_SINK_BUFFER) \
	CLOCK_LEAF_BUFFERS="$(CLOCK_LEAF_BUFFERS)" \
	CLOCK_LEAF_DIAMETER=$(CLOCK_LEAF_DIAMETER) \
	CLOCK_GATE_DIAMETER=$(CLOCK_GATE_DIAMETER) \
	CLOCK_STANDIN_BUFFER=$(CLOCK_STANDIN_BUFFER) \
	CLOCK_TREE_SLEW=$(CLOCK_TREE_SLEW) \
	CLOCK_PORT_EARLY=$(CLOCK_PORT_EARLY) \
	CLOCK_SINK_SLEW=$(CLOCK_SINK_SLEW) \
	CLOCK_LEAF_RADIUS=$(CLOCK_LEAF_RADIUS) \
	ECO_CLOCK_SINK_SLEW=$(ECO_CLOCK_SINK_SLEW) \
	SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) \
	ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) \
	ROUTE_CAP_MARGIN=$(ROUTE_CAP_MARGIN) \
	ROUTE_MAX_SLEW=$(ROUTE_MAX_SLEW) \
	MAX_WIRE_LENGTH=$(MAX_WIRE_LENGTH) \
	HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
	MACRO_DIODE_REACH=$(MACRO_DIODE_REACH) \
	ANTENNA_CELL=sg13g2_antennanp \
	FILL_CELLS="sg13g2_fill_2 sg13g2_fill_1"

BACKEND_OPENROAD = $(BACKEND_ENV) openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit

.PHONY: cts grt route finish views eco area-growth

cts: $(BACKEND_FLOW_DIR)/4_cts.odb
grt: $(BACKEND_FLOW_DIR)/5_1_grt.odb
route: $(BACKEND_FLOW_DIR)/5_2_route.odb
finish: $(BACKEND_FLOW_DIR)/6_final.gds
eco: $(BACKEND_FLOW_DIR)/5_5_eco.odb

$(BACKEND_DIR)/reports $(BACKEND_DIR)/logs $(BACKEND_VIEWS_DIR):
	mkdir -p $@

# STAGES
$(BACKEND_FLOW_DIR)/4_cts.odb: $(BACKEND_FLOW_DIR)/$(BACKEND_PLACE_STAGE).odb flow/cts.tcl flow/clock_repair.tcl $(BACKEND_SCRIPTS) \
		| $(BACKEND_DIR)/reports $(BACKEND_DIR)/logs
	$(BACKEND_OPENROAD) -log $(BACKEND_DIR)/logs/4_cts.log flow/cts.tcl

$(BACKEND_FLOW_DIR)/5_1_grt.odb: $(BACKEND_FLOW_DIR)/4_cts.odb flow/route.tcl flow/macro_diodes.tcl $(BACKEND_SCRIPTS)
	ROUTE_STEP=global $(BACKEND_OPENROAD) -log $(BACKEND_DIR)/logs/5_1_grt.log flow/route.tcl

$(BACKEND_FLOW_DIR)/5_2_route.odb: $(BACKEND_FLOW_DIR)/5_1_grt.odb
	ROUTE_STEP=detailed $(BACKEND_OPENROAD) -log $(BACKEND_DIR)/logs/5_2_route.log flow/route.tcl

# ECO rounds: each starts from the one before it, routed, and touches far fewer nets
$(BACKEND_FLOW_DIR)/5_3_eco.odb: $(BACKEND_FLOW_DIR)/5_2_route.odb flow/eco.tcl flow/clock_repair.tcl flow/macro_diodes.tcl \
		$(BACKEND_SCRIPTS)
	ECO_STEP=extract ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco ECO_NAME=eco \
	  $(BACKEND_OPENROAD) -log $(BACKEND_DIR)/logs/5_3_eco_extract.log flow/eco.tcl
	ECO_STEP=repair ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco ECO_NAME=eco \
	  $(BACKEND_OPENROAD) -log $(BACKEND_DIR)/logs/5_3_eco.log flow/eco.tcl

$(BACKEND_FLOW_DIR)/5_4_eco.odb: $(BACKEND_FLOW_DIR)/5_3_eco.odb
	ECO_STEP=extract ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco ECO_NAME=eco2 \
	  $(BACKEND_OPENROAD) -log $(BACKEND_DIR)/logs/5_4_eco_extract.log flow/eco.tcl
	ECO_STEP=repair ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco ECO_NAME=eco2 \
	  $(BACKEND_OPENROAD) -log $(BACKEND_DIR)/logs/5_4_eco.log flow/eco.tcl

# Each round's repaired nets lose some slack once routed again (+0.185 ns repaired, -0.003 ns extracted in the second
# round of the 9602349 run), so a third round mends what the second leaves.
$(BACKEND_FLOW_DIR)/5_5_eco.odb: $(BACKEND_FLOW_DIR)/5_4_eco.odb
	ECO_STEP=extract ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco ECO_NAME=eco3 \
	  $(BACKEND_OPENROAD) -log $(BACKEND_DIR)/logs/5_5_eco_extract.log flow/eco.tcl
	ECO_STEP=repair ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco ECO_NAME=eco3 \
	  $(BACKEND_OPENROAD) -log $(BACKEND_DIR)/logs/5_5_eco.log flow/eco.tcl

# DRC repair: the kit's Metal and Via rules on the GDS of the routed database, the nets at each marker routed again,
# up to three rounds, else the stage fails (report 5_6_drc.rpt).
$(BACKEND_FLOW_DIR)/5_6_drc.odb: $(BACKEND_FLOW_DIR)/5_5_eco.odb flow/drc_repair.tcl flow/drc_repair.py $(BACKEND_SCRIPTS)
	$(BACKEND_ENV) $(PYTHON) flow/drc_repair.py --input 5_5_eco --output 5_6_drc --threads $(DRC_THREADS) \
	  --openroad "openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit" \
	  --report $(BACKEND_DIR)/reports/5_6_drc.rpt

BACKEND_FINAL := $(addprefix $(BACKEND_FLOW_DIR)/6_final,.odb .def .v .gds _slow.spef _typ.spef _fast.spef)

$(BACKEND_FINAL) &: $(BACKEND_FLOW_DIR)/$(FINISH_SOURCE).odb flow/finish.tcl flow/macro_diodes.tcl $(BACKEND_SCRIPTS)
	$(BACKEND_OPENROAD) -log $(BACKEND_DIR)/logs/6_final.log flow/finish.tcl

# HAND-OFF VIEWS
BACKEND_CORNERS := slow typ fast
BACKEND_VIEWS := $(foreach corner,$(BACKEND_CORNERS),$(BACKEND_VIEWS_DIR)/$(BACKEND_DESIGN)_$(corner).lib)

views: $(BACKEND_VIEWS) $(BACKEND_VIEWS_DIR)/$(BACKEND_DESIGN).lef \
	$(addprefix $(BACKEND_VIEWS_DIR)/$(BACKEND_DESIGN),.gds .v) \
	$(foreach corner,$(BACKEND_CORNERS),$(BACKEND_VIEWS_DIR)/$(BACKEND_DESIGN)_$(corner).spef)

$(BACKEND_VIEWS_DIR)/$(BACKEND_DESIGN)_%.lib: $(BACKEND_FINAL) flow/views.tcl | $(BACKEND_VIEWS_DIR)
	VIEW_CORNER=$* $(BACKEND_OPENROAD) -log $(BACKEND_DIR)/logs/views_$*.log flow/views.tcl

$(BACKEND_VIEWS_DIR)/$(BACKEND_DESIGN).lef: $(BACKEND_VIEWS_DIR)/$(BACKEND_DESIGN)_typ.lib ;

$(BACKEND_VIEWS_DIR)/$(BACKEND_DESIGN)_%.spef: $(BACKEND_FLOW_DIR)/6_final_%.spef | $(BACKEND_VIEWS_DIR)
	cp $< $@

$(BACKEND_VIEWS_DIR)/$(BACKEND_DESIGN).%: $(BACKEND_FLOW_DIR)/6_final.% | $(BACKEND_VIEWS_DIR)
	cp $< $@

# AREA GROWTH
# Standard-cell area from the placed to the final database, by the step that added each cell
area-growth: $(BACKEND_DIR)/reports/area_growth.txt

$(BACKEND_DIR)/reports/area_growth.txt: $(BACKEND_FLOW_DIR)/$(BACKEND_PLACE_STAGE).odb $(BACKEND_FLOW_DIR)/6_final.odb \
		scripts/cell_dump.tcl scripts/area_growth.py | $(BACKEND_DIR)/reports
	CELL_DUMP_DB=$(BACKEND_FLOW_DIR)/$(BACKEND_PLACE_STAGE).odb CELL_DUMP_OUT=$(BACKEND_DIR)/cells_placed.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/cell_dump.tcl > $(BACKEND_DIR)/logs/cells_placed.log
	CELL_DUMP_DB=$(BACKEND_FLOW_DIR)/6_final.odb CELL_DUMP_OUT=$(BACKEND_DIR)/cells_final.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/cell_dump.tcl > $(BACKEND_DIR)/logs/cells_final.log
	python3 scripts/area_growth.py $(BACKEND_DIR)/cells_placed.txt $(BACKEND_DIR)/cells_final.txt \
	  --placed-name $(BACKEND_PLACE_STAGE) --final-name 6_final > $@.tmp
	mv $@.tmp $@
	cat $@
