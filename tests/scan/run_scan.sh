#!/bin/bash
# Scan shift simulation of a stitched netlist.
# Usage: run_scan.sh NETLIST CHAIN_REPORT. Verilator runs it with cell models
# made from the Liberty file; when SIMULATE holds the project simulator's command (it takes
# -f LIST --top TOP --seed N), the run goes there too, in four states.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "${1:?netlist}")
chains=$(realpath "${2:?chain report}")
build=${SCAN_BUILD_DIR:-$root/build/scan}
kit=${PDK_ROOT:?PDK_ROOT must point to the process kits}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$build"

# Cell models
# Yosys writes each cell's function from the Liberty file, all but the clock gate, whose
# model stands beside this script.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
    > "$build/cells.log" 2>&1 || { echo "FAIL  cell models: $(tail -1 "$build/cells.log")"; exit 1; }

# File list
list=$build/scan.f
{
    echo "$build/cells.v"
    echo "$root/tests/scan/sg13g2_slgcp_1.v"
    echo "$root/tests/scan/bondpad_70x70.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$netlist"
    echo "$root/tests/scan/scan_shift_tb.sv"
} > "$list"

# Chain lengths from the stitching report
lengths=$(awk '$1 == "chain" { printf "+length_%s=%s ", $2, $6 }' "$chains")
if [ "$(echo "$lengths" | wc -w)" -ne 16 ]; then
    echo "FAIL  $chains does not list 16 chains"
    exit 1
fi

passed=0
failed=0
record() {
    local name=$1
    local log=$2
    if grep -q "^SCAN PASS" "$log"; then
        echo "pass  $name: $(grep -c '^pass  chain' "$log") chains"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: $(grep -m 1 'FAIL\|Error\|error' "$log")"
        failed=$((failed + 1))
    fi
}

# Verilator
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-MULTIDRIVEN \
        --x-assign unique --x-initial unique \
        --top-module scan_shift_tb -f "$list" -Mdir "$build/obj" -j 4 --build-jobs 4 -o scan \
        > "$build/build.log" 2>&1; then
    echo "FAIL  build: $(grep -m 1 '%Error' "$build/build.log")"
    exit 1
fi
echo "Verilator build took $(( $(date +%s) - start )) s"
start=$(date +%s)
"$build/obj/scan" +verilator+rand+reset+2 $lengths > "$build/verilator.log" 2>&1
echo "Verilator run took $(( $(date +%s) - start )) s"
record "verilator shift" "$build/verilator.log"

if [ -n "${SIMULATE:-}" ]; then
    $SIMULATE -f "$list" --top scan_shift_tb --seed 1 $lengths > "$build/four_state.log" 2>&1
    record "four-state shift" "$build/four_state.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
