#!/bin/bash
# Fault injection into the triplicated state, on the RTL or a netlist.
# Usage: run_fault.sh rtl|netlist|shared RTL_FOLDER|NETLIST [POINTS]. SIMULATE holds the
# four-state simulator's command (it takes -f LIST --top TOP and exits non-zero on an error).
# Mode shared forces a cell that the three copies of a bit share, so it fails on a netlist
# whose copies share their next-state logic. FAULT_CASE runs one case, and FAULT_DEPTH picks
# own cells that many cells before the register's D pin.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-}
design=${2:-}
points=${3:-}
build=${FAULT_BUILD_DIR:-$root/build/fault/$mode}
kit=${PDK_ROOT:?PDK_ROOT must point to the process kits}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

give_up() {
    echo "FAIL  $1"
    echo "FAULT FAIL"
    exit 1
}

case "$mode" in
    rtl|netlist|shared) ;;
    *) give_up "mode must be rtl, netlist or shared, not '$mode'" ;;
esac
[ -e "$design" ] || give_up "no design at '$design'"
[ -z "$points" ] || [ -f "$points" ] || give_up "no points file at '$points'"
[ -n "${SIMULATE:-}" ] || give_up "SIMULATE is not set, so nothing was simulated"
design=$(realpath "$design")
points=${points:+$(realpath "$points")}
mkdir -p "$build"
build=$(realpath "$build")
rm -f "$build/fault_design.svh" "$build/points.txt" "$build/cones.json"

# Fault points
# On a netlist the copy registers and the points come from the independence check's cones
# where that script is present, or else from a trace of the netlist by the copies' register
# names. A points file replaces only the points.
select=(--write-points "$build/points.txt" --write-include "$build/fault_design.svh")
if [ -n "$points" ]; then
    select+=(--points "$points")
fi
if [ "$mode" = rtl ]; then
    [ -d "$design" ] || give_up "rtl mode takes the RTL folder"
    select+=(--rtl "$design")
else
    [ -f "$design" ] || give_up "$mode mode takes a netlist file"
    select+=(--netlist "$design")
    [ "$mode" = shared ] && select+=(--shared)
    select+=(--depth "${FAULT_DEPTH:-0}")
    if [ -f "$root/scripts/check_independence.py" ]; then
        python3 "$root/scripts/check_independence.py" "$design" --cones "$build/cones.json" \
            > "$build/independence.log" 2>&1
        [ -s "$build/cones.json" ] || give_up "no cones from the independence check, see $build/independence.log"
        echo "independence check: $(tail -n 1 "$build/independence.log")"
        select+=(--cones "$build/cones.json")
    fi
fi
python3 "$root/tests/tmr/fault_points.py" "${select[@]}" > "$build/points.log" 2>&1 \
    || give_up "fault points: $(grep -m 1 FAIL "$build/points.log")"
grep "^point" "$build/points.log"

# Cell models
# Yosys writes each cell's function from the Liberty file, with a register named IQ that the
# bench flips for an upset. The clock gate's model stands beside the scan bench.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
    > "$build/cells.log" 2>&1 || give_up "cell models: $(tail -n 1 "$build/cells.log")"

list=$build/fault.f
{
    echo "+incdir+$build"
    echo "$build/cells.v"
    echo "$root/tests/scan/sg13g2_slgcp_1.v"
    echo "$root/tests/scan/bondpad_70x70.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    if [ "$mode" = rtl ]; then
        ls "$design"/*.v
    else
        echo "$design"
    fi
    echo "$root/tests/tmr/ijroc_fault_tb.sv"
} > "$list"

# Simulation
start=$(date +%s)
(cd "$build" && $SIMULATE -f "$list" --top ijroc_fault_tb --seed 1 ${FAULT_CASE:+"+case=$FAULT_CASE"}) \
    > "$build/fault.log" 2>&1
status=$?
echo "simulation took $(( $(date +%s) - start )) s, log $build/fault.log"

grep -E "^(pass|FAIL)  " "$build/fault.log"
verdict=$(grep -E "^FAULT (PASS|FAIL)$" "$build/fault.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "FAULT PASS" ]; then
    [ -n "$verdict" ] || echo "FAIL  simulation (exit $status): $(grep -m 1 -i 'error' "$build/fault.log")"
    echo "FAULT FAIL"
    exit 1
fi
echo "FAULT PASS"
