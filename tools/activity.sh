#!/bin/bash
# Switching activity of one scope as SAIF, by the four-state simulator
# Usage: activity.sh SAIF SCOPE FROM_PS ARGUMENTS... SCOPE is a Verilog path (tb.dut), the
# record runs from FROM_PS to the end of the run, and ARGUMENTS go to the simulator.
set -u

saif=${1:?SAIF file}
scope=${2:?scope}
from_ps=${3:?start in ps}
shift 3

# The start is given in ticks of the finest time precision, which is 1 ps in our benches.
exec poppy sim -nospecify --threads 4 --activity "$saif" --activity-scope "$scope" \
    --activity-from "$from_ps" "$@"
