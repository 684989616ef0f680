import argparse
import re
import statistics
import sys

parser = argparse.ArgumentParser(description="the revised part's abstract and pinout against the release's")
parser.add_argument("--lef", nargs=2, required=True, metavar=("RELEASE", "REVISED"))
parser.add_argument("--pinout", nargs=2, required=True, metavar=("RELEASE", "REVISED"))
parser.add_argument("--labels", nargs=2, default=["the release", "the revised part"])
parser.add_argument("--mode", choices=["same-die", "other-die"], default="same-die",
                    help="same-die: equal abstracts and pinouts; other-die: the same pads on another die")
args = parser.parse_args()
other_die = args.mode == "other-die"
failures = []
notes = []
reports = []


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


# On another die a section is compared without its place: a pin by its statements with every rectangle reduced
# to its size, the macro without its SIZE, and the obstructions by their layers alone.
def placeless(name, statements):
    if name == "obstructions":
        return sorted({statement for statement in statements if statement.startswith("LAYER ")})
    if name.startswith("macro "):
        return [statement for statement in statements if not statement.startswith("SIZE ")]
    kept = [statement for statement in statements if not statement.startswith("RECT ")]
    sizes = []
    for statement in statements:
        if statement.startswith("RECT "):
            x0, y0, x1, y1 = (float(value) for value in statement.split()[1:5])
            sizes.append(f"RECT of {x1 - x0:g} by {y1 - y0:g}")
    return kept + sorted(sizes)


def size_of(sections):
    size = next((statement.split() for name, statements in sections.items() if name.startswith("macro ")
                 for statement in statements if statement.startswith("SIZE ")), None)
    return f"{float(size[1]):g} by {float(size[3]):g} um" if size else "no SIZE"


release_lef, order = read_lef(args.lef[0])
revised_lef, revised_order = read_lef(args.lef[1])
moved = 0
for name in order + [name for name in revised_order if name not in release_lef]:
    first, second = release_lef.get(name), revised_lef.get(name)
    if first == second:
        continue
    if first is None or second is None:
        failures.append(f"LEF {name} is only in {args.labels[0] if second is None else args.labels[1]}")
        continue
    if other_die:
        rectangles = [[statement for statement in statements if statement.startswith("RECT ")]
                      for statements in (first, second)]
        moved += name.startswith("pin ") and rectangles[0] != rectangles[1]
        first, second = placeless(name, first), placeless(name, second)
        if first == second:
            continue
    changed = [(a, b) for a, b in zip(first, second) if a != b]
    detail = f"'{changed[0][0]}' against '{changed[0][1]}'" if changed else f"{len(first)} against {len(second)} lines"
    failures.append(f"LEF {name} differs: {detail}")
pins = sum(1 for name in order if name.startswith("pin "))
lines = sum(len(statements) for statements in release_lef.values())
if other_die:
    reports.append(f"LEF outline: {size_of(release_lef)} in {args.labels[0]}, {size_of(revised_lef)} in {args.labels[1]}")
    reports.append(f"LEF pin shapes: {moved} of {pins} pins lie elsewhere in {args.labels[1]}")


# The pinout's pad table, one row a pad, from the first table of the page. The connection column names cells inside
# the chip, which an ECO may change, so it is reported and not compared.
COLUMNS = ["pad", "edge", "position", "cell", "bond pad centre", "direction", "connection"]


def read_pinout(path):
    text = open(path).read()
    table = text.split(".. list-table::", 2)[1] if ".. list-table::" in text else ""
    rows = {}
    for block in re.findall(r"^   \* - (.+\n(?:     - .*\n){6})", table, re.M):
        fields = [field.strip() for field in re.split(r"\n\s+- ", block.strip())]
        if fields[0] == "Pad":
            continue
        rows[fields[0]] = dict(zip(COLUMNS, fields))
    if len(rows) != 71:
        sys.exit(f"{path}: {len(rows)} pads in the pad table, not 71")
    comparison = re.split(r"\n\S.*\n-{3,}\n", text.split("Comparison with the specification\n", 1)[-1], 1)[0]
    disagreements = re.findall(r"^\* (.+)$", comparison, re.M)
    die = re.search(r"lower left corner of the ([\d,]+(?:\.\d+)?) um die", text)
    if die is None:
        sys.exit(f"{path}: no die size in the text")
    return rows, disagreements, float(die.group(1).replace(",", ""))


def centre(row):
    x, y = (float(value) for value in row["bond pad centre"].split(","))
    return x, y


