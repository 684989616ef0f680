#!/usr/bin/env python3
import collections
import glob
import os
import re
import statistics
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_report
import layout_data
import scan_chains
from check_report import CheckFailed

STATEMENT_OF_WORK_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_ROWS_UM = 20.0
CHAIN_BALANCE = 0.10
SIGNAL_TOP_LAYER = "Metal5"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_PAD = re.compile(r"(iovdd|iovss|vdd|vss)_(north|south|east|west)\d+$")
CORE_EDGES = ("north", "south", "east", "west")
# OpenROAD's orientations by their DEF names
ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}


@dataclass
class MacroGroup:
    pattern: str
    master: str
    count: int
    orientations: list
    edges: list


@dataclass
class Level:
    utilization: float
    tolerance: float
    groups: list


def arguments(parser):
    parser.add_argument("--def", dest="def_path", help="placed DEF (default: newest placed checkpoint)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level-settings", help="settings of a level with a floorplan of its own, read after"
                        " --settings as the layout scripts read FLOW_LEVEL_SETTINGS")
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--pads", default="doc/units/io.rst", help="document with the pad order table")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed: utilization is reported and not held to the placement plan")


def newest_placed_def(build_dir):
    found = [path for path in glob.glob(os.path.join(build_dir, "*.def"))
             if re.search(r"place", os.path.basename(path))]
    return max(found, key=os.path.getmtime) if found else None


# settings of the level

def set_names(path):
    names = set()
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)", line)
        if match:
            names.add(match.group(1))
    return names


def setter(name, paths):
    """The last settings file that sets the variable."""
    found = [path for path in paths if name in set_names(path)]
    return found[-1] if found else None


def tcl_list(text):
    """Words of a Tcl list, with braces and backslashes resolved as Tcl resolves them."""
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return words
        if text[index] == '"':
            raise CheckFailed(f"quoted word in the Tcl list {text[:80]}")
        if text[index] == "{":
            depth = 1
            start = index = index + 1
            while index < len(text) and depth:
                if text[index] == "\\":
                    index += 1
                elif text[index] in "{}":
                    depth += 1 if text[index] == "{" else -1
                index += 1
            if depth or (index < len(text) and not text[index].isspace()):
                raise CheckFailed(f"unbalanced braces in the Tcl list {text[:80]}")
            words.append(text[start:index - 1])
            continue
        word = []
        while index < len(text) and not text[index].isspace():
            if text[index] == "\\" and index + 1 < len(text):
                index += 1
            word.append(text[index])
            index += 1
        words.append("".join(word))


def tcl_match(pattern, name):
    """Tcl's string match: * and ?, [chars] with ranges, and a backslash before a literal character."""
    regex = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "*":
            regex.append(".*")
        elif char == "?":
            regex.append(".")
        elif char == "[":
            end = pattern.find("]", index + 1)
            if end < 0:
                raise CheckFailed(f"unclosed bracket in the pattern {pattern}")
            body = pattern[index + 1:end]
            parts = []
            position = 0
            while position < len(body):
                if position + 2 < len(body) and body[position + 1] == "-":
                    low, high = sorted((body[position], body[position + 2]))
                    parts.append(re.escape(low) + "-" + re.escape(high))
                    position += 3
                else:
                    parts.append(re.escape(body[position]))
                    position += 1
            regex.append("[" + "".join(parts) + "]")
            index = end
        elif char == "\\" and index + 1 < len(pattern):
            index += 1
            regex.append(re.escape(pattern[index]))
        else:
            regex.append(re.escape(char))
        index += 1
    return re.fullmatch("".join(regex), name, re.S) is not None


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise CheckFailed(f"{name} in the settings is not a number: {settings.get(name, '(not set)')}")


def macro_group(entry):
    words = tcl_list(entry)
    if len(words) != 5:
        raise CheckFailed(f"macro_places entry {{{entry}}} has {len(words)} words, not pattern, master, count,"
                          " orientations and core edges")
    pattern, master, count, orientations, edges = words
    orientations, edges = tcl_list(orientations), tcl_list(edges)
    wrong = [word for word in orientations if word not in ORIENTATIONS.values()]
    wrong += [word for word in edges if word not in CORE_EDGES]
    if not re.fullmatch(r"\d+", count) or not master or not orientations or wrong:
        raise CheckFailed(f"macro_places entry {{{entry}}} is unreadable" + (f" at {', '.join(wrong)}" if wrong else ""))
    return MacroGroup(pattern, master, int(count), orientations, edges)


