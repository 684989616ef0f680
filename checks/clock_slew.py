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

# The timer checks a -clock_path limit on no pin, because it takes a propagated clock network for data. The limits
# are therefore recorded as the constraints set them, and every pin of the clock network is measured against them
# here.
MEASURE = r"""
rename ::set_max_transition {}
proc ::set_max_transition {args} {
    global clock_path_limit
    set values [lsearch -all -inline -not -regexp $args {^-[a-z]}]
    if {[lsearch -exact $args -clock_path] >= 0 && [llength $values] == 2} {
        set edges {}
        foreach edge {rise fall} {
            if {[lsearch -exact $args -$edge] >= 0} {
                lappend edges $edge
            }
        }
        if {$edges eq {}} {
            set edges {rise fall}
        }
        foreach object [lindex $values 1] {
            if {[sta::object_type $object] ne "Clock"} {
                continue
            }
            foreach edge $edges {
                set key "[get_name $object] $edge"
                if {![info exists clock_path_limit($key)] || [lindex $values 0] < $clock_path_limit($key)} {
                    set clock_path_limit($key) [lindex $values 0]
                }
            }
        }
    }
    uplevel 1 [list ::sta::set_max_transition {*}$args]
}

read_sdc {sdc}
set_propagated_clock [all_clocks]
foreach key [lsort [array names clock_path_limit]] {
    puts "clock_slew_limit $key $clock_path_limit($key)"
}

# the pads' board pins carry the board load, which sign-off judges apart
set checked 0
set over 0
set unread 0
set worst {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [string match */pad [get_full_name $pin]]} {
        continue
    }
    set pin_worst {}
    foreach clock [get_property $pin clock_domains] {
        foreach edge {rise fall} {
            set key "[get_name $clock] $edge"
            if {![info exists clock_path_limit($key)]} {
                continue
            }
            set slew [get_property $pin slew_max_$edge]
            if {![string is double -strict $slew]} {
                incr unread
                puts "clock_slew_unread [get_full_name $pin] $key"
                continue
            }
            set margin [expr {$clock_path_limit($key) - $slew}]
            if {$pin_worst eq {} || $margin < [lindex $pin_worst 0]} {
                set pin_worst [list $margin "[get_full_name $pin] $key $slew $clock_path_limit($key)"]
            }
        }
    }
    if {$pin_worst eq {}} {
        continue
    }
    incr checked
    if {[lindex $pin_worst 0] < 0} {
        incr over
        puts "clock_slew_over [lindex $pin_worst 1]"
    }
    if {$worst eq {} || [lindex $pin_worst 0] < [lindex $worst 0]} {
        set worst $pin_worst
    }
}
if {$worst ne {}} {
    puts "clock_slew_worst [lindex $worst 1]"
}
puts "clock_slew_summary checked $checked over $over unread $unread"
"""


def arguments(parser):
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--netlist", default="build/tpsmon/final.v")
    parser.add_argument("--spef", default="build/tpsmon/final.spef", help="{corner} for one file a corner")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", default="build/checks/clock_slew")
    parser.add_argument("--top", default="tpsmon_chip")


