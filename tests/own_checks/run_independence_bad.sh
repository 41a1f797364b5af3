#!/bin/bash
# The independence and separation checks must reject copies of the netlist and layout with
# one fault in copy 1 of the CONTROL group.
# SYNTH_NETLIST names the synthesized netlist and LAYOUT_DEF the placed or routed DEF.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${OWN_TESTS_BUILD_DIR:-$root/build/own-tests}/independence
netlist=${SYNTH_NETLIST:-$root/build/flow/synth/ijroc.v}
layout=${LAYOUT_DEF:-$root/build/flow/ijroc_placed.def}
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
        echo "pass  $name: rejected with \"$(grep -m 1 -- "$pattern" "$build/$name.log" | cut -c 1-160)\""
        passed=$((passed + 1))
    else
        echo "FAIL  $name: exit $status, no line \"$pattern\", see $build/$name.log"
        failed=$((failed + 1))
    fi
}

# Copy 1's next state taken from copy 0's voter
python3 "$root/tests/own_checks/rewire_copy.py" "$netlist" "$build/rewired.v" > "$build/rewire.log" 2>&1
expect independence_shared "^FAIL  CONTROL bit 0: .* shared cells outside the allowed classes" \
    python3 "$root/scripts/check_independence.py" "$build/rewired.v"

# Copy 1's next state of CONTROL bit 4 taken from copy 0's voter
python3 "$root/tests/own_checks/rewire_copy.py" "$netlist" "$build/rewired_bit4.v" --bit 4 \
    > "$build/rewire_bit4.log" 2>&1
expect independence_shared_bit4 "^FAIL  CONTROL bit 4: .* shared cells outside the allowed classes" \
    python3 "$root/scripts/check_independence.py" "$build/rewired_bit4.v"

# Copy 2 of CONTROL bit 0 under another name
sed 's/g_copy\[2\]\.u_copy\.control\[0\]/g_copy[2].u_copy.control_lost[0]/g' "$netlist" > "$build/renamed.v"
expect independence_missing "^FAIL  CONTROL: 14 registers found, expected exactly 3 copies of 5 bits" \
    python3 "$root/scripts/check_independence.py" "$build/renamed.v"

# Copy 1's register of CONTROL bit 0 placed 2 um from copy 0's
python3 "$root/scripts/check_independence.py" "$layout" --cones "$build/layout_cones.json" \
    > "$build/layout_cones.log" 2>&1
python3 "$root/tests/own_checks/move_copy_cell.py" "$layout" "$build/moved.def" \
    --cones "$build/layout_cones.json" > "$build/move.log" 2>&1
expect separation_close "^FAIL  0 CONTROL: [0-2]\.[0-9][0-9] um between" \
    python3 "$root/scripts/check_separation.py" "$build/moved.def" --cones "$build/layout_cones.json"

# Copy 0's register of CONTROL bit 0 left out of the layout
register='u_core\.u_config_registers\.g_copy\\\[0\\\]\.(u_copy\.control|control_copy)\\\[0\\\]'
grep -v -E -- "^ *- $register" "$layout" > "$build/unplaced.def"
expect separation_unplaced "^FAIL  0 CONTROL: 1 of [0-9]* cells of the cone file are not placed in the DEF" \
    python3 "$root/scripts/check_separation.py" "$build/unplaced.def" --cones "$build/layout_cones.json"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
