#!/bin/sh
# pilot engine against its model
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/pilot/pilot_engine"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"
cd "$out"

python3 "$root/model/pilot_engine.py"
python3 "$root/model/pilot_tables_gen.py" --out pilot_tables.v
cmp pilot_tables.v "$root/rtl/pilot_tables.v" || { echo "pilot_engine: rtl/pilot_tables.v is stale"; exit 1; }
python3 "$root/tests/unit/pilot_engine/cases.py" --out .

rtl="$root/rtl/pilot_engine.v $root/rtl/pilot_tables.v $root/rtl/pilot_cordic.v $root/rtl/offset_search.v
     $root/rtl/loop_filter.v $root/rtl/pipelined_multiply.v $root/rtl/sram_256x32.v $root/rtl/mbist_collar.v"

# the kit's RAM stands as a port-only stub for lint
sed -n '/^module/,/^$/p' "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" > ram_stub.v
grep -E '^\s*(input|output)' "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" | sed 's/^\s*//' >> ram_stub.v
echo "assign A_DOUT = 32'd0;" >> ram_stub.v
echo "endmodule" >> ram_stub.v
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-WIDTHEXPAND -Wno-EOFNEWLINE \
    --top-module pilot_engine $rtl ram_stub.v

# the default read latency, then a longer one
for latency in 4 7; do
    verilator --binary --timing -j 4 --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module tb_pilot_engine -GRD_LATENCY=$latency -Mdir obj$latency \
        "$root/tests/unit/pilot_engine/tb_pilot_engine.v" $rtl \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > build$latency.log 2>&1 ||
        { tail -20 build$latency.log; echo "pilot_engine: build FAIL"; exit 1; }
    ./obj$latency/Vtb_pilot_engine > sim$latency.log
    echo "read latency $latency:"
    grep FIGURE sim$latency.log
    grep -q "TEST PASS" sim$latency.log || { grep mismatch sim$latency.log; echo "pilot_engine: FAIL"; exit 1; }
done
echo "pilot_engine: pass"
