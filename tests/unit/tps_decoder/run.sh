#!/bin/sh
# tps decoder against its model
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/pilot/tps_decoder"
mkdir -p "$out"
cd "$out"

python3 "$root/model/tps_decoder.py"
python3 "$root/tests/unit/tps_decoder/cases.py" --out .

verilator --lint-only -Wall -Wno-UNUSEDSIGNAL "$root/rtl/tps_decoder.v" "$root/rtl/bch_decoder.v"
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_tps_decoder \
    -Mdir obj "$root/tests/unit/tps_decoder/tb_tps_decoder.v" \
    "$root/rtl/tps_decoder.v" "$root/rtl/bch_decoder.v" > build.log
./obj/Vtb_tps_decoder > sim.log
tail -3 sim.log
grep -q "TEST PASS" sim.log || { echo "tps_decoder: FAIL"; exit 1; }
echo "tps_decoder: pass"
