#!/bin/bash
# Extra chip benches of the sign-off configuration, in Verilator and the project simulator.
# Usage: run_extra.sh [TOP...]. The default runs every [[extra_bench]] entry. Each run takes
# its plusargs from the entry and +period_ns of design.json's core clock last, as sign-off
# does. SIMULATE holds the project simulator's command (it takes -f LIST --top TOP --seed N),
# and EXTRA_RTL_DIR another copy of rtl/ to run on.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${EXTRA_BUILD_DIR:-$root/build/extra}
config=${EXTRA_CONFIG:-$root/signoff/ijroc.toml}
seed=${SEED:-1}
rtl=${EXTRA_RTL_DIR:-$root/rtl}
kit=${PDK_ROOT:?PDK_ROOT must point to the process kits}/ihp-sg13g2/libs.ref
mkdir -p "$build"

period=$(python3 -c "import json, sys; print(next(c['period_ns'] for c in json.load(open(sys.argv[1]))['clocks'] if c['port'] == 'core_clk'))" "$root/design.json") || {
    echo "FAIL  no core_clk period in design.json"
    exit 1
}

# Entries as lines of top, files (comma separated) and plusargs (semicolon separated)
entries=$(python3 - "$config" <<'EOF'
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
for entry in config.get("extra_bench", []):
    print(entry["top"], ",".join(entry["files"]), ";".join(entry.get("plusargs", [])) or "-", sep="|")
EOF
) || {
    echo "FAIL  cannot read $config"
    exit 1
}

wanted=${*:-}
passed=0
failed=0

judge() {
    [ "$(grep -v '^- ' "$1" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" "$1"
}

record() {
    local name=$1
    local log=$2
    local seconds=$3
    if judge "$log"; then
        echo "pass  $name  $seconds s"
        passed=$((passed + 1))
    else
        echo "FAIL  $name  $seconds s: $(grep -m 1 'BENCH FAIL\|%Error\|%Fatal' "$log")"
        failed=$((failed + 1))
    fi
}

found=0
while IFS='|' read -r top files plusargs; do
    if [ -n "$wanted" ] && ! echo " $wanted " | grep -q " $top "; then
        continue
    fi
    found=$((found + 1))

    # File list of the chip with the kit's cell, pad and memory models
    list=$build/$top.f
    {
        echo "+define+FUNCTIONAL"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        echo "$root/model/table_sram_model.sv"
        python3 -c "import json, sys; print('\n'.join(sys.argv[2] + '/' + f for f in json.load(open(sys.argv[1]))['files']))" \
            "$root/design.json" "$root" | sed "s|^$root/rtl/|$rtl/|"
        for file in $(echo "$files" | tr ',' ' '); do
            echo "$root/$file"
        done
    } > "$list"

    runs=()
    if [ "$plusargs" = "-" ]; then
        runs=("")
    else
        IFS=';' read -r -a runs <<< "$plusargs"
    fi

    # Verilator
    obj=$build/obj_$top
    start=$(date +%s.%N)
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps \
            --top-module "$top" -f "$list" -Mdir "$obj" -j 4 --build-jobs 4 -o bench \
            > "$build/$top.build.log" 2>&1; then
        echo "FAIL  verilator $top build: $(grep -m 1 '%Error' "$build/$top.build.log")"
        failed=$((failed + 1))
        continue
    fi
    echo "built $top in $(printf '%.0f' "$(echo "$(date +%s.%N) - $start" | bc)") s"
    for run in "${runs[@]}"; do
        name=${run:-default}
        tag=$(echo "$name" | tr -c 'A-Za-z0-9_\n' '_')
        log=$build/$top.$tag.verilator.log
        start=$(date +%s.%N)
        (cd "$root" && "$obj/bench" $run "+period_ns=$period") > "$log" 2>&1
        seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
        record "verilator $top $name" "$log" "$seconds"
    done

    # Project simulator
    for run in "${runs[@]}"; do
        name=${run:-default}
        tag=$(echo "$name" | tr -c 'A-Za-z0-9_\n' '_')
        log=$build/$top.$tag.four_state.log
        if [ -z "${SIMULATE:-}" ]; then
            echo "FAIL  four-state $top $name: SIMULATE is not set"
            failed=$((failed + 1))
            continue
        fi
        start=$(date +%s.%N)
        (cd "$root" && $SIMULATE -f "$list" --timescale 1ns/1ps --top "$top" --seed "$seed" $run "+period_ns=$period") \
            > "$log" 2>&1
        status=$?
        seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
        if [ $status -ne 0 ]; then
            echo "BENCH FAIL: simulator exit $status" >> "$log"
        fi
        record "four-state $top $name" "$log" "$seconds"
    done
done <<< "$entries"

if [ -n "$wanted" ] && [ "$found" -ne "$(echo "$wanted" | wc -w)" ]; then
    echo "FAIL  not every bench of '$wanted' is an [[extra_bench]] entry of $config"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
