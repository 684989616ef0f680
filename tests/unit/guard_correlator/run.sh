#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/front/guard_correlator
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 tests/unit/guard_correlator/make_cases.py > "$out/sizes.txt" 2> "$out/model.log"
sizes=$(tail -n 1 "$out/sizes.txt")
samples=${sizes% *}
reports=${sizes#* }

verilator --binary --timing --assert -Wno-fatal -j 4 -DFUNCTIONAL --top-module guard_correlator_tb -Mdir "$out/obj" \
    rtl/pipelined_multiply.v rtl/moving_sum.v rtl/peak_search.v rtl/cordic_angle.v rtl/mbist_collar.v \
    rtl/sram_1024x64.v "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    rtl/guard_correlator.v tests/unit/guard_correlator/guard_correlator_tb.sv > "$out/build.log" 2>&1
"$out/obj/Vguard_correlator_tb" +samples="$samples" +reports="$reports" | tee "$out/sim.log"
grep -q '^PASS' "$out/sim.log"
