#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# case, instance, its orientation in the compact floorplan, the orientation it is turned to
TURNS = [
    ("window_ram_r180", "u_core.u_guard_correlator.u_window_ram.u_ram", "R0", "R180"),
    ("delay1_ram_r270", "u_core.u_guard_correlator.u_delay1_ram.u_ram", "R90", "R270"),
]
DEF_ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E"}


def turned_copy(source, target, instance, before, after):
    """Copy of a placed DEF with one macro turned in place, its footprint unchanged."""
    component = re.compile(r"^(\s*-\s+" + re.escape(instance) + r"\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)"
                           + before + r"(\s*;\s*)$")
    turned = []
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            match = component.match(line)
            if match:
                line = match.group(1) + after + match.group(2)
                turned.append((number, line.strip()))
            writer.write(line)
    return turned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build/tpsmon_compact/6_detail_place.def"),
                        help="placed DEF of the compact level")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/tests/floorplan_turned_ram"))
    args = parser.parse_args()
    if not os.path.exists(args.def_path):
        print(f"FAIL  missing input: placed DEF {args.def_path}")
        return 1

    results = []
    for case, instance, planned, turned_to in TURNS:
        folder = os.path.abspath(os.path.join(args.work, case))
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, "placed.def")
        turned = turned_copy(args.def_path, copy, instance, DEF_ORIENTATIONS[planned], DEF_ORIENTATIONS[turned_to])
        if len(turned) != 1:
            print(f"FAIL  {case}: {len(turned)} lines of {instance} at {planned} in {args.def_path}, expected 1")
            results.append(False)
            continue
        print(f"{case}: line {turned[0][0]}: {turned[0][1]}")

        result = subprocess.run(["make", "--no-print-directory", "compact_check_floorplan",
                                 f"COMPACT_PLACED_DEF={copy}", f"COMPACT_CHECKS_OUT={folder}"],
                                cwd=ROOT, capture_output=True, text=True)
        report = os.path.join(folder, "floorplan.txt")
        text = open(report).read() if os.path.exists(report) else result.stdout + result.stderr
        expected = [
            r"^FAIL  every macro in an orientation of its group: " + re.escape(f"{instance} at {turned_to}, planned {planned}") + "$",
            r"^FAIL  every pin edge faces at least 40 um of free core: " + re.escape(instance),
            r"^ok    utilization", r"^ok    every macro on the core edges of its group$", r"^ok    keep-out around every macro$",
            r"^floorplan: FAIL$",
        ]
        faults = [] if result.returncode else ["the check passed"]
        faults += [f"no line matching '{pattern}'" for pattern in expected if not re.search(pattern, text, re.M)]
        for line in text.splitlines():
            if line.startswith("FAIL  ") or line.startswith("floorplan: "):
                print(f"      {line}")
        print(f"{'pass' if not faults else 'FAIL'}  {case} fails the floorplan check")
        for fault in faults:
            print(f"      {fault}")
        results.append(not faults)

    print(f"{sum(results)} of {len(TURNS)} turned floorplans fail as expected")
    return 0 if all(results) and len(results) == len(TURNS) else 1


if __name__ == "__main__":
    sys.exit(main())
