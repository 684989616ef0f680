import argparse
import fnmatch
import os
import re
import statistics
import subprocess
import sys

parser = argparse.ArgumentParser(description="pad table of the routed chip, compared with the specification")
parser.add_argument("--def", dest="def_file", required=True, help="routed database")
parser.add_argument("--layout", required=True, help="commit that built the layout")
parser.add_argument("--pads", default="doc/units/io.rst", help="the specification's pad order")
parser.add_argument("--ports", default="doc/interface.rst", help="the interface's port table")
parser.add_argument("--output", required=True)
parser.add_argument("--clock-offset", default="10",
                    help="largest offset of a clock pad from the middle of its edge, in um, or 'pitch' for one pad pitch")
parser.add_argument("--compact-def", help="routed database of the compact die, whose bond pads the page also lists")
parser.add_argument("--compact-settings", default="flow/compact/settings.tcl", help="the compact level's settings")
parser.add_argument("--compact-layout", help="commit that built the compact layout")
args = parser.parse_args()
if args.compact_def and not args.compact_layout:
    parser.error("--compact-def needs --compact-layout")
if args.clock_offset != "pitch" and not re.fullmatch(r"\d+(\.\d*)?", args.clock_offset):
    parser.error("--clock-offset takes a length in um or 'pitch'")


# flow settings: views, die and the floorplan's pad order, with a level's settings read after the release's
def read_settings(level_settings=None):
    query = ('source flow/settings.tcl; puts [join [concat [list $tech_lef] $cell_lefs] " "]; puts $die_side; '
             'foreach edge {west east north south} { puts "$edge [regsub -all {\\s+} [set pads_$edge] { }]" }')
    environment = dict(os.environ)
    if level_settings is not None:
        environment["FLOW_LEVEL_SETTINGS"] = level_settings
    lines = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True,
                           env=environment).stdout.splitlines()
    patterns = dict(line.split(" ", 1) for line in lines[2:])
    return lines[0].split(), float(lines[1]), patterns


lef_files, die_side, settings_order = read_settings()


# cell views: size and pin directions
masters = {}
for path in lef_files:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            masters[macro] = {"size": (0.0, 0.0), "pins": {}}
        elif macro and words[0] == "SIZE":
            masters[macro]["size"] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "DIRECTION":
            masters[macro]["pins"][pin] = words[1].lower()
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None


# routed database: units, cells, ports and net connections; the bond pads' nets are special nets
def read_layout(path):
    units = 1000.0
    cells = {}
    ports = {}
    nets = {}
    pin_nets = {}
    section = None
    statement = []
    routing = False
    with open(path) as layout:
        for line in layout:
            if section is None:
                words = line.split()
                if words[:2] == ["UNITS", "DISTANCE"]:
                    units = float(words[3])
                elif words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = "NETS" if words[0] == "SPECIALNETS" else words[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            # a net's wiring follows its first "+" and is not kept
            if not routing:
                statement.append(line)
                routing = section == "NETS" and "+" in line
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            routing = False
            head = text.split("+", 1)[0].split()
            if section == "COMPONENTS":
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if placed:
                    cells[head[1]] = (head[2], float(placed.group(1)) / units, float(placed.group(2)) / units,
                                      placed.group(3))
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                use = re.search(r"\+ USE (\w+)", text)
                ports[head[1]] = (direction.group(1).lower() if direction else "", use.group(1) if use else "SIGNAL")
            elif section == "NETS":
                name = head[1]
                members = re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0])
                nets[name] = members
                for instance, pin in members:
                    pin_nets[(instance, pin)] = name
    if not cells or not nets:
        sys.exit(f"{path}: no components or no nets")
    return cells, ports, nets, pin_nets


cells, ports, nets, pin_nets = read_layout(args.def_file)


def unescape(name):
    return name.replace("\\", "")


def direction(instance, pin):
    master = cells[instance][0] if instance in cells else None
    return masters.get(master, {"pins": {}})["pins"].get(pin, "")


def is_buffer(master):
    return re.match(r"sg13g2_(buf_|dlygate|inv_)", master) is not None


def inverts(master):
    return master.startswith("sg13g2_inv_")


