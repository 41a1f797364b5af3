#!/bin/bash
# Top-level testbench runs and the reference model's own check.
# Usage: run_bench.sh [SEED] [RUN...]. A run is a test name and any flags of its own, each
# joined by +, as in missing+frame_status_first. The default runs are the sign-off runs of
# design.json. Every run is built and run with Verilator; when SIMULATE
# holds the project simulator's command (it takes -f LIST --top TOP --seed N), each run goes there too,
# and with SIMULATE_RANDOM (the same, then the module to start at random) the reset cases run
# from a random start.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD_DIR:-$root/build/bench}
rtl=${BENCH_RTL_DIR:-$root/rtl}
seed=${1:-1}
shift || true
runs=${*:-"workload mixed encoding framing+trailer_storm_first full_buffer missing+frame_status_first ecc+status_sweep_first spi+test_mode_first bist resets+reset_cases_first link_offsets resend"}
kit=${PDK_ROOT:?PDK_ROOT must point to the process kits}/ihp-sg13g2/libs.ref
# Core clock period of design.json, as sign-off runs the bench
period=$(python3 -c "import json, sys; print(next(c['period_ns'] for c in json.load(open(sys.argv[1]))['clocks'] if c['port'] == 'core_clk'))" "$root/design.json") || {
    echo "FAIL  no core_clk period in design.json"
    exit 1
}
mkdir -p "$build"

passed=0
failed=0

# File list
list=$build/bench.f
{
    echo "+define+FUNCTIONAL"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$root/model/table_sram_model.sv"
    ls "$rtl"/*.v
    echo "$root/model/ijroc_model_pkg.sv"
    echo "$root/tb/ijroc_tb_pkg.sv"
    echo "+incdir+$root/tb"
    echo "$root/tb/ijroc_tb.sv"
} > "$list"

# Plusargs of a run: +test=NAME, then each flag after the name
plusargs() {
    local run=$1
    local test=${run%%+*}
    echo "+test=$test${run#"$test"}" | sed 's/+/ +/g'
}

record() {
    local name=$1
    local log=$2
    local seconds=$3
    if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "pass  $name  ${seconds} s"
        passed=$((passed + 1))
    else
        echo "FAIL  $name  ${seconds} s: $(grep -m 1 'BENCH FAIL\|Error\|error' "$log")"
        failed=$((failed + 1))
    fi
}

# Model against hand-worked values
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module model_selftest \
    "$root/model/ijroc_model_pkg.sv" "$root/tests/model_selftest.sv" \
    -Mdir "$build/model_obj" -o model_selftest > "$build/model_build.log" 2>&1
"$build/model_obj/model_selftest" > "$build/model.log" 2>&1
if grep -q "MODEL PASS" "$build/model.log"; then
    echo "pass  model"
    passed=$((passed + 1))
else
    echo "FAIL  model: $(grep -m 1 'MODEL FAIL' "$build/model.log")"
    failed=$((failed + 1))
fi

# Verilator build; the pad models drive their pad pins, which are top-level inputs here
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --top-module ijroc_tb \
        -f "$list" -Mdir "$build/obj" -j 4 --build-jobs 4 -o bench > "$build/build.log" 2>&1; then
    echo "FAIL  build: $(grep -m 1 '%Error' "$build/build.log")"
    exit 1
fi

total=0
for run in $runs; do
    log=$build/verilator_$run.log
    start=$(date +%s.%N)
    "$build/obj/bench" $(plusargs "$run") "+seed=$seed" "+period_ns=$period" > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    record "verilator $run" "$log" "$(printf '%.2f' "$seconds")"
    grep "^FIGURE" "$log"
done
echo "Verilator runs took $(printf '%.1f' "$total") s together"

if [ -n "${SIMULATE:-}" ]; then
    for run in $runs; do
        log=$build/four_state_$run.log
        start=$(date +%s.%N)
        $SIMULATE -f "$list" --top ijroc_tb --seed "$seed" $(plusargs "$run") "+period_ns=$period" > "$log" 2>&1
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        record "four-state $run" "$log" "$(printf '%.2f' "$seconds")"
    done
fi

# Reset cases from a random start of the chip, both resets and core_rst_n alone
if [ -n "${SIMULATE_RANDOM:-}" ]; then
    for start in "" "+core_reset_alone"; do
        name="random start${start:+ core_rst_n alone}"
        log=$build/random_start${start:+_core}.log
        start_time=$(date +%s.%N)
        $SIMULATE_RANDOM ijroc -f "$list" --top ijroc_tb --seed "$seed" "+test=reset_cases" $start \
            "+period_ns=$period" > "$log" 2>&1
        status=$?
        seconds=$(echo "$(date +%s.%N) - $start_time" | bc)
        if [ $status -ne 0 ]; then
            echo "BENCH FAIL: simulator exit $status" >> "$log"
        fi
        record "$name reset_cases" "$log" "$(printf '%.2f' "$seconds")"
    done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
