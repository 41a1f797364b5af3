#!/bin/bash
# Activity of a mode's worst workload on a routed netlist, for the IR drop script.
# Usage: run_activity.sh func|shift NETLIST SAIF [CHAIN_REPORT]. SIMULATE holds the simulator's
# command (it takes -f LIST --top TOP --seed N), ACTIVITY_SIMULATE the one that records a scope
# (SAIF SCOPE FROM_PS, then the same arguments).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:?func or shift}
netlist=$(realpath "${2:?netlist}")
saif=$(realpath -m "${3:?SAIF file}")
chains=${4:-}
build=${ACTIVITY_BUILD_DIR:-$(dirname "$saif")/$mode-activity}
kit=${PDK_ROOT:?PDK_ROOT must point to the process kits}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
: "${SIMULATE:?SIMULATE must hold the simulator command}"
: "${ACTIVITY_SIMULATE:?ACTIVITY_SIMULATE must hold the activity command}"
mkdir -p "$build"
rm -f "$saif" "${saif%.*}.window"

# Cell models
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
    > "$build/cells.log" 2>&1 || { echo "FAIL  cell models: $(tail -1 "$build/cells.log")"; exit 1; }

# File list
# The frame table memories take the project's model, as in sign-off, since the testbench
# reaches their stored words through it.
list=$build/netlist.f
{
    echo "$build/cells.v"
    echo "$root/tests/scan/sg13g2_slgcp_1.v"
    echo "$root/tests/scan/bondpad_70x70.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$root/model/table_sram_model.sv"
    echo "$netlist"
} > "$list"

case $mode in
shift)
    # Shift window
    # Alternating bits fill every chain, and 8 shifts later every scan flip-flop toggles at
    # every shift. The window is 200 whole shifts of that steady state, the highest power
    # that this workload reaches. The test clock starts at 40 ns, a shift takes 50 ns, and
    # the bench ends after its last shift.
    [ -f "$chains" ] || { echo "FAIL  no chain report $chains"; exit 1; }
    lengths=$(awk '$1 == "chain" { printf "+length_%s=%s ", $2, $6 }' "$chains")
    if [ "$(echo "$lengths" | wc -w)" -ne 16 ]; then
        echo "FAIL  $chains does not list 16 chains"
        exit 1
    fi
    longest=$(awk '$1 == "chain" { print $6 }' "$chains" | sort -n | tail -1)
    fill=$((longest + 8))
    window=200
    from_ps=$(((40 + 50 * fill) * 1000))
    $ACTIVITY_SIMULATE "$saif" scan_shift_tb.dut "$from_ps" -f "$list" \
        "$root/tests/scan/scan_shift_tb.sv" --top scan_shift_tb --seed 1 \
        $lengths +activity_shifts=$((fill + window)) > "$build/activity.log" 2>&1
    if ! grep -q "^ACTIVITY" "$build/activity.log" || [ ! -s "$saif" ]; then
        echo "FAIL  shift activity: $(grep -v warning "$build/activity.log" | tail -1)"
        exit 1
    fi
    echo "shift workload: alternating data into all 16 chains, $window shifts of 50 ns from $((from_ps / 1000)) ns, after $fill shifts of fill, on $netlist" \
        | tee "${saif%.*}.window"
    ;;

func)
    # Workload window
    # A first run shows that the workload passes on this netlist and prints its dense burst,
    # over which the second run records.
    bench=(-f "$list" "$root/model/ijroc_model_pkg.sv" "$root/tb/ijroc_tb_pkg.sv"
        "+incdir+$root/tb" "$root/tb/ijroc_tb.sv")
    period=$(python3 -c "import json; print(json.load(open('$root/design.json'))['clocks'][0]['period_ns'])")
    $SIMULATE "${bench[@]}" --top ijroc_tb --seed 1 +test=workload +period_ns=$period \
        > "$build/workload.log" 2>&1
    if ! grep -q "^BENCH PASS" "$build/workload.log" || grep -q "BENCH FAIL" "$build/workload.log"; then
        echo "FAIL  workload on $netlist: $(grep -m 1 'BENCH FAIL\|rror' "$build/workload.log")"
        exit 1
    fi
    start_ns=$(awk '$1 == "FIGURE" && $2 == "burst_start_ns" { print $3 }' "$build/workload.log")
    end_ns=$(awk '$1 == "FIGURE" && $2 == "burst_end_ns" { print $3 }' "$build/workload.log")
    if [ -z "$start_ns" ] || [ -z "$end_ns" ]; then
        echo "FAIL  the workload printed no burst_start_ns and burst_end_ns"
        exit 1
    fi
    from_ps=$(awk -v ns="$start_ns" 'BEGIN { printf "%.0f", ns * 1000 }')
    $ACTIVITY_SIMULATE "$saif" ijroc_tb.dut "$from_ps" "${bench[@]}" \
        "$root/tests/power/activity_stop.sv" --top ijroc_tb --top activity_stop --seed 1 \
        +test=workload +period_ns=$period +stop_ns=$end_ns > "$build/activity.log" 2>&1
    if [ ! -s "$saif" ] || grep -q "BENCH FAIL" "$build/activity.log"; then
        echo "FAIL  func activity: $(grep -v warning "$build/activity.log" | tail -1)"
        exit 1
    fi
    echo "func workload: the bench's workload run, its dense burst from $start_ns to $end_ns ns, on $netlist" \
        | tee "${saif%.*}.window"
    ;;

*)
    echo "FAIL  no mode $mode"
    exit 1
    ;;
esac