# distance of each bond pad centre from its die edge, and the median step between neighbours along the edge
def placement(rows, edge, die):
    pads = sorted((row for row in rows.values() if row["edge"] == edge), key=lambda row: int(row["position"]))
    along = [centre(row)[1] if edge in ("west", "east") else centre(row)[0] for row in pads]
    depths = {"west": lambda x, y: x, "east": lambda x, y: die - x, "south": lambda x, y: y,
              "north": lambda x, y: die - y}
    depth = sorted({round(depths[edge](*centre(row)), 1) for row in pads})
    step = statistics.median(abs(b - a) for a, b in zip(along, along[1:])) if len(along) > 1 else 0.0
    return len(pads), " or ".join(f"{value:g}" for value in depth), step


release_pads, release_disagreements, release_die = read_pinout(args.pinout[0])
revised_pads, revised_disagreements, revised_die = read_pinout(args.pinout[1])
compared = COLUMNS[1:-1] if not other_die else ["edge", "position", "cell", "direction"]
moved_centres = 0
for pad in sorted(set(release_pads) | set(revised_pads)):
    first, second = release_pads.get(pad), revised_pads.get(pad)
    if first is None or second is None:
        failures.append(f"pad {pad} is only in the pinout of {args.labels[0] if second is None else args.labels[1]}")
        continue
    for column in compared:
        if first[column] != second[column]:
            failures.append(f"pad {pad}: {column} {first[column]} in {args.labels[0]}, {second[column]} in "
                            f"{args.labels[1]}")
    moved_centres += first["bond pad centre"] != second["bond pad centre"]
    if first["connection"] != second["connection"]:
        notes.append(f"pad {pad} connects to {second['connection']} in {args.labels[1]}, to {first['connection']} in "
                     f"{args.labels[0]}")
for label, found in zip(args.labels, (release_disagreements, revised_disagreements)):
    if found:
        failures.append(f"the pinout of {label} disagrees with the specification in {len(found)} "
                        f"place{'s' if len(found) > 1 else ''}")
if other_die:
    reports.append(f"die: {release_die:,.0f} um square in {args.labels[0]}, {revised_die:,.0f} um square in "
                   f"{args.labels[1]}")
    for edge in ("west", "east", "north", "south"):
        count, depth, step = placement(release_pads, edge, release_die)
        revised_count, revised_depth, revised_step = placement(revised_pads, edge, revised_die)
        reports.append(f"bond pads, {edge}: {count} and {revised_count} pads, centres {depth} and {revised_depth} um "
                       f"inside the die edge, {step:.1f} and {revised_step:.1f} um apart")
    reports.append(f"bond pad centres: {moved_centres} of {len(release_pads)} differ")
    # how far each bond pad moves when both dies sit centred in one cavity, which bounds the change of a bond wire
    shifts = sorted((((centre(second)[0] - revised_die / 2) - (centre(first)[0] - release_die / 2)) ** 2 +
                     ((centre(second)[1] - revised_die / 2) - (centre(first)[1] - release_die / 2)) ** 2) ** 0.5
                    for first, second in ((release_pads[pad], revised_pads[pad])
                                          for pad in release_pads if pad in revised_pads))
    if shifts:
        reports.append(f"bond pad shift with the dies centred on each other: {shifts[0]:.1f} to {shifts[-1]:.1f} um")

if other_die:
    print(f"LEF: {args.lef[0]} and {args.lef[1]}, {pins} pins by direction, use, antenna figures, layers and shape "
          f"sizes, the header, the macro's statements but SIZE, and the obstructions' layers compared")
    print(f"pinout: {args.pinout[0]} and {args.pinout[1]}, 71 pads by edge, position, cell and direction")
    for report in reports:
        print(f"report: {report}")
else:
    print(f"LEF: {args.lef[0]} and {args.lef[1]}, {pins} pins, obstructions and {lines} statements compared")
    print(f"pinout: {args.pinout[0]} and {args.pinout[1]}, 71 pads by edge, position, cell, bond pad centre and "
          f"direction")
for note in notes:
    print(f"note: {note}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"parts: {len(failures)} difference{'s' if len(failures) > 1 else ''} in the LEF or the pinout")
    sys.exit(1)
if other_die:
    print(f"parts: the two parts have the same pads, in the same order on each edge, with the same cells and "
          f"directions, on dies of {release_die:,.0f} and {revised_die:,.0f} um")
else:
    print("parts: the two parts have the same LEF and pinout")
