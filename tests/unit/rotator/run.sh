#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/front/rotator
mkdir -p "$out"

python3 tests/unit/rotator/make_cases.py > "$out/model.log"
samples=$(tail -n 1 "$out/model.log")

verilator --binary --timing --assert -Wno-fatal -j 4 --top-module rotator_tb -Mdir "$out/obj" \
    rtl/phase_accumulator.v rtl/cordic_rotate.v rtl/rotator.v tests/unit/rotator/rotator_tb.sv > "$out/build.log"
"$out/obj/Vrotator_tb" +samples="$samples" | tee "$out/sim.log"
grep -q '^PASS' "$out/sim.log"
