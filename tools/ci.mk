# Landing checks

CI_BUILD ?= build
CI_LOGS := $(CI_BUILD)/ci-logs
CI_PIECES := signoff flow triplication equivalence early floorplan floorplan-test scan unit

.PHONY: ci $(addprefix ci-,$(CI_PIECES))

# Every piece runs even after a failure, and the last line counts them.
ci:
	@mkdir -p $(CI_LOGS); \
	passed=0; \
	failed=0; \
	for piece in $(CI_PIECES); do \
		echo "== $$piece"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$piece; then \
			verdict=PASS; \
			passed=$$((passed + 1)); \
		else \
			verdict=FAIL; \
			failed=$$((failed + 1)); \
		fi; \
		echo "$$verdict  $$piece in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_LOGS)/summary; \
	test $$failed -eq 0

# Sign-off on the sources
ci-signoff:
	signoff run signoff/ijroc.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
		--out $(CI_BUILD)/signoff-ci

# Synthesis, floorplan and placement, then the placed design in each sign-off mode
FLOW_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/ijroc/base

ci-flow:
	mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory place > $(CI_LOGS)/flow.log 2>&1 \
		|| (tail -30 $(CI_LOGS)/flow.log; exit 1)
	grep -E "^(cells|registers|worst slack) " $(SYNTH_DIR)/synth.log
	grep -E "\[WARNING STA-[0-9]+\].*(not found|does nothing)" $(FLOW_LOGS)/*.log; test $$? -eq 1
	for mode in func shift; do \
		CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(FLOW_SDC) IJROC_MODE=$$mode \
		laypnr -threads $(NUM_CORES) -exit $(PROJECT_DIR)/flow/check_place.tcl \
		> $(CI_LOGS)/check_place_$$mode.log 2>&1; \
		status=$$?; \
		grep -E "^(FAIL|PASS) " $(CI_LOGS)/check_place_$$mode.log; \
		test $$status -eq 0 || exit 1; \
	done

# Independence of the triplicated copies in the synthesized netlist, fault injection on the
# RTL and that netlist, and both triplication checks on their bad inputs
ci-triplication: $(PLACED_DEF)
	$(MAKE) --no-print-directory check-independence
	$(MAKE) --no-print-directory fault-injection
	SYNTH_NETLIST=$(SYNTH_NETLIST) LAYOUT_DEF=$(PLACED_DEF) OWN_TESTS_BUILD_DIR=$(CI_BUILD)/own-tests \
		bash $(PROJECT_DIR)/tests/own_checks/run_independence_bad.sh

# Equivalence of the placed netlist with the RTL, and of the admission window with release
# 2.3's expression
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below. It would compare the pad cells at their pins
# alone, which keeps the held test pins out of the core, so both designs take the pads'
# Liberty functions as Verilog instead.
CI_EQUIVALENCE := $(CI_BUILD)/ci-equivalence
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
REFERENCE_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(SRAM_KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_KIT)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

ci-equivalence: $(RESULTS)/3_place.odb
	rm -rf $(CI_EQUIVALENCE)
	mkdir -p $(CI_EQUIVALENCE)/inputs
	NETLIST_FROM=$< NETLIST_TO=$(CI_EQUIVALENCE)/inputs/netlist.v \
		laypnr -exit $(PROJECT_DIR)/tools/eqcheck/write_netlist.tcl > $(CI_EQUIVALENCE)/netlist.log 2>&1
	gatesyn ref --top ijroc $(addprefix --lib ,$(REFERENCE_LIBS)) --threads $(NUM_CORES) \
		-o $(CI_EQUIVALENCE)/inputs/reference.v --findings $(CI_EQUIVALENCE)/inputs/findings.txt \
		$(RTL_FILES) > $(CI_EQUIVALENCE)/reference.log 2>&1
	cp $(PROJECT_DIR)/tools/eqcheck/pads.v $(CI_EQUIVALENCE)/inputs/
	sed -e "s|@PLATFORM_DIR@|$(PLATFORM_DIR)|" -e "s|@SRAM_DIR@|$(SRAM_KIT)|" -e "s|@THREADS@|$(NUM_CORES)|" \
		$(PROJECT_DIR)/tools/eqcheck/ijroc.yaml > $(CI_EQUIVALENCE)/job.yaml
	cd "$$(realpath $(CI_EQUIVALENCE))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; \
		grep "Verdict" eqcheck.out | cut -c1-300; \
		exit $$status
	$(MAKE) --no-print-directory equivalence-admission

# Unit benches and the reset-domain check of the RTL
ci-unit:
	$(MAKE) --no-print-directory unit > $(CI_LOGS)/unit.log 2>&1 || (tail -30 $(CI_LOGS)/unit.log; exit 1)
	tail -n 25 $(CI_LOGS)/unit.log
	$(MAKE) --no-print-directory own-reset-domains

# Sign-off's early check on the placed DEF
ci-early: $(PLACED_DEF)
	signoff run signoff/ijroc.toml --early $< -j $(NUM_CORES) --out $(CI_BUILD)/signoff-early-ci

# Floorplan and scan targets, and the floorplan check on its bad input
ci-floorplan:
	$(MAKE) --no-print-directory floorplan-check

ci-floorplan-test:
	$(MAKE) --no-print-directory floorplan-check-test

# Scan chains of the placed design, and the chain check on its bad inputs
ci-scan:
	$(MAKE) --no-print-directory scan-check scan-check-test
