#!/bin/bash
# proves a netlist of the flow equal to the RTL: eqcheck.sh [-d DESIGN] NETLIST HINTS_DIR WORK_DIR [FAULT]
# DESIGN is the design description that names the RTL, design.json unless an ECO level gives its patched copy.
# FAULT changes spi_miso's pad enable in the copy of the netlist, so that the job must fail: invert_miso_enable
# inverts it, miso_enable_on_zero turns it on wherever the data is 0
set -euo pipefail
design=design.json
while getopts "d:" option; do
    case $option in
        d) design=$OPTARG ;;
        *) exit 4 ;;
    esac
done
shift $((OPTIND - 1))
[ -s "$design" ] || { echo "no design description $design"; exit 4; }
netlist=$(readlink -f "$1")
hints=$(readlink -f "$2")
root=$(pwd)
mkdir -p "$3"
# the checker refuses paths through a link, so it runs in the real folder with its inputs one level below
work=$(readlink -f "$3")
rm -rf "$work/in"
mkdir -p "$work/in"

platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=(
    "$platform/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
# the pads are read as their logic, so that the constants on scan_en and test_mode reach past them
pads=$root/tools/eqcheck_pads.v
rtl=$(python3 -c "import json, sys; print(' '.join('$root/' + name for name in json.load(open(sys.argv[1]))['files']))" "$design")

gatesyn ref --top tpsmon_chip $(printf -- '--lib %s ' "${libs[@]}") -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" $pads $rtl > "$work/ref.log" 2>&1 || { tail -n 5 "$work/ref.log"; exit 4; }
# bond pads, supply pads, corners and fillers carry no logic, and a bond pad's pin would look like a second driver of its port
python3 - "$netlist" "$work/in/net.v" "${4:-}" <<'STRIP'
import re, sys
text = open(sys.argv[1]).read()
shapes = r"(bondpad_70x70|sg13g2_Corner|sg13g2_IOPad(?:Vdd|Vss|IOVdd|IOVss)|sg13g2_Filler\d+|sg13g2_fill_\d+|sg13g2_decap_\d+)"
text = re.sub(r"^\s*" + shapes + r"\s+[^;]*;\n", "", text, flags=re.M)
if sys.argv[3] in ("invert_miso_enable", "miso_enable_on_zero"):
    pad = re.search(r"sg13g2_IOPadTriOut16mA\s+\S+\s*\([^;]*?\.c2p\(([^()]+)\)[^;]*?\.c2p_en\(([^()]+)\)", text)
    if not pad:
        sys.exit("no data and enable of the three-state pad in " + sys.argv[1])
    data, enable = pad.group(1), pad.group(2)
    if sys.argv[3] == "invert_miso_enable":
        cells = f"  sg13g2_inv_1 fault_miso_inverter (.A({enable}), .Y(fault_miso_enable));\n"
        wires = "fault_miso_enable"
    else:
        # the pad also drives while the data is 0, which the old AND model of the pad could not see
        cells = (f"  sg13g2_inv_1 fault_miso_inverter (.A({data}), .Y(fault_miso_zero));\n"
                 f"  sg13g2_or2_1 fault_miso_or (.A({enable}), .B(fault_miso_zero), .X(fault_miso_enable));\n")
        wires = "fault_miso_zero, fault_miso_enable"
    start, end = pad.span(2)
    text = text[:start] + "fault_miso_enable" + text[end:]
    last = text.rindex("endmodule")
    text = text[:last] + cells + text[last:]
    header = text.index(";", text.index("module")) + 1
    text = text[:header] + f"\n  wire {wires};" + text[header:]
elif sys.argv[3]:
    sys.exit("unknown fault " + sys.argv[3])
open(sys.argv[2], "w").write(text)
STRIP
cp "$pads" "$work/in/pads.v"
cp -r "$hints" "$work/in/hints"

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']
verilog_design1_top: 'tpsmon_chip'
verilog_design2_top: 'tpsmon_chip'
liberty_files: [${quoted%, }]
mode: settled
golden_x: free
coarse_cells: true
clock: ['clk_sys', 'adc_clk', 'spi_sclk']
control_rule: off
clock_gates: as_enables
three_state: logic
constants: {scan_en: 0, test_mode: 0}
hints: ['in/hints']
threads: 4
budget_wall_s: 1500
report_json: 'report.json'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict" eqcheck.log | tail -n 1
exit $status
