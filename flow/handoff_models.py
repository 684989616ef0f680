import argparse
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="supplies, pad pins and check types of the chip's timing models")
parser.add_argument("action", choices=["finish", "check"])
parser.add_argument("--model", required=True, help="the model to finish or check")
parser.add_argument("--corner", required=True)
parser.add_argument("--config", required=True, help="sign-off configuration that names each corner's I/O Liberty")
parser.add_argument("--def", dest="def_file", required=True, help="routed chip")
parser.add_argument("--roles", help="finish: the timer's check of each input port against each clock")
parser.add_argument("--output", help="finish: the finished model")
parser.add_argument("--netlist", help="check: logical netlist")
parser.add_argument("--top", default="tpsmon_chip")
parser.add_argument("--sdc", help="check: the constraints that the model was written from")
args = parser.parse_args()
failures = []


# a Liberty group as (name, arguments, attributes, groups)
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{};:(),])|([^\s{};:(),"]+))')
    words = []
    position = 0
    while True:
        match = token.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        quoted, mark, word = match.groups()
        words.append(("word", quoted) if quoted is not None else (("mark", mark) if mark else ("word", word)))
    if text[position:].strip():
        sys.exit(f"{path}: cannot read the Liberty near character {position}")

    root = ("", [], {}, [])
    stack = [root]
    index = 0
    while index < len(words):
        kind, value = words[index]
        if kind == "mark" and value == "}":
            stack.pop()
            index += 1
            continue
        name = value
        index += 1
        if words[index] == ("mark", ":"):
            values = []
            index += 1
            while words[index] != ("mark", ";"):
                values.append(words[index][1])
                index += 1
            stack[-1][2].setdefault(name, []).append(" ".join(values))
            index += 1
        elif words[index] == ("mark", "("):
            values = []
            index += 1
            while words[index] != ("mark", ")"):
                if words[index][0] == "word":
                    values.append(words[index][1])
                index += 1
            index += 1
            if index < len(words) and words[index] == ("mark", "{"):
                group = (name, values, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1][2].setdefault(name, []).append(values)
                if index < len(words) and words[index] == ("mark", ";"):
                    index += 1
        else:
            sys.exit(f"{path}: unexpected {words[index][1]!r} after {name}")
    if len(stack) != 1:
        sys.exit(f"{path}: unbalanced braces")
    return root[3][0]


def groups(group, name):
    return [child for child in group[3] if child[0] == name]


def attribute(group, name):
    values = group[2].get(name)
    return values[0] if values else None


# the kit's I/O Liberty of this corner, as the sign-off configuration names it
config = tomllib.load(open(args.config, "rb"))
io_paths = [lib for corner in config.get("corner", []) if corner.get("name") == args.corner
            for lib in corner.get("extra_lib", []) if "sg13g2_io" in os.path.basename(lib)]
if len(io_paths) != 1:
    sys.exit(f"{args.config}: corner {args.corner} names {len(io_paths)} I/O Liberty files, not one")
io_path = os.path.expandvars(io_paths[0])
if "$" in io_path or not os.path.isfile(io_path):
    sys.exit(f"{args.config}: the I/O Liberty {io_paths[0]} of {args.corner} is not there")
io_library = read_liberty(io_path)
kit_name = os.path.basename(io_path)
kit_voltages = {values[0]: values[1] for values in io_library[2].get("voltage_map", [])}
io_cells = {}
for cell in groups(io_library, "cell"):
    supply_pins = {pin[1][0]: (attribute(pin, "voltage_name"), attribute(pin, "pg_type"),
                               attribute(pin, "is_pad") == "true") for pin in groups(cell, "pg_pin")}
    pad_pins = {pin[1][0]: (attribute(pin, "related_power_pin"), attribute(pin, "related_ground_pin"))
                for pin in groups(cell, "pin") if attribute(pin, "is_pad") == "true"}
    io_cells[cell[1][0]] = (supply_pins, pad_pins)

# pad instances and the special nets of the routed chip
masters = {}
special = {}
section = None
net = None
for line in open(args.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] in ("COMPONENTS", "SPECIALNETS") and len(words) == 3:
        section = words[0]
        continue
    if words[0] == "END" and words[1:2] == [section]:
        section = None
        continue
    if section == "COMPONENTS" and words[0] == "-" and words[2] in io_cells:
        masters[words[1]] = words[2]
    elif section == "SPECIALNETS":
        if words[0] == "-":
            net = {"connections": [], "use": None, "open": True}
            special[words[1]] = net
            words = words[2:]
        for position, word in enumerate(words):
            if word == "+":
                net["open"] = False
            elif net["open"] and word == "(":
                net["connections"].append((words[position + 1], words[position + 2]))
            elif word == "USE" and position + 1 < len(words):
                net["use"] = words[position + 1]
if not masters or not special:
    sys.exit(f"{args.def_file}: no I/O cells or no special nets")

wildcard = {}
specific = {}
for name, net in special.items():
    for instance, pin in net["connections"]:
        if instance == "*":
            wildcard[pin] = name
        else:
            specific[(instance, pin)] = name


def net_of(instance, pin):
    return specific.get((instance, pin), wildcard.get(pin))


# chip supplies with their voltage in the kit and their supply pads
supplies = {}
for instance, master in sorted(masters.items()):
    for pin, (voltage_name, pg_type, is_pad) in io_cells[master][0].items():
        name = net_of(instance, pin)
        if name is None:
            failures.append(f"{instance}/{pin} is on no supply net")
            continue
        supply = supplies.setdefault(name, {"voltages": set(), "types": set(), "pads": []})
        supply["voltages"].add(kit_voltages.get(voltage_name))
        supply["types"].add(pg_type)
        if is_pad:
            supply["pads"].append(instance)
for name, supply in sorted(supplies.items()):
    if len(supply["voltages"]) != 1 or None in supply["voltages"] or len(supply["types"]) != 1:
        failures.append(f"{name} joins pad pins of voltages {sorted(map(str, supply['voltages']))} "
                        f"and types {sorted(supply['types'])} in {kit_name}")
    if not supply["pads"]:
        failures.append(f"{name} reaches the pads but has no supply pad")
    use = special[name]["use"]
    expected_type = {"POWER": "primary_power", "GROUND": "primary_ground"}.get(use)
    if expected_type not in supply["types"]:
        failures.append(f"{name} is USE {use} in the layout but {sorted(supply['types'])} at the pads")

# supplies of each signal port, from the pad cell that its bond pad reaches
port_supplies = {}
for name, net in special.items():
    ports = [pin for instance, pin in net["connections"] if instance == "PIN"]
    pads = [(instance, pin) for instance, pin in net["connections"]
            if instance in masters and pin in io_cells[masters[instance]][1]]
    if net["use"] in ("POWER", "GROUND") or not ports:
        continue
    if len(ports) != 1 or len(pads) != 1:
        failures.append(f"port net {name} reaches {len(pads)} pad pins")
        continue
    instance, pin = pads[0]
    power, ground = io_cells[masters[instance]][1][pin]
    port_supplies[ports[0]] = (net_of(instance, power), net_of(instance, ground))

if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)

if args.action == "finish":
    # An input whose every path against a clock ends on an asynchronous pin gets recovery and removal arcs there,
    # because the timer writes every check arc as setup or hold.
    asynchronous = set()
    for line in open(args.roles):
        port, clock, *kinds = line.split()
        kinds = set(kinds)
        if kinds & {"recovery", "removal"}:
            if kinds - {"recovery", "removal"}:
                failures.append(f"{port} meets both data and asynchronous checks of {clock}: {sorted(kinds)}")
            asynchronous.add((port, clock))
    renames = {"setup_rising": "recovery_rising", "setup_falling": "recovery_falling",
               "hold_rising": "removal_rising", "hold_falling": "removal_falling"}

    # The timer gives each output the pad's Liberty limits (2.1 pF, and the library's default transition), which
    # lie below the board loads that the tables cover. An output's load limit becomes the end of its own tables,
    # less the pad pin, and the transition limit is dropped, as the kit's pad pins carry none.
    written = read_liberty(args.model)
    templates = {}
    for template in groups(written, "lu_table_template"):
        variables = [attribute(template, f"variable_{number}") for number in (1, 2)]
        indices = [template[2].get(f"index_{number}", [[""]])[0] for number in (1, 2)]
        for variable, index in zip(variables, indices):
            if variable == "total_output_net_capacitance":
                values = [float(value) for value in ",".join(index).replace(",", " ").split()]
                templates[template[1][0]] = max(values)
    load_limits = {}
    for pin in [pin for cell in groups(written, "cell") for pin in groups(cell, "pin")
                + [member for bus in groups(cell, "bus") for member in groups(bus, "pin")]]:
        if attribute(pin, "direction") != "output":
            continue
        ends = [templates[table[1][0]] for arc in groups(pin, "timing") for table in arc[3]
                if table[1] and table[1][0] in templates]
        if not ends:
            failures.append(f"output {pin[1][0]} has no table over its load")
            continue
        load_limits[pin[1][0]] = min(ends) - float(attribute(pin, "capacitance") or 0.0)
    limited = set()

    result = []
    stack = []
    timing = None
    renamed = set()
    related = set()
    mapped = set()
    for line in open(args.model).read().split("\n"):
        stripped = line.strip()
        indent = line[:len(line) - len(line.lstrip())]
        opens = stripped.count("{")
        closes = stripped.count("}")
        if opens + closes > 1:
            sys.exit(f"{args.model}: more than one brace on the line {stripped!r}")
        voltage = re.fullmatch(r'voltage_map\s*\(\s*"?([^",]+)"?\s*,\s*([^)]+)\)\s*;', stripped)
        if voltage:
            name = voltage.group(1)
            if name not in supplies:
                failures.append(f"the model maps {name}, which no supply pad of the chip carries")
                continue
            line = f'{indent}voltage_map("{name}", {supplies[name]["voltages"].copy().pop()});'
            mapped.add(name)
        if timing is not None:
            timing.append(line)
        else:
            result.append(line)
        if opens:
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)', stripped)
            stack.append((group.group(1), group.group(2)) if group else ("", ""))
            if stack[-1][0] == "timing":
                timing = [result.pop()]
        elif closes:
            if stack.pop()[0] == "timing":
                pin = stack[-1][1]
                clock = next((re.search(r'"([^"]+)"', text).group(1) for text in timing
                              if text.strip().startswith("related_pin")), None)
                if (pin, clock) in asynchronous:
                    for number, text in enumerate(timing):
                        kind = re.fullmatch(r"(\s*timing_type\s*:\s*)(\w+)\s*;", text)
                        if kind and kind.group(2) in renames:
                            timing[number] = f"{kind.group(1)}{renames[kind.group(2)]};"
                            renamed.add((pin, clock))
                result.extend(timing)
                timing = None
        elif stack and stack[-1][0] == "pin" and stack[-1][1] in load_limits and stripped.startswith("max_capacitance"):
            result[-1] = f"{indent}max_capacitance : {load_limits[stack[-1][1]]:.4f};"
            limited.add(stack[-1][1])
        elif stack and stack[-1][0] == "pin" and stack[-1][1] in load_limits and stripped.startswith("max_transition"):
            result.pop()
        elif stack and stack[-1][0] == "pin" and stripped.startswith("direction") and stack[-1][1] in port_supplies:
            power, ground = port_supplies[stack[-1][1]]
            result.append(f'{indent}related_power_pin : "{power}";')
            result.append(f'{indent}related_ground_pin : "{ground}";')
            related.add(stack[-1][1])
    if stack or timing is not None:
        failures.append("the model's braces do not balance")
    for port, clock in sorted(asynchronous - renamed):
        failures.append(f"no check arc of {port} against {clock} to make asynchronous")
    for name in sorted(set(supplies) - mapped):
        failures.append(f"the model has no voltage_map for {name}")
    for port in sorted(set(port_supplies) - related):
        failures.append(f"the model has no pin {port}")
    for port in sorted(set(load_limits) - limited):
        failures.append(f"output {port} has no max_capacitance to set")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    open(args.output, "w").write("\n".join(result))
    arcs = ", ".join(f"{port} against {clock}" for port, clock in sorted(renamed))
    voltages = ", ".join(f"{name} {supplies[name]['voltages'].copy().pop()} V" for name in sorted(supplies))
    limits = sorted({f"{limit:.2f}" for limit in load_limits.values()})
    print(f"{args.output}: recovery and removal for {arcs}; {voltages} from {kit_name}; "
          f"{len(related)} pins related to their pad supplies; {len(limited)} outputs limited to their tables "
          f"({', '.join(limits)} pF)")
    sys.exit(0)

