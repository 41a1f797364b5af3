#!/bin/sh
# The chain check must pass correct chains and reject a 0-to-3 crossing; given a DEF
# (and its chain report), it must pass that DEF and reject copies of it with a lockup
# latch of the wrong polarity, with an unused spare flip-flop on scan_en and with an
# inverter on a scan path.
cd "$(dirname "$0")/../.."
layout=${1:-$SCAN_DEF}
report=${2:-$SCAN_REPORT}
passed=0
failed=0
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if python3 scripts/check_scan.py --chains tests/cases/scan_chains_good.txt > /dev/null; then
    echo "good chains: accepted"
    passed=$((passed + 1))
else
    echo "good chains: rejected"
    failed=$((failed + 1))
fi

output=$(python3 scripts/check_scan.py --chains tests/cases/scan_chains_skip.txt)
status=$?
if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL  chain 1: crossing 0>3 skips a group"; then
    echo "0-to-3 crossing: rejected"
    passed=$((passed + 1))
else
    echo "$output"
    echo "0-to-3 crossing: not rejected (exit $status)"
    failed=$((failed + 1))
fi

if [ -z "$layout" ] || [ ! -f "$layout" ]; then
    echo "layout cases: no DEF given (run_check_scan.sh DEF [CHAIN_REPORT])"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi
chains=""
if [ -n "$report" ]; then
    chains="--chains $report"
fi

# Layout as built
output=$(python3 scripts/check_scan.py $chains --def "$layout")
status=$?
if [ $status -eq 0 ]; then
    echo "layout: accepted"
    passed=$((passed + 1))
else
    echo "$output" | grep "^FAIL" | head -20
    echo "layout: rejected"
    failed=$((failed + 1))
fi

# Lockup latch of the other polarity
latch=$(grep -m 1 -E -- "^ *- scan_chain[0-9]+_lockup[0-9]+ sg13g2_dl[lh]rq_" "$layout" | awk '{print $2}')
awk -v latch="$latch" '
    !done && $1 == "-" && $2 == latch {
        if (sub(/sg13g2_dllrq_/, "sg13g2_dlhrq_") == 0)
            sub(/sg13g2_dlhrq_/, "sg13g2_dllrq_")
        done = 1
    }
    { print }' "$layout" > "$work/latch.def"
output=$(python3 scripts/check_scan.py --def "$work/latch.def")
status=$?
if [ -n "$latch" ] && [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL  chain [0-9]*: crossing .* has a latch open while .*($latch)"; then
    echo "wrong-polarity lockup latch $latch: rejected"
    passed=$((passed + 1))
else
    echo "$output" | grep "^FAIL" | head -20
    echo "wrong-polarity lockup latch '$latch': not rejected (exit $status)"
    failed=$((failed + 1))
fi

# An unused spare flip-flop with its scan enable on scan_en
flop=$(grep -m 1 -E -- "^ *- u_core\.[A-Za-z0-9_.\$]+ sg13g2_sdfrbpq_1 " "$layout" | awk '{print $2}')
python3 tests/own_checks/move_pin.py "$layout" "$work/spare.def" spare_c00_sdfrbpq_1_0 SCE "$flop" SCE
output=$(python3 scripts/check_scan.py --def "$work/spare.def")
status=$?
if [ -n "$flop" ] && [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL  spare spare_c00_sdfrbpq_1_0: SCE is not tied low"; then
    echo "unused spare flip-flop with SCE on scan_en: rejected"
    passed=$((passed + 1))
else
    echo "$output" | grep "^FAIL" | head -20
    echo "unused spare flip-flop with SCE on scan_en: not rejected (exit $status)"
    failed=$((failed + 1))
fi

# A buffer that drives a scan input and functional loads, made an inverter
buffer=$(awk '
    /^COMPONENTS/ { section = "components" }
    /^NETS/ { section = "nets" }
    section == "components" && $1 == "-" && $3 ~ /^sg13g2_(buf|dlygate)/ { repeater[$2] = 1 }
    section == "nets" && $1 == "-" && / SCD \)/ {
        for (i = 3; i < NF; i++)
            if ($i == "(" && ($(i + 2) == "X") && ($(i + 1) in repeater)) {
                print $(i + 1)
                exit
            }
    }' "$layout")
awk -v buffer="$buffer" '
    !done && $1 == "-" && $2 == buffer {
        sub(/sg13g2_[a-z0-9]+_[0-9]+/, "sg13g2_inv_1")
        done = 1
    }
    { print }' "$layout" > "$work/inverter.def"
output=$(python3 scripts/check_scan.py --def "$work/inverter.def")
status=$?
if [ -n "$buffer" ] && [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL  chain [0-9]*: inverted into"; then
    echo "inverter on a scan path at $buffer: rejected"
    passed=$((passed + 1))
else
    echo "$output" | grep "^FAIL" | head -20
    echo "inverter on a scan path at '$buffer': not rejected (exit $status)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
