# The project's own checks of the targets that the sign-off command does not measure

include $(PROJECT_DIR)/tools/simulation.mk

# Layout under check
# Until the routed views exist, the placed DEF stands in and parasitics are estimated from
# placement. A GDS, when given, replaces the DEF for the TopMetal2 spacing.
LAYOUT_DEF ?= $(PLACED_DEF)
LAYOUT_SPEF_SLOW ?=
LAYOUT_SPEF_TYPICAL ?=
LAYOUT_SPEF_FAST ?=
LAYOUT_GDS ?=
FINAL_NETLIST ?= $(LAYOUT_DEF)
RESET_NETLIST ?= $(SYNTH_NETLIST)

# Workloads for the IR drop
# Each mode's worst workload runs on the layout's netlist, and its activity is left in
# IR_BUILD as SAIF. A SAIF or VCD given as SHIFT_ACTIVITY or FUNC_ACTIVITY is read instead,
# with the chip's scope in it.
LAYOUT_NETLIST ?= $(ROUTED_NETLIST)
LAYOUT_CHAINS ?= $(SCAN_REPORT)
IR_BUILD ?= $(PROJECT_DIR)/build/ir
SHIFT_ACTIVITY ?=
SHIFT_SCOPE ?= scan_shift_tb/dut
FUNC_ACTIVITY ?=
FUNC_SCOPE ?= ijroc_tb/dut

PYTHON_EXE ?= python3
OWN_BUILD := $(PROJECT_DIR)/build/own-checks
OWN_CHECKS := own-reset own-reset-domains own-clear-timing own-clock own-utilization own-ir own-topmetal2 own-cells own-signal-layers \
	own-pad-order own-spares own-independence own-separation own-fault

.PHONY: own-checks own-checks-test $(OWN_CHECKS)

own-checks:
	@mkdir -p $(OWN_BUILD)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(OWN_BUILD)/$$check.log 2>&1; then \
			echo "pass  $$check"; passed=$$((passed + 1)); \
		else \
			echo "FAIL  $$check, see $(OWN_BUILD)/$$check.log"; failed=$$((failed + 1)); \
		fi; \
		grep -E "^(ok|FAIL|note:)" $(OWN_BUILD)/$$check.log | grep -v "^ok" | head -20 | sed 's/^/      /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state reset
own-reset:
	bash $(PROJECT_DIR)/scripts/check_reset.sh $(RESET_NETLIST)

# Reset-domain crossings of the RTL in functional mode
RESET_DOMAINS_RTL ?= $(PROJECT_DIR)/rtl

own-reset-domains:
	python3 $(PROJECT_DIR)/scripts/check_reset_domains.py --rtl $(RESET_DOMAINS_RTL) \
		--allowed $(PROJECT_DIR)/tests/reset_domains/allowed.txt --build $(PROJECT_DIR)/build/own-reset-domains

# Clears that a clock edge asserts, timed into the registers that they do not clear, at
# the slow corner with the timer's clear-to-output arcs on
own-clear-timing:
	CLEAR_BUILD_DIR=$(PROJECT_DIR)/build/own-clear-timing \
		bash $(PROJECT_DIR)/scripts/check_clear_timing.sh $(LAYOUT_DEF) $(LAYOUT_SPEF_SLOW)

# Insertion delay, skew and clock slew
own-clock:
	CLOCK_BUILD_DIR=$(PROJECT_DIR)/build/own-clock \
		bash $(PROJECT_DIR)/scripts/check_clock_tree.sh $(LAYOUT_DEF) $(LAYOUT_SPEF_SLOW) $(LAYOUT_SPEF_FAST)

# Spare cells tied, open and outside the SRAM keep-outs
own-spares:
	python3 $(PROJECT_DIR)/scripts/spare_list.py --def $(LAYOUT_DEF)

# Independence of the triplicated copies
# The synthesized netlist by default, the layout's netlist in the own checks. The cone file
# of the layout's DEF gives the separation check each copy's cells. INDEPENDENCE_BITS is the
# count of triplicated bits, 79 for a layout of release 2.2 or earlier.
INDEPENDENCE_NETLIST ?= $(SYNTH_NETLIST)
INDEPENDENCE_BITS ?=
SEPARATION_DEF ?= $(LAYOUT_DEF)
TRIPLICATION_BUILD := $(PROJECT_DIR)/build/triplication

.PHONY: check-independence check-separation

check-independence:
	python3 $(PROJECT_DIR)/scripts/check_independence.py $(INDEPENDENCE_NETLIST) \
		$(if $(INDEPENDENCE_BITS),--bits $(INDEPENDENCE_BITS))

check-separation:
	mkdir -p $(TRIPLICATION_BUILD)
	python3 $(PROJECT_DIR)/scripts/check_independence.py $(SEPARATION_DEF) \
		$(if $(INDEPENDENCE_BITS),--bits $(INDEPENDENCE_BITS)) \
		--cones $(TRIPLICATION_BUILD)/cones.json > $(TRIPLICATION_BUILD)/cones.log 2>&1 \
		|| (tail -5 $(TRIPLICATION_BUILD)/cones.log; exit 1)
	python3 $(PROJECT_DIR)/scripts/check_separation.py $(SEPARATION_DEF) \
		--cones $(TRIPLICATION_BUILD)/cones.json --distance 40

