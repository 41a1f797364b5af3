# Release 2.2's testbench, unchanged, on this tree's RTL and on the final netlist
# The bench, its model and its run list come from the release commit. The RTL runs are built
# and judged as sign-off does it: Verilator, +period_ns of the core clock added last, and a
# pass only when the last line is BENCH PASS with no failure printed before it. The netlist
# runs go to the four-state simulator, since Verilator takes hours to compile the netlist.

include $(PROJECT_DIR)/tools/simulation.mk

BENCH_2_2_COMMIT := 0bb5940
BENCH_2_2_BUILD := $(PROJECT_DIR)/build/bench-release-2.2
BENCH_2_2_SOURCE := $(BENCH_2_2_BUILD)/source
FINAL_NETLIST_V ?= $(PROJECT_DIR)/build/flow/ijroc_final.v

# Runs on the netlist, by their place in the release's run list (1 to 12)
BENCH_2_2_NETLIST_RUNS ?= 1 2 3 4 5 6 7 8 9 10 11 12

# Build threads of each Verilator build
BENCH_2_2_JOBS ?= 4

BENCH_2_2_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_2_2_LIBERTY = $(BENCH_2_2_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BENCH_2_2_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-ASSIGNIN -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-assign unique --x-initial unique -j $(BENCH_2_2_JOBS) --build-jobs $(BENCH_2_2_JOBS)
BENCH_2_2_MEMORIES = $(BENCH_2_2_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_2_2_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH_2_2_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# Bench files, include folders and runs of a design.json
BENCH_2_2_JSON = python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
	print("\n".join(sys.argv[3] + entry for entry in bench[sys.argv[2]]))'

.PHONY: bench-release-2.2 bench-release-2.2-rtl bench-release-2.2-netlist bench-release-2.2-source

# Both halves always run, and the target fails if either does
bench-release-2.2:
	@status=0; \
	$(MAKE) --no-print-directory bench-release-2.2-rtl || status=1; \
	$(MAKE) --no-print-directory bench-release-2.2-netlist || status=1; \
	exit $$status

bench-release-2.2-source:
	@git -C $(PROJECT_DIR) cat-file -e $(BENCH_2_2_COMMIT)^{commit} 2>/dev/null \
		|| (echo "commit $(BENCH_2_2_COMMIT) is missing from this clone, which may be shallow"; exit 1)
	rm -rf $(BENCH_2_2_SOURCE)
	mkdir -p $(BENCH_2_2_SOURCE)
	git -C $(PROJECT_DIR) archive $(BENCH_2_2_COMMIT) tb model design.json | tar -x -C $(BENCH_2_2_SOURCE)

# Core clock period of this tree's design.json, as sign-off runs the bench
BENCH_CORE_PERIOD := $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('$(PROJECT_DIR)/design.json'))['clocks'] if c['port'] == 'core_clk'))")

