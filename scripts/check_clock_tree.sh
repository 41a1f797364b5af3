#!/bin/bash
# Insertion delay, skew and clock slew of a placed or routed ijroc, in both modes at the slow and fast corners.
# Usage: check_clock_tree.sh DEF [SLOW_SPEF FAST_SPEF]. Without SPEF files the parasitics are estimated
# from placement.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CLOCK_BUILD_DIR:-$root/build/own-clock}
def=${1:-}
slow_spef=${2:-}
fast_spef=${3:-}
sdc=${CLOCK_SDC:-$root/constraints/ijroc.sdc}
mkdir -p "$build"

passed=0
failed=0

for file in "$def" "$sdc" $slow_spef $fast_spef; do
    if [ ! -f "$file" ]; then
        echo "FAIL  no file '$file'"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
if [ -n "$slow_spef" ] && [ -z "$fast_spef" ]; then
    echo "FAIL  a slow-corner SPEF needs a fast-corner one"
    echo "0 passed, 1 failed"
    exit 1
fi

for mode in func shift; do
    for corner in slow fast; do
        spef=$slow_spef
        [ "$corner" = fast ] && spef=$fast_spef
        log=$build/${mode}_${corner}.log
        CLOCK_DEF=$def CLOCK_SPEF=$spef CLOCK_SDC=$sdc CLOCK_MODE=$mode CLOCK_CORNER=$corner \
            openroad -no_init -threads 4 -exit "$root/scripts/check_clock_tree.tcl" > "$log" 2>&1
        status=$?
        summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
        echo "== $mode, $corner corner"
        grep -E "^(ok|FAIL|note:|parasitics|[a-z_0-9]+: [0-9]+ (register|clock pins)|      without the SRAMs)" "$log"
        if [ $status -eq 0 ] && [ -n "$summary" ]; then
            passed=$((passed + 1))
        else
            [ -z "$summary" ] && echo "FAIL  the run ended early (exit $status): $(grep -m 1 -i 'error' "$log")"
            failed=$((failed + 1))
        fi
    done
done

echo "clock tree: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