# the finished model against the netlist, the constraints, the layout and the kit
model = read_liberty(args.model)
cells = groups(model, "cell")
if len(cells) != 1 or cells[0][1] != [args.top]:
    sys.exit(f"{args.model}: not one cell {args.top}")
cell = cells[0]
voltage_map = {values[0]: values[1] for values in model[2].get("voltage_map", [])}
pg_pins = {pin[1][0]: (attribute(pin, "voltage_name"), attribute(pin, "pg_type")) for pin in groups(cell, "pg_pin")}
pins = {}
for pin in groups(cell, "pin") + [member for bus in groups(cell, "bus") for member in groups(bus, "pin")]:
    pins[pin[1][0]] = pin

for name in sorted(set(supplies) - set(pg_pins)):
    failures.append(f"supply {name} of {len(supplies[name]['pads'])} pads is no pg_pin of the model")
for name, (voltage_name, pg_type) in sorted(pg_pins.items()):
    if name not in supplies:
        failures.append(f"pg_pin {name} is no supply of the chip's pads")
        continue
    kit_voltage = float(supplies[name]["voltages"].copy().pop())
    if voltage_name not in voltage_map:
        failures.append(f"pg_pin {name} has voltage_name {voltage_name}, which is not in the voltage_map")
    elif abs(float(voltage_map[voltage_name]) - kit_voltage) > 1e-6:
        failures.append(f"pg_pin {name} is at {voltage_map[voltage_name]} V in the model and {kit_voltage:g} V "
                        f"in {kit_name}")
    if pg_type not in supplies[name]["types"]:
        failures.append(f"pg_pin {name} is {pg_type}, the pads' pins {sorted(supplies[name]['types'])}")

