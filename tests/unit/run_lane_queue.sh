#!/bin/sh
# Trailer queue bench of one lane at both core clock grades and several link phases, then at
# a 17 ns core clock, where the queue must reach its hold and the run must fail. SIMULATE
# holds the project simulator's command (it takes -F LIST --top TOP --seed N), where each
# run goes too.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${QUEUE_BUILD:-$root/build/lane_queue}
seeds=${QUEUE_SEEDS:-"1 2 3"}
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root" || exit 1

list=$build/lane_queue.f
for file in rtl/synchronizer.v rtl/clock_gate.v tests/unit/sg13g2_slgcp_1.v rtl/async_fifo.v \
        rtl/link_receiver.v rtl/region_assembler.v rtl/encoding_selector.v rtl/hit_readout.v \
        rtl/secded_encode_64.v rtl/word_packer.v rtl/lane.v tests/unit/lane_queue_tb.sv; do
    echo "$root/$file"
done > "$list"

if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module lane_queue_tb -F "$list" -Mdir "$build/obj" -j 4 -CFLAGS -O0 \
        > "$build/build.log" 2>&1; then
    echo "FAIL: lane queue bench build (see $build/build.log)"
    exit 1
fi

status=0
run() {
    name=$1
    shift
    log=$build/$name.log
    "$build/obj/Vlane_queue_tb" "$@" > "$log" 2>&1
    if grep -q '^PASS' "$log"; then
        echo "pass  $name: $(grep -o 'queue peak [0-9]* of [0-9]*' "$log")"
    else
        echo "FAIL  $name (see $log)"
        status=1
    fi
    if [ -n "${SIMULATE:-}" ]; then
        log=$build/$name.sim.log
        $SIMULATE -F "$list" --top lane_queue_tb --seed 1 "$@" > "$log" 2>&1
        if ! grep -q '^PASS' "$log"; then
            echo "FAIL  $name in the simulator (see $log)"
            status=1
        fi
    fi
}

for period in 7.407 8.695; do
    for seed in $seeds; do
        for phase in 0 3.3 6.7 13.1; do
            run "core$period.seed$seed.link$phase" +seed="$seed" +core_period="$period" +link_start="$phase"
        done
    done
done

# The check must fire where the core is too slow for the link
log=$build/core17.log
"$build/obj/Vlane_queue_tb" +seed=1 +core_period=17 +stress > "$log" 2>&1
if grep -q '^queue hold at' "$log" && ! grep -q '^PASS' "$log"; then
    echo "pass  core17: $(grep -m 1 '^queue hold at' "$log")"
else
    echo "FAIL  core17: the queue never held at a 17 ns core clock (see $log)"
    status=1
fi

exit $status
