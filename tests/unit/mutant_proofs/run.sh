#!/bin/bash
# mutants 31 and 108 of the sign-off mutant run against the unchanged RTL
set -euo pipefail
trap '[ $? -eq 0 ] || echo "mutant_proofs: FAIL"' EXIT

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/mutant_proofs"
out="$root/build/mutant_proofs"

for tool in yosys yosys-abc sby z3 python3 timeout; do
    command -v "$tool" > /dev/null || { echo "mutant_proofs: $tool not found"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
cd "$out"

# mutated copies
cp "$root/rtl/loop_filter.v" "$root/rtl/bch_decoder.v" .
python3 "$here/mutate.py" timing_bit10 loop_filter.v loop_filter_timing_bit10.v
python3 "$here/mutate.py" timing_bit16 loop_filter.v loop_filter_timing_bit16.v
python3 "$here/mutate.py" locator_every_state bch_decoder.v bch_decoder_locator_every_state.v
python3 "$here/mutate.py" degree_two_never bch_decoder.v bch_decoder_degree_two_never.v
cp "$here/loop_filter_miter.sv" "$here/loop_filter.sby" "$here/bch_decoder_miter.sv" "$here/bch_decoder.sby" .

failures=0

# one task at a time, two solver processes at most
run_task() {
    local job=$1
    local task=$2
    local expected=$3
    local start=$(date +%s%N)
    timeout 90 sby -f -j 2 "$job.sby" "$task" > "${job}_$task.log" 2>&1 || true
    local tenths=$((($(date +%s%N) - start) / 100000000))
    local status=missing
    if [ -f "${job}_$task/status" ]; then
        status=$(cut -d' ' -f1 "${job}_$task/status")
    fi

    # a proof that fails by induction alone ends UNKNOWN, which counts for a bad copy only
    local verdict=$status
    if [ "$status" = UNKNOWN ] && grep -q "returned FAIL for induction" "${job}_$task.log"; then
        verdict=INDUCTION_FAIL
    fi

    local detail
    detail=$(cat "${job}_$task/engine_0/logfile.txt" "${job}_$task.log" 2>/dev/null \
        | grep -oE "Property proved\.  Time = +[0-9.]+ sec|asserted in frame [0-9]+|Temporal induction (successful|failed)|failed assertion .* step [0-9]+" \
        | head -1 || true)
    printf '%-32s %-15s %5d.%d s  expected %-20s %s\n' "${job}_$task" "$verdict" $((tenths / 10)) $((tenths % 10)) "$expected" "$detail"

    case " $expected " in
        *" $verdict "*) ;;
        *) failures=$((failures + 1)) ;;
    esac
}

run_task loop_filter mutant PASS
run_task loop_filter bit16 FAIL
run_task bch_decoder mutant PASS
run_task bch_decoder never_loaded "FAIL INDUCTION_FAIL"
run_task bch_decoder never_loaded_trace FAIL

if [ "$failures" -ne 0 ]; then
    echo "mutant_proofs: $failures of 5 tasks not as expected"
    exit 1
fi
echo "mutant_proofs: PASS"
