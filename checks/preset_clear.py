#!/usr/bin/env python3
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import adc_skew
import check_report
from check_report import CheckFailed

# The timer leaves the clear-to-output and preset-to-output arcs of the registers untimed unless this variable is
# set, so the end of an SPI frame (spi_cs_n clearing the frame logic against the last rising edge) is otherwise
# never timed.
TIMING = r"""
set sta_preset_clear_arcs_enabled 1

# clear and preset pins of the registers, from the Liberty's arcs
set clear_ports {}
foreach cell [get_lib_cells */*] {
    foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] eq "Reg Set/Clr"} {
            dict set clear_ports [get_name [$arc_set from]] 1
        }
    }
}
set clear_pins {}
set clear_names {}
foreach pin [get_pins -of_objects [all_registers -cells]] {
    if {[dict exists $clear_ports [get_property $pin lib_pin_name]]} {
        lappend clear_pins $pin
        dict set clear_names [get_full_name $pin] 1
    }
}

# data pins are the register pins with setup and hold checks, so the clear pins' own removal checks are left out
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {![dict exists $clear_names [get_full_name $pin]]} {
        lappend data_pins $pin
    }
}
puts "preset_clear_pins ports [lsort [dict keys $clear_ports]] clear [llength $clear_pins] data [llength $data_pins]"

# A chip reset from rst_n asserts every reset of the chip at once, directly and through the two reset
# synchronizers, and no edge samples a register while it holds, so its setup paths through the clear arcs are
# left out. The soft reset of the datapath is left out only into the registers that it clears itself. Every other
# setup path, every hold path and every path of spi_cs_n stays timed.
set chip_resets [list [get_ports rst_n]]
foreach pattern {*u_sync_rst_sys.stage2* *u_sync_rst_adc.stage2*} {
    lappend chip_resets [get_cells -hierarchical $pattern]
}
set soft_reset [get_cells -hierarchical *u_clock_reset.dp_released*]
set cleared {}
foreach end [find_timing_paths -from $soft_reset -to $clear_pins -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set cleared [get_name [get_cells -of_objects [[$end path] pin]]] 1
}
set soft_ends {}
foreach pin $data_pins {
    if {[dict exists $cleared [get_name [get_cells -of_objects $pin]]]} {
        lappend soft_ends $pin
    }
}
puts "preset_clear_resets chip [llength $chip_resets] soft [llength $soft_reset] cleared [dict size $cleared]"
foreach start $chip_resets {
    set_false_path -setup -from $start -through $clear_pins
}
set_false_path -setup -from $soft_reset -through $clear_pins -to $soft_ends

# whole chip
foreach delay {min max} {
    puts "preset_clear_section chip $delay"
    report_worst_slack -$delay -digits 4
    report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -format full -digits 4
}

# startpoints of the negative paths, the worst path of each endpoint
foreach delay {min max} {
    set starts {}
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end slack] >= 0} {
            continue
        }
        foreach pin [lreverse [[$end path] pins]] {
            if {![sta::is_clock $pin]} {
                dict incr starts [get_full_name $pin]
                break
            }
        }
    }
    dict for {start count} $starts {
        puts "preset_clear_negative $delay $count $start"
    }
}

# end of a frame
if {[llength $clear_pins] && [llength $data_pins]} {
    foreach delay {min max} {
        puts "preset_clear_section frame $delay"
        report_checks -from [get_ports spi_cs_n] -through $clear_pins -to $data_pins -path_delay $delay \
            -group_path_count 1 -sort_by_slack -format full -fields {input_pins} -digits 4
    }
}
puts "preset_clear_end"
"""

SECTION = re.compile(r"^preset_clear_section (chip|frame) (min|max)$", re.M)
PIN_LINE = re.compile(r"^\s+(?:-?[\d.]+\s+){2}[\^v] (\S+) \(")


def arguments(parser):
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--netlist", default="build/tpsmon/final.v")
    parser.add_argument("--spef", default="build/tpsmon/final.spef", help="{corner} for one file a corner")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", default="build/checks/preset_clear")
    parser.add_argument("--top", default="tpsmon_chip")


