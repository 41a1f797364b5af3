#!/bin/sh
# The chain check must pass a correct chain list and reject a 0-to-3 crossing.
cd "$(dirname "$0")/../.."
passed=0
failed=0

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

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
