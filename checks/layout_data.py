import os
import re
import subprocess
from dataclasses import dataclass, field

from check_report import CheckFailed

ROTATED = {"E", "W", "FE", "FW"}


@dataclass
class Pin:
    direction: str = "INPUT"
    use: str = "SIGNAL"
    rects: list = field(default_factory=list)


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"
    halo: tuple = None


@dataclass
class Port:
    name: str
    net: str = ""
    direction: str = ""
    status: str = ""
    x: int = 0
    y: int = 0
    rect: tuple = None


@dataclass
class Design:
    name: str = ""
    dbu: int = 1000
    die: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)


# lef

def read_lef(paths, masters=None):
    masters = {} if masters is None else masters
    for path in paths:
        if not os.path.exists(path):
            raise CheckFailed(f"missing input: LEF {path}")
        macro = pin = None
        in_obs = False
        layer = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro = Master(words[1])
                    masters[macro.name] = macro
                    pin, in_obs = None, False
                elif macro is None:
                    continue
                elif keyword == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif keyword == "OBS":
                    in_obs, pin = True, None
                elif keyword == "PIN":
                    pin = Pin()
                    macro.pins[words[1]] = pin
                    in_obs = False
                elif keyword == "END" and pin is not None and len(words) > 1 and macro.pins.get(words[1]) is pin:
                    pin = None
                elif keyword == "CLASS" and pin is None and not in_obs:
                    macro.kind = " ".join(w for w in words[1:] if w != ";")
                elif keyword == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif pin is not None and keyword == "DIRECTION":
                    pin.direction = words[1]
                elif pin is not None and keyword == "USE":
                    pin.use = words[1]
                elif pin is not None and keyword == "LAYER":
                    layer = words[1]
                elif pin is not None and keyword == "RECT":
                    numbers = [float(w) for w in words[1:] if w != ";" and w != "MASK"][-4:]
                    pin.rects.append((layer, tuple(numbers)))
    return masters


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    return [os.path.join(platform, name) for name in (
        "sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef")] + [os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]


# def

SECTION = re.compile(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1", re.M | re.S)
STATEMENT = re.compile(r"-\s+(.*?);", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
HALO = re.compile(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path, with_nets=True):
    if not path or not os.path.exists(path):
        raise CheckFailed(f"missing input: DEF {path or '(none)'}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    design = Design()
    header = text[:text.find("COMPONENTS")] if "COMPONENTS" in text else text
    match = re.search(r"^DESIGN\s+(\S+)", header, re.M)
    design.name = match.group(1) if match else ""
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header)
    design.dbu = int(match.group(1)) if match else 1000
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", header)
    if not match:
        raise CheckFailed(f"no DIEAREA in {path}")
    design.die = tuple(int(v) for v in match.groups())
    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", header, re.M):
        name, site, x, y, orient, nx, ny, sx, sy = row.groups()
        design.rows.append((name, site, int(x), int(y), int(nx), int(ny), int(sx), int(sy)))

    sections = {m.group(1): m.group(2) for m in SECTION.finditer(text)}
    if "COMPONENTS" not in sections:
        raise CheckFailed(f"no COMPONENTS section in {path}")
    for statement in STATEMENT.finditer(sections["COMPONENTS"]):
        body = statement.group(1)
        words = body.split(None, 2)
        component = Component(words[0], words[1])
        placed = PLACEMENT.search(body)
        if placed:
            component.status = placed.group(1)
            component.x, component.y = int(placed.group(2)), int(placed.group(3))
            component.orient = placed.group(4)
        halo = HALO.search(body)
        if halo:
            component.halo = tuple(int(v) for v in halo.groups())
        design.components[component.name] = component

    for statement in STATEMENT.finditer(sections.get("PINS", "")):
        body = statement.group(1)
        port = Port(body.split()[0])
        match = re.search(r"\+\s+NET\s+(\S+)", body)
        port.net = match.group(1) if match else port.name
        match = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        port.direction = match.group(1) if match else ""
        placed = PLACEMENT.search(body)
        if placed:
            port.status = placed.group(1)
            port.x, port.y = int(placed.group(2)), int(placed.group(3))
        match = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if match:
            port.rect = tuple(int(v) for v in match.groups())
        design.ports[port.name] = port

    for statement in STATEMENT.finditer(sections.get("BLOCKAGES", "")):
        body = statement.group(1)
        kind = body.split()[0]
        for rect in RECT.finditer(body):
            design.blockages.append((kind, tuple(int(v) for v in rect.groups())))

    if with_nets:
        if "NETS" not in sections:
            raise CheckFailed(f"no NETS section in {path}")
        for statement in STATEMENT.finditer(sections["NETS"]):
            body = statement.group(1)
            name, _, rest = body.partition(" ")
            rest = re.split(r"\s\+\s", " " + rest, 1)[0]
            design.nets[name.strip()] = CONNECTION.findall(rest)
        # the ring flow declares pad-to-port nets special
        for statement in STATEMENT.finditer(sections.get("SPECIALNETS", "")):
            name, _, rest = statement.group(1).partition(" ")
            rest = re.split(r"\s\+\s", " " + rest, 1)[0]
            connections = [c for c in CONNECTION.findall(rest) if c[0] != "*"]
            if connections and name.strip() not in design.nets:
                design.nets[name.strip()] = connections
    return design


def unescape(name):
    return name.replace("\\", "")


def placed_rect(component, master, dbu):
    """Outline of a placed component in DEF units."""
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if component.orient in ROTATED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def transform(rect, master, orient, origin, dbu):
    """Macro-relative rect in microns to a DEF-unit rect for a placement."""
    w, h = master.width, master.height
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    mapped = []
    for x, y in corners:
        x, y = {
            "N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
            "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x),
        }[orient]
        mapped.append((origin[0] + round(x * dbu), origin[1] + round(y * dbu)))
    (x0, y0), (x1, y1) = mapped
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


# connectivity

class Netlist:
    """Pin-level view of a DEF: drivers and loads of every net."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, connections in design.nets.items():
            loads = []
            for instance, pin in connections:
                if instance == "PIN":
                    port = design.ports.get(pin)
                    if port is not None and port.direction == "OUTPUT":
                        loads.append(("PIN", pin))
                    else:
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(instance, pin)] = net
                if self.direction(instance, pin) in ("OUTPUT", "INOUT") and net not in self.driver:
                    self.driver[net] = (instance, pin)
                else:
                    loads.append((instance, pin))
            self.loads[net] = loads

    def master_of(self, instance):
        component = self.design.components.get(instance)
        return component.master if component else ""

    def direction(self, instance, pin):
        master = self.masters.get(self.master_of(instance))
        if master is None or pin not in master.pins:
            return "INPUT"
        return master.pins[pin].direction

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))


# flow settings

def read_settings(path, names):
    """Values of Tcl variables after sourcing the flow's settings."""
    if not os.path.exists(path):
        raise CheckFailed(f"missing input: flow settings {path}")
    script = f"source {{{path}}}\n" + "".join(
        f"if {{[info exists {name}]}} {{puts \"{name}\\t[set {name}]\"}}\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise CheckFailed(f"settings {path} did not source: {result.stderr.strip()[:200]}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values
