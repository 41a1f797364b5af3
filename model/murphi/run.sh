#!/bin/sh
# Check the frame buffer model, then each decision reverted, which must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../../build/murphi}
mkdir -p "$build"

check() {
  name=$1
  source=$2
  rumur --quiet --threads 4 --deadlock-detection off --counterexample-trace diff \
    --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  start=$(date +%s)
  if timeout 300 "$build/$name" > "$build/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
  reason=$(grep -m1 -E 'failed|violated|read of undefined' "$build/$name.log" | sed 's/^[[:space:]]*//' || true)
  echo "$name: $result in $(( $(date +%s) - start )) s, $states ${reason:+($reason)}"
  [ "$result" = "$3" ]
}

# decision switches, each reverted alone
variant() {
  sed "s/^  $3: .*;/  $3: $4;/" "$here/$1.m" > "$build/$2.m"
  check "$2" "$build/$2.m" fail
}

status=0
check frame_buffer "$here/frame_buffer.m" pass || status=1
check table_pipeline "$here/table_pipeline.m" pass || status=1

if [ "${1:-}" = "all" ]; then
  variant frame_buffer admit_one_short ADMIT_FREE 1 || status=1
  variant frame_buffer narrow_pointers WIDE_POINTERS false || status=1
  variant frame_buffer window_only ENTRY_RULE 0 || status=1
  variant frame_buffer free_slot_only ENTRY_RULE 1 || status=1
  variant frame_buffer window_open_while_sending WINDOW_CLOSES_AT_START false || status=1
  variant frame_buffer arm_on_expected_only ARM_ON_ENTRY false || status=1
  variant frame_buffer done_survives_reset RESET_CLEARS_DONE false || status=1
  variant frame_buffer reset_released_early RESET_HELD_UNTIL_SEEN false || status=1
  variant frame_buffer beats_dropped_in_reset STALL_IN_RESET false || status=1
  variant table_pipeline read_in_start_cycle READ_AFTER_START false || status=1
  variant table_pipeline advance_before_clear ADVANCE_AFTER_CLEAR false || status=1
fi

exit $status
