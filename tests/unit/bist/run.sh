#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/io/bist"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"
cd "$out"

python3 "$root/model/bist.py" --ops ops.txt > /dev/null
cycles=$(python3 "$root/model/bist.py" --cycles)

verilator --lint-only -Wall "$root/rtl/mbist_sequencer.v" > /dev/null
verilator --lint-only -Wall "$root/rtl/mbist_collar.v" > /dev/null
verilator --lint-only -Wall -GADDR_BITS=8 -GDATA_BITS=32 "$root/rtl/mbist_collar.v" > /dev/null

# a copy of the kit's RAM core that reads one bit stuck at one address of one RAM size, from a given time in ns
make_faulty() {
    python3 - "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$1" "$2" "$3" "$4" "$5" > "$6" <<'PY'
import sys
source, width, address, bit, value, after = sys.argv[1:]
text = open(source).read()
stuck = (
    "assign CLK_MUX=(A_BIST_EN==1'b1)?A_BIST_CLK:A_CLK;\n"
    f"wire stuck_here = (P_DATA_WIDTH == {width}) && (ADDR_MUX == {address}) && ($realtime >= {after});\n"
    f"wire [P_DATA_WIDTH-1:0] stuck_mask = {{{{(P_DATA_WIDTH-1){{1'b0}}}},1'b1}} << {bit};\n"
    f"wire [P_DATA_WIDTH-1:0] stuck_word = stuck_here ? ((memory[ADDR_MUX] & ~stuck_mask) | ({value} ? stuck_mask : {{P_DATA_WIDTH{{1'b0}}}})) : memory[ADDR_MUX];\n"
)
old_mux = "assign CLK_MUX=(A_BIST_EN==1'b1)?A_BIST_CLK:A_CLK;\n"
old_read = "dr_r<=memory[ADDR_MUX];"
if text.count(old_mux) != 1 or text.count(old_read) != 1:
    sys.exit("RAM model changed, cannot inject the fault")
text = text.replace(old_mux, stuck, 1).replace(old_read, "dr_r<=stuck_word;", 1)
sys.stdout.write(text)
PY
}

run_case() {
    name=$1
    core=$2
    mask=$3
    iverilog -g2012 -DFUNCTIONAL -o "$name.vvp" \
        "$root/tests/unit/bist/tb_bist.v" \
        "$root/rtl/mbist_sequencer.v" "$root/rtl/mbist_collar.v" \
        "$root/rtl/sram_1024x64.v" "$root/rtl/sram_256x32.v" \
        "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$core"
    vvp -n "$name.vvp" +expect_cycles="$cycles" +expect_mask="$mask" > "$name.log"
    tail -3 "$name.log"
    grep -q "TEST PASS" "$name.log" || { echo "bist $name: FAIL"; exit 1; }
    echo "bist $name: pass"
}

make_faulty 64 1023 63 0 0 stuck_wide.v
make_faulty 32 200 17 1 0 stuck_pilot.v

# appears after the last write of address 1023, so only the very last read of the first run sees it
make_faulty 64 1023 0 0 95000 stuck_late.v

run_case good "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" 000
run_case stuck_wide stuck_wide.v 7ff
run_case stuck_pilot stuck_pilot.v 800
run_case stuck_late stuck_late.v 7ff
