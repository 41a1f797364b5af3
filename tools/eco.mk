# Release 1.1 ECO: synthesis of the patched copy by gatesyn, and the ECO stages by laypnr
# on the routed database of release 1.0 (mk/eco.mk sets the sources)

STDCELL_TYPICAL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco-synth eco-patch eco-function eco-route eco-gds eco-def eco-netlist

eco-synth: $(ECO_SYNTH_NETLIST)
eco-patch: $(ECO_PATCH_TCL)

# Synthesis as for release 1.0, on the patched copy
$(ECO_SYNTH_NETLIST): $(ECO_RTL_PATCHED) $(FLOW_SDC) $(PROJECT_DIR)/tools/synthesis.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SYNTH_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) IJROC_MODE=flow \
		gatesyn --run-record $(ECO_SYNTH_DIR)/run.json $(PROJECT_DIR)/tools/synthesis.tcl \
		$@ $(FLOW_SDC) $$(ls $(ECO_SRC)/rtl/*.v | sort) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(ECO_SYNTH_DIR)/synth.log

# New cones against the netlist that the release layout was built from
$(ECO_PATCH_TCL): $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL_DEF) $(PROJECT_DIR)/eco/netlist_patch.py
	python3 $(PROJECT_DIR)/eco/netlist_patch.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
		--layout $(FINAL_DEF) \
		--registers '$(ECO_REGISTERS)' --liberty $(STDCELL_TYPICAL_LIB) --tcl $@ \
		> $(ECO_BUILD)/netlist_patch.log 2>&1 || (cat $(ECO_BUILD)/netlist_patch.log; exit 1)
	grep -E "^(register inputs|old nets|nets of the old|gates)" $(ECO_BUILD)/netlist_patch.log

# The new logic on a copy of the release's final database, in a flow variant of its own
eco-function: $(ECO_VARIANT_RESULTS)/6_final.odb

$(ECO_VARIANT_RESULTS)/6_final.odb: $(RESULTS)/6_1_eco.odb $(ECO_PATCH_TCL) $(PROJECT_DIR)/eco/function_eco.tcl
	mkdir -p $(ECO_VARIANT_RESULTS)
	cp $(RESULTS)/6_1_eco.odb $(ECO_VARIANT_RESULTS)/6_0_release.odb
	cp $(RESULTS)/6_final.sdc $(ECO_VARIANT_RESULTS)/6_0_release.sdc
	rm -f $@
	ECO_PATCH=$(ECO_PATCH_TCL) ECO_SETUP_MARGIN=$(ECO_FUNCTION_SETUP_MARGIN) \
		$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) \
		RUN_SCRIPT=$(PROJECT_DIR)/eco/function_eco.tcl RUN_LOG_NAME_STEM=6_0_function_eco
	test -f $@
	cp $(ECO_VARIANT_RESULTS)/6_0_release.sdc $(ECO_VARIANT_RESULTS)/6_final.sdc

# Hold and electrical repair of release 1.0, again on the changed database
eco-route: $(ECO_VARIANT_RESULTS)/6_1_eco.odb

$(ECO_VARIANT_RESULTS)/6_1_eco.odb $(ECO_VARIANT_RESULTS)/6_1_eco.def &: $(ECO_VARIANT_RESULTS)/6_final.odb
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_ROOM=$(ECO_SETUP_ROOM) \
		ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS) ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
		ECO_BUFFER_CELL=$(ECO_BUFFER_CELL) ECO_SPEF="" \
		$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_1_eco
	test -f $(ECO_VARIANT_RESULTS)/6_1_eco.def

# GDS with seal ring and fill, as for release 1.0
eco-gds: $(ECO_FINAL_GDS)

$(ECO_GDS_RESULTS)/6_final.gds: $(ECO_VARIANT_RESULTS)/6_1_eco.def
	mkdir -p $(ECO_GDS_RESULTS) $(FLOW_BUILD)/logs/ihp-sg13g2/ijroc/$(ECO_VARIANT)_gds
	cp $< $(ECO_GDS_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT)_gds do-gds

$(ECO_FINAL_GDS): $(ECO_GDS_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/density_fill.py
	mkdir -p $(ECO_GDS_WORK)
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
		-rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd input=$< \
		-rd output=$(ECO_GDS_WORK)/sealed.gds > $(ECO_GDS_WORK)/sealring.log 2>&1
	klayout -b -r $(PROJECT_DIR)/flow/density_fill.py -rd input=$(ECO_GDS_WORK)/sealed.gds \
		-rd output=$(ECO_GDS_WORK)/density_fill.gds > $(ECO_GDS_WORK)/density_fill.log 2>&1
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ \
		-rd no_activ -rd no_metal $(ECO_GDS_WORK)/density_fill.gds > $(ECO_GDS_WORK)/top_metal_fill.log 2>&1

# Final DEF and netlist of the ECO
eco-def: $(ECO_FINAL_DEF)
eco-netlist: $(ECO_NETLIST)

$(ECO_FINAL_DEF): $(ECO_VARIANT_RESULTS)/6_1_eco.def
	cp $< $@

$(ECO_NETLIST): $(ECO_VARIANT_RESULTS)/6_1_eco.odb
	NETLIST_FROM=$< NETLIST_TO=$@ laypnr -exit $(PROJECT_DIR)/tools/write_verilog.tcl \
		> $(ECO_BUILD)/write_verilog_final.log 2>&1
