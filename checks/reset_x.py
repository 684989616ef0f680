#!/usr/bin/env python3
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bench_sim
import check_report
from check_report import CheckFailed, MissingInput

BENCH = os.path.join(bench_sim.CHECKS, "reset_x_tb.sv")
RUN_SECONDS = 1800


def arguments(parser):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--simulator", default="", help="four-state simulator: compiles and runs '-f LIST --top TOP'")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/reset_x")
    parser.add_argument("--only", choices=["rtl", "netlist"])


def cell_files():
    return [os.path.join(bench_sim.CHECKS, "cells", name) for name in ("clock_gates.v", "pads.v", "bondpad.v")]


def simulate(report, simulator, name, sources, work):
    listing = os.path.join(work, f"{name}.f")
    with open(listing, "w") as handle:
        handle.write("-DFUNCTIONAL\n-DRESET_X_WATCH\n")
        handle.write("".join(os.path.abspath(path) + "\n" for path in sources))
    log = os.path.join(work, f"{name}.log")
    command = shlex.split(simulator) + ["-f", listing, "--top", "reset_x_tb"]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{name} run timed out after {RUN_SECONDS} s (log {log})")
    text = open(log, errors="replace").read()
    summary = re.search(r"reset_x output checks (\d+) gate checks (\d+) unknown (\d+)", text)
    if not summary:
        tail = " / ".join(line for line in text.splitlines()[-3:])
        raise CheckFailed(f"{name} run ended without its summary (exit {result.returncode}, log {log}): {tail[:200]}")
    outputs, gates, unknown = (int(value) for value in summary.groups())
    report.say(f"{name}: {outputs} output checks, {gates} clock-gate enable checks, {unknown} unknown")
    for line in [line for line in text.splitlines() if line.startswith(("unknown", "spi_miso"))][:5]:
        report.say(f"      {line}")
    # the RTL's own assertions see unknown values before reset has acted, so only errors after it count
    armed = re.search(r"reset_x armed (\d+)", text)
    errors = [int(time) for time in re.findall(r"^ERROR:.*\n\s*Time:\s*(\d+)", text, re.M)]
    late = [time for time in errors if armed and time >= int(armed.group(1))]
    if len(errors) > len(late):
        report.say(f"note: {len(errors) - len(late)} errors or assertion failures before the end of reset, not counted")
    report.check(not late, f"{name}: no error or assertion failure after reset ({len(late)})", key=f"reset_x_{name}_errors",
                 figure=f"{len(late)} errors or assertion failures after reset on the {name}")
    report.check(unknown == 0 and gates > 0,
                 f"{name}: no control output or clock-gate enable unknown after reset", key=f"reset_x_{name}",
                 figure=f"{unknown} unknown control values after reset on the {name}"
                 + ("" if gates else ", no clock-gate enable seen"))


def main(report, args):
    if not args.simulator.strip():
        raise MissingInput("missing input: four-state simulator command (make variable FOUR_STATE_SIM)")
    report.require(BENCH, "reset bench")
    os.makedirs(args.work, exist_ok=True)
    report.say(f"reset of {20.0:g} ns with clk_sys and adc_clk running, every register unknown before it")
    report.say()

    if args.only != "netlist":
        design = json.load(open(report.require(args.design, "design description")))
        report.say(f"RTL of {args.design}")
        rtl = [report.require(path, "RTL file") for path in design["files"]]
        # kit cells that the RTL instantiates, beside the clock gate
        rtl_cells = [os.path.join(os.path.dirname(bench_sim.CHECKS), "tests", "models", name)
                     for name in ("sg13g2_mux2_1.v", "sg13g2_sdfbbp_1.v")]
        simulate(report, args.simulator, "rtl", [BENCH] + rtl + cell_files() + rtl_cells + bench_sim.kit_models(), args.work)
    if args.only != "rtl":
        report.require(args.netlist, "final netlist")
        report.require(args.cell_models, "cell models")
        sources = [BENCH, args.netlist, args.cell_models] + cell_files() + bench_sim.kit_models()
        simulate(report, args.simulator, "netlist", sources, args.work)


if __name__ == "__main__":
    check_report.run("reset_x", sys.modules[__name__])
