#!/bin/bash
# release 1.1.1 with its new bits held or hidden against release 1.0.2, the two with the repair
set -euo pipefail
trap '[ $? -eq 0 ] || echo "release_equivalence: FAIL"' EXIT

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/release_equivalence"
out="$root/build/release_equivalence"

for tool in make patch yosys yosys-abc sby python3 timeout; do
    command -v "$tool" > /dev/null || { echo "release_equivalence: $tool not found"; exit 1; }
done

make -C "$root" -s tpsmon_src eco1_masked_src
released="$root/build/tpsmon/src/rtl"
masked="$root/build/tpsmon_eco1/masked/rtl"
fault="$root/build/tpsmon_eco1/masked_fault/rtl"

rm -rf "$out"
mkdir -p "$out/gold" "$out/gate" "$out/fault"
cd "$out"
cp "$released/sync_2ff.v" "$released/register_file.v" "$released/mode_control.v" gold/
cp "$masked/register_file.v" "$masked/mode_control.v" gate/
cp "$fault/register_file.v" fault/
cp "$here/release_equivalence.sby" .
python3 "$here/make_miter.py" gold/register_file.v gate/register_file.v register_file register_file_miter.sv
python3 "$here/make_miter.py" gold/mode_control.v gate/mode_control.v mode_control mode_control_miter.sv

failures=0

run_task() {
    local task=$1
    local expected=$2
    local start=$SECONDS
    timeout 900 sby -f -j 2 release_equivalence.sby "$task" > "$task.log" 2>&1 || true
    local status=missing
    if [ -f "release_equivalence_$task/status" ]; then
        status=$(cut -d' ' -f1 "release_equivalence_$task/status")
    fi
    printf '%-22s %-8s %4d s  expected %s\n' "$task" "$status" $((SECONDS - start)) "$expected"
    [ "$status" = "$expected" ] || failures=$((failures + 1))
}

run_task register_file PASS
run_task register_file_fault FAIL
run_task mode_control PASS

# the core only wires lock_loss from mode control to the register file
changed=$(diff "$released/tpsmon_core.v" "$root/build/tpsmon_eco1/src/rtl/tpsmon_core.v" | grep '^[<>]' | grep -v 'lock_loss' || true)
if [ -n "$changed" ]; then
    echo "tpsmon_core: lines other than the lock_loss wiring differ:"
    echo "$changed"
    failures=$((failures + 1))
else
    echo "tpsmon_core            PASS     only the lock_loss wire and its two connections differ"
fi

[ $failures -eq 0 ] || exit 1
echo "release_equivalence: PASS"
