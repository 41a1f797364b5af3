#!/bin/sh
# Runs one mutant proof. Usage: run_proof.sh NAME [BUILD]
# Every task must pass except bad, the same proof on a changed input, which must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
proof=$root/tests/proofs/$name
source=$(cat "$proof/source")
build=${2:-$root/build/proofs}/$name
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Mutant copy, renamed, with exactly the one line changed
sed -f "$proof/mutant.sed" "$root/rtl/$source" > "$build/mutant.v"
changed=$(diff "$root/rtl/$source" "$build/mutant.v" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
    echo "FAIL  $name: the mutation does not apply to rtl/$source ($changed lines changed)"
    exit 1
fi

sed -e "s|@RTL@|$root/rtl|g" -e "s|@PROOF@|$proof|g" -e "s|@BUILD@|$build|g" \
    "$proof/proof.sby" > "$build/proof.sby"
cd "$build"
sby -j 4 -f proof.sby > sby.log 2>&1

status=0
for task in $(sed -n '/^\[tasks\]/,/^\[/p' proof.sby | grep -v '^\['); do
    verdict=$(cut -d' ' -f1 "proof_$task/status" 2>/dev/null)
    verdict=${verdict:-ERROR}
    expected=PASS
    [ "$task" = bad ] && expected=FAIL
    if [ "$verdict" = "$expected" ]; then
        echo "pass  $name $task: $verdict as expected"
    else
        echo "FAIL  $name $task: $verdict, expected $expected (see $build/proof_$task/logfile.txt)"
        status=1
    fi
done
grep "summary:.*\(failed assertion\|reached cover\)" sby.log | sed 's/^SBY [0-9:]* //'
exit $status
