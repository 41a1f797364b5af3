#!/bin/bash
# The triplication, spare and fault checks must reject bad copies of the metal-only change,
# whose CONTROL bit 4 is built from spares in clusters 17, 25 and 18.
# CHANGE_NETLIST names the final netlist, CHANGE_DEF the final DEF and CHANGE_ROLES the spare
# roles that the change wrote. The fault case needs SIMULATE, as tests/tmr/run_fault.sh does.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${OWN_TESTS_BUILD_DIR:-$root/build/own-tests}/change
netlist=${CHANGE_NETLIST:-$root/build/flow/ijroc_final.v}
layout=${CHANGE_DEF:-$root/build/flow/ijroc.def}
roles=${CHANGE_ROLES:-$root/build/flow/metal_change/roles.json}
mkdir -p "$build"

for input in "$netlist" "$layout" "$roles"; do
    if [ ! -f "$input" ]; then
        echo "FAIL  no file $input, so the change's bad cases cannot run"
        exit 1
    fi
done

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

# Final netlist read without the roles, so the spare registers are missed
expect independence_no_roles "^FAIL  CONTROL: 12 registers found, expected exactly 3 copies of 5 bits" \
    python3 "$root/scripts/check_independence.py" "$netlist"

# Copy 1's next state of bit 4 taken from copy 0's spares
python3 "$root/tests/own_checks/rewire_copy.py" "$netlist" "$build/rewired.v" --bit 4 --roles "$roles" \
    > "$build/rewire.log" 2>&1
expect independence_spare_shared "^FAIL  CONTROL bit 4: .* shared cells outside the allowed classes" \
    python3 "$root/scripts/check_independence.py" "$build/rewired.v" --roles "$roles"
expect independence_spare_copy "^FAIL  spare spare_c17_.* of copy 0 lies in the cones of copies 0, 1" \
    python3 "$root/scripts/check_independence.py" "$build/rewired.v" --roles "$roles"

# The same netlist, with the spare that copies 0 and 1 now share forced at an upset of copy 1
printf '%s\n' "control4_upset CONTROL 4 0 1 shared spare_c17_nor2_1_1 eco_copy0_keep4 read by copies 0 and 1" \
    > "$build/shared_points.txt"
expect fault_spare_shared "^FAIL  control4_upset: .* first: 2 copies took the wrong value" \
    env FAULT_BUILD_DIR="$build/fault" FAULT_ROLES="$roles" \
    bash "$root/tests/tmr/run_fault.sh" netlist "$build/rewired.v" "$build/shared_points.txt"

# Copy 1's register of bit 4, a flop of cluster 25, placed 2 um from copy 0's in cluster 17
python3 "$root/scripts/check_independence.py" "$layout" --roles "$roles" --cones "$build/layout_cones.json" \
    > "$build/layout_cones.log" 2>&1
python3 "$root/tests/own_checks/move_copy_cell.py" "$layout" "$build/moved.def" \
    --cones "$build/layout_cones.json" --bit 4 > "$build/move.log" 2>&1
expect separation_spare_close \
    "^FAIL  0 CONTROL: [0-2]\.[0-9][0-9] um between 0:spare_c17_.* and 1:spare_c25_sdfrbpq_1_0 (register)" \
    python3 "$root/scripts/check_separation.py" "$build/moved.def" --cones "$build/layout_cones.json"

# A used spare with one input left on its cluster's tie cell
python3 "$root/tests/own_checks/move_pin.py" "$layout" "$build/used_tied.def" \
    spare_c17_a21o_1_0 A2 spare_c17_tielow L_LO
expect spares_used_tied "^FAIL  spare_c17_a21o_1_0 is used, but its input A2 is still tied" \
    python3 "$root/scripts/spare_list.py" --def "$build/used_tied.def" --roles "$roles"

# A used spare flip-flop clocked from a data net
python3 "$root/tests/own_checks/move_pin.py" "$layout" "$build/used_unclocked.def" \
    spare_c25_sdfrbpq_1_0 CLK spare_c25_a21o_1_0 A1
expect spares_used_unclocked \
    "^FAIL  spare_c25_sdfrbpq_1_0 is a used flip-flop, but its CLK is on net .*, which no clock tree drives" \
    python3 "$root/scripts/spare_list.py" --def "$build/used_unclocked.def" --roles "$roles"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
