import argparse
import fnmatch
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="pad table of the routed chip, compared with the specification")
parser.add_argument("--def", dest="def_file", required=True, help="routed database")
parser.add_argument("--layout", required=True, help="commit that built the layout")
parser.add_argument("--pads", default="doc/units/io.rst", help="the specification's pad order")
parser.add_argument("--ports", default="doc/interface.rst", help="the interface's port table")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# flow settings: views and the floorplan's pad order
query = ('source flow/settings.tcl; puts [join [concat [list $tech_lef] $cell_lefs] " "]; puts $die_side; '
         'foreach edge {west east north south} { puts "$edge [regsub -all {\\s+} [set pads_$edge] { }]" }')
settings = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.splitlines()
lef_files = settings[0].split()
die_side = float(settings[1])
settings_order = {}
for line in settings[2:]:
    edge, patterns = line.split(" ", 1)
    settings_order[edge] = patterns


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
units = 1000.0
cells = {}
ports = {}
nets = {}
pin_nets = {}
section = None
statement = []
routing = False
with open(args.def_file) as layout:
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
    sys.exit(f"{args.def_file}: no components or no nets")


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


# bond pads and their I/O cells
die = die_side
rows = []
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
    io_master = cells[io_cell][0]
    pad_net = pin_nets.get((bond, "pad"))
    if pad_net and pad_net in ports and ports[pad_net][1] == "SIGNAL":
        name = pad_net
        port_direction = ports[pad_net][0]
        if io_master == "sg13g2_IOPadIn":
            kind = "input"
            connection = describe_loads(loads(pin_nets.get((io_cell, "p2c"))))
        else:
            kind = "output, three-state" if "Tri" in io_master else "output"
            connection = describe_driver(pin_nets.get((io_cell, "c2p")))
            if "Tri" in io_master:
                connection += "; enable " + describe_driver(pin_nets.get((io_cell, "c2p_en")))
    else:
        name = io_cell.replace("u_pad_", "", 1)
        port_direction = ""
        supply = re.match(r"(io)?(vdd|vss)", name)
        kind = "supply"
        connection = f"{(supply.group(1) or '').upper()}{supply.group(2).upper()} ring" if supply else "?"
        connection = {"VDD ring": "core supply VDD", "VSS ring": "core ground VSS",
                      "IOVDD ring": "I/O supply IOVDD", "IOVSS ring": "I/O ground IOVSS"}.get(connection, connection)
    rows.append({"name": name, "edge": edge, "x": cx, "y": cy, "cell": io_master, "io": io_cell,
                 "kind": kind, "port": port_direction, "connection": connection})

# order along each edge: west and east from north to south, north and south from west to east
edges = ["west", "east", "north", "south"]
order = {}
for edge in edges:
    pads = [row for row in rows if row["edge"] == edge]
    pads.sort(key=lambda row: -row["y"] if edge in ("west", "east") else row["x"])
    for position, row in enumerate(pads, 1):
        row["position"] = position
    order[edge] = [row["name"] for row in pads]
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
middle = die / 2
offsets = []
for name, edge in (("adc_clk", "west"), ("demod_clk", "east"), ("clk_sys", "north")):
    row = next(row for row in rows if row["name"] == name)
    offset = (row["y"] if edge in ("west", "east") else row["x"]) - middle
    offsets.append(f"{name} {offset:+.1f} um")
    if abs(offset) > 10.0:
        disagreements.append(f"{name} lies {offset:+.1f} um from the middle of the {edge} edge, more than 10 um")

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
    "",
    "Source",
    "------",
    "",
    f"This page is generated from the routed database of the layout of commit {args.layout} by "
    f"``make pinout LAYOUT_COMMIT={args.layout}``, which runs ``python3 flow/pinout.py --def BUILD/final.def "
    f"--layout {args.layout} --output doc/pinout.rst``. ``make handoff`` writes it too."
    if args.output == "doc/pinout.rst" else
    f"This page is generated by ``make handoff`` from the routed database {args.def_file} of the layout of commit "
    f"{args.layout}, with ``python3 flow/pinout.py --def {args.def_file} --layout {args.layout} --output "
    f"{args.output}``.",
]
open(args.output, "w").write("\n".join(lines) + "\n")

counts = ", ".join(f"{edge} {len(order[edge])}" for edge in edges)
print(f"pinout: 71 pads ({counts}), disagreements with the specification: {len(disagreements)}")
for item in disagreements:
    print(f"  {item}")
