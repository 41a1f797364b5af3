# The project's own checks of the targets that the sign-off command does not measure

include $(PROJECT_DIR)/tools/simulation.mk

# Layout under check
# Until the routed views exist, the placed DEF stands in and parasitics are estimated from
# placement. A GDS, when given, replaces the DEF for the TopMetal2 spacing.
LAYOUT_DEF ?= $(PLACED_DEF)
LAYOUT_SPEF_SLOW ?=
LAYOUT_SPEF_FAST ?=
LAYOUT_GDS ?=
FINAL_NETLIST ?= $(LAYOUT_DEF)
RESET_NETLIST ?= $(SYNTH_NETLIST)

# Shift workload
# The activity of the scan shift simulation, as a VCD or SAIF, and the scope of the chip in it.
SHIFT_ACTIVITY ?=
SHIFT_SCOPE ?= scan_shift_tb/dut

PYTHON_EXE ?= python3
OWN_BUILD := $(PROJECT_DIR)/build/own-checks
OWN_CHECKS := own-reset own-clock own-utilization own-ir own-topmetal2 own-cells own-signal-layers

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

# Insertion delay, skew and clock slew
own-clock:
	CLOCK_BUILD_DIR=$(PROJECT_DIR)/build/own-clock \
		bash $(PROJECT_DIR)/scripts/check_clock_tree.sh $(LAYOUT_DEF) $(LAYOUT_SPEF_SLOW) $(LAYOUT_SPEF_FAST)

# Core utilization
own-utilization:
	python3 $(PROJECT_DIR)/scripts/check_utilization.py $(LAYOUT_DEF)

# Static IR drop in shift mode
own-ir:
	mkdir -p $(PROJECT_DIR)/build/own-ir
	IR_DEF=$(LAYOUT_DEF) IR_SPEF=$(LAYOUT_SPEF_SLOW) IR_ACTIVITY=$(SHIFT_ACTIVITY) IR_SCOPE=$(SHIFT_SCOPE) \
		IR_SDC=$(FLOW_SDC) IR_OUT=$(PROJECT_DIR)/build/own-ir \
		openroad -no_init -threads 4 -exit $(PROJECT_DIR)/scripts/ir_drop.tcl \
		> $(PROJECT_DIR)/build/own-ir/ir_drop.log 2>&1; \
		status=$$?; grep -E "^(ok|FAIL|note:|shift workload|parasitics|[0-9]+ passed)" $(PROJECT_DIR)/build/own-ir/ir_drop.log; \
		exit $$status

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

# Each check on a bad input
own-checks-test:
	LAYOUT_DEF=$(LAYOUT_DEF) PYTHON_EXE=$(PYTHON_EXE) bash $(PROJECT_DIR)/tests/own_checks/run_bad_inputs.sh
