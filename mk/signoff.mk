# Whole sign-off from a clean checkout: the layout to GDS, the sign-off command, and the
# project's own checks on the final views

SIGNOFF_OUT := build/signoff/ijroc
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics

# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-run signoff-own mode-reports

signoff:
	$(MAKE) --no-print-directory gds final-def
	$(MAKE) --no-print-directory signoff-run; \
	status=$$?; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/ijroc.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The own checks read the sign-off run's extracted parasitics, and the IR drop check runs
# both modes' workloads on the routed netlist. CONTROL bit 4 changed the function in release
# 2.3, so release 1.1's RTL is no longer an equivalent reference.
signoff-own:
	$(MAKE) --no-print-directory scan-check SCAN_DEF=$(FINAL_DEF)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ROUTED_NETLIST)
	$(MAKE) --no-print-directory own-checks \
		LAYOUT_DEF=$(FINAL_DEF) LAYOUT_GDS=$(FINAL_GDS) LAYOUT_NETLIST=$(ROUTED_NETLIST) \
		LAYOUT_SPEF_SLOW=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
		LAYOUT_SPEF_TYPICAL=$(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef \
		LAYOUT_SPEF_FAST=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef \
		FINAL_NETLIST=$(FINAL_DEF)
	$(MAKE) --no-print-directory mode-reports

# Worst setup and hold ends of each mode from the sign-off run's tables. The full path
# reports stay in the run's timing/MODE/CORNER folders, and the IR reports of both modes
# in build/ir.
mode-reports:
	mkdir -p build/reports
	python3 scripts/timing_excerpt.py $(SIGNOFF_OUT) --count 10 \
		--source "$(SIGNOFF_OUT), commit $(shell git rev-parse --short HEAD)" > build/reports/timing_by_mode.txt

# The kit's DRC with its extra and recommended rules on the final GDS, outside sign-off
# The extra-rules deck runs on about one core for some three hours at this size. Density
# is left out, since sign-off's DRC checks it on the same GDS.
EXTRA_DRC_GDS ?= $(FINAL_GDS)
EXTRA_DRC := build/extra-drc
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: extra-drc
extra-drc: $(EXTRA_DRC_GDS)
	rm -rf $(EXTRA_DRC)
	mkdir -p $(EXTRA_DRC)
	cp $< $(EXTRA_DRC)/ijroc.gds
	python3 $(KIT_DRC)/run_drc.py --path=$(EXTRA_DRC)/ijroc.gds --topcell=ijroc \
		--run_dir=$(EXTRA_DRC) --mp=4 --no_density > $(EXTRA_DRC)/run_drc.log 2>&1; \
	status=$$?; \
	tail -5 $(EXTRA_DRC)/run_drc.log; \
	exit $$status

# Markers of that run by rule and by the cell that they lie in, top-level markers placed in
# the cell under them on the final DEF
SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: extra-drc-markers
extra-drc-markers:
	python3 scripts/drc_markers.py $(EXTRA_DRC) --def $(FINAL_DEF) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
		--lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
		--lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
		--lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef > $(EXTRA_DRC)/markers.txt; \
	status=$$?; \
	cat $(EXTRA_DRC)/markers.txt; \
	exit $$status

# The same rules on a window of the final GDS, flat, for a quick look at one area
# EXTRA_DRC_WINDOW gives the window in um as x1,y1,x2,y2.
EXTRA_DRC_WINDOW ?= 400,800,1600,1600
EXTRA_DRC_CUT := build/extra-drc-window

.PHONY: extra-drc-window
extra-drc-window: $(EXTRA_DRC_GDS)
	rm -rf $(EXTRA_DRC_CUT)
	mkdir -p $(EXTRA_DRC_CUT)
	klayout -b -r scripts/clip_gds.py -rd input=$< -rd output=$(EXTRA_DRC_CUT)/ijroc.gds \
		-rd box=$(EXTRA_DRC_WINDOW) > $(EXTRA_DRC_CUT)/clip.log 2>&1
	python3 $(KIT_DRC)/run_drc.py --path=$(EXTRA_DRC_CUT)/ijroc.gds --topcell=ijroc \
		--run_dir=$(EXTRA_DRC_CUT) --mp=1 --density_thr=1 --no_density > $(EXTRA_DRC_CUT)/run_drc.log 2>&1; \
	status=$$?; \
	tail -5 $(EXTRA_DRC_CUT)/run_drc.log; \
	exit $$status