def read_level(report, settings, paths):
    """Starting utilization and macro plan of the level, or those of the release where its settings set none."""
    if "start_utilization" in settings:
        utilization = number(settings, "start_utilization")
        tolerance = number(settings, "start_utilization_tolerance")
        report.say(f"starting utilization {utilization:g}% +- {tolerance:g} (start_utilization in"
                   f" {setter('start_utilization', paths)}), statement of work {STATEMENT_OF_WORK_UTILIZATION:g}%")
    else:
        utilization, tolerance = STATEMENT_OF_WORK_UTILIZATION, UTILIZATION_TOLERANCE
        report.say(f"starting utilization {utilization:g}% +- {tolerance:g}, the statement of work's"
                   " (the settings set no start_utilization)")

    if "macro_places" in settings:
        groups = [macro_group(entry) for entry in tcl_list(settings["macro_places"])]
        if not groups:
            raise CheckFailed("macro_places in the settings is empty")
        source = f"macro_places in {setter('macro_places', paths)}"
    else:
        missing = [name for name in ("corr_pattern", "fft_pattern", "ram_master", "pilot_master") if name not in settings]
        if missing:
            raise CheckFailed(f"no macro_places and no {', '.join(missing)} in the settings")
        groups = [
            MacroGroup(settings["corr_pattern"], settings["ram_master"], 3, ["R90"], ["west"]),
            MacroGroup(settings["fft_pattern"], settings["ram_master"], 8, ["R90", "R270"], []),
            MacroGroup("*", settings["pilot_master"], 1, ["R0"], ["north"]),
        ]
        source = "the release's, since the settings set no macro_places"
    report.say(f"macro plan, {source}")
    report.table(["pattern", "master", "count", "orientations", "core edges"],
                 [[group.pattern, group.master, group.count, " ".join(group.orientations), " ".join(group.edges) or "-"]
                  for group in groups])
    return Level(utilization, tolerance, groups)


# pad table of the pad chapter

