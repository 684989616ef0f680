#!/usr/bin/env python3
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_report
import layout_data
import netlist_reader
import scan_chains
from check_report import CheckFailed

SKEW_LIMIT_NS = 0.8
LATENCY_LIMIT = 4
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_3p0V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p2V_3p3V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast_1p32V_3p6V_m40C"),
}
STOP = re.compile(r"sg13g2_(s?df|IOPad|s?lgcp)|RM_IHPSG13|bondpad")


def arguments(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="", help="parasitics, {corner} for one file a corner")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", default="build/checks/adc_skew")
    parser.add_argument("--top", default="tpsmon_chip")


def corner_libs(corner):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    cells, ram, pads = CORNERS[corner]
    return [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib",
            f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_{ram}.lib",
            f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_{ram}.lib",
            f"{kit}/sg13g2_io/lib/sg13g2_io_{pads}.lib"]


# pass-through stages

def reached(netlist, net, functional_input, depth=0):
    """Flip-flop D pins and output pads that a net reaches through combinational cells."""
    found = set()
    if net is None or depth > 8:
        return found
    for cell, pin in netlist.loads.get(net, []):
        if cell == "PIN":
            found.add(("port", pin))
            continue
        master = netlist.master_of(cell)
        if scan_chains.FLOP.match(master):
            if pin == "D":
                found.add(("flop", cell))
        elif scan_chains.PAD.match(master):
            if pin == "c2p":
                found.add(("pad", cell))
        elif STOP.match(master):
            continue
        elif scan_chains.MUX.match(master) and pin in ("A0", "A1") and functional_input(cell) not in (None, pin):
            continue
        else:
            for output, entry in netlist.masters[master].pins.items():
                if entry.direction == "OUTPUT":
                    found |= reached(netlist, netlist.net(cell, output), functional_input, depth + 1)
    return found


def pass_through(report, netlist_path, top):
    design = netlist_reader.read_netlist(netlist_path, top)
    masters = layout_data.read_lef(layout_data.kit_lefs())
    netlist = layout_data.Netlist(design, masters)
    tracer = scan_chains.Tracer(netlist)

    def functional_input(mux):
        polarity = tracer.reaches_port(netlist.net(mux, "S"), "test_mode")
        if polarity is None:
            return None
        return "A0" if polarity % 2 == 0 else "A1"

    rows = []
    worst = 0
    faults = []
    for source, sink in zip(scan_chains.CHAIN_INPUTS, scan_chains.CHAIN_OUTPUTS):
        pad = tracer.pad_of_port(source)
        target = tracer.pad_of_port(sink)
        if pad is None or target is None:
            faults.append(f"no pads on {source} or {sink}")
            continue
        frontier = {("net", netlist.net(pad, "p2c"))}
        stages = 0
        done = False
        while frontier and stages <= LATENCY_LIMIT + 1 and not done:
            following = set()
            for _, net in frontier:
                for kind, name in reached(netlist, net, functional_input):
                    if kind == "pad" and name == target:
                        done = True
                    elif kind == "flop" and tracer.clock_source(name)[0] == "adc_clk":
                        following.add(("net", netlist.net(name, "Q")))
            if not done:
                stages += 1
                frontier = following
        if not done:
            faults.append(f"{source} reaches {sink} through no path of at most {LATENCY_LIMIT} adc_clk registers")
            continue
        worst = max(worst, stages)
        rows.append([source, sink, stages])
    report.say("adc_clk registers from west pad to east pad")
    report.table(["input", "output", "registers"], rows)
    report.check(not faults and worst <= LATENCY_LIMIT,
                 f"pass-through latency {worst} sample clocks, limit {LATENCY_LIMIT}"
                 + (": " + "; ".join(faults[:3]) if faults else ""), key="adc_skew_latency",
                 figure=f"pass-through {worst} sample clocks, limit {LATENCY_LIMIT}" + (f", {faults[0]}" if faults else ""))


def skew(report, args):
    report.say()
    report.say("adc_clk skew over its register clock pins, propagated clocks")
    rows = []
    worst = 0.0
    single = "{corner}" not in args.spef
    if single:
        report.say(f"note: one parasitics file for every corner ({args.spef})")
    # the three corners run side by side
    runs = {}
    for corner in CORNERS:
        spef = args.spef.replace("{corner}", corner)
        report.require(spef, f"parasitics of the {corner} corner")
        for lib in corner_libs(corner):
            report.require(lib, "Liberty")
        script = os.path.join(args.work, f"{corner}.tcl")
        with open(script, "w") as handle:
            handle.write("".join(f"read_liberty {lib}\n" for lib in corner_libs(corner)))
            handle.write(f"read_verilog {args.netlist}\nlink_design {args.top}\n")
            handle.write(f"read_spef {spef}\nset clock_tree_built 1\nread_sdc {args.sdc}\n")
            handle.write("set_propagated_clock [all_clocks]\nreport_clock_latency -clocks adc_clk -digits 4\n")
        log = os.path.join(args.work, f"{corner}.log")
        handle = open(log, "w")
        runs[corner] = (subprocess.Popen(shlex.split(args.sta) + ["-no_init", "-exit", script], stdout=handle,
                                         stderr=subprocess.STDOUT), log)
    for corner, (process, log) in runs.items():
        try:
            code = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckFailed(f"timing of the {corner} corner timed out (log {log})")
        text = open(log).read()
        if code or re.search(r"^Error", text, re.M):
            raise CheckFailed(f"timing of the {corner} corner failed (log {log})")
        rise = re.search(r"rise -> rise.*?([\d.]+)\s+([\d.]+)\s+latency\s*\n\s*([\d.]+)\s+skew", text, re.S)
        if not rise:
            raise CheckFailed(f"no adc_clk latency in {log}")
        low, high, value = (float(v) for v in rise.groups())
        worst = max(worst, value)
        rows.append([corner, f"{low:.3f}", f"{high:.3f}", f"{value:.3f}"])
    report.table(["corner", "min latency ns", "max latency ns", "skew ns"], rows)
    report.check(worst <= SKEW_LIMIT_NS, f"adc_clk skew {worst:.3f} ns, limit {SKEW_LIMIT_NS} ns", key="adc_skew",
                 figure=f"adc_clk skew {worst:.3f} ns at worst corner, limit 0.8 ns")


def main(report, args):
    report.require(args.netlist, "final netlist")
    report.require(args.spef.replace("{corner}", "slow") if args.spef else "", "parasitics")
    report.require(args.sdc, "functional constraints")
    os.makedirs(args.work, exist_ok=True)
    report.say(f"netlist {args.netlist}")
    pass_through(report, args.netlist, args.top)
    skew(report, args)


if __name__ == "__main__":
    check_report.run("adc_skew", sys.modules[__name__])
