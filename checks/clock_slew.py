#!/usr/bin/env python3
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import adc_skew
import check_report
from check_report import CheckFailed

LIMIT = re.compile(r"^\s*set_max_transition\b.*-clock_path", re.M)


def arguments(parser):
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--netlist", default="build/tpsmon/final.v")
    parser.add_argument("--spef", default="build/tpsmon/final.spef", help="{corner} for one file a corner")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", default="build/checks/clock_slew")
    parser.add_argument("--top", default="tpsmon_chip")


def main(report, args):
    files = sorted(glob.glob(os.path.join(args.constraints, "*.sdc")))
    if not files:
        raise CheckFailed(f"missing input: no constraints in {args.constraints}")
    limited = [path for path in files if LIMIT.search(open(path).read())]
    report.say("constraints " + ", ".join(files))
    if not limited:
        report.check(True, "no constraint file sets a clock-path transition limit (set_max_transition -clock_path),"
                     " so there is nothing to measure")
        return

    # every clock pin against the limit, at each corner and in each mode that sets it
    report.require(args.netlist, "final netlist")
    os.makedirs(args.work, exist_ok=True)
    rows = []
    faults = 0
    for sdc in limited:
        mode = os.path.splitext(os.path.basename(sdc))[0]
        for corner in adc_skew.CORNERS:
            spef = report.require(args.spef.replace("{corner}", corner), f"parasitics of the {corner} corner")
            script = os.path.join(args.work, f"{mode}_{corner}.tcl")
            with open(script, "w") as handle:
                handle.write("".join(f"read_liberty {lib}\n" for lib in adc_skew.corner_libs(corner)))
                handle.write(f"read_verilog {args.netlist}\nlink_design {args.top}\nread_spef {spef}\n")
                handle.write(f"set clock_tree_built 1\nread_sdc {sdc}\nset_propagated_clock [all_clocks]\n")
                handle.write("report_check_types -max_slew -violators -digits 4\n")
            log = os.path.join(args.work, f"{mode}_{corner}.log")
            with open(log, "w") as handle:
                result = subprocess.run(shlex.split(args.sta) + ["-no_init", "-exit", script], stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=1800)
            text = open(log).read()
            if result.returncode or re.search(r"^Error", text, re.M):
                raise CheckFailed(f"slew report for {mode} at {corner} failed (log {log})")
            count = len(re.findall(r"\(VIOLATED\)", text))
            faults += count
            rows.append([mode, corner, count])
    report.table(["mode", "corner", "pins over a slew limit"], rows)
    report.check(faults == 0, f"{faults} pins over a slew limit where the constraints set a clock-path limit",
                 key="clock_slew", figure=f"{faults} pins over the clock-path slew limit")


if __name__ == "__main__":
    check_report.run("clock_slew", sys.modules[__name__])