# ports of the logical netlist
declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
ports = set()
in_top = False
for line in open(args.netlist):
    if line.startswith("module "):
        in_top = line.split()[1].split("(")[0] == args.top
        continue
    match = declaration.match(line) if in_top else None
    if match:
        direction, high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
if not ports:
    sys.exit(f"{args.netlist}: no module {args.top} or no ports")
constant = set()
for match in re.finditer(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", open(args.sdc).read()):
    constant.update(match.group(1).split())

# every port with an arc, or held constant by the constraints, and with the supplies of its pad
for port in sorted(ports - set(pins)):
    failures.append(f"port {port} of the netlist is not in the model")
for port in sorted(set(pins) - ports):
    failures.append(f"pin {port} of the model is not in the netlist")
without = []
for port in sorted(ports & set(pins)):
    pin = pins[port]
    if not groups(pin, "timing"):
        without.append(port)
        if port not in constant:
            failures.append(f"port {port} has no timing arc and is not held constant in the constraints")
    if port not in port_supplies:
        failures.append(f"port {port} reaches no pad cell in the layout")
        continue
    found = (attribute(pin, "related_power_pin"), attribute(pin, "related_ground_pin"))
    if found != port_supplies[port]:
        failures.append(f"port {port} is related to {found}, its pad to {port_supplies[port]}")
    elif not set(found) <= set(pg_pins):
        failures.append(f"port {port} is related to {found}, which are not all pg_pins of the model")

# every output takes the load that the constraints give it within its limit
loads = {}
for line in open(args.sdc):
    match = re.match(r"\s*set_load\s+(\S+)\s+\[(all_outputs|get_ports\s+\{?([^\]}]+)\}?)\]", line)
    if match:
        names = [pin for pin in pins if attribute(pins[pin], "direction") == "output"] \
            if match.group(2) == "all_outputs" else match.group(3).split()
        for name in names:
            loads[name] = float(match.group(1))
outputs = [pin for pin in pins if attribute(pins[pin], "direction") == "output"]
for port in sorted(outputs):
    limit = attribute(pins[port], "max_capacitance")
    if port not in loads:
        failures.append(f"output {port} has no load in the constraints")
    elif limit is None or float(limit) < loads[port]:
        failures.append(f"output {port} is limited to {limit} pF in the model and loaded with {loads[port]:g} pF")
    if attribute(pins[port], "max_transition") is not None:
        failures.append(f"output {port} keeps a transition limit")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
voltages = ", ".join(f"{name} {float(supplies[name]['voltages'].copy().pop()):g} V on {len(supplies[name]['pads'])} pads"
                     for name in sorted(supplies))
print(f"supplies {args.corner}: {voltages} in the model, as in {kit_name}")
print(f"loads {args.corner}: {len(outputs)} outputs limited to at least their loads in the constraints "
      f"({', '.join(sorted({f'{loads[port]:g} pF' for port in outputs}))})")
print(f"ports {args.corner}: the netlist's {len(ports)} ports in the model and related to their pad supplies, "
      f"{len(ports) - len(without)} with timing arcs, {' and '.join(without) or 'none'} without arcs and held constant "
      "in the constraints")