# Each run of the list in $(1) by the command $(2), with logs in $(3), for the run numbers
# in $(4); a summary line for each run and a count at the end
define bench_2_2_runs
	@passed=0; failed=0; number=0; \
	while read -r plusargs; do \
		number=$$((number + 1)); \
		case " $(4) " in *" $$number "*) ;; *) continue ;; esac; \
		log=$(3)/run_$$number.log; \
		start=$$(date +%s); \
		$(2) $$plusargs +period_ns=$(BENCH_CORE_PERIOD) < /dev/null > $$log 2>&1; \
		code=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		last=$$(grep -v '^- ' $$log | grep -v '^$$' | grep -v '^SIGNOFF' | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
				&& ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
			echo "pass  run $$number ($$plusargs), $$seconds s"; \
			passed=$$((passed + 1)); \
		else \
			echo "FAIL  run $$number ($$plusargs), $$seconds s: $$(grep -m 1 'BENCH FAIL\|%Error\|Assertion failed' $$log)"; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(1); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

bench-release-2.2-rtl: bench-release-2.2-source
	rm -rf $(BENCH_2_2_BUILD)/rtl
	mkdir -p $(BENCH_2_2_BUILD)/rtl
	$(BENCH_2_2_JSON) $(BENCH_2_2_SOURCE)/design.json plusargs "" > $(BENCH_2_2_BUILD)/rtl/runs.txt
	{ \
		echo "+define+FUNCTIONAL"; \
		echo "$(BENCH_2_2_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
		echo "$(BENCH_2_2_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
		echo "$(BENCH_2_2_KIT)/sg13g2_io/verilog/sg13g2_io.v"; \
		for memory in $(BENCH_2_2_MEMORIES); do echo $$memory; done; \
		python3 -c 'import json; print("\n".join("$(PROJECT_DIR)/" + f for f in json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'; \
		$(BENCH_2_2_JSON) $(BENCH_2_2_SOURCE)/design.json inc "+incdir+$(BENCH_2_2_SOURCE)/"; \
		$(BENCH_2_2_JSON) $(BENCH_2_2_SOURCE)/design.json files "$(BENCH_2_2_SOURCE)/"; \
	} > $(BENCH_2_2_BUILD)/rtl/files.f
	$(BENCH_2_2_VERILATOR) --top-module ijroc_tb -f $(BENCH_2_2_BUILD)/rtl/files.f \
		-Mdir $(BENCH_2_2_BUILD)/rtl/obj -o bench > $(BENCH_2_2_BUILD)/rtl/build.log 2>&1 \
		|| (grep -m 1 '%Error' $(BENCH_2_2_BUILD)/rtl/build.log; exit 1)
	@echo "Release 2.2 bench on the RTL of this tree"
	$(call bench_2_2_runs,$(BENCH_2_2_BUILD)/rtl/runs.txt,$(BENCH_2_2_BUILD)/rtl/obj/bench +verilator+seed+1,$(BENCH_2_2_BUILD)/rtl,1 2 3 4 5 6 7 8 9 10 11 12)

# The netlist takes cell models written from the Liberty file, the clock gate's model and the
# bond pad's from the scan bench, and the kit's SRAM models.
bench-release-2.2-netlist: bench-release-2.2-source
	@test -f $(FINAL_NETLIST_V) || (echo "FAIL  no final netlist at $(FINAL_NETLIST_V)"; exit 1)
	rm -rf $(BENCH_2_2_BUILD)/netlist
	mkdir -p $(BENCH_2_2_BUILD)/netlist
	$(BENCH_2_2_JSON) $(BENCH_2_2_SOURCE)/design.json plusargs "" > $(BENCH_2_2_BUILD)/netlist/runs.txt
	yosys -q -p "read_liberty -ignore_miss_func $(BENCH_2_2_LIBERTY); write_verilog -noattr $(BENCH_2_2_BUILD)/netlist/cells.v" \
		> $(BENCH_2_2_BUILD)/netlist/cells.log 2>&1
	{ \
		echo "$(BENCH_2_2_BUILD)/netlist/cells.v"; \
		echo "$(PROJECT_DIR)/tests/scan/sg13g2_slgcp_1.v"; \
		echo "$(PROJECT_DIR)/tests/scan/bondpad_70x70.v"; \
		echo "$(BENCH_2_2_KIT)/sg13g2_io/verilog/sg13g2_io.v"; \
		for memory in $(BENCH_2_2_MEMORIES); do echo $$memory; done; \
		echo "$(realpath $(FINAL_NETLIST_V))"; \
		$(BENCH_2_2_JSON) $(BENCH_2_2_SOURCE)/design.json inc "+incdir+$(BENCH_2_2_SOURCE)/"; \
		$(BENCH_2_2_JSON) $(BENCH_2_2_SOURCE)/design.json files "$(BENCH_2_2_SOURCE)/"; \
	} > $(BENCH_2_2_BUILD)/netlist/files.f
	@echo "Release 2.2 bench on $(FINAL_NETLIST_V)"
	$(call bench_2_2_runs,$(BENCH_2_2_BUILD)/netlist/runs.txt,$(SIMULATE) -f $(BENCH_2_2_BUILD)/netlist/files.f --top ijroc_tb --seed 1,$(BENCH_2_2_BUILD)/netlist,$(BENCH_2_2_NETLIST_RUNS))
