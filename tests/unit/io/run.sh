#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/io/io"
mkdir -p "$out"
cd "$out"

for module in clock_reset adc_capture demod_launch sample_sync; do
    verilator --lint-only -Wall -Wno-LATCH -I"$root/rtl" -I"$root/tests/models" "$root/rtl/$module.v" > /dev/null
done

iverilog -g2012 -o tb_io.vvp \
    "$root/tests/unit/io/tb_io.v" \
    "$root/rtl/clock_reset.v" "$root/rtl/adc_capture.v" "$root/rtl/demod_launch.v" "$root/rtl/sample_sync.v" \
    "$root/rtl/clock_gate.v" "$root/rtl/sync_2ff.v" "$root/tests/models/sg13g2_slgcp_1.v" "$root/tests/models/sg13g2_mux2_1.v"

status=0
seed=0
# phase in ns, frequency offset in ppm, crossing delays on or off
for run in "0 0 -" "0.031 0 -" "2.43 0 -" "4.9 0 -" "7.77 0 -" "1.3 200 -" "5.0 -200 -" "3.3 3000 -" \
           "0 0 +skew" "2.43 0 +skew" "6.1 150 +skew" "3.3 -3000 +skew" "1.0 0 +skew"; do
    set -- $run
    log="phase_$1_ppm_$2_$3.log"
    seed=$((seed + 1))
    vvp -n tb_io.vvp +adc_phase="$1" +adc_ppm="$2" $3 +seed=$seed > "$log"
    if grep -q "TEST PASS" "$log"; then
        echo "io phase $1 ns, $2 ppm, $3: pass ($(grep '^samples' "$log"))"
    else
        grep -m 5 ERROR "$log" || true
        echo "io phase $1 ns, $2 ppm, $3: FAIL"
        status=1
    fi
done
exit $status
