#!/usr/bin/env python3
import hashlib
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
import power
import scan_chains
from check_report import CheckFailed

WORKLOADS = power.WORKLOADS
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COLUMNS = ("internal", "switching", "leakage", "total")
RAM_COUNT = 12
RAM_MASTER = re.compile(r"RM_IHPSG13_1P_\d+x\d+")
WRITE_STATE = "A_MEN & A_WEN & !A_REN"
READ_STATE = "A_MEN & !A_WEN & A_REN"
CLOCK_DUTY_TOLERANCE = 0.005


def arguments(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--activity-dir", default="build/checks/power",
                        help="windows and activity of the power check, reused when newer than the netlist")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/reports/power")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--top", default="tpsmon_chip")


def short_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def reusable(directory, netlist):
    """True when the power check left all three windows and activity files after the netlist was written."""
    stamp = os.path.getmtime(netlist)
    for workload in WORKLOADS:
        for name in (f"{workload}.window.log", f"{workload}.saif"):
            path = os.path.join(directory, name)
            if not os.path.exists(path) or os.path.getmtime(path) < stamp:
                return False
    return True


def parse_groups(block, workload):
    groups = {}
    for match in re.finditer(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%", block, re.M):
        if match.group(1) in GROUPS:
            groups[match.group(1)] = dict(zip(COLUMNS, (float(match.group(n)) for n in range(2, 6))))
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CheckFailed(f"power report for {workload} has no {', '.join(missing)} row")
    return groups


def parse_instances(block, workload):
    rams = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", block, re.M):
        try:
            values = [float(match.group(n)) for n in range(1, 5)]
        except ValueError:
            continue
        rams[match.group(5).replace("\\", "")] = values[3]
    if len(rams) != RAM_COUNT:
        raise CheckFailed(f"power report for {workload} lists {len(rams)} RAMs, not {RAM_COUNT}")
    return rams


def access_energy(lib, state):
    """Energy in pJ of one A_CLK rise in the given state, from the RAM's Liberty."""
    text = open(lib).read()
    clock = text.find("pin(A_CLK)")
    if clock < 0:
        raise CheckFailed(f"no A_CLK pin in {lib}")
    wanted = re.sub(r"\s+", "", state)
    for match in re.finditer(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.]+)\)',
                             text[clock:]):
        if re.sub(r"\s+", "", match.group(1)) == wanted:
            return float(match.group(2))
    raise CheckFailed(f"no A_CLK energy for {state} in {lib}")


