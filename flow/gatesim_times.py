#!/usr/bin/env python3
"""Wall time of every gate-level run of a sign-off run, against its time-out.

    python3 flow/gatesim_times.py signoff/tpsmon.toml build/signoff/tpsmon [--csv OUT.csv]

Reads each run log under OUT/gatesim/{synth,final}/ (the simulator's closing line gives its wall time) and the
configuration's patience, which multiplies the 20-minute time-out of a run. Prints one line a test and netlist with
the longest of its four starts, and the longest run of the level with its share of the time-out. Fails when a run
log has no wall time, so that a run cut short is never read as a short one.
"""
import argparse
import csv
import glob
import os
import re
import sys
import tomllib

DEFAULT_TIMEOUT_S = 20 * 60


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("out")
    parser.add_argument("--csv")
    args = parser.parse_args()

    with open(args.config, "rb") as f:
        patience = tomllib.load(f).get("patience", 1)
    timeout = DEFAULT_TIMEOUT_S * patience

    runs = []
    missing = []
    for netlist in ("synth", "final"):
        logs = sorted(glob.glob(os.path.join(args.out, "gatesim", netlist, "run.*.log")))
        if not logs:
            missing.append(f"{netlist}: no run logs")
        for log in logs:
            name = os.path.basename(log)[len("run."):-len(".log")]
            test, start = name.rsplit(".", 1)
            match = re.search(r"walltime ([0-9.]+) s", open(log, errors="replace").read())
            if not match:
                missing.append(f"{netlist}/{name}: no wall time")
                continue
            runs.append((netlist, test, start, float(match.group(1))))

    rows = {}
    for netlist, test, start, seconds in runs:
        key = (netlist, test)
        rows.setdefault(key, []).append((seconds, start))
    writer = csv.writer(open(args.csv, "w", newline="")) if args.csv else None
    if writer:
        writer.writerow(["netlist", "test", "start", "seconds", "timeout_s", "share_pct"])
        for netlist, test, start, seconds in sorted(runs):
            writer.writerow([netlist, test, start, f"{seconds:.1f}", timeout, f"{100 * seconds / timeout:.1f}"])
    print(f"gate-level runs of {args.out}: {len(runs)} runs, time-out {timeout} s (patience {patience})")
    for (netlist, test), times in sorted(rows.items(), key=lambda item: -max(item[1])[0]):
        seconds, start = max(times)
        print(f"{netlist:6s} {test[:60]:60s} {len(times)} starts, longest {seconds:8.1f} s ({start}), "
              f"{100 * seconds / timeout:5.1f}% of the time-out")
    if runs:
        netlist, test, start, seconds = max(runs, key=lambda run: run[3])
        print(f"longest: {netlist}/{test} from {start}, {seconds:.1f} s, {100 * seconds / timeout:.1f}% of {timeout} s")
    for item in missing:
        print(f"missing: {item}")
    if missing or not runs:
        sys.exit(1)


if __name__ == "__main__":
    main()
