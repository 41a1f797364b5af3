#!/bin/sh
# The floorplan check must reject a bank pair whose lower SRAM does not face the channel.
cd "$(dirname "$0")/../.."

output=$(python3 scripts/check_floorplan.py --def tests/cases/floorplan_flipped_bank.def --config flow/config.mk)
status=$?

if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL  pair 1: lower bank N and upper bank N"; then
    echo "flipped bank: rejected"
    echo "1 passed, 0 failed"
    exit 0
fi

echo "$output"
echo "flipped bank: not rejected (exit $status)"
echo "0 passed, 1 failed"
exit 1