def output_pin(instance):
    master = cells[instance][0]
    return [pin for pin, kind in masters[master]["pins"].items() if kind == "output"][0]


def loads(net, inverted=False, seen=None):
    # pins reached from a net through buffers, inverters and clock gates
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    found = []
    for instance, pin in nets.get(net, []):
        if instance == "PIN" or direction(instance, pin) != "input":
            continue
        master = cells[instance][0]
        if master.startswith("sg13g2_antenna"):
            continue
        if is_buffer(master) or (master.startswith("sg13g2_slgcp") and pin == "CLK"):
            following = pin_nets.get((instance, output_pin(instance)))
            if following:
                found += loads(following, inverted ^ inverts(master), seen)
                continue
        found.append((instance, pin, master, inverted))
    return found


def driver(net, inverted=False):
    # the cell behind a net, through buffers and inverters
    for instance, pin in nets.get(net, []):
        if instance != "PIN" and direction(instance, pin) == "output":
            master = cells[instance][0]
            if is_buffer(master):
                source = [p for p, kind in masters[master]["pins"].items() if kind == "input"][0]
                return driver(pin_nets.get((instance, source)), inverted ^ inverts(master))
            return instance, pin, master, inverted
    return None


def register(instance):
    # synthesized cells have numbers for names, so their cell type goes with them
    name = re.sub(r"\$_\w+$", "", unescape(instance))
    return f"{cells[instance][0]} {name}" if name.startswith("_") else name


def flop(master):
    return master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df")


def describe_loads(found):
    found = sorted(found, key=lambda load: (load[1], load[0]))
    if len(found) <= 4:
        return "; ".join(f"{pin} of {register(instance)}{' (inverted)' if inverted else ''}"
                         for instance, pin, master, inverted in found)
    groups = {}
    for instance, pin, master, inverted in found:
        kind = "flip-flops" if flop(master) else ("RAMs" if master.startswith("RM_") else
                                                  ("clock gates" if master.startswith("sg13g2_slgcp") else "cells"))
        groups.setdefault((pin, kind), []).append(instance)
    ordered = sorted(groups.items(), key=lambda item: -len(item[1]))
    return ", ".join(f"{pin} of {len(members):,} {kind}" if len(members) > 1 else f"{pin} of {register(members[0])}"
                     for (pin, kind), members in ordered)


def describe_driver(net):
    found = driver(net)
    if found is None:
        return "no driver"
    instance, pin, master, inverted = found
    text = f"{pin} of {register(instance)}{' (inverted)' if inverted else ''}"
    if master.startswith("sg13g2_mux2"):
        functional = driver(pin_nets.get((instance, "A0")))
        test = driver(pin_nets.get((instance, "A1")))
        if functional and test:
            text = (f"{functional[1]} of {register(functional[0])}, in test mode {test[1]} of "
                    f"{register(test[0])} (scan-out mux)")
    return text


# bond pads with their I/O cells, names and centres; a signal pad is named after its port
def bond_pads(cells, ports, pin_nets, die):
    pads = []
    for bond, (master, x, y, orient) in cells.items():
        if not master.startswith("bondpad_"):
            continue
        io_cell = bond.replace("IO_BOND_", "", 1)
        if io_cell not in cells:
            sys.exit(f"bond pad {bond} has no I/O cell {io_cell}")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cx, cy = x + width / 2, y + height / 2
        edge = min((cx, "west"), (die - cx, "east"), (cy, "south"), (die - cy, "north"))[1]
        pad_net = pin_nets.get((bond, "pad"))
        signal = pad_net is not None and pad_net in ports and ports[pad_net][1] == "SIGNAL"
        pads.append({"name": pad_net if signal else io_cell.replace("u_pad_", "", 1), "edge": edge, "x": cx, "y": cy,
                     "cell": cells[io_cell][0], "io": io_cell, "port": ports[pad_net][0] if signal else "",
                     "signal": signal})
    return pads


# order along each edge: west and east from north to south, north and south from west to east
edges = ["west", "east", "north", "south"]


def number_edges(pads):
    order = {}
    for edge in edges:
        found = [pad for pad in pads if pad["edge"] == edge]
        found.sort(key=lambda pad: -pad["y"] if edge in ("west", "east") else pad["x"])
        for position, pad in enumerate(found, 1):
            pad["position"] = position
        order[edge] = [pad["name"] for pad in found]
    return order


