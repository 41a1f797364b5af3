# Synthesis by gatesyn and layout by laypnr in OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
# Layout runs repeat exactly only at one thread count, and the recorded runs used eight.
NUM_CORES ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

RTL_FILES := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
FLOW_SDC := $(PROJECT_DIR)/constraints/ijroc.sdc
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ijroc.v
RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/ijroc/base
ECO_SCRIPT := $(PROJECT_DIR)/flow/eco.tcl

# The netlist and the SDC are copied in as the flow's synthesis results, and -o keeps make
# from running its own synthesis on them. Since -o also hides their dates, a new netlist
# removes the flow's first database, and every later stage follows from that.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	CTS_ARGS="$(CTS_ARGS)" \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Clock tree options
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. These flags
# replace CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so the fanout limit of 8 is repeated.
CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25

.PHONY: synth floorplan place cts route finish flow-clean

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FLOW_SDC) $(PROJECT_DIR)/tools/synthesis.tcl
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) IJROC_MODE=flow \
		gatesyn --run-record $(SYNTH_DIR)/run.json $(PROJECT_DIR)/tools/synthesis.tcl \
		$@ $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYNTH_DIR)/synth.log

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

floorplan: $(RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

place: $(RESULTS)/3_place.odb

# The ECO script follows the routed design, not placement. The flow's own make follows only
# the netlist, so the first floorplan database is removed whenever a hook or a setting
# changes, and every stage after it runs again.
$(RESULTS)/3_place.odb: $(RESULTS)/1_2_yosys.v $(filter-out $(ECO_SCRIPT),$(wildcard $(PROJECT_DIR)/flow/*.tcl $(PROJECT_DIR)/flow/config.mk))
	rm -f $(RESULTS)/2_1_floorplan.odb
	$(ORFS) place

# Clock tree, routing and finishing
# Each stage runs again when its input database or its own hooks change. The ORFS do-
# targets run a stage unconditionally, since make decides here.
.PHONY: grt gds final-def
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(PROJECT_DIR)/flow/clock_tree.tcl \
		$(PROJECT_DIR)/flow/post_cts.tcl
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(PROJECT_DIR)/flow/global_route.tcl \
		$(PROJECT_DIR)/flow/routing_layers.tcl
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The stages write their DEF beside the database, so each pair is one grouped target, and
# a later stage sees the DEF as new whenever its database is.
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def &: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

# Hold and electrical ECO on the routed design
# flow/eco.tcl puts delay cells before the hold ends that the fast corner shows within
# ECO_HOLD_MARGIN, resizes or buffers (ECO_BUFFER_CELL) the drivers of nets over a slew,
# capacitance or fanout limit, routes them and fills again. ECO_SPEF takes sign-off's
# parasitics as corner=file pairs with absolute paths, for example
#   ECO_SPEF="fast=$PWD/build/so/parasitics/fast_1p32V_m40C.spef slow=$PWD/build/so/parasitics/slow_1p08V_125C.spef"
# and without it the stage extracts the routed wires itself. The DEF is written before any
# extraction. The flow's GDS step streams a variant's 6_final.def, so the ECO's DEF is
# streamed from a variant of its own.
#
# The stage's own extraction reads hold at the SRAM data pins about 20 ps better than
# sign-off's (R4: 0.030 against 0.011 ns on A_DIN[34] of lane 2), so it repairs to 50 ps.
# The ECO also runs again when this file changes, since its settings live here.
ECO_HOLD_MARGIN ?= 0.05
ECO_SETUP_ROOM ?= 0.5
ECO_HOLD_ROUNDS ?= 3
ECO_DELAY_CELL ?= sg13g2_dlygate4sd1_1
ECO_BUFFER_CELL ?= sg13g2_buf_4
ECO_SPEF ?=
ECO_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/ijroc/eco

.PHONY: eco
eco: $(RESULTS)/6_1_eco.odb

$(RESULTS)/6_1_eco.odb $(RESULTS)/6_1_eco.def &: $(RESULTS)/6_final.odb $(ECO_SCRIPT) \
		$(PROJECT_DIR)/tools/flow.mk
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_ROOM=$(ECO_SETUP_ROOM) \
		ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS) ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
		ECO_BUFFER_CELL=$(ECO_BUFFER_CELL) ECO_SPEF="$(ECO_SPEF)" \
		$(ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_1_eco

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_1_eco.def
	mkdir -p $(ECO_RESULTS) $(FLOW_BUILD)/logs/ihp-sg13g2/ijroc/eco
	cp $< $(ECO_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=eco do-gds

# Final database
# The last stage's DEF and stream: the ECO's where the flow has one.
ifneq ($(wildcard $(ECO_SCRIPT)),)
LAST_ODB := $(RESULTS)/6_1_eco.odb
LAST_DEF := $(RESULTS)/6_1_eco.def
LAST_GDS := $(ECO_RESULTS)/6_final.gds
else
LAST_ODB := $(RESULTS)/6_final.odb
LAST_DEF := $(RESULTS)/6_final.def
LAST_GDS := $(RESULTS)/6_final.gds
endif

# GDS with seal ring and fill
# The flow streams the routed DEF with the cells' layouts. The kit's scripts then add the
# seal ring and the top metal fill, and flow/density_fill.py the Activ, GatPoly and Metal1
# to Metal5 fill, all in the top cell.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
DIE_AREA ?= $(shell sed -n 's/^export DIE_AREA = //p' $(PROJECT_DIR)/flow/config.mk)
DIE_SIZE := $(word 3,$(DIE_AREA))
FINAL_GDS := $(FLOW_BUILD)/ijroc.gds
FINAL_DEF := $(FLOW_BUILD)/ijroc.def
GDS_WORK := $(FLOW_BUILD)/gds

gds: $(FINAL_GDS)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

$(FINAL_GDS): $(LAST_GDS) $(PROJECT_DIR)/flow/density_fill.py
	mkdir -p $(GDS_WORK)
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
		-rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd input=$< \
		-rd output=$(GDS_WORK)/sealed.gds > $(GDS_WORK)/sealring.log 2>&1
	klayout -b -r $(PROJECT_DIR)/flow/density_fill.py -rd input=$(GDS_WORK)/sealed.gds \
		-rd output=$(GDS_WORK)/density_fill.gds > $(GDS_WORK)/density_fill.log 2>&1
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ \
		-rd no_activ -rd no_metal $(GDS_WORK)/density_fill.gds > $(GDS_WORK)/top_metal_fill.log 2>&1

# Picture of the routed layout
ROUTED_PNG := $(FLOW_BUILD)/ijroc_routed.png

.PHONY: picture-routed
picture-routed: $(FINAL_DEF)
	PICTURE_DEF=$< PICTURE_PNG=$(ROUTED_PNG) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit $(PROJECT_DIR)/flow/picture.tcl > $(FLOW_BUILD)/picture_routed.log 2>&1

# Final DEF for sign-off, which cannot read the flow's database. It is the DEF that the
# GDS was streamed from, written before extraction.
final-def: $(FINAL_DEF)

$(FINAL_DEF): $(LAST_DEF)
	cp $< $@

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports

# Placed views
# laypnr's database is passed on as DEF: signoff's early check and the picture read that.
PLACED_DEF := $(FLOW_BUILD)/ijroc_placed.def
PLACED_PNG := $(FLOW_BUILD)/ijroc_placed.png

.PHONY: placed-def picture early timing-place

placed-def: $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS)/3_place.odb
	DEF_FROM=$< DEF_TO=$@ laypnr -exit $(PROJECT_DIR)/tools/write_def.tcl > $(FLOW_BUILD)/write_def.log 2>&1

picture: $(PLACED_DEF)
	PICTURE_DEF=$< PICTURE_PNG=$(PLACED_PNG) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit $(PROJECT_DIR)/flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

early: $(PLACED_DEF)
	signoff run signoff/ijroc.toml --early $< --out build/signoff-early

# Slow-corner timing of the placed design, in each mode
timing-place: $(RESULTS)/3_place.odb
	for mode in func shift; do \
		TIMING_DB=$< TIMING_SDC=$(FLOW_SDC) IJROC_MODE=$$mode \
		laypnr -threads $(NUM_CORES) -exit $(PROJECT_DIR)/flow/report_timing.tcl \
		> $(FLOW_BUILD)/timing_place_$$mode.log 2>&1 || exit 1; \
		grep -E "^(mode|tns|wns|worst slack)" $(FLOW_BUILD)/timing_place_$$mode.log; \
	done
