# Synthesis by gatesyn and layout by laypnr in OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
NUM_CORES ?= 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

RTL_FILES := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
FLOW_SDC := $(PROJECT_DIR)/constraints/ijroc.sdc
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ijroc.v
RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/ijroc/base

# The netlist and the SDC are copied in as the flow's synthesis results, and -o keeps make
# from running its own synthesis on them. Since -o also hides their dates, a new netlist
# removes the flow's first database, and every later stage follows from that.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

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

$(RESULTS)/3_place.odb: $(RESULTS)/1_2_yosys.v $(wildcard $(PROJECT_DIR)/flow/*.tcl $(PROJECT_DIR)/flow/config.mk)
	$(ORFS) place

cts route finish: place
	$(ORFS) $@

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
