#!/bin/sh
# Lane unit tests: the bench at one, two and three hits per cycle, the stress run with a
# slow core clock, then the slow selector, on which the commit latency assertion must
# fire. Each bench is built with
# Verilator; when SIMULATE holds the project simulator's command (it takes -F LIST
# --top TOP --seed N -G NAME=VALUE), each bench runs there too.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANE_BUILD:-$root/build/lane/unit}
seeds=${LANE_SEEDS:-"1 2 3 4 5 6 7 8"}
mkdir -p "$build"
cd "$root"

compile() {
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --top-module lane_tb -GHITS_PER_CYCLE="$2" \
        -F "$1" -Mdir "$3" -j 4 -CFLAGS -O0 > "$3.log" 2>&1
}

# Bench at each readout width
for hits in 1 2 3; do
    compile tests/unit/lane.f "$hits" "$build/hits$hits"
    for seed in $seeds; do
        log="$build/hits$hits.seed$seed.log"
        "$build/hits$hits/Vlane_tb" +seed="$seed" > "$log" 2>&1 || true
        if ! grep -q '^PASS' "$log"; then
            echo "FAIL: hits per cycle $hits, seed $seed (see $log)"
            exit 1
        fi
        grep 'lane_tb N=' "$log"
        if [ -n "${SIMULATE:-}" ]; then
            log="$build/hits$hits.seed$seed.sim.log"
            $SIMULATE -F tests/unit/lane.f --top lane_tb --seed "$seed" -G HITS_PER_CYCLE="$hits" +seed="$seed" > "$log" 2>&1 || true
            if ! grep -q '^PASS' "$log"; then
                echo "FAIL: simulator, hits per cycle $hits, seed $seed (see $log)"
                exit 1
            fi
        fi
    done
done

# Stress run at one hit per cycle
# A 17 ns core clock makes regions wait for the trailers ahead of them, while the FIFO
# still keeps up; the bench turns the lane's latency assertion off for this run.
for seed in $seeds; do
    log="$build/stress.seed$seed.log"
    "$build/hits1/Vlane_tb" +seed="$seed" +stress +core_period=17 > "$log" 2>&1 || true
    if ! grep -q '^PASS' "$log"; then
        echo "FAIL: stress run, seed $seed (see $log)"
        exit 1
    fi
    grep 'worst commit latency' "$log"
    if [ -n "${SIMULATE:-}" ]; then
        log="$build/stress.seed$seed.sim.log"
        $SIMULATE -F tests/unit/lane.f --top lane_tb --seed "$seed" -G HITS_PER_CYCLE=1 +seed="$seed" +stress +core_period=17 > "$log" 2>&1 || true
        if ! grep -q '^PASS' "$log"; then
            echo "FAIL: simulator, stress run, seed $seed (see $log)"
            exit 1
        fi
    fi
done

# Slow selector must trip the latency assertion
compile tests/unit/lane_slow.f 2 "$build/slow"
log="$build/slow.log.run"
if "$build/slow/Vlane_tb" +seed=1 > "$log" 2>&1; then
    echo "FAIL: slow selector passed (see $log)"
    exit 1
fi
if ! grep -q 'commit 7 cycles after the last byte' "$log"; then
    echo "FAIL: slow selector failed for another reason (see $log)"
    exit 1
fi
if [ -n "${SIMULATE:-}" ]; then
    log="$build/slow.sim.log"
    if $SIMULATE -F tests/unit/lane_slow.f --top lane_tb --seed 1 +seed=1 > "$log" 2>&1; then
        echo "FAIL: slow selector passed in the simulator (see $log)"
        exit 1
    fi
    if ! grep -q 'commit 7 cycles after the last byte' "$log"; then
        echo "FAIL: slow selector failed for another reason in the simulator (see $log)"
        exit 1
    fi
fi
echo "slow selector: latency assertion fired as expected"
echo PASS