def measure(report, args, sdc, mode, corner):
    """Pins checked, worst pin, pins over their limit and the limits, in one mode at one corner."""
    spef = report.require(args.spef.replace("{corner}", corner), f"parasitics of the {corner} corner")
    script = os.path.join(args.work, f"{mode}_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write("".join(f"read_liberty {lib}\n" for lib in adc_skew.corner_libs(corner)))
        handle.write(f"read_verilog {args.netlist}\nlink_design {args.top}\nread_spef {spef}\n")
        handle.write("set clock_tree_built 1\n")
        handle.write(MEASURE.replace("{sdc}", sdc))
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(args.sta) + ["-no_init", "-exit", script], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"slew measurement for {mode} at {corner} timed out (log {log})")
    text = open(log).read()
    if result.returncode or re.search(r"^Error", text, re.M):
        raise CheckFailed(f"slew measurement for {mode} at {corner} failed (log {log})")
    summary = re.search(r"^clock_slew_summary checked (\d+) over (\d+) unread (\d+)$", text, re.M)
    if not summary:
        raise CheckFailed(f"no slew summary in {log}")
    checked, over, unread = (int(value) for value in summary.groups())
    if not re.search(r"^clock_slew_limit ", text, re.M):
        raise CheckFailed(f"{sdc} sets a clock-path limit that the timer did not take on any clock (log {log})")
    if checked == 0:
        raise CheckFailed(f"the clock-path limits of {sdc} cover no clock pin (log {log})")
    if unread:
        raise CheckFailed(f"{unread} clock pins without a slew at {corner} (log {log})")
    worst = re.search(r"^clock_slew_worst (\S+) (\S+) (rise|fall) (\S+) (\S+)$", text, re.M)
    if not worst:
        raise CheckFailed(f"no worst clock pin in {log}")
    faults = re.findall(r"^clock_slew_over (\S+) (\S+) (rise|fall) (\S+) (\S+)$", text, re.M)
    if len(faults) != over:
        raise CheckFailed(f"{over} pins over the limit in the summary of {log}, {len(faults)} listed")
    limits = re.findall(r"^clock_slew_limit (\S+) (rise|fall) (\S+)$", text, re.M)
    return checked, worst.groups(), faults, limits


def describe(limits):
    by_clock = {}
    for clock, edge, value in limits:
        by_clock.setdefault(clock, {})[edge] = float(value)
    items = []
    for clock, edges in sorted(by_clock.items()):
        if len(set(edges.values())) == 1 and len(edges) == 2:
            items.append(f"{clock} {edges['rise']:g} ns")
        else:
            items.append(f"{clock} " + ", ".join(f"{value:g} ns {edge}" for edge, value in sorted(edges.items())))
    return "; ".join(items)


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

    # every clock-network pin against the limit of its clock, at each corner and in each mode that sets one
    report.require(args.netlist, "final netlist")
    os.makedirs(args.work, exist_ok=True)
    report.say(f"netlist {args.netlist}")
    rows = []
    faults = []
    for sdc in limited:
        mode = os.path.splitext(os.path.basename(sdc))[0]
        for corner in adc_skew.CORNERS:
            checked, worst, over, limits = measure(report, args, sdc, mode, corner)
            if corner == "slow":
                report.say(f"{mode}: clock-path limits " + describe(limits))
            pin, clock, edge, slew, limit = worst
            rows.append([mode, corner, checked, f"{float(slew):.3f}", f"{float(limit):.3f}", f"{pin} ({clock} {edge})",
                         len(over)])
            faults += [(mode, corner) + fault for fault in over]
    report.say()
    report.table(["mode", "corner", "clock pins", "worst slew ns", "limit ns", "worst pin", "over"], rows)
    for mode, corner, pin, clock, edge, slew, limit in faults[:5]:
        report.say(f"      {mode} {corner}: {pin} {clock} {edge} {float(slew):.3f} ns, limit {float(limit):.3f} ns")
    pins = sorted({fault[2] for fault in faults})
    places = sorted({fault[:2] for fault in faults})
    worst = max(faults, key=lambda fault: float(fault[5]) - float(fault[6]), default=None)
    report.check(not faults, f"{len(pins)} clock pins over the clock-path slew limit of their clock"
                 + (f", in {len(places)} of {len(rows)} modes and corners" if faults else ""), key="clock_slew",
                 figure=f"{len(pins)} clock pins over the clock-path slew limit" +
                 (f", worst {worst[2]} {float(worst[5]):.3f} ns against {float(worst[6]):.3f} ns ({worst[0]}, "
                  f"{worst[1]})" if worst else ""))


if __name__ == "__main__":
    check_report.run("clock_slew", sys.modules[__name__])