die = die_side
rows = bond_pads(cells, ports, pin_nets, die)
for row in rows:
    io_cell = row["io"]
    if row["signal"]:
        if row["cell"] == "sg13g2_IOPadIn":
            row["kind"] = "input"
            row["connection"] = describe_loads(loads(pin_nets.get((io_cell, "p2c"))))
        else:
            three_state = "Tri" in row["cell"]
            row["kind"] = "output, three-state" if three_state else "output"
            row["connection"] = describe_driver(pin_nets.get((io_cell, "c2p")))
            if three_state:
                row["connection"] += "; enable " + describe_driver(pin_nets.get((io_cell, "c2p_en")))
    else:
        supply = re.match(r"(io)?(vdd|vss)", row["name"])
        row["kind"] = "supply"
        connection = f"{(supply.group(1) or '').upper()}{supply.group(2).upper()} ring" if supply else "?"
        row["connection"] = {"VDD ring": "core supply VDD", "VSS ring": "core ground VSS",
                             "IOVDD ring": "I/O supply IOVDD", "IOVSS ring": "I/O ground IOVSS"}.get(connection,
                                                                                                   connection)
order = number_edges(rows)
if len(rows) != 71:
    sys.exit(f"{len(rows)} bond pads, not 71")


# the specification's pad order
def expand(item):
    bus = re.match(r"(\w+)\[(\d+)\] to \w+\[(\d+)\]$", item)
    if bus:
        first, last = int(bus.group(2)), int(bus.group(3))
        step = 1 if last >= first else -1
        return [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
    return [item]


specified = {}
text = open(args.pads).read()
for edge in edges:
    match = re.search(rf"\* - {edge}\n\s+- \w[\w ]*\n\s+- (.+)\n", text)
    if not match:
        sys.exit(f"{args.pads}: no pad order for the {edge} edge")
    specified[edge] = [name for item in match.group(1).split(", ") for name in expand(item.strip())]


# the floorplan's order, from the patterns of the flow settings
def settings_names(patterns):
    names = []
    for item in re.findall(r"\{([^}]*)\}|(\S+)", patterns):
        pattern, sense = (item[0].split() + ["ascending"])[:2] if item[0] else (item[1], "ascending")
        matched = [row for row in rows if fnmatch.fnmatchcase(row["io"], pattern)]
        bit = lambda row: int(re.search(r"_(\d+)$", row["io"]).group(1)) if re.search(r"_(\d+)$", row["io"]) else 0
        matched.sort(key=bit, reverse=(sense == "descending"))
        names += [row["name"] for row in matched]
    return names


# port directions of the interface
directions = {}
text = open(args.ports).read()
ports_table = text.split("Ports\n-----", 1)[1].split("\n\n", 2)[2].split("\n\n")[0]
for entry in re.findall(r"\* - (.+)\n\s+- (in|out)\n", ports_table):
    for item in entry[0].split(", "):
        bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", item)
        bits = [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(3)), int(bus.group(2)) + 1)] if bus \
            else [item]
        for name in bits:
            directions[name] = "input" if entry[1] == "in" else "output"

disagreements = []
for edge in edges:
    if order[edge] != specified[edge]:
        disagreements.append(f"the {edge} edge runs {', '.join(order[edge])} in the layout and "
                             f"{', '.join(specified[edge])} in the specification")
    floorplan = settings_names(settings_order[edge])
    if floorplan != order[edge]:
        disagreements.append(f"the {edge} edge runs {', '.join(floorplan)} in the flow settings")
for row in rows:
    if row["kind"] == "supply":
        continue
    wanted = directions.get(row["name"])
    if wanted is None or wanted != row["kind"].split(",")[0] or wanted != row["port"]:
        disagreements.append(f"{row['name']} is an {row['kind']} pad on a port of direction {row['port']}, "
                             f"and the interface gives {wanted}")


# steps between neighbouring bond pad centres of an edge, and the pitch of each edge as their median
def steps(pads, edge):
    along = sorted(pad["y"] if edge in ("west", "east") else pad["x"] for pad in pads if pad["edge"] == edge)
    return [b - a for a, b in zip(along, along[1:])]


