#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import bench_sim
import bist
import check_report
import layout_data
import netlist_reader
import power
from check_report import CheckFailed

RAM_COUNT = 12
RUNS = 2
RUN_SECONDS = 1800
LOG_LINES = 12


def arguments(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/reports/bist")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--top", default="tpsmon_chip")


def main(report, args):
    report.require(args.netlist, "routed netlist")
    report.require(args.cell_models, "cell models")
    design, entry = bench_sim.bench(args.design)
    if not any("test=bist" in plusargs for plusargs in entry.get("plusargs", [])):
        raise CheckFailed("the bench has no run +test=bist")
    period = design["clocks"][0]["period_ns"]

    netlist_design = netlist_reader.read_netlist(args.netlist, args.top)
    rams = sorted(name for name, component in netlist_design.components.items()
                  if component.master.startswith("RM_IHPSG13"))
    if len(rams) != RAM_COUNT:
        raise CheckFailed(f"the netlist holds {len(rams)} RAMs, not {RAM_COUNT}")
    connections = layout_data.Netlist(netlist_design, layout_data.read_lef(layout_data.kit_lefs()))
    report.say(f"netlist {args.netlist}")

    # the bench's BIST run, with the activity of the whole run recorded
    binary = bench_sim.build(args.verilator, entry, [args.netlist] + bench_sim.gate_models(args.cell_models),
                             os.path.join(args.work, "bench"), saif=True)
    log = os.path.join(args.work, "bist.log")
    saif = os.path.abspath(os.path.join(args.work, "bist.saif"))
    if os.path.exists(saif):
        os.remove(saif)
    process = bench_sim.start(binary, ["+test=bist", f"+period_ns={period}", "+saif_start_ns=0",
                                       "+saif_end_ns=1000000000", f"+saif_file={saif}"], log,
                              bench_sim.data_root(args.design))
    if bench_sim.wait(process, RUN_SECONDS) is None:
        raise CheckFailed(f"BIST run timed out after {RUN_SECONDS} s (log {log})")
    passed, _, _ = bench_sim.verdict(log)
    report.require(saif, "activity of the BIST run")
    report.say()
    report.say(f"bench log ({log}), last lines:")
    lines = [line for line in open(log, errors="replace").read().splitlines() if line.strip()]
    for line in lines[-LOG_LINES:]:
        report.say(f"  {line}")
    report.check(passed, "bench run test=bist passes on the netlist: two runs through the SPI, BIST_FAIL 0, "
                 "10,246 cycles each")

    # accesses that reached each RAM's BIST port
    operations = sum(len(ops) for _, ops in bist.MARCH)
    text = open(saif).read(4096)
    found = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not found:
        raise CheckFailed(f"{saif} has no TIMESCALE")
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    tick = float(found.group(1)) * units[found.group(2)]
    nets = power.saif_nets(saif)
    prefix = f"TOP/{entry['top']}/dut/"
    report.say()
    rows = []
    missed = []
    for ram in rams:
        words = int(re.search(r"_1P_(\d+)x", netlist_design.components[ram].master).group(1))
        counts = []
        for pin in ("A_BIST_MEN", "A_BIST_EN", "A_MEN"):
            net = connections.net(ram, pin)
            if net is None or net.startswith("constant"):
                raise CheckFailed(f"{ram} {pin} is {net or 'unconnected'}")
            level = nets.get(prefix + net)
            if level is None:
                raise CheckFailed(f"no activity for {ram} {pin} (net {net}) in {saif}")
            counts.append(round(level[0] * tick / period))
        expected = RUNS * operations * words
        rows.append([ram.replace("u_core.", ""), words, f"{counts[0]:,}", f"{expected:,}", f"{counts[1]:,}",
                     f"{counts[2]:,}"])
        if counts[0] != expected:
            missed.append(f"{ram} {counts[0]} of {expected}")
    report.table(["RAM", "words", "BIST accesses", "expected", "cycles with A_BIST_EN", "cycles with A_MEN"], rows)
    report.check(not missed, "every RAM saw two complete marches on its BIST port"
                 + (f": {', '.join(missed)}" if missed else ""))

    report.say()
    report.say("March C- of the BIST sequencer, one operation a cycle, on every RAM at once:")
    for element, (order, ops) in enumerate(bist.MARCH):
        report.say(f"  {element}  {order:4}  " + ", ".join(f"{kind}{background}" for kind, background in ops))
    report.say("Every bit of the word at address a is the background bit XOR a[0]. The 256-word RAM skips")
    report.say("addresses from 256 up. Not seen here: a faulty RAM, because the RAMs are the PDK's behavioural")
    report.say("models without faults, so the fail path is shown by the unit test tests/unit/bist. Coupling")
    report.say("between bits of one word is not covered, and the simulation has no delays.")


if __name__ == "__main__":
    check_report.run("bist_report", sys.modules[__name__])
