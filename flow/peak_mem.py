#!/usr/bin/env python3
"""Run a command and report its wall time and the peak memory of its process tree.

    python3 flow/peak_mem.py OUT.txt -- make signoff SIGNOFF_ARGS=--record

Every five seconds the resident memory of the command and all its descendants is summed from /proc, beside the
machine's memory in use (MemTotal less MemAvailable), which also counts other work. OUT.txt gets the command, its
start, end, exit status, wall time and both peaks with their times. The exit status is the command's.
"""
import os
import subprocess
import sys
import time


def tree_rss_kb(root):
    children = {}
    rss = {}
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            with open(f"/proc/{pid}/stat") as f:
                stat = f.read()
            with open(f"/proc/{pid}/statm") as f:
                pages = int(f.read().split()[1])
        except (OSError, ValueError, IndexError):
            continue
        ppid = int(stat[stat.rindex(")") + 2:].split()[1])
        children.setdefault(ppid, []).append(int(pid))
        rss[int(pid)] = pages * os.sysconf("SC_PAGE_SIZE") // 1024
    total, todo = 0, [root]
    while todo:
        pid = todo.pop()
        total += rss.get(pid, 0)
        todo.extend(children.get(pid, []))
    return total


def machine_used_kb():
    info = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, value = line.split(":")
            info[key] = int(value.split()[0])
    return info["MemTotal"] - info["MemAvailable"]


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit(__doc__)
    out, cmd = sys.argv[1], sys.argv[3:]
    start = time.time()
    proc = subprocess.Popen(cmd)
    peak_tree = (0, start)
    peak_machine = (0, start)
    while proc.poll() is None:
        now = time.time()
        tree = tree_rss_kb(proc.pid)
        used = machine_used_kb()
        if tree > peak_tree[0]:
            peak_tree = (tree, now)
        if used > peak_machine[0]:
            peak_machine = (used, now)
        time.sleep(5)
    end = time.time()
    stamp = lambda t: time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(t))
    with open(out, "w") as f:
        f.write(f"command: {' '.join(cmd)}\n")
        f.write(f"start: {stamp(start)} UTC\nend: {stamp(end)} UTC\nexit: {proc.returncode}\n")
        f.write(f"wall: {end - start:.0f} s ({(end - start) / 60:.1f} min)\n")
        f.write(f"peak of the command's processes: {peak_tree[0] / 1048576:.1f} GiB at {stamp(peak_tree[1])} UTC\n")
        f.write(f"peak of the machine's memory in use: {peak_machine[0] / 1048576:.1f} GiB at "
                f"{stamp(peak_machine[1])} UTC\n")
    sys.exit(proc.returncode)


if __name__ == "__main__":
    main()