def pitches(pads):
    return {edge: statistics.median(steps(pads, edge)) if steps(pads, edge) else 0.0 for edge in edges}


# The released floorplan puts the clock pads within 10 um of the middle of their edges. A die whose floorplan
# gives no such figure is held to one pad pitch, the floorplan check's limit.
def clock_offsets(pads, die):
    middle = die / 2
    pitch = pitches(pads)
    found = []
    for name, edge in (("adc_clk", "west"), ("demod_clk", "east"), ("clk_sys", "north")):
        pad = next(pad for pad in pads if pad["name"] == name)
        offset = (pad["y"] if edge in ("west", "east") else pad["x"]) - middle
        limit = pitch[edge] if args.clock_offset == "pitch" else float(args.clock_offset)
        found.append((name, edge, offset, limit))
    return found


offsets = []
for name, edge, offset, limit in clock_offsets(rows, die):
    offsets.append(f"{name} {offset:+.1f} um")
    if abs(offset) > limit:
        bound = f"one pad pitch ({limit:.1f} um)" if args.clock_offset == "pitch" else f"{limit:g} um"
        disagreements.append(f"{name} lies {offset:+.1f} um from the middle of the {edge} edge, more than {bound}")

# document
lines = [
    ".. generated by flow/pinout.py from the routed database, not edited by hand",
    "",
    "Pinout",
    "======",
    "",
    f"The chip has 71 pads, 51 for signals and 20 for supplies. Each I/O cell has a 70 um bond pad on TopMetal2 "
    f"outside it. Positions count from 1 along each edge, west and east from north to south, north and south from "
    f"west to east, and bond pad centres are in um from the lower left corner of the {die:,.0f} um die. For an "
    f"input, the connection column gives the cell pins that the pad reaches through buffers, inverters and clock "
    f"gates. For an output, it gives the cell that drives the pad through buffers and delay cells, and both inputs "
    f"of a scan-out mux.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Pad",
    "     - Edge",
    "     - Position",
    "     - Cell",
    "     - Bond pad centre (um)",
    "     - Direction",
    "     - Connection",
]
for edge in edges:
    for row in sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["position"]):
        lines += [
            f"   * - {row['name']}",
            f"     - {edge}",
            f"     - {row['position']}",
            f"     - {row['cell']}",
            f"     - {row['x']:.1f}, {row['y']:.1f}",
            f"     - {row['kind']}",
            f"     - {row['connection']}",
        ]
lines += [
    "",
    "Comparison with the specification",
    "---------------------------------",
    "",
    "The script compares the order on each edge with the pad table of the specification (Pads, pass-through and "
    "clock control) and with the pad order of the flow settings, and the direction of every signal pad with the "
    "port table of the interface (Interface, Ports). The specification's pad table stands for the previous "
    "part's pinout, which the chip keeps. Its own documents are not in the project, so that comparison is not "
    "made here.",
    "",
]
if disagreements:
    lines.append("They disagree in these places:")
    lines.append("")
    lines += [f"* {item}" for item in disagreements]
else:
    lines.append("The layout agrees with both orders and with every port direction.")
lines += [
    "",
    f"The clock pads lie this far from the middle of their edges: {', '.join(offsets)}.",
]
if args.clock_offset == "pitch":
    lines[-1] += " The limit is one pad pitch of the edge, as in the floorplan check (Project checks, floorplan)."


def spread(values, unit=" um"):
    low, high = min(values), max(values)
    return f"{low:.1f}{unit}" if round(low, 1) == round(high, 1) else f"{low:.1f} to {high:.1f}{unit}"


def edge_depth(pad, die):
    return {"west": pad["x"], "east": die - pad["x"], "south": pad["y"], "north": die - pad["y"]}[pad["edge"]]


