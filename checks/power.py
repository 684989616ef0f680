#!/usr/bin/env python3
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bench_sim
import check_report
import layout_data
import netlist_reader
import scan_chains
from check_report import CheckFailed

WORKLOADS = ["acquisition", "tracking", "idle"]
IDLE_LIMIT = 0.15
TRACKING_LIMIT = 0.65
GATED_LIMIT = 0.90
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
RAM_ENABLES = ("A_MEN", "A_BIST_MEN")
CORRELATOR_RAM = re.compile(r"corr")
RUN_SECONDS = 3600


def arguments(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True, help="standard-cell models from the Liberty")
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--top", default="tpsmon_chip")
    parser.add_argument("--activity-dir", default="", help="take windows and activity of an earlier run from here")


def typical_libs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
            os.path.join(kit, "sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib"),
            os.path.join(kit, "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"),
            os.path.join(kit, "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib")]


# saif

def saif_window(path, start_ns, end_ns):
    """Set the duration to the window, whose high times the simulator already counts, and the low times to match."""
    text = open(path).read()
    match = re.search(r"\(DURATION\s+(\d+)\)", text)
    scale_match = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not match or not scale_match:
        raise CheckFailed(f"{path} has no DURATION or TIMESCALE")
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    tick_ns = float(scale_match.group(1)) * units[scale_match.group(2)]
    recorded = int(match.group(1))
    window = int(round((end_ns - start_ns) / tick_ns))
    if window <= 0 or recorded <= 0:
        raise CheckFailed(f"empty activity window in {path}")
    # the simulator counts the duration from time zero but a net's high time only inside the window
    def low_time(found):
        high = int(found.group(2))
        if high > window:
            raise CheckFailed(f"{path}: a net is high for {high} ticks in a window of {window}")
        return f"(T0 {window - high}) (T1 {high})"

    text = text.replace(match.group(0), f"(DURATION {window})", 1)
    text = re.sub(r"\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)", low_time, text)
    clock = re.search(r"\(clk_sys\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\)", text)
    if not clock:
        raise CheckFailed(f"{path} has no clk_sys net")
    duty = int(clock.group(1)) / window
    if not 0.45 <= duty <= 0.55:
        raise CheckFailed(f"{path}: clk_sys high for {duty:.1%} of the window, so the state times are off")
    with open(path, "w") as handle:
        handle.write(text)
    return window * tick_ns


def saif_nets(path):
    """Flat net name -> (T1, TC) under the first instance that holds the chip."""
    nets = {}
    stack = []
    net_section = False
    pattern = re.compile(r"\((\S+)\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\).*?\(TC\s+(\d+)\)")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                stack.append(stripped.split(None, 1)[1].strip())
                net_section = False
            elif stripped == "(NET":
                net_section = True
            elif stripped == ")":
                if net_section:
                    net_section = False
                elif stack:
                    stack.pop()
            elif net_section:
                found = pattern.match(stripped)
                if found:
                    name = found.group(1).replace("\\", "")
                    nets["/".join(stack + [name])] = (int(found.group(2)), int(found.group(3)))
    return nets


# power report