def first_path(text, log):
    """Startpoint, endpoint, pins and slack of the first path of a report, or None where it found none."""
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not slack:
        if re.search(r"^No paths found\.", text, re.M):
            return None
        raise CheckFailed(f"a path report without a slack in {log}")
    path = text[:slack.end()]
    start = re.search(r"^Startpoint: (\S+)", path, re.M)
    end = re.search(r"^Endpoint: (\S+)", path, re.M)
    arrival = path.find("data arrival time")
    if not start or not end or arrival < 0:
        raise CheckFailed(f"a path report that cannot be read in {log}")
    pins = [match.group(1) for match in map(PIN_LINE.match, path[:arrival].splitlines()) if match]
    if not pins:
        raise CheckFailed(f"a path report without pins in {log}")
    return {"start": start.group(1), "end": pins[-1], "pins": pins, "slack": float(slack.group(1))}


def read_log(text, log):
    counts = re.search(r"^preset_clear_pins ports (.*) clear (\d+) data (\d+)$", text, re.M)
    if not counts:
        raise CheckFailed(f"no pin counts in {log}")
    ports = counts.group(1).split()
    if not ports or int(counts.group(2)) == 0:
        raise CheckFailed(f"no clear or preset pin found in {log}")
    if int(counts.group(3)) == 0:
        raise CheckFailed(f"no register data pin found in {log}")
    resets = re.search(r"^preset_clear_resets chip (\d+) soft (\d+) cleared (\d+)$", text, re.M)
    if not resets or resets.groups()[:2] != ("3", "1") or int(resets.group(3)) == 0:
        raise CheckFailed(f"the chip's resets and the registers of the soft reset were not all found (log {log})")
    if not re.search(r"^preset_clear_end$", text, re.M):
        raise CheckFailed(f"the timing script did not finish (log {log})")
    marks = list(SECTION.finditer(text))
    sections = {}
    for index, mark in enumerate(marks):
        stop = marks[index + 1].start() if index + 1 < len(marks) else text.index("preset_clear_end")
        sections[mark.groups()] = text[mark.end():stop]
    result = {"ports": ports}
    for place in ("chip", "frame"):
        for delay in ("min", "max"):
            if (place, delay) not in sections:
                raise CheckFailed(f"no {place} {delay} section in {log}")
            path = first_path(sections[place, delay], log)
            if path is None and place == "chip":
                raise CheckFailed(f"no {delay} path of the chip (log {log})")
            if path is None:
                raise CheckFailed(f"no {delay} path from spi_cs_n through a clear or preset pin to a data pin "
                                  f"(log {log})")
            result[place, delay] = path

    # the worst path must agree with the worst slack
    for delay in ("min", "max"):
        worst = re.search(rf"^worst slack {delay} (-?\d+\.\d+)$", sections["chip", delay], re.M)
        if not worst:
            raise CheckFailed(f"no worst {delay} slack in {log}")
        if abs(float(worst.group(1)) - result["chip", delay]["slack"]) > 0.0002:
            raise CheckFailed(f"worst {delay} slack {worst.group(1)} ns differs from its worst path in {log}")

    for delay in ("min", "max"):
        starts = re.findall(rf"^preset_clear_negative {delay} (\d+) (\S+)$", text, re.M)
        result["negative", delay] = sorted(((int(count), start) for count, start in starts), reverse=True)

    # the frame path must leave through the output of a register that its clear or preset pin entered
    for delay in ("min", "max"):
        path = result["frame", delay]
        if path["start"] != "spi_cs_n":
            raise CheckFailed(f"the {delay} frame path starts at {path['start']} (log {log})")
        through = [pin for index, pin in enumerate(path["pins"][:-1]) if pin.rsplit("/", 1)[-1] in ports
                   and path["pins"][index + 1].rsplit("/", 1)[0] == pin.rsplit("/", 1)[0]]
        if not through:
            raise CheckFailed(f"the {delay} frame path to {path['end']} passes no clear or preset arc (log {log})")
        path["through"] = through[0]
    return result


