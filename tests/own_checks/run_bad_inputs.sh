#!/bin/bash
# Each of the project's own checks must reject its bad input from tests/cases.
# LAYOUT_DEF names the placed or routed DEF that the clock and IR cases run on.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${OWN_TESTS_BUILD_DIR:-$root/build/own-tests}
cases=$root/tests/cases
layout=${LAYOUT_DEF:-$root/build/flow/ijroc_placed.def}
python=${PYTHON_EXE:-python3}
mkdir -p "$build"

passed=0
failed=0

# Expect a non-zero exit and the given line in the output
expect() {
    local name=$1
    local pattern=$2
    shift 2
    "$@" > "$build/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q -- "$pattern" "$build/$name.log"; then
        echo "pass  $name: rejected with \"$(grep -m 1 -- "$pattern" "$build/$name.log")\""
        passed=$((passed + 1))
    else
        echo "FAIL  $name: exit $status, no line \"$pattern\", see $build/$name.log"
        failed=$((failed + 1))
    fi
}

# Output register that lost its reset
expect reset "^FAIL  netlist (exit 1): RESET FAIL out_data is 000000000000x000" \
    env RESET_BUILD_DIR="$build/reset" bash "$root/scripts/check_reset.sh" "$cases/reset_unreset_output.v"

# A signal wire on TopMetal1
expect signal_layers "^FAIL  1 nets wired above Metal5: net_high on TopMetal1" \
    python3 "$root/scripts/check_signal_layers.py" "$cases/signal_layers_topmetal.def"

# Constraints without the clock of shift group 2
expect clock_tree "^FAIL  shift_clk2: the constraints create no such clock in mode shift" \
    env CLOCK_BUILD_DIR="$build/clock" CLOCK_SDC="$cases/clock_tree_missing_group.sdc" \
    bash "$root/scripts/check_clock_tree.sh" "$layout"

# test_clk pad 3.5 ns slow
expect clock_tree_pad "^FAIL  test_clk: insertion delay" \
    env CLOCK_BUILD_DIR="$build/clock_pad" CLOCK_SDC="$cases/clock_tree_slow_test_pad.sdc" \
    bash "$root/scripts/check_clock_tree.sh" "$layout"

# One clock gate's branch left 1 ns late
expect clock_tree_gate "^FAIL  core_clk: .* sinks behind gates at .*u_row_gate" \
    env CLOCK_BUILD_DIR="$build/clock_gate" CLOCK_SDC="$cases/clock_tree_unbalanced_gate.sdc" \
    bash "$root/scripts/check_clock_tree.sh" "$layout"

# An unused spare flip-flop clocked from a functional flip-flop's clock net
clocked_flop=$(grep -m 1 -E -- "^ *- u_core\.[A-Za-z0-9_.\$]+ sg13g2_sdfrbpq_1 " "$layout" | awk '{print $2}')
python3 "$root/tests/own_checks/move_pin.py" "$layout" "$build/spare_clocked.def" \
    spare_c00_sdfrbpq_1_0 CLK "$clocked_flop" CLK
expect clock_tree_spare "^FAIL  unused spare flip-flops: .* (1 otherwise, such as spare_c00_sdfrbpq_1_0)" \
    env CLOCK_BUILD_DIR="$build/clock_spare" bash "$root/scripts/check_clock_tree.sh" "$build/spare_clocked.def"

# A spare inverter driving a functional flip-flop's data net
python3 "$root/tests/own_checks/move_pin.py" "$layout" "$build/spare_driving.def" \
    spare_c00_inv_1_0 Y "$clocked_flop" D
expect spare_list "^FAIL  spare_c00_inv_1_0/Y drives net .*: a spare's output must stay open" \
    python3 "$root/scripts/spare_list.py" --def "$build/spare_driving.def"

# Core a third as full as planned
expect utilization "^FAIL  utilization 15.02%" \
    python3 "$root/scripts/check_utilization.py" "$cases/utilization_sparse.def"

# Activity of another design
expect ir_drop "^FAIL  activity on 0.0% of" \
    env IR_DEF="$layout" IR_ACTIVITY="$cases/ir_drop_foreign.vcd" IR_SCOPE=ijroc_shift_tb/dut \
    IR_SDC="$root/constraints/ijroc.sdc" IR_OUT="$build/ir" \
    openroad -no_init -threads 4 -exit "$root/scripts/ir_drop.tcl"

# Ring lines 4.5 um apart
expect topmetal2 "^FAIL  4.500 um between wide TopMetal2 lines over 810.0 um" \
    "$python" "$root/scripts/check_topmetal2.py" "$cases/topmetal2_close_ring.def"

# Netlist of 64,000 cells
expect cell_count "^FAIL  synthesized: 64000 cells, ceiling 62000" \
    python3 "$root/scripts/check_cell_count.py" --synth "$cases/cell_count_over_ceiling.v" --final "$layout"

# Core and link clock pads swapped
expect pad_order "^FAIL  south 0: link_clk placed, the interface gives core_clk" \
    python3 "$root/scripts/pad_order.py" --def "$cases/pad_order_swapped.def" --pinout "$root/doc/interface.rst"

# shift_clk3 rising with shift_clk1, on a copy of the RTL
rm -rf "$build/test_mode_rtl"
cp -r "$root/rtl" "$build/test_mode_rtl"
patch -s -p1 -d "$build/test_mode_rtl" < "$cases/test_mode_early_shift_clock.patch"
expect test_mode "BENCH FAIL .*spi_miso changed after test_clk edge" \
    env BENCH_BUILD_DIR="$build/test_mode" BENCH_RTL_DIR="$build/test_mode_rtl" \
    bash "$root/tests/run_bench.sh" 1 test_mode

# Lane enable synchronizer of six stages, on a copy of the RTL
rm -rf "$build/enable_rtl"
cp -r "$root/rtl" "$build/enable_rtl"
patch -s -p1 -d "$build/enable_rtl" < "$cases/enable_sync_six_stages.patch"
expect enable_sync "BENCH FAIL .*status 1 (header: 1 regions, 1 dropped)" \
    env BENCH_BUILD_DIR="$build/enable_sync" BENCH_RTL_DIR="$build/enable_rtl" \
    bash "$root/tests/run_bench.sh" 1 reset_cases

# Lane FIFO read side cleared at once by link_rst_n, on a copy of the RTL
rm -rf "$build/reset_domains_rtl"
cp -r "$root/rtl" "$build/reset_domains_rtl"
patch -s -p1 -d "$build/reset_domains_rtl" < "$cases/lane_fifo_async_clear.patch"
expect reset_domains "^FAIL  link_rst_n -> g_lane\[0\]\.u_lane\.u_assembler\.buffer_busy, from g_lane\[0\]\.u_lane\.u_fifo\." \
    python3 "$root/scripts/check_reset_domains.py" --rtl "$build/reset_domains_rtl" \
    --allowed "$root/tests/reset_domains/allowed.txt" --build "$build/reset_domains"

# A synchronized clear whose clear-to-output path misses the clock into a register that
# it does not clear
expect clear_timing "^FAIL  u_sync_1/Q: worst slack -[0-9.]* ns at u_reader/D" \
    env CLEAR_BUILD_DIR="$build/clear_timing" CLEAR_NETLIST="$cases/clear_timing_late.v" \
    CLEAR_TOP=clear_timing_late CLEAR_SDC="$cases/clear_timing_late.sdc" \
    bash "$root/scripts/check_clear_timing.sh"

# Sign-off run without timing tables
expect timing_excerpt "^FAIL  no timing table" \
    python3 "$root/scripts/timing_excerpt.py" "$cases"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
