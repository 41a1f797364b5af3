#!/bin/bash
# Timing of the clears that a clock edge asserts, at the slow corner in functional mode,
# into the registers that they do not clear (see check_clear_timing.tcl).
# Usage: check_clear_timing.sh DEF [SLOW_SPEF]. Without a SPEF, a routed DEF is extracted
# with the platform's rules and a placed one estimated. CLEAR_NETLIST and CLEAR_TOP replace
# the DEF with a gate-level netlist, CLEAR_SDC the constraints.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CLEAR_BUILD_DIR:-$root/build/own-clear-timing}
def=${1:-}
spef=${2:-}
sdc=${CLEAR_SDC:-$root/constraints/ijroc.sdc}
netlist=${CLEAR_NETLIST:-}
mkdir -p "$build"

for file in $def $spef $netlist "$sdc"; do
    if [ ! -f "$file" ]; then
        echo "FAIL  no file '$file'"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
if [ -z "$def" ] && [ -z "$netlist" ]; then
    echo "FAIL  no DEF and no netlist given"
    echo "0 passed, 1 failed"
    exit 1
fi

log=$build/clear_timing.log
if [ -n "$netlist" ]; then
    CLEAR_NETLIST=$netlist CLEAR_TOP=${CLEAR_TOP:?CLEAR_TOP must name the netlist top} CLEAR_SDC=$sdc \
        CLEAR_MODE=func CLEAR_OUT=$build \
        openroad -no_init -threads 4 -exit "$root/scripts/check_clear_timing.tcl" > "$log" 2>&1
else
    CLEAR_DEF=$def CLEAR_SPEF=$spef CLEAR_SDC=$sdc CLEAR_MODE=func CLEAR_OUT=$build \
        openroad -no_init -threads 4 -exit "$root/scripts/check_clear_timing.tcl" > "$log" 2>&1
fi
status=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
sed -n "/^design /,/^paths listed/p" "$log" | grep -v -E "^\[(INFO|WARNING)"
if [ $status -ne 0 ] && [ -z "$summary" ]; then
    echo "FAIL  the run ended early (exit $status): $(grep -m 1 -E 'Error|ERROR' "$log")"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$summary"
[ $status -eq 0 ] && [ -n "$summary" ] && echo "$summary" | grep -q " 0 failed$"