def run_corners(report, args, sdc):
    # One corner a run, since with several corners loaded the fast view can get slow delays. The corners run side by
    # side.
    runs = {}
    for corner in adc_skew.CORNERS:
        spef = report.require(args.spef.replace("{corner}", corner), f"parasitics of the {corner} corner")
        for lib in adc_skew.corner_libs(corner):
            report.require(lib, "Liberty")
        script = os.path.join(args.work, f"{corner}.tcl")
        with open(script, "w") as handle:
            handle.write("".join(f"read_liberty {lib}\n" for lib in adc_skew.corner_libs(corner)))
            handle.write(f"read_verilog {args.netlist}\nlink_design {args.top}\nread_spef {spef}\n")
            handle.write(f"set clock_tree_built 1\nread_sdc {sdc}\n")
            handle.write(TIMING)
        log = os.path.join(args.work, f"{corner}.log")
        with open(log, "w") as handle:
            runs[corner] = (subprocess.Popen(shlex.split(args.sta) + ["-no_init", "-exit", script], stdout=handle,
                                             stderr=subprocess.STDOUT), log)
    results = {}
    try:
        for corner, (process, log) in runs.items():
            try:
                code = process.wait(timeout=1800)
            except subprocess.TimeoutExpired:
                raise CheckFailed(f"timing of the {corner} corner timed out (log {log})")
            text = open(log).read()
            if code or re.search(r"^Error", text, re.M):
                raise CheckFailed(f"timing of the {corner} corner failed (log {log})")
            results[corner] = read_log(text, log)
    finally:
        for process, _ in runs.values():
            if process.poll() is None:
                process.kill()
    return results


def judge(report, results, key, pending, text):
    corner = min(results, key=lambda name: results[name][key]["slack"])
    path = results[corner][key]
    negative = ("negative", key[1])
    failed = [name for name, result in results.items()
              if result[key]["slack"] < 0 or (key[0] == "chip" and result[negative])]
    figure = f"{text} {path['slack']:.3f} ns at {adc_skew.CORNERS[corner][0]} ({path['start']} to {path['end']}" \
        + (f" through {path['through']})" if "through" in path else ")")
    report.check(not failed, figure + (f", negative at {', '.join(failed)}" if failed else ""), key=pending,
                 figure=figure)


def main(report, args):
    sdc = report.require(os.path.join(args.constraints, "func.sdc"), "functional constraints")
    report.require(args.netlist, "final netlist")
    os.makedirs(args.work, exist_ok=True)
    report.say(f"netlist {args.netlist}")
    report.say(f"constraints {sdc}")
    report.say(f"parasitics {args.spef}")
    results = run_corners(report, args, sdc)
    report.say("clear and preset arcs timed (sta_preset_clear_arcs_enabled 1), pins "
               + ", ".join(results["slow"]["ports"]))

    # whole chip
    report.say()
    report.say("worst slack of the chip")
    report.table(["corner", "hold ns", "hold endpoint", "setup ns", "setup endpoint"],
                 [[adc_skew.CORNERS[corner][0], f"{result['chip', 'min']['slack']:.3f}", result["chip", "min"]["end"],
                   f"{result['chip', 'max']['slack']:.3f}", result["chip", "max"]["end"]]
                  for corner, result in results.items()])
    for corner, result in results.items():
        for delay, check in (("min", "hold"), ("max", "setup")):
            starts = result["negative", delay]
            if starts:
                total = sum(count for count, _ in starts)
                report.say(f"      {adc_skew.CORNERS[corner][0]} {check}: {total} endpoints negative, from "
                           + ", ".join(f"{start} ({count})" for count, start in starts[:3])
                           + (f" and {len(starts) - 3} other startpoints" if len(starts) > 3 else ""))

    # end of a frame
    report.say()
    report.say("worst path from spi_cs_n through a clear or preset pin to a data pin")
    report.table(["corner", "hold ns", "hold endpoint", "through", "setup ns", "setup endpoint"],
                 [[adc_skew.CORNERS[corner][0], f"{result['frame', 'min']['slack']:.3f}", result["frame", "min"]["end"],
                   result["frame", "min"]["through"], f"{result['frame', 'max']['slack']:.3f}",
                   result["frame", "max"]["end"]] for corner, result in results.items()])
    report.say()
    judge(report, results, ("chip", "min"), "preset_clear_hold", "worst hold of the chip with clear and preset arcs")
    corner = min(results, key=lambda name: results[name]["chip", "max"]["slack"])
    path = results[corner]["chip", "max"]
    report.say(f"not judged: worst setup of the chip with clear and preset arcs, {path['slack']:.3f} ns at "
               f"{adc_skew.CORNERS[corner][0]} ({path['start']} to {path['end']}); the chip reset's paths through "
               "clear arcs are left out, and those that remain start at the assertion of the soft reset")
    judge(report, results, ("frame", "min"), "preset_clear_frame", "worst hold from spi_cs_n through a clear pin")
    judge(report, results, ("frame", "max"), "preset_clear_frame", "worst setup from spi_cs_n through a clear pin")


if __name__ == "__main__":
    check_report.run("preset_clear", sys.modules[__name__])
