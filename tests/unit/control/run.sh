#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
out=$root/build/control/unit
mkdir -p "$out"

python3 "$root/model/control.py" --check
python3 "$root/model/control.py" --emit-sv "$out/registers.svh"

status=0

run_bench() {
    bench=$1
    shift
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --x-assign unique --x-initial unique \
        -Mdir "$out/$bench" -I"$out" --top-module "${bench}_tb" \
        "$@" "$here/${bench}_tb.sv" > "$out/$bench.build.log" 2>&1 || {
        echo "FAIL $bench: build, see $out/$bench.build.log"
        status=1
        return
    }
    for seed in 0 1 2; do
        log=$out/$bench.seed$seed.log
        if [ "$seed" = 0 ]; then
            init=+verilator+rand+reset+0
        else
            init=+verilator+rand+reset+2
        fi
        "$out/$bench/V${bench}_tb" "$init" +verilator+seed+$((seed + 1)) > "$log" 2>&1 || true
        if grep -q "^BENCH PASS" "$log" && ! grep -q "FAIL\|Assertion failed\|%Error" "$log"; then
            echo "pass $bench seed $seed"
        else
            echo "FAIL $bench seed $seed, see $log"
            grep -m 5 "FAIL\|Assertion\|%Error" "$log" || true
            status=1
        fi
    done
}

run_bench spi_registers "$root/rtl/sync_2ff.v" "$root/rtl/spi_slave.v" "$root/rtl/register_file.v"
run_bench mode_control "$root/rtl/mode_control.v"

exit $status