def pad_table(path):
    if not os.path.exists(path):
        raise CheckFailed(f"missing input: pad table {path}")
    lines = open(path).read().splitlines()
    edges = {}
    for index, line in enumerate(lines):
        match = re.match(r"\s*\*\s+-\s+(west|east|north|south)\s*$", line)
        if not match or index + 2 >= len(lines):
            continue
        pads = re.sub(r"^\s*-\s*", "", lines[index + 2])
        names = []
        for item in pads.split(","):
            item = item.strip()
            span = re.match(r"(\w+)\[(\d+)\]\s+to\s+(\w+)\[(\d+)\]$", item)
            if span:
                first, last = int(span.group(2)), int(span.group(4))
                step = 1 if last >= first else -1
                names += [f"{span.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            elif item:
                names.append(item)
        edges[match.group(1)] = names
    if set(edges) != {"west", "east", "north", "south"}:
        raise CheckFailed(f"pad order table in {path} not found or incomplete")
    return edges


def architecture_edge(name):
    if name.startswith("adc_"):
        return "west"
    if name.startswith("demod_"):
        return "east"
    if name in ("clk_sys", "rst_n", "wake_n", "scan_en", "test_mode") or name.startswith("spi_"):
        return "north"
    return None


def edge_of(rect, die):
    center_x = (rect[0] + rect[2]) / 2
    center_y = (rect[1] + rect[3]) / 2
    distances = {
        "west": center_x - die[0], "east": die[2] - center_x,
        "south": center_y - die[1], "north": die[3] - center_y,
    }
    return min(distances, key=distances.get)


def check_pads(report, design, masters, netlist, tracer, table):
    report.say()
    report.say("pads")
    dbu = design.dbu
    die = design.die
    expected = {name: edge for edge, names in table.items() for name in names}
    for name, edge in expected.items():
        rule = architecture_edge(name)
        if rule and rule != edge:
            report.check(False, f"pad table puts {name} on the {edge} edge, the plan on the {rule} edge")

    placed = {}
    pads = {name: c for name, c in design.components.items() if scan_chains.PAD.match(c.master)}
    for name, component in pads.items():
        if component.status not in ("PLACED", "FIXED", "COVER"):
            report.check(False, f"pad {name} is not placed", key="floorplan_pads")
            continue
        placed[name] = layout_data.placed_rect(component, masters[component.master], dbu)

    seen = set()
    wrong = []
    by_edge = collections.defaultdict(list)
    for name, rect in placed.items():
        port = tracer.port_of_pad(name)
        label = port
        if label is None:
            match = SUPPLY_PAD.search(layout_data.unescape(name))
            label = match.group(0) if match else None
        if label is None:
            wrong.append(f"{name} matches no port or supply pad name")
            continue
        seen.add(label)
        edge = edge_of(rect, die)
        by_edge[edge].append((label, rect, design.components[name].master))
        if label not in expected:
            wrong.append(f"{label} is not in the pad table")
        elif expected[label] != edge:
            wrong.append(f"{label} on the {edge} edge, table says {expected[label]}")
        port_entry = design.ports.get(port) if port else None
        if port_entry is not None and port_entry.status:
            port_edge = edge_of((port_entry.x, port_entry.y, port_entry.x, port_entry.y), die)
            if port_edge != edge:
                wrong.append(f"pin {port} on the {port_edge} edge, its pad on the {edge} edge")
    missing = sorted(set(expected) - seen)
    report.check(not missing, f"every pad of the table is placed ({len(seen)} of {len(expected)})"
                 + (f", missing {', '.join(missing[:6])}" if missing else ""), key="floorplan_pads",
                 figure=f"{len(missing)} pads of the table missing in the layout")
    report.check(not wrong, "every pad on its edge" + (": " + "; ".join(wrong[:6]) if wrong else ""),
                 key="floorplan_pads", figure=f"{len(wrong)} pads off their edge, first: {wrong[0] if wrong else ''}")
    counts = {edge: len(by_edge[edge]) for edge in ("west", "east", "north", "south")}
    table_counts = {edge: len(names) for edge, names in table.items()}
    report.check(counts == table_counts, f"pads per edge {counts}, table {table_counts}")
    south_signals = [label for label, _, master in by_edge["south"] if not master.startswith(
        ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"))]
    report.check(not south_signals, "only supply pads on the south edge"
                 + (f": {', '.join(south_signals)}" if south_signals else ""), key="floorplan_pads",
                 figure=f"signal pads on the south edge: {', '.join(south_signals)}")

    # forwarded clocks near the middle of their edges
    middle = {"west": (die[1] + die[3]) / 2, "east": (die[1] + die[3]) / 2}
    for clock, edge in (("adc_clk", "west"), ("demod_clk", "east")):
        entries = sorted(by_edge[edge], key=lambda entry: entry[1][1])
        centers = [(entry[1][1] + entry[1][3]) / 2 for entry in entries]
        pitch = statistics.median(b - a for a, b in zip(centers, centers[1:])) if len(centers) > 1 else 0
        found = [(entry[1][1] + entry[1][3]) / 2 for entry in entries if entry[0] == clock]
        if not found:
            report.check(False, f"{clock} pad not found on the {edge} edge", key="floorplan_pads")
            continue
        offset = abs(found[0] - middle[edge])
        report.check(offset <= pitch, f"{clock} is {offset / dbu:.0f} um from the middle of the {edge} edge,"
                     f" limit one pad pitch ({pitch / dbu:.0f} um)", key="floorplan_clock_pads",
                     figure=f"{clock} {offset / dbu:.0f} um from the middle of its edge, limit {pitch / dbu:.0f} um")


def check_utilization(report, design, masters, key="floorplan_utilization", macros_key="floorplan_macros",
                      routed=False, level=None):
    report.say()
    report.say("utilization")
    dbu = design.dbu
    if not design.rows:
        raise CheckFailed("the DEF has no rows")
    row_height = round(masters["sg13g2_inv_1"].height * dbu)
    rows = []
    for name, site, x, y, nx, ny, sx, sy in design.rows:
        rows.append((x, y, x + nx * sx, y + row_height * ny))
    macros = {name: layout_data.placed_rect(c, masters[c.master], dbu)
              for name, c in design.components.items()
              if masters.get(c.master) and masters[c.master].kind.startswith("BLOCK")}
    # rows are cut around the macros, but some row reaches each core edge
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    outside = [name for name, r in macros.items()
               if r[0] < core[0] or r[1] < core[1] or r[2] > core[2] or r[3] > core[3]]
    report.check(not outside, "every macro inside the core" + (f": {', '.join(outside[:3])}" if outside else ""),
                 key=macros_key, figure=f"{len(outside)} macros outside the core")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cell_area = 0.0
    cells = 0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise CheckFailed(f"no LEF view of {component.master}")
        if master.kind.startswith("CORE") and not re.match(r"sg13g2_(fill|decap)", master.name):
            cell_area += master.width * master.height
            cells += 1
    macro_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in macros.values()) / dbu ** 2
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.table(["", "um2"], [
        ["core", f"{core_area:,.0f}"],
        [f"standard cells ({cells})", f"{cell_area:,.0f}"],
        [f"macros ({len(macros)})", f"{macro_area:,.0f}"],
    ])
    planned = level.utilization if level else STATEMENT_OF_WORK_UTILIZATION
    tolerance = level.tolerance if level else UTILIZATION_TOLERANCE
    plan = f"{planned:g}% +- {tolerance:g}"
    statement = f", {STATEMENT_OF_WORK_UTILIZATION:g}% in the statement of work" if level else ""
    # a routed layout also holds the clock trees, repair buffers and antenna diodes, which the plan leaves out
    if routed:
        report.say(f"not judged: utilization {utilization:.1f}% of a routed layout, against a plan of {plan} "
                   f"for placement{statement}")
        return core, rows, macros
    if level:
        plan += " for the level" + statement
    report.check(planned - tolerance <= utilization <= planned + tolerance,
                 f"utilization {utilization:.1f}%, planned {plan}", key=key,
                 figure=f"{utilization:.1f}% of the core, planned {plan}")
    return core, rows, macros


def pin_edge(master):
    """Side of the unrotated macro that carries its signal pins."""
    votes = collections.Counter()
    for pin in master.pins.values():
        if pin.use in ("POWER", "GROUND") or not pin.rects:
            continue
        x0 = min(r[1][0] for r in pin.rects)
        y0 = min(r[1][1] for r in pin.rects)
        x1 = max(r[1][2] for r in pin.rects)
        y1 = max(r[1][3] for r in pin.rects)
        distances = {"S": y0, "N": master.height - y1, "W": x0, "E": master.width - x1}
        votes[min(distances, key=distances.get)] += 1
    if not votes:
        raise CheckFailed(f"{master.name} has no signal pins in its LEF")
    return votes.most_common(1)[0][0]


def facing_slab(rect, master, component, side, depth, dbu):
    """Strip of the given depth outside the placed macro's pin edge, and its direction."""
    thin = {"S": (0, 0, master.width, 0.001), "N": (0, master.height - 0.001, master.width, master.height),
            "W": (0, 0, 0.001, master.height), "E": (master.width - 0.001, 0, master.width, master.height)}[side]
    edge = layout_data.transform(thin, master, component.orient, (component.x, component.y), dbu)
    x0, y0, x1, y1 = rect
    if edge[2] - edge[0] < edge[3] - edge[1]:
        if abs(edge[0] - x0) < abs(edge[2] - x1):
            return (x0 - depth, y0, x0, y1), "west"
        return (x1, y0, x1 + depth, y1), "east"
    if abs(edge[1] - y0) < abs(edge[3] - y1):
        return (x0, y0 - depth, x1, y0), "south"
    return (x0, y1, x1, y1 + depth), "north"


def check_macros(report, design, masters, settings, core, rows, macros, groups):
    report.say()
    report.say("macros")
    dbu = design.dbu
    halo = float(settings.get("macro_halo") or 0)
    report.check(halo > 0, f"macro keep-out in the settings: {halo:g} um", key="floorplan_keepout",
                 figure="no macro_halo in the flow settings")
    halo_dbu = round(halo * dbu)
    channel = 2 * halo + CHANNEL_ROWS_UM

    # each macro in exactly one group of the plan
    members = [[] for _ in groups]
    strays = []
    for name in sorted(macros):
        master = design.components[name].master
        found = [index for index, group in enumerate(groups)
                 if group.master == master and tcl_match(group.pattern, name)]
        if len(found) == 1:
            members[found[0]].append(name)
        else:
            strays.append(f"{layout_data.unescape(name)} in {len(found)} groups")
    for group, names in zip(groups, members):
        report.check(len(names) == group.count, f"{len(names)} {group.master} matching {group.pattern},"
                     f" planned {group.count}", key="floorplan_macros",
                     figure=f"{len(names)} macros matching {group.pattern}, planned {group.count}")
    report.check(not strays, "every macro in one group of the plan" + (": " + "; ".join(strays[:4]) if strays else ""),
                 key="floorplan_macros", figure=f"{len(strays)} macros outside the plan's groups")

    cells = [(name, layout_data.placed_rect(c, masters[c.master], dbu))
             for name, c in design.components.items()
             if masters[c.master].kind.startswith("CORE") and c.status in ("PLACED", "FIXED")]
    rows_summary = []
    keepout_faults = []
    orientation_faults = []
    place_faults = []
    channel_faults = []
    group_of = {name: group for group, names in zip(groups, members) for name in names}
    for name in sorted(macros):
        group = group_of.get(name)
        component = design.components[name]
        master = masters[component.master]
        rect = macros[name]
        label = layout_data.unescape(name)
        if component.status not in ("PLACED", "FIXED", "COVER"):
            orientation_faults.append(f"{label} is not placed")
            continue

        # keep-out: rows cut, no cell inside, or a halo or blockage that covers it
        zone = layout_data.grow(rect, halo_dbu - 1)
        covered = component.halo is not None and min(component.halo) >= halo_dbu or any(
            kind == "PLACEMENT" and b[0] <= zone[0] and b[1] <= zone[1] and b[2] >= zone[2] and b[3] >= zone[3]
            for kind, b in design.blockages)
        row_hits = sum(1 for row in rows if layout_data.overlap(row, zone))
        cell_hits = [c for c, r in cells if layout_data.overlap(r, zone)]
        if cell_hits or (row_hits and not covered):
            keepout_faults.append(f"{label}: {row_hits} rows and {len(cell_hits)} cells within {halo:g} um")

        orientation = ORIENTATIONS.get(component.orient, component.orient)
        if group and orientation not in group.orientations:
            orientation_faults.append(f"{label} at {orientation}, planned {' or '.join(group.orientations)}")

        # place: on each core edge of its group, with no more than the keep-out between
        gaps = {"west": rect[0] - core[0], "south": rect[1] - core[1],
                "east": core[2] - rect[2], "north": core[3] - rect[3]}
        touching = [edge for edge in CORE_EDGES if gaps[edge] <= halo_dbu]
        for edge in group.edges if group else []:
            if edge not in touching:
                place_faults.append(f"{label} {gaps[edge] / dbu:.1f} um from the {edge} core edge")

        # pin edge faces a channel
        slab, direction = facing_slab(rect, master, component, pin_edge(master), round(channel * dbu), dbu)
        inside = core[0] <= slab[0] and core[1] <= slab[1] and slab[2] <= core[2] and slab[3] <= core[3]
        blocked = [other for other, r in macros.items() if other != name and layout_data.overlap(r, slab)]
        free = free_depth(rect, direction, core, macros, name) / dbu
        rows_summary.append([label, orientation, "/".join(touching) or "-", direction, f"{free:.0f}"])
        if not inside or blocked:
            channel_faults.append(f"{label} pins face {direction} with {free:.0f} um free")
    report.table(["macro", "orient", "core edges", "pins face", "free um"], rows_summary)
    report.check(not keepout_faults, "keep-out around every macro" +
                 (": " + "; ".join(keepout_faults[:4]) if keepout_faults else ""), key="floorplan_keepout",
                 figure=f"{len(keepout_faults)} macros with cells or rows in the keep-out")
    report.check(not orientation_faults, "every macro in an orientation of its group" +
                 (": " + "; ".join(orientation_faults[:4]) if orientation_faults else ""),
                 key="floorplan_orientation", figure=f"{len(orientation_faults)} macros in the wrong orientation, first: "
                 + (orientation_faults[0] if orientation_faults else ""))
    report.check(not place_faults, "every macro on the core edges of its group" +
                 (": " + "; ".join(place_faults[:4]) if place_faults else ""),
                 key="floorplan_places", figure=f"{len(place_faults)} macros off their core edges")
    report.check(not channel_faults, f"every pin edge faces at least {channel:g} um of free core" +
                 (": " + "; ".join(channel_faults[:4]) if channel_faults else ""), key="floorplan_channels",
                 figure=f"{len(channel_faults)} macro pin edges face less than {channel:g} um of free core")


def free_depth(rect, direction, core, macros, name):
    x0, y0, x1, y1 = rect
    if direction == "east":
        limit = core[2] - x1
        blockers = [r[0] - x1 for n, r in macros.items() if n != name and r[0] >= x1 and r[1] < y1 and r[3] > y0]
    elif direction == "west":
        limit = x0 - core[0]
        blockers = [x0 - r[2] for n, r in macros.items() if n != name and r[2] <= x0 and r[1] < y1 and r[3] > y0]
    elif direction == "north":
        limit = core[3] - y1
        blockers = [r[1] - y1 for n, r in macros.items() if n != name and r[1] >= y1 and r[0] < x1 and r[2] > x0]
    else:
        limit = y0 - core[1]
        blockers = [y0 - r[3] for n, r in macros.items() if n != name and r[3] <= y0 and r[0] < x1 and r[2] > x0]
    return min([limit] + blockers)


def check_scan(report, design, tracer):
    report.say()
    report.say("scan chains")
    flops = tracer.flops()
    plain = [name for name in flops if not scan_chains.SCAN_FLOP.match(design.components[name].master)]
    report.check(not plain, f"every flip-flop is a scan flip-flop ({len(flops) - len(plain)} of {len(flops)})",
                 key="floorplan_scan_flops", figure=f"{len(plain)} of {len(flops)} flip-flops without scan")

    chains = []
    faults = []
    for port in scan_chains.CHAIN_INPUTS:
        if port not in design.ports:
            continue
        chain, end, inversions, error = tracer.trace(port)
        if error:
            if chain or "stops" not in error:
                faults.append(f"{port}: {error} after {len(chain)} flip-flops")
            continue
        clocks = collections.Counter()
        edges = set()
        falling_seen_after_rising = False
        rising_seen = False
        for flop, _ in chain:
            source, inversions_clock = tracer.clock_source(flop)
            if source is None:
                clocks[f"unknown ({inversions_clock})"] += 1
                continue
            clocks[source] += 1
            falling = inversions_clock % 2 == 1
            edges.add("falling" if falling else "rising")
            if falling and rising_seen:
                falling_seen_after_rising = True
            rising_seen = rising_seen or not falling
        chains.append((port, end, chain, clocks, edges, falling_seen_after_rising))

    if not chains:
        report.check(False, "no scan chain runs from the adc pads to the demod pads", key="floorplan_scan_chains",
                     figure="no stitched scan chain found")
        for fault in faults[:5]:
            report.say(f"      {fault}")
        return

    rows = []
    chained = set()
    per_clock = collections.defaultdict(list)
    for port, end, chain, clocks, edges, misordered in chains:
        chained.update(flop for flop, _ in chain)
        clock = "/".join(sorted(clocks))
        per_clock[clock].append(len(chain))
        last = layout_data.unescape(chain[-1][0]) if chain else "-"
        rows.append([port, end, len(chain), clock, "/".join(sorted(edges)), last])
        if len(clocks) != 1:
            faults.append(f"{port}: chain mixes clocks {dict(clocks)}")
        if misordered:
            faults.append(f"{port}: a falling-edge flip-flop follows a rising-edge one")
        if chain and scan_chains.SYNC_FIRST_STAGE.search(layout_data.unescape(chain[-1][0])):
            faults.append(f"{port}: chain ends on synchronizer stage {layout_data.unescape(chain[-1][0])}")
    report.table(["input", "output", "length", "clock", "edge", "last flip-flop"], rows)

    unchained = [f for f in flops if f not in chained and scan_chains.SCAN_FLOP.match(design.components[f].master)]
    report.check(not unchained, f"every scan flip-flop is on a chain ({len(unchained)} left off)",
                 key="floorplan_scan_chains", figure=f"{len(unchained)} scan flip-flops on no chain")
    report.check(not faults, "chains run from the adc pads to the demod pads, one clock each, no chain ends on a"
                 " synchronizer's first stage" + (": " + "; ".join(faults[:4]) if faults else ""),
                 key="floorplan_scan_chains", figure=f"{len(faults)} chain faults, first: {faults[0] if faults else ''}")
    for clock in ("adc_clk", "spi_sclk"):
        count = len(per_clock.get(clock, []))
        report.check(count == 1, f"{count} chains on {clock}, planned 1", key="floorplan_scan_chains",
                     figure=f"{count} chains on {clock}, planned 1")
    lengths = per_clock.get("clk_sys", [])
    if not lengths:
        report.check(False, "no clk_sys chain", key="floorplan_scan_balance", figure="no clk_sys chain")
        return
    spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
    report.check(spread <= CHAIN_BALANCE,
                 f"{len(lengths)} clk_sys chains of {min(lengths)} to {max(lengths)} flip-flops, "
                 f"longest {100 * spread:.1f}% over the shortest, limit {100 * CHAIN_BALANCE:.0f}%",
                 key="floorplan_scan_balance",
                 figure=f"clk_sys chains {min(lengths)} to {max(lengths)}, {100 * spread:.1f}% apart, limit 10%")


def check_layers(report, flow_dirs, settings):
    report.say()
    report.say("routing layers")
    tops = []
    for name, value in settings.items():
        if re.search(r"(max|top).*(routing|signal).*layer", name, re.I) and value in LAYERS:
            tops.append((f"settings {name}", value))
    scripts = [(path, os.path.relpath(path, flow_dirs[0]))
               for folder in flow_dirs for path in sorted(glob.glob(os.path.join(folder, "*.tcl")))]
    for path, where in scripts:
        for line in open(path):
            if line.lstrip().startswith("#"):
                continue
            match = re.search(r"set_routing_layers\b.*-signal\s+\{?\s*(\S+?)-(\S+?)\}?(\s|$)", line)
            if match:
                value = match.group(2)
                if value.startswith("$"):
                    value = settings.get(value.lstrip("$:"), value)
                tops.append((where, value))
    if not tops:
        report.check(False, "no top signal layer is set in the flow settings or scripts", key="floorplan_layers",
                     figure="no top signal layer set in the flow")
        return
    for where, value in tops:
        report.check(value == SIGNAL_TOP_LAYER, f"top signal layer {value} in {where}, planned {SIGNAL_TOP_LAYER}",
                     key="floorplan_layers", figure=f"top signal layer {value} in {where}, planned Metal5")


def main(report, args):
    report.require(args.settings, "flow settings")
    paths = [args.settings]
    if args.level_settings:
        paths.append(report.require(args.level_settings, "level settings"))
    report.require(args.pads, "pad table")

    names = {"macro_halo", "scan_clocks", "scan_pairs", "build_dir"}
    for path in paths:
        names |= set_names(path)
    # the release's settings read the level's after their own, as in the layout scripts
    os.environ["FLOW_LEVEL_SETTINGS"] = args.level_settings or ""
    settings = layout_data.read_settings(args.settings, sorted(names))
    if args.level_settings:
        unread = sorted(set_names(args.level_settings) - set(settings))
        if unread:
            raise CheckFailed(f"{args.settings} did not read {args.level_settings}: {', '.join(unread[:4])} undefined")

    build_dir = settings.get("build_dir", "build/tpsmon")
    def_path = args.def_path or newest_placed_def(build_dir)
    report.require(def_path, f"placed DEF under {build_dir}")
    report.say(f"layout {def_path}")
    report.say(f"settings {', then '.join(paths)}")
    level = read_level(report, settings, paths)

    masters = layout_data.read_lef(layout_data.kit_lefs())
    design = layout_data.read_def(def_path)
    unknown = sorted({c.master for c in design.components.values() if c.master not in masters})
    if unknown:
        raise CheckFailed(f"no LEF view of {', '.join(unknown[:5])}")
    unplaced = [n for n, c in design.components.items() if not c.status]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)", key="floorplan_placed",
                 figure=f"{len(unplaced)} instances unplaced")
    netlist = layout_data.Netlist(design, masters)
    tracer = scan_chains.Tracer(netlist)

    core, rows, macros = check_utilization(report, design, masters, routed=args.routed, level=level)
    check_macros(report, design, masters, settings, core, rows, macros, level.groups)
    check_pads(report, design, masters, netlist, tracer, pad_table(args.pads))
    check_scan(report, design, tracer)
    flow_dirs = [args.flow_dir]
    if args.level_settings and os.path.abspath(os.path.dirname(args.level_settings)) != os.path.abspath(args.flow_dir):
        flow_dirs.append(os.path.dirname(args.level_settings))
    check_layers(report, flow_dirs, settings)


if __name__ == "__main__":
    check_report.run("floorplan", sys.modules[__name__])
