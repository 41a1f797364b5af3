#!/bin/bash
# Unit benches of the two-cycle SRAM reads, on the bench models of the SRAMs.
# Usage: run_memory.sh [BENCH..]. SEED picks the random traffic. Each bench is built with
# Verilator; SIMULATE holds the project simulator's command (it takes -f LIST --top TOP
# --seed N), and each bench runs there too.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MEMORY_BUILD:-$root/build/memory}
mkdir -p "$build"
build=$(cd "$build" && pwd)
seed=${SEED:-1}
mkdir -p "$build"

declare -A sources
common="tests/unit/sg13g2_slgcp_1.v tests/unit/sram_settling_model.sv rtl/clock_gate.v rtl/sram_512x64.v rtl/sram_256x32.v rtl/bist_slice.v rtl/admission_window.v rtl/bank_controller.v"
sources[buffer_bank_read_tb]="$common"
sources[buffer_close_arbiter_tb]="$common rtl/secded_encode_30.v rtl/secded_decode_30.v rtl/frame_table.v"
sources[buffer_self_test_hold_tb]="$common rtl/secded_encode_30.v rtl/secded_decode_30.v rtl/frame_table.v rtl/tmr_voter.v rtl/bist_state_copy.v rtl/bist_controller.v"

benches=${*:-"buffer_bank_read_tb buffer_close_arbiter_tb buffer_self_test_hold_tb"}
passed=0
failed=0

# A run passes with its summary line, no error from an assertion and a clean exit
judge() {
    local log=$1
    grep -q " 0 failed$" "$log" && ! grep -q -i "error" "$log"
}

cd "$root" || exit 1
for bench in $benches; do
    list=$build/$bench.f
    {
        echo "+define+FUNCTIONAL"
        echo "--timescale 1ns/1ps"
        for file in ${sources[$bench]} "tests/unit/$bench.sv"; do
            echo "$root/$file"
        done
    } > "$list"

    # Verilator
    obj=$build/verilator_$bench
    if verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$bench" -Mdir "$obj" -f "$list" > "$build/$bench.build.log" 2>&1 \
        && "$obj/V$bench" +seed="$seed" > "$build/$bench.verilator.log" 2>&1 \
        && judge "$build/$bench.verilator.log"; then
        passed=$((passed + 1))
        echo "PASS $bench (Verilator, seed $seed): $(grep -h 'passed,' "$build/$bench.verilator.log" | tail -1)"
    else
        failed=$((failed + 1))
        echo "FAIL $bench (Verilator, seed $seed), see $build/$bench.*.log"
    fi

    # Project simulator
    if [ -z "${SIMULATE:-}" ]; then
        failed=$((failed + 1))
        echo "FAIL $bench (simulator): SIMULATE is not set"
    elif (cd "$build" && $SIMULATE -f "$list" --top "$bench" --seed "$seed" +seed="$seed") > "$build/$bench.sim.log" 2>&1 \
        && judge "$build/$bench.sim.log"; then
        passed=$((passed + 1))
        echo "PASS $bench (simulator, seed $seed): $(grep -h 'passed,' "$build/$bench.sim.log" | tail -1)"
    else
        failed=$((failed + 1))
        echo "FAIL $bench (simulator, seed $seed), see $build/$bench.sim.log"
    fi
done

# A stuck bit in each self-test group, at chip level on the RTL's hierarchy
kit=${PDK_ROOT:?PDK_ROOT must point to the process kits}/ihp-sg13g2/libs.ref
list=$build/ijroc_memory_cases_tb.f
{
    echo "+define+FUNCTIONAL"
    echo "+define+RTL_HIERARCHY"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$root/model/table_sram_model.sv"
    ls "$root"/rtl/*.v
    echo "$root/tests/extra/ijroc_memory_cases_tb.sv"
} > "$list"
chip_judge() {
    grep -q "^BENCH PASS" "$1" && ! grep -q "BENCH FAIL\|%Error" "$1"
}
obj=$build/verilator_ijroc_memory_cases_tb
if verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps \
        --top-module ijroc_memory_cases_tb -Mdir "$obj" -f "$list" > "$build/ijroc_memory_cases_tb.build.log" 2>&1 \
    && "$obj/Vijroc_memory_cases_tb" +case=stuck_bits > "$build/stuck_bits.verilator.log" 2>&1 \
    && chip_judge "$build/stuck_bits.verilator.log"; then
    passed=$((passed + 1))
    echo "PASS ijroc_memory_cases_tb +case=stuck_bits (Verilator)"
else
    failed=$((failed + 1))
    echo "FAIL ijroc_memory_cases_tb +case=stuck_bits (Verilator), see $build/stuck_bits.verilator.log"
fi
if [ -z "${SIMULATE:-}" ]; then
    failed=$((failed + 1))
    echo "FAIL ijroc_memory_cases_tb +case=stuck_bits (simulator): SIMULATE is not set"
elif (cd "$build" && $SIMULATE -f "$list" --top ijroc_memory_cases_tb --seed "$seed" +case=stuck_bits) \
        > "$build/stuck_bits.sim.log" 2>&1 && chip_judge "$build/stuck_bits.sim.log"; then
    passed=$((passed + 1))
    echo "PASS ijroc_memory_cases_tb +case=stuck_bits (simulator)"
else
    failed=$((failed + 1))
    echo "FAIL ijroc_memory_cases_tb +case=stuck_bits (simulator), see $build/stuck_bits.sim.log"
fi

echo "run_memory: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
