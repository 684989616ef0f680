import argparse
import re
import sys

parser = argparse.ArgumentParser(description="the revised part's abstract and pinout against the release's")
parser.add_argument("--lef", nargs=2, required=True, metavar=("RELEASE", "REVISED"))
parser.add_argument("--pinout", nargs=2, required=True, metavar=("RELEASE", "REVISED"))
parser.add_argument("--labels", nargs=2, default=["the release", "the revised part"])
args = parser.parse_args()
failures = []
notes = []


# A LEF as its sections: the header, each macro's own statements, each pin and the obstructions, every statement
# with its spacing made even. Comments are left out, since they name the writer and its version.
def read_lef(path):
    sections = {}
    order = []
    current = "header"
    macro = None
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "MACRO":
            macro = words[1]
            current = f"macro {macro}"
        elif words[0] == "PIN" and macro:
            current = f"pin {words[1]}"
        elif words[0] == "OBS" and macro:
            current = "obstructions"
        elif words[0] == "END" and len(words) > 1 and (current == f"pin {words[1]}" or words[1] == macro):
            sections.setdefault(current, []).append(" ".join(words))
            current = f"macro {macro}" if current.startswith("pin ") else "end"
            continue
        if current not in sections:
            order.append(current)
        sections.setdefault(current, []).append(" ".join(words))
    if not any(name.startswith("pin ") for name in sections):
        sys.exit(f"{path}: no pins")
    return sections, order


release_lef, order = read_lef(args.lef[0])
revised_lef, revised_order = read_lef(args.lef[1])
for name in order + [name for name in revised_order if name not in release_lef]:
    first, second = release_lef.get(name), revised_lef.get(name)
    if first == second:
        continue
    if first is None or second is None:
        failures.append(f"LEF {name} is only in {args.labels[0] if second is None else args.labels[1]}")
        continue
    changed = [(a, b) for a, b in zip(first, second) if a != b]
    detail = f"'{changed[0][0]}' against '{changed[0][1]}'" if changed else f"{len(first)} against {len(second)} lines"
    failures.append(f"LEF {name} differs: {detail}")
pins = sum(1 for name in order if name.startswith("pin "))
lines = sum(len(statements) for statements in release_lef.values())


# The pinout's pad table, one row a pad. The connection column names cells inside the chip, which an ECO may change,
# so it is reported and not compared.
COLUMNS = ["pad", "edge", "position", "cell", "bond pad centre", "direction", "connection"]


def read_pinout(path):
    text = open(path).read()
    rows = {}
    for block in re.findall(r"^   \* - (.+\n(?:     - .*\n){6})", text, re.M):
        fields = [field.strip() for field in re.split(r"\n\s+- ", block.strip())]
        if fields[0] == "Pad":
            continue
        rows[fields[0]] = dict(zip(COLUMNS, fields))
    if len(rows) != 71:
        sys.exit(f"{path}: {len(rows)} pads in the pad table, not 71")
    disagreements = re.findall(r"^\* (.+)$", text.split("Comparison with the specification", 1)[-1], re.M)
    return rows, disagreements


release_pads, release_disagreements = read_pinout(args.pinout[0])
revised_pads, revised_disagreements = read_pinout(args.pinout[1])
for pad in sorted(set(release_pads) | set(revised_pads)):
    first, second = release_pads.get(pad), revised_pads.get(pad)
    if first is None or second is None:
        failures.append(f"pad {pad} is only in the pinout of {args.labels[0] if second is None else args.labels[1]}")
        continue
    for column in COLUMNS[1:-1]:
        if first[column] != second[column]:
            failures.append(f"pad {pad}: {column} {first[column]} in {args.labels[0]}, {second[column]} in "
                            f"{args.labels[1]}")
    if first["connection"] != second["connection"]:
        notes.append(f"pad {pad} connects to {second['connection']} in {args.labels[1]}, to {first['connection']} in "
                     f"{args.labels[0]}")
for label, found in zip(args.labels, (release_disagreements, revised_disagreements)):
    if found:
        failures.append(f"the pinout of {label} disagrees with the specification in {len(found)} "
                        f"place{'s' if len(found) > 1 else ''}")

print(f"LEF: {args.lef[0]} and {args.lef[1]}, {pins} pins, obstructions and {lines} statements compared")
print(f"pinout: {args.pinout[0]} and {args.pinout[1]}, 71 pads by edge, position, cell, bond pad centre and direction")
for note in notes:
    print(f"note: {note}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"parts: {len(failures)} difference{'s' if len(failures) > 1 else ''} in the LEF or the pinout")
    sys.exit(1)
print("parts: the two parts have the same LEF and pinout")