# The compact die keeps this table's pads, so its section lists only where their bond pads lie. A pad that
# moved to another edge, place or cell stops the page, since the section would no longer be true.
if args.compact_def:
    _, compact_die, _ = read_settings(args.compact_settings)
    compact_cells, compact_ports, _, compact_pin_nets = read_layout(args.compact_def)
    compact = bond_pads(compact_cells, compact_ports, compact_pin_nets, compact_die)
    number_edges(compact)
    released = {row["name"]: row for row in rows}
    moved = [pad["name"] for pad in compact if pad["name"] not in released or
             any(pad[key] != released[pad["name"]][key] for key in ("edge", "position", "cell"))]
    if moved or len(compact) != len(rows):
        sys.exit(f"{args.compact_def}: {len(compact)} bond pads, and these differ from the release in edge, "
                 f"position or cell: {', '.join(moved) or 'none'}")
    depth = spread([edge_depth(row, die) for row in rows])
    compact_depth = spread([edge_depth(pad, compact_die) for pad in compact])
    compact_offsets = ", ".join(f"{name} {offset:+.1f} um" for name, edge, offset, limit in
                                clock_offsets(compact, compact_die))
    lines += [
        "",
        "Compact die (release 1.2)",
        "-------------------------",
        "",
        f"Release 1.2 keeps every pad of the table above on its edge and in its place, with the same cell, on a die "
        f"of {compact_die:,.0f} um square. Its bond pads therefore lie elsewhere, at the centres below, in um from "
        f"the lower left corner of its own die. Every bond pad centre lies {compact_depth} inside the die edge, "
        + ("as on the" if compact_depth == depth else f"against {depth} on the") +
        f" {die:,.0f} um die. The clock pads lie this far from the middle of their edges: {compact_offsets}. The "
        f"bond pads are spaced as follows.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Pads",
        f"     - Bond pad pitch, {die:,.0f} um die (um)",
        f"     - Bond pad pitch, {compact_die:,.0f} um die (um)",
    ]
    for edge in edges:
        lines += [
            f"   * - {edge}",
            f"     - {len(order[edge])}",
            f"     - {spread(steps(rows, edge), '')}",
            f"     - {spread(steps(compact, edge), '')}",
        ]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Pad",
        "     - Edge",
        "     - Position",
        "     - Bond pad centre (um)",
    ]
    for edge in edges:
        for pad in sorted((pad for pad in compact if pad["edge"] == edge), key=lambda pad: pad["position"]):
            lines += [
                f"   * - {pad['name']}",
                f"     - {edge}",
                f"     - {pad['position']}",
                f"     - {pad['x']:.1f}, {pad['y']:.1f}",
            ]

level = os.environ.get("FLOW_LEVEL_SETTINGS", "")
options = f" --clock-offset {args.clock_offset}" if args.clock_offset != "10" else ""
if args.output != "doc/pinout.rst":
    source = (f"This page is generated by ``make handoff`` from the routed database {args.def_file} of the layout of "
              f"commit {args.layout}, with ``{f'FLOW_LEVEL_SETTINGS={level} ' if level else ''}python3 flow/pinout.py "
              f"--def {args.def_file} --layout {args.layout}{options} --output {args.output}``.")
elif args.compact_def:
    source = (f"This page is generated from the routed database of the layout of commit {args.layout} by "
              f"``make pinout LAYOUT_COMMIT={args.layout} COMPACT_LAYOUT_COMMIT={args.compact_layout}``, which runs "
              f"``python3 flow/pinout.py --def BUILD/final.def --layout {args.layout}{options} --compact-def "
              f"COMPACT/final.def --compact-layout {args.compact_layout} --output doc/pinout.rst``. The section "
              f"Compact die (release 1.2) comes from the routed database of the compact layout of commit "
              f"{args.compact_layout}. ``make handoff`` writes it too.")
else:
    source = (f"This page is generated from the routed database of the layout of commit {args.layout} by "
              f"``make pinout LAYOUT_COMMIT={args.layout}``, which runs ``python3 flow/pinout.py --def BUILD/final.def "
              f"--layout {args.layout} --output doc/pinout.rst``. ``make handoff`` writes it too.")
lines += [
    "",
    "Source",
    "------",
    "",
    source,
]
open(args.output, "w").write("\n".join(lines) + "\n")

counts = ", ".join(f"{edge} {len(order[edge])}" for edge in edges)
print(f"pinout: 71 pads ({counts}), disagreements with the specification: {len(disagreements)}")
for item in disagreements:
    print(f"  {item}")