# Fault injection into the triplicated state
# One case per voter group, and for CONTROL bit 4, at a write and at the correction of an
# upset, on the RTL and on a netlist, each against a fault-free second chip.
FAULT_NETLIST ?= $(SYNTH_NETLIST)
FAULT_BUILD := $(PROJECT_DIR)/build/fault

.PHONY: fault-injection

fault-injection:
	@status=0; \
	FAULT_BUILD_DIR=$(FAULT_BUILD)/rtl bash $(PROJECT_DIR)/tests/tmr/run_fault.sh rtl $(PROJECT_DIR)/rtl \
		|| status=1; \
	FAULT_BUILD_DIR=$(FAULT_BUILD)/netlist bash $(PROJECT_DIR)/tests/tmr/run_fault.sh netlist $(FAULT_NETLIST) \
		|| status=1; \
	exit $$status

own-fault:
	$(MAKE) --no-print-directory fault-injection FAULT_NETLIST=$(LAYOUT_NETLIST)

own-independence:
	$(MAKE) --no-print-directory check-independence INDEPENDENCE_NETLIST=$(LAYOUT_NETLIST)

own-separation:
	$(MAKE) --no-print-directory check-separation SEPARATION_DEF=$(LAYOUT_DEF)

# Core utilization
own-utilization:
	python3 $(PROJECT_DIR)/scripts/check_utilization.py $(LAYOUT_DEF)

# Static IR drop in both modes
# Each mode writes IR_BUILD/ir_MODE.rpt, and the check fails where either mode does.
IR_COMMIT = $(shell git -C $(PROJECT_DIR) rev-parse --short HEAD)$(shell git -C $(PROJECT_DIR) \
	diff-index --quiet HEAD -- || echo " with local changes")

.PHONY: ir-activity ir-reports

ir-activity:
	mkdir -p $(IR_BUILD)
	$(if $(SHIFT_ACTIVITY),,bash $(PROJECT_DIR)/tests/power/run_activity.sh shift \
		$(LAYOUT_NETLIST) $(IR_BUILD)/shift.saif $(LAYOUT_CHAINS))
	$(if $(FUNC_ACTIVITY),,bash $(PROJECT_DIR)/tests/power/run_activity.sh func \
		$(LAYOUT_NETLIST) $(IR_BUILD)/func.saif)

ir-reports: ir-activity
	@status=0; \
	for mode in func shift; do \
		if [ $$mode = func ]; then \
			activity="$(or $(FUNC_ACTIVITY),$(IR_BUILD)/func.saif)"; scope=$(FUNC_SCOPE); \
		else \
			activity="$(or $(SHIFT_ACTIVITY),$(IR_BUILD)/shift.saif)"; scope=$(SHIFT_SCOPE); \
		fi; \
		IR_MODE=$$mode IR_DEF=$(LAYOUT_DEF) IR_SPEF=$(LAYOUT_SPEF_TYPICAL) IR_ACTIVITY=$$activity \
			IR_SCOPE=$$scope IR_SDC=$(FLOW_SDC) IR_OUT=$(IR_BUILD) IR_COMMIT="$(IR_COMMIT)" \
			openroad -no_init -threads 4 -exit $(PROJECT_DIR)/scripts/ir_drop.tcl \
			> $(IR_BUILD)/ir_$$mode.log 2>&1 || status=1; \
		echo "$$mode mode, $(IR_BUILD)/ir_$$mode.rpt"; \
		grep -E "^(ok|FAIL|note:|[0-9]+ passed)" $(IR_BUILD)/ir_$$mode.log; \
	done; \
	exit $$status

own-ir: ir-reports

# TopMetal2 spacing
own-topmetal2:
	mkdir -p $(PROJECT_DIR)/build/own-topmetal2
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_topmetal2.py $(or $(LAYOUT_GDS),$(LAYOUT_DEF)) \
		--report $(PROJECT_DIR)/build/own-topmetal2/violations.txt

# Signal wiring up to Metal5, ports aside
own-signal-layers:
	python3 $(PROJECT_DIR)/scripts/check_signal_layers.py $(LAYOUT_DEF) --top-layer Metal5

# Cell count
own-cells:
	python3 $(PROJECT_DIR)/scripts/check_cell_count.py --synth $(SYNTH_NETLIST) --final $(FINAL_NETLIST)

# Pad order against the interface and the committed list
own-pad-order:
	python3 $(PROJECT_DIR)/scripts/pad_order.py --def $(LAYOUT_DEF) \
		--lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef --pinout $(PROJECT_DIR)/doc/interface.rst \
		--compare $(PROJECT_DIR)/doc/pad_order.rst

# Each check on a bad input
OWN_TESTS_BUILD := $(PROJECT_DIR)/build/own-tests

own-checks-test:
	@status=0; \
	OWN_TESTS_BUILD_DIR=$(OWN_TESTS_BUILD) LAYOUT_DEF=$(LAYOUT_DEF) PYTHON_EXE=$(PYTHON_EXE) \
		bash $(PROJECT_DIR)/tests/own_checks/run_bad_inputs.sh || status=1; \
	OWN_TESTS_BUILD_DIR=$(OWN_TESTS_BUILD) SYNTH_NETLIST=$(SYNTH_NETLIST) LAYOUT_DEF=$(LAYOUT_DEF) \
		bash $(PROJECT_DIR)/tests/own_checks/run_independence_bad.sh || status=1; \
	exit $$status
