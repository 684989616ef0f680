#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bench_sim
import check_report
from check_report import CheckFailed

RUN_SECONDS = 1800


def arguments(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/bist_netlist")
    parser.add_argument("--verilator", default="verilator")


def main(report, args):
    report.require(args.netlist, "final netlist")
    report.require(args.cell_models, "cell models")
    design, entry = bench_sim.bench(args.design)
    if not any("test=bist" in plusargs for plusargs in entry.get("plusargs", [])):
        raise CheckFailed("the bench has no run +test=bist")
    report.say(f"netlist {args.netlist}")
    report.say(f"bench of {args.design}")
    binary = bench_sim.build(args.verilator, entry, [args.netlist] + bench_sim.gate_models(args.cell_models),
                             os.path.join(args.work, "bench"))
    log = os.path.join(args.work, "bist.log")
    period = design["clocks"][0]["period_ns"]
    process = bench_sim.start(binary, ["+test=bist", f"+period_ns={period}"], log,
                              bench_sim.data_root(args.design))
    if bench_sim.wait(process, RUN_SECONDS) is None:
        raise CheckFailed(f"BIST run timed out after {RUN_SECONDS} s (log {log})")
    passed, figures, tail = bench_sim.verdict(log)
    for line in tail:
        report.say(f"      {line}")
    report.check(passed, f"bench run test=bist passes on the netlist (log {log})", key="bist_netlist",
                 figure="bench run test=bist fails on the final netlist: " + (tail[-1] if tail else "no output"))


if __name__ == "__main__":
    check_report.run("bist_netlist", sys.modules[__name__])
