# Release 2.3: the metal-only change on release 2.2's final layout, by laypnr
# The plan (scripts/metal_change_plan.py) turns into connections on the start DEF, the
# changed nets are routed with every other wire held (flow/metal_change.tcl), and their
# wires are spliced into the start DEF (scripts/splice_def.py).

METAL_CHANGE_START := $(RELEASE_2_2_DEF)
METAL_CHANGE_START_CHAINS := $(RELEASE_2_2_TREE)/build/flow/reports/ihp-sg13g2/ijroc/base/scan_chains.txt
METAL_CHANGE_BOTTOM_LAYER ?= Metal1
METAL_CHANGE_TOP_LAYER ?= Metal4
METAL_CHANGE_LEFS := $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
METAL_CHANGE_VARIANT_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/ijroc/metal_change

# Scan chains of the change, which replace those that the flow stitched
METAL_CHANGE_CHAINS := $(METAL_CHANGE_BUILD)/scan_chains.txt

.PHONY: metal-change

metal-change: $(METAL_CHANGE_BUILD)/ijroc.def

$(METAL_CHANGE_START_CHAINS): $(METAL_CHANGE_START)

$(METAL_CHANGE_BUILD)/connections.tcl $(METAL_CHANGE_BUILD)/roles.json $(METAL_CHANGE_BUILD)/scan_chains.txt &: \
		$(METAL_CHANGE_START) $(METAL_CHANGE_START_CHAINS) $(PROJECT_DIR)/scripts/metal_change_plan.py
	mkdir -p $(METAL_CHANGE_BUILD)
	python3 $(PROJECT_DIR)/scripts/metal_change_plan.py --def $(METAL_CHANGE_START) \
		--chains $(METAL_CHANGE_START_CHAINS) --tcl $(METAL_CHANGE_BUILD)/connections.tcl \
		--roles $(METAL_CHANGE_BUILD)/roles.json --chains-out $(METAL_CHANGE_BUILD)/scan_chains.txt \
		> $(METAL_CHANGE_BUILD)/plan.log 2>&1 || (cat $(METAL_CHANGE_BUILD)/plan.log; exit 1)
	tail -2 $(METAL_CHANGE_BUILD)/plan.log

$(METAL_CHANGE_BUILD)/patched.def $(METAL_CHANGE_BUILD)/routed_scratch.def $(METAL_CHANGE_BUILD)/rerouted.txt &: \
		$(METAL_CHANGE_BUILD)/connections.tcl $(PROJECT_DIR)/flow/metal_change.tcl
	cd $(METAL_CHANGE_BUILD) && PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(METAL_CHANGE_LEFS)" \
		NUM_CORES=$(NUM_CORES) METAL_CHANGE_START=$(METAL_CHANGE_START) \
		METAL_CHANGE_CONNECTIONS=$(METAL_CHANGE_BUILD)/connections.tcl \
		METAL_CHANGE_NETS=$(METAL_CHANGE_BUILD)/rerouted.txt \
		METAL_CHANGE_PATCHED=$(METAL_CHANGE_BUILD)/patched.def \
		METAL_CHANGE_BOTTOM_LAYER=$(METAL_CHANGE_BOTTOM_LAYER) METAL_CHANGE_TOP_LAYER=$(METAL_CHANGE_TOP_LAYER) \
		METAL_CHANGE_DRC=$(METAL_CHANGE_BUILD)/route_drc.rpt \
		METAL_CHANGE_ROUTED=$(METAL_CHANGE_BUILD)/routed_scratch.def \
		laypnr -exit $(PROJECT_DIR)/flow/metal_change.tcl > $(METAL_CHANGE_BUILD)/route.log 2>&1 \
		|| (tail -20 $(METAL_CHANGE_BUILD)/route.log; exit 1)
	grep -E "^metal change:|^Total wire length" $(METAL_CHANGE_BUILD)/route.log

$(METAL_CHANGE_BUILD)/ijroc.def: $(METAL_CHANGE_START) $(METAL_CHANGE_BUILD)/patched.def $(METAL_CHANGE_BUILD)/routed_scratch.def \
		$(METAL_CHANGE_BUILD)/rerouted.txt $(PROJECT_DIR)/scripts/splice_def.py
	python3 $(PROJECT_DIR)/scripts/splice_def.py --start $(METAL_CHANGE_START) \
		--patched $(METAL_CHANGE_BUILD)/patched.def \
		--routed $(METAL_CHANGE_BUILD)/routed_scratch.def --nets $(METAL_CHANGE_BUILD)/rerouted.txt \
		--drc $(METAL_CHANGE_BUILD)/route_drc.rpt --output $@

$(METAL_CHANGE_BUILD)/ijroc.odb: $(METAL_CHANGE_BUILD)/ijroc.def $(PROJECT_DIR)/flow/metal_change_database.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(METAL_CHANGE_LEFS)" METAL_CHANGE_DEF=$< \
		METAL_CHANGE_ANTENNA=$(METAL_CHANGE_BUILD)/antenna.rpt METAL_CHANGE_ODB=$@ \
		laypnr -exit $(PROJECT_DIR)/flow/metal_change_database.tcl > $(METAL_CHANGE_BUILD)/database.log 2>&1 \
		|| (tail -20 $(METAL_CHANGE_BUILD)/database.log; exit 1)

# The flow streams a variant's 6_final.def, so the changed DEF is streamed from a variant of
# its own
$(METAL_CHANGE_VARIANT_RESULTS)/6_final.gds: $(METAL_CHANGE_BUILD)/ijroc.def
	mkdir -p $(METAL_CHANGE_VARIANT_RESULTS) $(FLOW_BUILD)/logs/ihp-sg13g2/ijroc/metal_change
	cp $< $(METAL_CHANGE_VARIANT_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=metal_change do-gds
