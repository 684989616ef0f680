#!/bin/bash
# runs every check that CI holds a landing to, and ends with the count of passed and failed steps
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# model and units
step model python3 model/check_model.py
for script in tests/unit/*/run.sh; do
    unit=$(basename "$(dirname "$script")")
    step "unit_$unit" bash "$script"
done
step check_layers python3 tests/check_layers.py

# Each level's patches on a fresh copy of the released sources: release 1.0.1 with the repair, and release 1.1
# (ECO 1) with its repair. A hunk that lands only with an offset or fuzz fails the step, because each patch must
# fit its files exactly.
step tpsmon_src bash -c 'rm -f build/tpsmon/src.hash; make tpsmon_src > build/ci/tpsmon_patch.out 2>&1; status=$?;
    cat build/ci/tpsmon_patch.out; [ $status -eq 0 ] && ! grep -E "^Hunk .*(offset|fuzz)" build/ci/tpsmon_patch.out'
step eco1_src bash -c 'rm -f build/tpsmon_eco1/src.hash; make eco1_src > build/ci/eco1_patch.out 2>&1; status=$?;
    cat build/ci/eco1_patch.out; [ $status -eq 0 ] && ! grep -E "^Hunk .*(offset|fuzz)" build/ci/eco1_patch.out'

# sign-off on sources
step signoff_sources signoff run signoff/tpsmon.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_sources
step model_repair bash -c 'cd build/tpsmon/src && python3 model/check_model.py'
for unit in control rotator fft_engine; do
    step "unit_${unit}_repair" bash "build/tpsmon/src/tests/unit/$unit/run.sh"
done
step signoff_eco1_sources signoff run signoff/tpsmon_eco1.toml --only lock,design,bench --out build/signoff/ci_eco1_sources
step model_eco1 bash -c 'cd build/tpsmon_eco1/src && python3 model/check_model.py'
for unit in control rotator fft_engine; do
    step "unit_${unit}_eco1" bash "build/tpsmon_eco1/src/tests/unit/$unit/run.sh"
done

# the 8K acquisition to a decoded TPS block, too long for sign-off's bench
step bench_lock8k bash build/tpsmon/src/tb/run_test.sh lock8k

# runs from random starts, which sign-off takes on the RTL only in one resets run
step bench_random_starts bash -c 'status=0; for test in resets spi bist_fault lockloss; do for start in 1 2 3 4 5 6 7 8 ones; do bash build/tpsmon/src/tb/run_test.sh -s $start $test || status=1; done; done; exit $status'

# the repair's tests on both levels' RTL, stop_restart among them, which sign-off's bench cannot take
step bench_repair_tpsmon bash tests/repair_tests.sh tpsmon
step bench_repair_eco1 bash tests/repair_tests.sh tpsmon_eco1

# the same runs on release 1.1's bench and patched RTL, with the repair
step bench_eco1_random_starts bash tests/eco1_random_starts.sh

# flow through global placement
step flow make detail_place
step equivalence make equivalence
step signoff_early signoff run signoff/tpsmon.toml --early build/tpsmon/6_detail_place.def --out build/signoff/ci_early
step check_place make check_place
step floorplan make check_floorplan PLACED_DEF=build/tpsmon/6_detail_place.def

# both levels' layouts rebuilt to their final DEFs, which must equal the signed-off ones
step released_layouts bash tests/released_layouts.sh

# Release 1.2 on the compact die. Its sources are release 1.1's, whose bench, model and unit tests run above, so
# only the level's own lock, design, flow and early sign-off run here.
step signoff_compact_sources signoff run signoff/tpsmon_compact.toml --only lock,design --out build/signoff/ci_compact_sources
step compact_flow make compact_detail_place
step compact_floorplan make compact_check_floorplan
step compact_floorplan_turned python3 tests/floorplan_turned_ram.py
step compact_signoff_early signoff run signoff/tpsmon_compact.toml --early build/tpsmon_compact/6_detail_place.def --out build/signoff/ci_compact_early

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
