#!/usr/bin/env bash
# Unit benches of the clock, reset, SPI, register and self-test blocks.
# Usage: run_ctrl.sh [BENCH..]. SIMULATE holds the project simulator's command (it takes
# -f LIST --top TOP --seed N), and SIMULATE_RANDOM the same command set to start the module
# named by its next word from a random two-state value. Each bench runs there and in Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/ctrl}
seed=${SEED:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# Kit cell and memory models
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
pads="$kit/sg13g2_io/verilog/sg13g2_io.v"
memories="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

declare -A sources
sources[ctrl_clock_reset_tb]="rtl/clock_mux.v rtl/synchronizer.v rtl/shift_phase_generator.v rtl/reset_bypass.v rtl/clock_reset.v tests/unit/ctrl_clock_reset_tb.sv"
sources[ctrl_spi_tb]="rtl/clock_gate.v rtl/clock_mux.v rtl/synchronizer.v rtl/shift_phase_generator.v rtl/reset_bypass.v rtl/clock_reset.v rtl/tmr_voter.v rtl/spi_slave.v rtl/config_copy.v rtl/config_registers.v tests/unit/ctrl_spi_tb.sv"
sources[ctrl_bist_tb]="rtl/clock_gate.v rtl/tmr_voter.v rtl/sram_512x64.v rtl/sram_256x32.v rtl/bist_slice.v rtl/bist_state_copy.v rtl/bist_controller.v tests/unit/ctrl_bist_tb.sv"

sources[ctrl_chip_tb]="$(cd "$root" && ls rtl/*.v | tr '\n' ' ') tests/unit/ctrl_chip_tb.sv"

# Module that starts from a random state in the second run of each bench
declare -A random_module
random_module[ctrl_clock_reset_tb]=clock_reset
random_module[ctrl_spi_tb]=config_registers
random_module[ctrl_bist_tb]=bist_controller
random_module[ctrl_chip_tb]=ijroc_core

# The pad wrappers declare pad as inout, and Verilator refuses an input port of the top
# on an inout pin unless ASSIGNIN is waived
declare -A verilator_flags
verilator_flags[ctrl_chip_tb]="-Wno-ASSIGNIN"

benches=${*:-"ctrl_clock_reset_tb ctrl_spi_tb ctrl_bist_tb ctrl_chip_tb"}
status=0
passed=0
failed=0

for bench in $benches; do
    list=$build/$bench.f
    {
        echo "+define+FUNCTIONAL"
        echo "--timescale 1ns/1ps"
        for file in $cells $pads $memories; do
            echo "$file"
        done
        for file in ${sources[$bench]}; do
            echo "$root/$file"
        done
    } > "$list"

    # Four-state simulator
    if [ -z "${SIMULATE:-}" ]; then
        echo "FAIL $bench (four-state simulator): SIMULATE is not set"
        failed=$((failed + 1))
        status=1
    elif (cd "$build" && $SIMULATE -f "$list" --top "$bench" --seed "$seed") > "$build/$bench.four_state.log" 2>&1; then
        echo "PASS $bench (four-state simulator): $(grep -h 'passed,' "$build/$bench.four_state.log" | tail -1)"
        passed=$((passed + 1))
    else
        echo "FAIL $bench (four-state simulator), see $build/$bench.four_state.log"
        failed=$((failed + 1))
        status=1
    fi

    # Random start state
    module=${random_module[$bench]}
    if [ -z "${SIMULATE_RANDOM:-}" ]; then
        echo "FAIL $bench (random start of $module): SIMULATE_RANDOM is not set"
        failed=$((failed + 1))
        status=1
    elif (cd "$build" && $SIMULATE_RANDOM "$module" -f "$list" --top "$bench" --seed "$seed") > "$build/$bench.random.log" 2>&1; then
        echo "PASS $bench (random start of $module): $(grep -h 'passed,' "$build/$bench.random.log" | tail -1)"
        passed=$((passed + 1))
    else
        echo "FAIL $bench (random start of $module), see $build/$bench.random.log"
        failed=$((failed + 1))
        status=1
    fi

    # Verilator
    obj=$build/obj_$bench
    if verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style ${verilator_flags[$bench]:-} \
            -DFUNCTIONAL --timescale 1ns/1ps --top-module "$bench" -Mdir "$obj" \
            $cells $pads $memories $(for file in ${sources[$bench]}; do echo "$root/$file"; done) \
            > "$build/$bench.verilator_build.log" 2>&1 \
        && "$obj/V$bench" +verilator+seed+"$seed" > "$build/$bench.verilator.log" 2>&1; then
        echo "PASS $bench (Verilator): $(grep -h 'passed,' "$build/$bench.verilator.log" | tail -1)"
        passed=$((passed + 1))
    else
        echo "FAIL $bench (Verilator), see $build/$bench.verilator*.log"
        failed=$((failed + 1))
        status=1
    fi
done

echo "run_ctrl: $passed passed, $failed failed"
exit $status
