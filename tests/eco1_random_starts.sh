#!/bin/bash
# Runs release 1.1's resets, spi, bist_fault and lockloss tests on the patched RTL from eight random start
# states and from all ones, as CI does for release 1.0.1. The first run builds the bench; the others run four
# at a time. Each run's log is build/ci/eco1_TEST.START.log. Exits 1 when any run fails.
cd "$(dirname "$0")/.."
run=build/tpsmon_eco1/src/tb/run_test.sh
[ -f "$run" ] || { echo "no $run: run make eco1_src first"; exit 1; }
mkdir -p build/ci

one() {
    local start=$1 test=$2 log=build/ci/eco1_$2.$1.log
    if bash "$run" -s "$start" "$test" > "$log" 2>&1; then
        echo "pass  $test from $start"
    else
        echo "FAIL  $test from $start, see $log"
        return 1
    fi
}
export -f one
export run

one 1 resets || exit 1
for test in resets spi bist_fault lockloss; do
    for start in 1 2 3 4 5 6 7 8 ones; do
        [ "$test.$start" = resets.1 ] || echo "$start $test"
    done
done | xargs -P 4 -L 1 bash -c 'one "$0" "$1"'
status=$?
passed=$(grep -l -x "BENCH PASS" build/ci/eco1_{resets,spi,bist_fault,lockloss}.*.log 2>/dev/null | wc -l)
echo "$passed of 36 runs passed"
[ $status -eq 0 ] && [ "$passed" -eq 36 ]
