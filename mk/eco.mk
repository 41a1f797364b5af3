# Release 1.1, a functional change made as an ECO on the routed database of release 1.0
#
# The release's RTL, bench, constraints and flow scripts stay as they are, so the targets
# above still rebuild release 1.0. The change lives in eco/: patches to the RTL and the
# bench, which are applied to a copy under build/eco/src, the script that carries the new
# logic into the routed database, and the ECO's own sign-off configuration.

ECO_BUILD := $(PROJECT_DIR)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_PATCH ?= $(PROJECT_DIR)/eco/rtl.patch
ECO_BENCH_PATCH ?= $(PROJECT_DIR)/eco/bench.patch
ECO_RTL_PATCHED := $(ECO_SRC)/rtl.patched
ECO_BENCH_PATCHED := $(ECO_SRC)/bench.patched
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/ijroc.v
ECO_PATCH_TCL := $(ECO_BUILD)/netlist_patch.tcl
ECO_VARIANT := release_1_1
ECO_VARIANT_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/ijroc/$(ECO_VARIANT)
ECO_GDS_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/ijroc/$(ECO_VARIANT)_gds
ECO_FINAL_DEF := $(ECO_BUILD)/ijroc.def
ECO_FINAL_GDS := $(ECO_BUILD)/ijroc.gds
ECO_NETLIST := $(ECO_BUILD)/ijroc_final.v
ECO_GDS_WORK := $(ECO_BUILD)/gds

# Registers whose next state the change may alter: the register file's read data alone.
# Every other register keeps its cone from release 1.0, which the equivalence check of the
# ECO's sign-off proves against the new netlist.
ECO_REGISTERS := u_core\.u_config_registers\.read_data\[[0-9]+\].*

# Setup margin of the new cones when they are repaired at placement, against the error of
# the placement estimate
ECO_FUNCTION_SETUP_MARGIN ?= 0.3

.PHONY: eco-sources
eco-sources: $(ECO_RTL_PATCHED) $(ECO_BENCH_PATCHED)

$(ECO_RTL_PATCHED): $(ECO_RTL_PATCH) $(RTL_FILES)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r $(PROJECT_DIR)/rtl $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	touch $@

$(ECO_BENCH_PATCHED): $(ECO_BENCH_PATCH) $(wildcard $(PROJECT_DIR)/tb/* $(PROJECT_DIR)/model/*)
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r $(PROJECT_DIR)/tb $(PROJECT_DIR)/model $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	touch $@

# Whole sign-off of the ECO from a clean checkout: the release layout, the ECO stages, the
# sign-off command on the ECO's configuration, and the own checks on the ECO's views
ECO_SIGNOFF_OUT := build/signoff/ijroc_eco
ECO_PARASITICS := $(ECO_SIGNOFF_OUT)/parasitics

.PHONY: eco-signoff eco-signoff-run eco-own eco-picture

eco-signoff:
	$(MAKE) --no-print-directory gds final-def eco-sources
	$(MAKE) --no-print-directory eco-gds eco-def eco-netlist eco-picture
	$(MAKE) --no-print-directory eco-signoff-run; \
	status=$$?; \
	$(MAKE) --no-print-directory eco-own || status=1; \
	exit $$status

eco-signoff-run:
	signoff run signoff/ijroc_eco.toml -j $(NUM_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

eco-own:
	$(MAKE) --no-print-directory scan-check SCAN_DEF=$(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_NETLIST) SCAN_BUILD=$(ECO_BUILD)/scan
	$(MAKE) --no-print-directory own-checks \
		LAYOUT_DEF=$(ECO_FINAL_DEF) LAYOUT_GDS=$(ECO_FINAL_GDS) LAYOUT_NETLIST=$(ECO_NETLIST) \
		LAYOUT_SPEF_SLOW=$(ECO_PARASITICS)/slow_1p08V_125C.spef \
		LAYOUT_SPEF_TYPICAL=$(ECO_PARASITICS)/typ_1p20V_25C.spef \
		LAYOUT_SPEF_FAST=$(ECO_PARASITICS)/fast_1p32V_m40C.spef \
		FINAL_NETLIST=$(ECO_FINAL_DEF) CELLS_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) \
		RESET_NETLIST=$(ECO_SYNTH_NETLIST) \
		IR_BUILD=$(ECO_BUILD)/ir OWN_BUILD=$(ECO_BUILD)/own-checks
	$(MAKE) --no-print-directory mode-reports SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
		MODE_REPORT=$(ECO_BUILD)/reports/timing_by_mode.txt

# The release 1.0 bench as it stands, on both netlists of release 1.1, from three random
# starts and from all ones
.PHONY: eco-release-bench
eco-release-bench:
	signoff run signoff/ijroc_eco_release_bench.toml --only gatesim -j $(NUM_CORES) \
		--out build/signoff/ijroc_eco_release_bench

# Picture of the changed area: added cells red, removed ones amber, macros blue
ECO_PICTURE := $(ECO_BUILD)/ijroc_eco_area.png
SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

eco-picture: $(ECO_FINAL_DEF) $(FINAL_DEF)
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/picture_area.py --start $(FINAL_DEF) --final $(ECO_FINAL_DEF) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
		$(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
		--png $(ECO_PICTURE)

# The kit's DRC with its extra rules, once on the ECO's GDS
# Sign-off leaves the extra rules out, as at release 1.0. Their deck runs on about one core
# for three hours on this die, so this target stays outside eco-signoff.
ECO_EXTRA_DRC := $(ECO_BUILD)/extra-drc
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: eco-extra-drc
eco-extra-drc: $(ECO_FINAL_GDS)
	rm -rf $(ECO_EXTRA_DRC)
	mkdir -p $(ECO_EXTRA_DRC)
	cp $< $(ECO_EXTRA_DRC)/ijroc_eco.gds
	python3 $(KIT_DRC)/run_drc.py --path=$(ECO_EXTRA_DRC)/ijroc_eco.gds --topcell=ijroc \
		--run_dir=$(ECO_EXTRA_DRC) --mp=4 --no_density > $(ECO_EXTRA_DRC)/run_drc.log 2>&1; \
	status=$$?; \
	tail -5 $(ECO_EXTRA_DRC)/run_drc.log; \
	exit $$status

# Hand-off views of release 1.1, made as for release 1.0 from the ECO's final database
# ECO_VIEWS_SPEF_FROM gives sign-off's parasitics of the ECO, as VIEWS_SPEF_FROM does.
ECO_VIEWS_DIR := $(ECO_BUILD)/views
ECO_VIEWS_SPEF_FROM ?=

.PHONY: eco-views
eco-views: $(ECO_FINAL_GDS) $(ECO_VARIANT_RESULTS)/6_1_eco.odb
	mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_FINAL_GDS) $(ECO_VIEWS_DIR)/ijroc.gds
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO_VIEWS_DIR) \
		LAST_ODB=$(ECO_VARIANT_RESULTS)/6_1_eco.odb VIEWS_SPEF_FROM=$(ECO_VIEWS_SPEF_FROM)
