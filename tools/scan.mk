# Scan views and checks of the placed ijroc, after tools/flow.mk

SCAN_REPORT := $(FLOW_BUILD)/reports/ihp-sg13g2/ijroc/base/scan_chains.txt
PLACED_NETLIST := $(FLOW_BUILD)/ijroc_placed.v
ROUTED_NETLIST := $(FLOW_BUILD)/ijroc_final.v
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DEF ?= $(PLACED_DEF)
SCAN_BUILD := $(FLOW_BUILD)/scan
SCAN_SIMULATE ?= poppy sim

.PHONY: placed-netlist routed-netlist scan-check scan-check-test scan-sim

placed-netlist: $(PLACED_NETLIST)
routed-netlist: $(ROUTED_NETLIST)

$(ROUTED_NETLIST): $(LAST_ODB)
	NETLIST_FROM=$< NETLIST_TO=$@ laypnr -exit $(PROJECT_DIR)/tools/write_verilog.tcl \
		> $(FLOW_BUILD)/write_verilog_final.log 2>&1

$(PLACED_NETLIST): $(RESULTS)/3_place.odb
	NETLIST_FROM=$< NETLIST_TO=$@ laypnr -exit $(PROJECT_DIR)/tools/write_verilog.tcl \
		> $(FLOW_BUILD)/write_verilog.log 2>&1

# Chains traced in the placed DEF, against the stitching report
scan-check: $(SCAN_DEF)
	python3 scripts/check_scan.py --chains $(SCAN_REPORT) --def $(SCAN_DEF)

scan-check-test: $(SCAN_DEF)
	sh tests/scan/run_check_scan.sh $(SCAN_DEF) $(SCAN_REPORT)

# Shift simulation in Verilator and, with SCAN_SIMULATE, in the four-state simulator
scan-sim: $(SCAN_NETLIST)
	SCAN_BUILD_DIR=$(SCAN_BUILD) SIMULATE="$(SCAN_SIMULATE)" \
		bash tests/scan/run_scan.sh $(SCAN_NETLIST) $(SCAN_REPORT)
