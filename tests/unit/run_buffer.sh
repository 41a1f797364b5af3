#!/bin/bash
# Unit benches of the frame buffer, the output framer and the output link.
# Usage: run_buffer.sh [SEED]. Each bench is built with Verilator; when SIMULATE holds the
# project simulator's command (it takes -f LIST --top TOP --seed N), each bench runs there too.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUFFER_BUILD_DIR:-$root/build/buffer}
seed=${1:-1}
sram=${PDK_ROOT:?PDK_ROOT must point to the process kits}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

passed=0
failed=0

# File lists
secded_files="rtl/secded_decode_64.v rtl/secded_encode_30.v rtl/secded_decode_30.v"
link_files="tests/unit/sg13g2_slgcp_1.v rtl/clock_gate.v rtl/synchronizer.v rtl/async_fifo.v rtl/beat_serializer.v rtl/output_link.v"
sram_files="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v rtl/sram_512x64.v rtl/sram_256x32.v"
buffer_files="rtl/tmr_voter.v rtl/bist_slice.v rtl/admission_window.v rtl/bank_controller.v rtl/frame_table.v rtl/framer_sequence_copy.v rtl/output_framer.v"

write_list() {
    local list=$1
    shift
    echo "+define+FUNCTIONAL" > "$list"
    for file in "$@"; do
        case "$file" in
            /*) echo "$file" >> "$list" ;;
            *) echo "$root/$file" >> "$list" ;;
        esac
    done
}

run_bench() {
    local bench=$1
    shift
    local list=$build/$bench.f
    write_list "$list" "$@" "tests/unit/$bench.sv"

    # Verilator
    if verilator --binary --timing -j 4 -Wno-LATCH --timescale 1ns/1ps --top-module "$bench" \
            -Mdir "$build/verilator_$bench" -f "$list" > "$build/$bench.build.log" 2>&1 \
        && "$build/verilator_$bench/V$bench" +verilator+seed+"$seed" > "$build/$bench.verilator.log" 2>&1 \
        && grep -q " 0 failed$" "$build/$bench.verilator.log"; then
        passed=$((passed + 1))
        echo "PASS $bench (Verilator, seed $seed)"
    else
        failed=$((failed + 1))
        echo "FAIL $bench (Verilator, seed $seed), see $build/$bench.*.log"
    fi

    # Project simulator
    if [ -n "${SIMULATE:-}" ]; then
        if $SIMULATE -f "$list" --top "$bench" --seed "$seed" > "$build/$bench.sim.log" 2>&1 \
            && grep -q " 0 failed$" "$build/$bench.sim.log"; then
            passed=$((passed + 1))
            echo "PASS $bench (simulator, seed $seed)"
        else
            failed=$((failed + 1))
            echo "FAIL $bench (simulator, seed $seed), see $build/$bench.sim.log"
        fi
    fi
}

cd "$root" || exit 1
run_bench buffer_secded_tb $secded_files
run_bench buffer_serializer_tb $link_files
run_bench buffer_assembly_tb $sram_files tests/unit/sg13g2_slgcp_1.v rtl/clock_gate.v rtl/synchronizer.v rtl/async_fifo.v rtl/beat_serializer.v rtl/output_link.v $secded_files $buffer_files

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
