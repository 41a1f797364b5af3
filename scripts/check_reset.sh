#!/bin/bash
# Four-state reset check of the RTL and, when one is given, of a netlist.
# Usage: check_reset.sh [NETLIST]. SIMULATE holds the four-state simulator's command (it takes
# -f LIST --top TOP --seed N and exits non-zero on an error).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${RESET_BUILD_DIR:-$root/build/own-reset}
netlist=${1:+$(readlink -f "$1")}
kit=${PDK_ROOT:?PDK_ROOT must point to the process kits}/ihp-sg13g2/libs.ref
mkdir -p "$build"

passed=0
failed=0

if [ -z "${SIMULATE:-}" ]; then
    echo "FAIL  SIMULATE is not set, so nothing was simulated"
    echo "0 passed, 1 failed"
    exit 1
fi

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

run() {
    local name=$1
    shift
    local list=$build/$name.f
    local log=$build/$name.log
    for file in $models "$@" "$root/tests/reset/ijroc_reset_tb.sv"; do
        if [ ! -f "$file" ]; then
            echo "FAIL  $name: no file $file"
            failed=$((failed + 1))
            return
        fi
        echo "$file"
    done > "$list"

    (cd "$build" && $SIMULATE -f "$list" --top ijroc_reset_tb --seed 1) > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && [ "$(grep '^RESET \(PASS\|FAIL\)' "$log" | tail -n 1)" = "RESET PASS" ]; then
        echo "ok    $name: $(grep -m 1 'samples over' "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (exit $status): $(grep -m 1 'RESET FAIL\|rror' "$log")"
        grep "^RESET FAIL .* is " "$log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
}

# RTL
run rtl $(ls "$root"/rtl/*.v)

# Netlist
if [ -n "$netlist" ]; then
    run netlist "$netlist"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