def parse_power(text):
    results = {}
    for block in re.split(r"^workload\s+", text, flags=re.M)[1:]:
        name = block.split()[0]
        groups = {}
        for match in re.finditer(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%", block, re.M):
            try:
                groups[match.group(1)] = float(match.group(5))
            except ValueError:
                continue
        if not all(group in groups for group in CELL_GROUPS + ("Total",)):
            raise CheckFailed(f"power report for {name} not understood")
        results[name] = groups
    return results


def run_workloads(report, binary, work, saif, root="."):
    """Two passes per workload: find the window, then record activity inside it."""
    windows = {}
    processes = {}
    for workload in WORKLOADS:
        log = os.path.join(work, f"{workload}.window.log")
        processes[workload] = (bench_sim.start(binary, [f"+test={workload}"], log, root), log)
    for workload, (process, log) in processes.items():
        if bench_sim.wait(process, RUN_SECONDS) is None:
            raise CheckFailed(f"{workload} run timed out (log {log})")
        passed, figures, tail = bench_sim.verdict(log)
        if "window_start_ns" not in figures or "window_end_ns" not in figures:
            raise CheckFailed(f"{workload} run printed no window (log {log}): {' / '.join(tail)}")
        windows[workload] = (figures["window_start_ns"], figures["window_end_ns"], passed)
    if not saif:
        return windows, {}

    processes = {}
    for workload in WORKLOADS:
        start, end, _ = windows[workload]
        path = os.path.abspath(os.path.join(work, f"{workload}.saif"))
        if os.path.exists(path):
            os.remove(path)
        log = os.path.join(work, f"{workload}.activity.log")
        plusargs = [f"+test={workload}", f"+saif_start_ns={start}", f"+saif_end_ns={end}", f"+saif_file={path}"]
        processes[workload] = (bench_sim.start(binary, plusargs, log, root), log, path)
    activity = {}
    for workload, (process, log, path) in processes.items():
        if bench_sim.wait(process, RUN_SECONDS) is None:
            raise CheckFailed(f"{workload} activity run timed out (log {log})")
        _, figures, _ = bench_sim.verdict(log)
        start, end, _ = windows[workload]
        if figures.get("window_start_ns") != start or figures.get("window_end_ns") != end:
            raise CheckFailed(f"{workload} window moved between the two runs (log {log})")
        if not os.path.exists(path):
            raise CheckFailed(f"{workload} run wrote no activity (log {log})")
        saif_window(path, start, end)
        activity[workload] = path
    return windows, activity


def earlier_activity(report, directory):
    windows = {}
    activity = {}
    report.say(f"activity of an earlier run in {directory}")
    for workload in WORKLOADS:
        log = report.require(os.path.join(directory, f"{workload}.window.log"), f"{workload} window log")
        passed, figures, _ = bench_sim.verdict(log)
        if "window_start_ns" not in figures or "window_end_ns" not in figures:
            raise CheckFailed(f"no window in {log}")
        windows[workload] = (figures["window_start_ns"], figures["window_end_ns"], passed)
        activity[workload] = report.require(os.path.join(directory, f"{workload}.saif"), f"{workload} activity")
    return windows, activity


def main(report, args):
    report.require(args.netlist, "netlist")
    report.require(args.cell_models, "cell models")
    report.require(args.sdc, "functional constraints")
    if args.spef:
        report.require(args.spef, "parasitics")
    design, entry = bench_sim.bench(args.design)
    os.makedirs(args.work, exist_ok=True)
    report.say(f"netlist {args.netlist}")
    report.say(f"bench of {args.design}")
    report.say("parasitics " + (args.spef or "none, pin loads only"))

    # flip-flops behind clock gates
    netlist_design = netlist_reader.read_netlist(args.netlist, args.top)
    masters = layout_data.read_lef(layout_data.kit_lefs())
    connections = layout_data.Netlist(netlist_design, masters)
    tracer = scan_chains.Tracer(connections)
    flops = tracer.flops()
    if not flops:
        raise CheckFailed("the netlist has no flip-flops")
    gated = sum(1 for flop in flops if tracer.clock_gated(flop))
    share = gated / len(flops)
    report.say()
    report.check(share >= GATED_LIMIT, f"{gated} of {len(flops)} flip-flops behind clock gates ({100 * share:.1f}%),"
                 f" limit {100 * GATED_LIMIT:.0f}%", key="power_gated_flops",
                 figure=f"{100 * share:.1f}% of flip-flops behind clock gates, limit 90%")

    # activity of the three workloads on the netlist
    if args.activity_dir:
        windows, activity = earlier_activity(report, args.activity_dir)
    else:
        binary = bench_sim.build(args.verilator, entry, [args.netlist] + bench_sim.gate_models(args.cell_models),
                                 os.path.join(args.work, "bench"), saif=True)
        windows, activity = run_workloads(report, binary, args.work, saif=True,
                                          root=bench_sim.data_root(args.design))
    report.say()
    rows = []
    for workload in WORKLOADS:
        start, end, passed = windows[workload]
        rows.append([workload, f"{start:.1f}", f"{end:.1f}", f"{(end - start) / 1000:.1f}", "pass" if passed else "FAIL"])
    report.table(["workload", "window start ns", "window end ns", "length us", "bench"], rows)
    for workload in WORKLOADS:
        report.check(windows[workload][2], f"bench run test={workload} passes on the netlist",
                     key=f"power_bench_{workload}", figure=f"bench run test={workload} fails on the netlist")

    # standard-cell power at typical
    env = dict(os.environ)
    env.update({
        "POWER_LIBS": " ".join(typical_libs()), "POWER_NETLIST": args.netlist, "POWER_TOP": args.top,
        "POWER_SDC": args.sdc, "POWER_SPEF": args.spef, "POWER_SCOPE": f"TOP/{entry['top']}/dut",
        "POWER_ACTIVITY": " ".join(f"{w} {activity[w]}" for w in WORKLOADS),
    })
    log = os.path.join(args.work, "power.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.sta) + ["-no_init", "-exit",
                                os.path.join(bench_sim.CHECKS, "power.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=1800)
    text = open(log).read()
    if result.returncode or re.search(r"^Error", text, re.M):
        raise CheckFailed(f"power analysis failed (log {log})")
    annotated = re.findall(r"Annotated (\d+) pin activities", text)
    powers = parse_power(text)
    report.say()
    rows = []
    cell_power = {}
    for workload in WORKLOADS:
        groups = powers[workload]
        cell_power[workload] = sum(groups[group] for group in CELL_GROUPS)
        rows.append([workload] + [f"{1000 * groups[group]:.3f}" for group in CELL_GROUPS]
                    + [f"{1000 * cell_power[workload]:.3f}", f"{1000 * groups.get('Macro', 0):.3f}",
                       f"{1000 * groups['Total']:.3f}"])
    report.table(["workload", "sequential mW", "combinational mW", "clock mW", "cells mW", "macros mW", "total mW"],
                 rows)
    if annotated:
        report.say(f"annotated pin activities per workload: {', '.join(annotated)}")
    acquisition = cell_power["acquisition"]
    if acquisition <= 0:
        raise CheckFailed("acquisition draws no standard-cell power")
    for workload, limit in (("tracking", TRACKING_LIMIT), ("idle", IDLE_LIMIT)):
        ratio = cell_power[workload] / acquisition
        report.check(ratio <= limit, f"{workload} {100 * ratio:.1f}% of acquisition, limit {100 * limit:.0f}%",
                     key=f"power_{workload}_ratio",
                     figure=f"{100 * ratio:.1f}% of acquisition, limit {100 * limit:.0f}%")

    # memory enables per workload
    report.say()
    rams = sorted(name for name, component in netlist_design.components.items()
                  if component.master.startswith("RM_IHPSG13"))
    rows = []
    faults = []
    for workload in WORKLOADS:
        nets = saif_nets(activity[workload])
        prefix = f"TOP/{entry['top']}/dut/"
        high = []
        for ram in rams:
            for pin in RAM_ENABLES:
                net = connections.net(ram, pin)
                if net is None or net.startswith("constant 1'b0"):
                    continue
                if net.startswith("constant 1'b1"):
                    high.append((ram, pin))
                    continue
                found = nets.get(prefix + net)
                if found is None:
                    raise CheckFailed(f"no activity for {ram} {pin} (net {net}) in {activity[workload]}")
                if found[0] > 0:
                    high.append((ram, pin))
        enabled = sorted({ram for ram, _ in high})
        correlator = [ram for ram in enabled if CORRELATOR_RAM.search(ram)]
        rows.append([workload, len(enabled), len(correlator)])
        if workload == "idle" and enabled:
            faults.append(("power_ram_idle", f"{len(enabled)} RAMs enabled in idle, first {enabled[0]}"))
        if workload == "tracking" and correlator:
            faults.append(("power_ram_tracking", f"{len(correlator)} correlator RAMs enabled in tracking"))
    report.table(["workload", "RAMs with an enable high", "of them correlator RAMs"], rows)
    report.check(not any(key == "power_ram_idle" for key, _ in faults), "no RAM enable high in idle",
                 key="power_ram_idle", figure=next((f for k, f in faults if k == "power_ram_idle"), ""))
    report.check(not any(key == "power_ram_tracking" for key, _ in faults),
                 "no correlator RAM enable high in tracking", key="power_ram_tracking",
                 figure=next((f for k, f in faults if k == "power_ram_tracking"), ""))


if __name__ == "__main__":
    check_report.run("power", sys.modules[__name__])
