import os
import re

from check_report import CheckFailed
from layout_data import Component, Design, Port

IDENTIFIER = r"(\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?" + IDENTIFIER + r"\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].rstrip()
    return name


def read_netlist(path, top=None):
    """Flat structural Verilog as a Design with nets in DEF form: [(instance, pin), ('PIN', port)]."""
    if not path or not os.path.exists(path):
        raise CheckFailed(f"missing input: netlist {path or '(none)'}")
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", "", text)
    modules = list(re.finditer(r"\bmodule\s+" + IDENTIFIER + r"(.*?)\bendmodule", text, re.S))
    if not modules:
        raise CheckFailed(f"no module in {path}")
    chosen = None
    for module in modules:
        if top is None or clean(module.group(1)) == top:
            chosen = module
    if chosen is None:
        raise CheckFailed(f"no module {top} in {path}")
    body = chosen.group(2)
    design = Design(name=clean(chosen.group(1)))

    for declaration in DECLARATION.finditer(body):
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[declaration.group(1)]
        for name in declaration.group(5).split(","):
            name = clean(name)
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    bit_name = f"{name}[{bit}]"
                    design.ports[bit_name] = Port(bit_name, net=bit_name, direction=direction)
            else:
                design.ports[name] = Port(name, net=name, direction=direction)

    nets = {}
    for name, port in design.ports.items():
        nets.setdefault(name, []).append(("PIN", name))
    declared_buses = {}
    for match in re.finditer(r"^\s*(?:wire|input|output|inout)\s+(?:wire\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]+);",
                             body, re.M):
        for name in match.group(3).split(","):
            declared_buses[clean(name)] = (int(match.group(1)), int(match.group(2)))

    for instance in INSTANCE.finditer(body):
        master, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
        if master in ("module", "assign", "wire", "input", "output", "inout"):
            continue
        design.components[name] = Component(name, master)
        for pin in PIN.finditer(connections):
            net = pin.group(2).strip()
            if not net or net.startswith("{"):
                continue
            nets.setdefault(net_name(net), []).append((name, pin.group(1)))

    # assigns join two nets; the right side is kept as the name
    aliases = {}
    for match in ASSIGN.finditer(body):
        left, right = net_name(match.group(1)), net_name(match.group(2))
        aliases[left] = right
    for left, right in aliases.items():
        root = right
        seen = set()
        while root in aliases and root not in seen:
            seen.add(root)
            root = aliases[root]
        if root.startswith(("1'b", "1'h")):
            nets.setdefault(f"constant {root}", []).extend(nets.pop(left, []))
        else:
            nets.setdefault(root, []).extend(nets.pop(left, []))
    design.nets = nets
    design.declared_buses = declared_buses
    return design


def net_name(text):
    text = text.strip()
    match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?$", text)
    if not match:
        return text
    name = clean(match.group(1))
    return name + (match.group(2).replace(" ", "") if match.group(2) else "")