def main(report, args):
    report.require(args.netlist, "routed netlist")
    report.require(args.spef, "parasitics")
    report.require(args.cell_models, "cell models")
    report.require(args.sdc, "functional constraints")
    design, entry = bench_sim.bench(args.design)
    period = design["clocks"][0]["period_ns"]
    os.makedirs(args.work, exist_ok=True)

    netlist_design = netlist_reader.read_netlist(args.netlist, args.top)
    rams = sorted(name for name, component in netlist_design.components.items()
                  if component.master.startswith("RM_IHPSG13"))
    if len(rams) != RAM_COUNT:
        raise CheckFailed(f"the netlist holds {len(rams)} RAMs, not {RAM_COUNT}")
    report.say(f"netlist {args.netlist} (sha256 {short_hash(args.netlist)})")
    report.say(f"parasitics {args.spef} (sha256 {short_hash(args.spef)})")

    # activity of the three windows, from the power check or an earlier report where it is current
    current = [directory for directory in (args.activity_dir, args.work) if reusable(directory, args.netlist)]
    if current:
        windows, activity = power.earlier_activity(report, current[0])
    else:
        report.say(f"no current activity in {args.activity_dir}, so the workloads run here")
        binary = bench_sim.build(args.verilator, entry, [args.netlist] + bench_sim.gate_models(args.cell_models),
                                 os.path.join(args.work, "bench"), saif=True)
        windows, activity = power.run_workloads(report, binary, args.work, saif=True,
                                                root=bench_sim.data_root(args.design))
    report.say()
    rows = []
    for workload in WORKLOADS:
        start, end, passed = windows[workload]
        rows.append([workload, f"{start:.1f}", f"{end:.1f}", f"{(end - start) / period:.0f}",
                     "pass" if passed else "FAIL"])
    report.table(["workload", "window start ns", "window end ns", "clk_sys cycles", "bench"], rows)
    for workload in WORKLOADS:
        if not windows[workload][2]:
            report.check(False, f"bench run test={workload} fails on the netlist, so its activity is suspect")

    # the bench clock is high half the time, which shows whether the state times of a file are scaled
    for workload in WORKLOADS:
        copy = os.path.join(args.work, f"{workload}.saif")
        used, factor = calibrate(activity[workload], copy, design["clocks"][0]["port"])
        if factor != 1.0:
            report.say(f"{workload}: {design['clocks'][0]['port']} is high in {50 / factor:.1f}% of the window in "
                       f"{activity[workload]}, so its state times are scaled by {1 / factor:.3f}. They are "
                       f"corrected here ({used}), and toggle counts are left as they are.")
        activity[workload] = used

    # power at typical
    libs = power.typical_libs()
    for lib in libs:
        report.require(lib, "typical Liberty")
    env = dict(os.environ)
    env.update({
        "POWER_LIBS": " ".join(libs), "POWER_NETLIST": args.netlist, "POWER_TOP": args.top,
        "POWER_SDC": args.sdc, "POWER_SPEF": args.spef, "POWER_SCOPE": f"TOP/{entry['top']}/dut",
        "POWER_ACTIVITY": " ".join(f"{w} {activity[w]}" for w in WORKLOADS),
    })
    log = os.path.join(args.work, "power_report.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(args.sta) + ["-no_init", "-exit",
                                    os.path.join(bench_sim.CHECKS, "power_report.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=3600)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"power analysis timed out (log {log})")
    text = open(log).read()
    if result.returncode or re.search(r"^Error", text, re.M):
        raise CheckFailed(f"power analysis failed (log {log})")
    if not re.search(r"^rams 12$", text, re.M):
        raise CheckFailed(f"the timer does not see the twelve RAMs (log {log})")
    unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    blocks = re.split(r"^workload\s+", text, flags=re.M)[1:]
    if [block.split()[0] for block in blocks] != WORKLOADS:
        raise CheckFailed(f"power report does not hold the three workloads (log {log})")
    groups = {}
    ram_power = {}
    for workload, block in zip(WORKLOADS, blocks):
        groups[workload] = parse_groups(block, workload)
        ram_power[workload] = parse_instances(block, workload)

    report.say()
    report.say("power in mW at typical (1.20 V, 25 C)")
    header = ["workload", "internal", "switching", "leakage", "total", "cells", "clock", "SRAM", "pads"]
    rows = []
    cells = {}
    for workload in WORKLOADS:
        group = groups[workload]
        cells[workload] = sum(group[name]["total"] for name in ("Sequential", "Combinational", "Clock"))
        rows.append([workload] + [f"{1000 * group['Total'][column]:.3f}" for column in COLUMNS]
                    + [f"{1000 * cells[workload]:.3f}", f"{1000 * group['Clock']['total']:.3f}",
                       f"{1000 * group['Macro']['total']:.3f}", f"{1000 * group['Pad']['total']:.3f}"])
    report.table(header, rows)
    if unannotated:
        report.say(f"nets without parasitics: {unannotated.group(1)} (the bond-pad nets have none)")

    # the targets' standard-cell figures
    acquisition = cells["acquisition"]
    if acquisition <= 0:
        raise CheckFailed("acquisition draws no standard-cell power")
    connections = layout_data.Netlist(netlist_design, layout_data.read_lef(layout_data.kit_lefs()))
    tracer = scan_chains.Tracer(connections)
    flops = tracer.flops()
    if not flops:
        raise CheckFailed("the netlist has no flip-flops")
    gated = sum(1 for flop in flops if tracer.clock_gated(flop))
    report.say()
    rows = []
    for workload, limit in (("tracking", power.TRACKING_LIMIT), ("idle", power.IDLE_LIMIT)):
        ratio = cells[workload] / acquisition
        rows.append([f"{workload} / acquisition, standard cells", f"{100 * ratio:.1f}%",
                     f"at most {100 * limit:.0f}%", "met" if ratio <= limit else "missed"])
    share = gated / len(flops)
    rows.append(["flip-flops behind clock gates", f"{100 * share:.1f}% ({gated} of {len(flops)})",
                 f"at least {100 * power.GATED_LIMIT:.0f}%", "met" if share >= power.GATED_LIMIT else "missed"])
    report.table(["target", "measured", "limit", "state"], rows)

    # RAM enables: share of the window with A_MEN high, and the enabled cycles that gives
    energies = {}
    for lib in libs:
        found = RAM_MASTER.search(os.path.basename(lib))
        if found:
            energies[found.group(0)] = (access_energy(lib, WRITE_STATE), access_energy(lib, READ_STATE))
    prefix = f"TOP/{entry['top']}/dut/"
    report.say()
    report.say("RAM enables: cycles with A_MEN high in the 40,000-cycle window (percent of the window)")
    header = ["RAM"] + WORKLOADS
    enables = {ram: [] for ram in rams}
    estimate = {workload: 0.0 for workload in WORKLOADS}
    faults = []
    for workload in WORKLOADS:
        nets = power.saif_nets(activity[workload])
        tick = saif_tick(activity[workload])
        start, end, _ = windows[workload]
        length = end - start
        for ram in rams:
            levels = {}
            for pin in ("A_MEN", "A_WEN", "A_BIST_MEN"):
                net = connections.net(ram, pin)
                if net is None:
                    raise CheckFailed(f"{ram} has no {pin} net")
                if net.startswith("constant 1'b0"):
                    levels[pin] = 0.0
                elif net.startswith("constant 1'b1"):
                    levels[pin] = length
                else:
                    found = nets.get(prefix + net)
                    if found is None:
                        raise CheckFailed(f"no activity for {ram} {pin} (net {net}) in {activity[workload]}")
                    levels[pin] = found[0] * tick
            cycles = levels["A_MEN"] / period
            enables[ram].append("-" if cycles == 0 else f"{cycles:,.0f} ({100 * levels['A_MEN'] / length:.1f}%)")
            if levels["A_BIST_MEN"] > 0:
                faults.append(f"{ram} has A_BIST_MEN high in {workload}")
            master = RAM_MASTER.search(netlist_design.components[ram].master).group(0)
            if master not in energies:
                raise CheckFailed(f"no typical Liberty for {master}")
            write_energy, read_energy = energies[master]
            writes = min(levels["A_WEN"], levels["A_MEN"]) / period
            estimate[workload] += (writes * write_energy + (cycles - writes) * read_energy) * 1e-12 / (length * 1e-9)
    header.append("acquisition mW (timer)")
    report.table(header, [[ram.replace("u_core.", "")] + enables[ram]
                          + [f"{1000 * ram_power['acquisition'].get(ram, float('nan')):.3f}"] for ram in rams])
    rows = []
    for workload in WORKLOADS:
        enabled = [ram for ram in rams if enables[ram][WORKLOADS.index(workload)] != "-"]
        correlator = [ram for ram in enabled if power.CORRELATOR_RAM.search(ram)]
        rows.append([workload, len(enabled), len(correlator)])
    report.table(["workload", "RAMs enabled", "correlator RAMs enabled"], rows)
    for fault in faults:
        report.check(False, fault)

    # SRAM power two ways
    report.say()
    report.say("SRAM power in mW, two estimates from the kit's typical-only abstract Liberty views")
    rows = []
    for workload in WORKLOADS:
        timer = groups[workload]["Macro"]["total"]
        total = groups[workload]["Total"]["total"]
        rows.append([workload, f"{1000 * timer:.3f}", f"{1000 * estimate[workload]:.3f}",
                     f"{1000 * (total - timer + estimate[workload]):.3f}"])
    report.table(["workload", "timer", "enabled cycles x access energy", "total with the second"], rows)
    report.say(f"access energy at typical: {', '.join(f'{m} write {w:.1f} pJ, read {r:.1f} pJ' for m, (w, r) in sorted(energies.items()))}")

    report.say()
    report.say("The workload table takes the timer's SRAM figure, so that every column comes from one timer run and")
    report.say("splits into internal, switching and leakage power, as sign-off's own power figure does. The timer")
    report.say("weights each RAM's clock energy by the probabilities of A_MEN, A_WEN and A_REN as if they were")
    report.say("independent. In these RAMs all three follow one access strobe, so the timer counts too few")
    report.say("accesses, and the second estimate, which counts each enabled cycle as one write or one read at the")
    report.say("view's energy, is the better figure for the RAMs. Both rest on the kit's abstract")
    report.say("views at typical only, and are estimates. The pad figures rest on the same kind of views.")
    report.say("Glitches are not counted, because the simulation has no delays. The standard-cell figures use the")
    report.say("extracted parasitics.")


def saif_tick(path):
    with open(path) as handle:
        head = handle.read(4096)
    found = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", head)
    if not found:
        raise CheckFailed(f"{path} has no TIMESCALE")
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    return float(found.group(1)) * units[found.group(2)]


def calibrate(path, copy, clock):
    """Check the state times of an activity file against the bench clock's 50% duty, and write a copy with
    them corrected where they are scaled. Returns the copy and the factor applied."""
    text = open(path).read()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    found = re.search(rf"^\s*\({clock}\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\)", text, re.M)
    if not duration or not found:
        raise CheckFailed(f"{path} has no DURATION or no {clock}")
    length = int(duration.group(1))
    duty = int(found.group(1)) / length
    if duty <= 0:
        raise CheckFailed(f"{clock} never high in {path}")
    factor = 1.0 if abs(duty - 0.5) <= CLOCK_DUTY_TOLERANCE else 0.5 / duty

    def corrected(match):
        high = min(length, int(round(int(match.group(2)) * factor)))
        return f"(T0 {length - high}) (T1 {high})"

    with open(copy, "w") as handle:
        handle.write(re.sub(r"\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)", corrected, text))
    return copy, factor


if __name__ == "__main__":
    check_report.run("power_report", sys.modules[__name__])
