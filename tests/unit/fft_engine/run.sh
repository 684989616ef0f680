#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fft/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

python3 tests/unit/fft_engine/make_cases.py "$build/cases"

sources="rtl/fft_engine.v rtl/fft_writer.v rtl/fft_buffer.v rtl/fft_transform.v rtl/fft_address.v
    rtl/fft_twiddle.v rtl/fft_twiddle_rom.v rtl/fft_butterfly.v rtl/fft_saturate.v rtl/fft_bank.v
    rtl/sram_1024x64.v rtl/mbist_collar.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/unit/fft_engine/tb_fft_engine.sv"

build_bench() {
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module tb_fft_engine -GFFT_BUTTERFLIES="$1" -Mdir "$build/obj_$1" -o bench $sources \
        > "$build/build_$1.log" 2>&1 || { cat "$build/build_$1.log"; exit 1; }
}

run_case() {
    log=$build/$2_$1.log
    status=0
    "$build/obj_$1/bench" +case="$build/cases/$2" $(cat "$build/cases/$2/case.args") > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -qx PASS "$log" && ! grep -qx FAIL "$log"; then
        echo "$2, $1 butterflies: $(grep -B 1 -x PASS "$log" | head -n 1)"
    else
        cat "$log"
        echo "$2, $1 butterflies: FAIL"
        exit 1
    fi
}

build_bench 2
build_bench 1
run_case 2 short_2k
run_case 2 long_8k
run_case 2 hold_2k
run_case 2 late_2k
run_case 2 restart_2k
run_case 1 single_2k
run_case 1 long_8k
run_case 2 prune_2k
run_case 1 prune_2k
run_case 1 prune_8k
run_case 1 prune_hold_2k
echo "fft_engine unit test: PASS"
