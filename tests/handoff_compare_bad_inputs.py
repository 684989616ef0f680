#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMPARE = os.path.join(ROOT, "flow/handoff_compare.py")


def swap_pads(text, first, second):
    """Pad table with the names of two pads exchanged, so that each stands in the other's place."""
    marker = "\0"
    text = text.replace(f"   * - {first}\n", f"   * - {marker}\n", 1)
    text = text.replace(f"   * - {second}\n", f"   * - {first}\n", 1)
    return text.replace(f"   * - {marker}\n", f"   * - {second}\n", 1)


def set_column(text, pad, column, value):
    """Pad table with one field of one pad's row replaced; column 1 is the edge, 3 the cell, 5 the direction."""
    rows = re.compile(r"^(   \* - " + re.escape(pad) + r"\n(?:     - .*\n){" + str(column - 1) + r"})     - .*\n", re.M)
    return rows.sub(lambda match: f"{match.group(1)}     - {value}\n", text, count=1)


def lef_pin(text, pin, change):
    """LEF with one pin's block rewritten by change."""
    block = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.M | re.S)
    return text[:block.start()] + change(block.group(0)) + text[block.end():]


def narrower(block):
    """Pin block whose first rectangle is 10 um narrower."""
    def shrink(match):
        return f"RECT  {match.group(1)} {match.group(2)} {float(match.group(3)) - 10:g} {match.group(4)} ;"
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shrink, block, count=1)


# case, the file changed (none: the compact part as built), the change, the mode, the lines that must be printed
CASES = [
    ("adc_i_8_9_swapped", "pinout", lambda text: swap_pads(text, "adc_i[9]", "adc_i[8]"), "other-die",
     [r"^FAIL pad adc_i\[8\]: position 4 in release 1\.1, 3 in release 1\.2$",
      r"^FAIL pad adc_i\[9\]: position 3 in release 1\.1, 4 in release 1\.2$"]),
    ("demod_q_9_4ma_cell", "pinout", lambda text: set_column(text, "demod_q[9]", 3, "sg13g2_IOPadOut4mA"), "other-die",
     [r"^FAIL pad demod_q\[9\]: cell sg13g2_IOPadOut16mA in release 1\.1, sg13g2_IOPadOut4mA in release 1\.2$"]),
    ("wake_n_input", "pinout", lambda text: set_column(text, "wake_n", 5, "input"), "other-die",
     [r"^FAIL pad wake_n: direction output in release 1\.1, input in release 1\.2$"]),
    ("test_mode_on_south", "pinout", lambda text: set_column(text, "test_mode", 1, "south"), "other-die",
     [r"^FAIL pad test_mode: edge north in release 1\.1, south in release 1\.2$"]),
    ("spi_miso_inout", "lef", lambda text: lef_pin(text, "spi_miso", lambda block: block.replace(
        "DIRECTION OUTPUT ;", "DIRECTION INOUT ;")), "other-die",
     [r"^FAIL LEF pin spi_miso differs: 'DIRECTION OUTPUT ;' against 'DIRECTION INOUT ;'$"]),
    ("wake_n_pad_narrowed", "lef", lambda text: lef_pin(text, "wake_n", narrower), "other-die",
     [r"^FAIL LEF pin wake_n differs: 'RECT of 70 by 70' against 'RECT of 60 by 70'$"]),
    ("compact_part_same_die", None, None, "same-die",
     [r"^FAIL LEF pin wake_n differs: 'RECT ", r"^FAIL pad wake_n: bond pad centre "]),
]


def compare(lef, pinout, reference, mode):
    command = [sys.executable, COMPARE, "--mode", mode, "--lef", reference["lef"], lef,
               "--pinout", reference["pinout"], pinout, "--labels", "release 1.1", "release 1.2"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="the comparison of the compact part with release 1.1 on bad copies")
    parser.add_argument("--reference", default=os.path.join(ROOT, "build/handoff_eco1"), help="views of release 1.1")
    parser.add_argument("--compact", default=os.path.join(ROOT, "build/handoff_compact"), help="views of release 1.2")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/handoff_compact/bad_inputs"))
    args = parser.parse_args()
    reference = {"lef": os.path.join(args.reference, "tpsmon_chip.lef"),
                 "pinout": os.path.join(args.reference, "pinout.rst")}
    compact = {"lef": os.path.join(args.compact, "tpsmon_chip.lef"), "pinout": os.path.join(args.compact, "pinout.rst")}
    missing = [path for path in list(reference.values()) + list(compact.values()) if not os.path.exists(path)]
    if missing:
        print(f"FAIL  missing input: {', '.join(missing)}")
        return 1
    os.makedirs(args.work, exist_ok=True)

    # the compact part as it stands passes, with its centres and die reported
    result = compare(compact["lef"], compact["pinout"], reference, "other-die")
    expected = [r"^report: die: 3,352 um square in release 1\.1, 3,050 um square in release 1\.2$",
                r"^report: bond pad centres: 71 of 71 differ$", r"^parts: the two parts have the same pads"]
    faults = ["the comparison failed"] if result.returncode else []
    faults += [f"no line matching '{pattern}'" for pattern in expected if not re.search(pattern, result.stdout, re.M)]
    print(f"{'pass' if not faults else 'FAIL'}  compact part as built passes")
    for fault in faults:
        print(f"      {fault}")
    results = [not faults]

    for case, kind, change, mode, patterns in CASES:
        files = dict(compact)
        if kind:
            text = open(compact[kind]).read()
            changed = change(text)
            if changed == text:
                print(f"FAIL  {case}: the change left {compact[kind]} as it was")
                results.append(False)
                continue
            files[kind] = os.path.join(args.work, f"{case}{'.lef' if kind == 'lef' else '.rst'}")
            open(files[kind], "w").write(changed)
        result = compare(files["lef"], files["pinout"], reference, mode)
        failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        faults = [] if result.returncode == 1 else [f"the comparison ended with {result.returncode}, not 1"]
        faults += [f"no line matching '{pattern}'" for pattern in patterns if not re.search(pattern, result.stdout, re.M)]
        # on another die the planted fault must be the only difference found
        if mode == "other-die":
            faults += [f"another difference: {line}" for line in failed
                       if not any(re.search(pattern, line) for pattern in patterns)]
        shown = [line for line in failed if any(re.search(pattern, line) for pattern in patterns)]
        for line in shown[:4] + [line for line in result.stdout.splitlines() if line.startswith("parts: ")]:
            print(f"      {line}")
        print(f"{'pass' if not faults else 'FAIL'}  {case} fails the {mode} comparison")
        for fault in faults:
            print(f"      {fault}")
        results.append(not faults)

    print(f"{sum(results[1:])} of {len(CASES)} bad inputs fail as expected, compact part as built "
          f"{'passes' if results[0] else 'FAILS'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
