# Hand-off views of the final ijroc layout, after tools/flow.mk

VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_MODES := func shift
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_ROUTER = laypnr -threads $(NUM_CORES) -exit

# Mode of the timing models
VIEWS_MODEL_MODE := func
VIEWS_MODEL_SDC := $(VIEWS_WORK)/ijroc_$(VIEWS_MODEL_MODE)_model.sdc

# Parasitics
# Left empty, the router extracts the routed wires with the kit's rules, a single nominal
# model for all three corners. A folder of sign-off's parasitics of the same final DEF
# (slow_1p08V_125C.spef and so on) gives each corner its own, for example
#   VIEWS_SPEF_FROM=$PWD/build/signoff/ijroc/parasitics
VIEWS_SPEF_FROM ?=
VIEWS_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Libraries of each corner
VIEWS_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_BONDPAD_LIB := $(PROJECT_DIR)/views/bondpad_70x70.lib
VIEWS_LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib) $(VIEWS_BONDPAD_LIB)
VIEWS_LIBS_typ_1p20V_25C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIB)/$(sram)_typ_1p20V_25C.lib) $(VIEWS_BONDPAD_LIB)
VIEWS_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib) $(VIEWS_BONDPAD_LIB)

VIEW_FILES := $(VIEWS_DIR)/ijroc.gds $(VIEWS_DIR)/ijroc.lef $(VIEWS_DIR)/ijroc.v $(VIEWS_DIR)/ijroc_pg.v \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/ijroc_$(mode).sdc) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ijroc_$(corner).lib $(VIEWS_DIR)/ijroc_$(corner).spef)

.PHONY: views views-clean
.SECONDARY: $(VIEWS_MODEL_SDC)

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

views-clean:
	rm -rf $(VIEWS_DIR)

# GDS with seal ring and fill
$(VIEWS_DIR)/ijroc.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Netlists with and without supplies, and the LEF abstract with the bond pads
$(VIEWS_DIR)/ijroc.lef $(VIEWS_DIR)/ijroc.v $(VIEWS_DIR)/ijroc_pg.v &: $(LAST_ODB) \
		$(PROJECT_DIR)/flow/views_layout.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$(LAST_ODB) VIEWS_LEF=$(VIEWS_DIR)/ijroc.lef VIEWS_NETLIST=$(VIEWS_DIR)/ijroc.v \
		VIEWS_PG_NETLIST=$(VIEWS_DIR)/ijroc_pg.v \
		$(VIEWS_ROUTER) $(PROJECT_DIR)/flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/layout.log; exit 1)
	test -s $(VIEWS_DIR)/ijroc.lef && test -s $(VIEWS_DIR)/ijroc.v && test -s $(VIEWS_DIR)/ijroc_pg.v

# SDC of each mode, read at the slow corner as the flow reads it
$(VIEWS_DIR)/ijroc_%.sdc $(VIEWS_WORK)/ijroc_%_model.sdc: $(LAST_ODB) $(FLOW_SDC) \
		$(PROJECT_DIR)/flow/views_sdc.tcl
	mkdir -p $(VIEWS_WORK)
	IJROC_MODE=$* VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" VIEWS_DB=$(LAST_ODB) \
		VIEWS_CONSTRAINTS=$(FLOW_SDC) VIEWS_SDC=$(VIEWS_DIR)/ijroc_$*.sdc \
		VIEWS_MODEL_SDC=$(VIEWS_WORK)/ijroc_$*_model.sdc \
		$(VIEWS_ROUTER) $(PROJECT_DIR)/flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1)
	grep -q "^create_clock" $(VIEWS_DIR)/ijroc_$*.sdc

# Timing model and SPEF of each corner, one corner a session
VIEWS_TIMING = VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_DB=$(LAST_ODB) \
	VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) VIEWS_RC_RULES=$(VIEWS_RC_RULES) \
	VIEWS_SPEF=$(VIEWS_DIR)/ijroc_$*.spef VIEWS_LIB=$(VIEWS_DIR)/ijroc_$*.lib \
	$(VIEWS_ROUTER) $(PROJECT_DIR)/flow/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	|| (tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1)

ifeq ($(VIEWS_SPEF_FROM),)
$(VIEWS_DIR)/ijroc_%.lib $(VIEWS_DIR)/ijroc_%.spef: $(LAST_ODB) $(VIEWS_MODEL_SDC) \
		$(PROJECT_DIR)/flow/views_timing.tcl
	VIEWS_SPEF_IN= $(VIEWS_TIMING)
	test -s $(VIEWS_DIR)/ijroc_$*.spef && test -s $(VIEWS_DIR)/ijroc_$*.lib
else
$(VIEWS_DIR)/ijroc_%.spef: $(VIEWS_SPEF_FROM)/%.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/ijroc_%.lib: $(VIEWS_DIR)/ijroc_%.spef $(LAST_ODB) $(VIEWS_MODEL_SDC) \
		$(PROJECT_DIR)/flow/views_timing.tcl
	VIEWS_SPEF_IN=$< $(VIEWS_TIMING)
	test -s $@
endif
