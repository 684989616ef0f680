#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))

import layout_data
import netlist_reader
import scan_chains

CORNERS = ("slow", "typ", "fast")
# above every clock-network slew of the released layout, at most 0.258 ns at slow (run 135)
CLOCK_PATH_LIMIT_NS = 0.3
# resistance of the slowed adc_clk leaf against the extracted one
LEAF_RESISTANCE_FACTOR = 500
# spi_cs_n rising this long before the rising edge that ends its frame, beyond the hold of the frame logic's clear
# paths at every corner
EARLY_FRAME_END_NS = 2.0
TIE_NAME = "check_fault_tie"
OPEN_NAME = "check_fault_open"


class Inputs:
    """The routed chip as make signoff leaves it, read once for the cases that edit it."""

    def __init__(self, args):
        self.args = args
        self._netlist = None
        self._text = None

    def netlist(self):
        if self._netlist is None:
            design = netlist_reader.read_netlist(self.args.netlist, "tpsmon_chip")
            masters = layout_data.read_lef(layout_data.kit_lefs())
            self._netlist = layout_data.Netlist(design, masters)
        return self._netlist

    def text(self):
        if self._text is None:
            self._text = open(self.args.netlist).read()
        return self._text


# netlist edits

def instance_span(text, name):
    """Start and end of the statement of one instance in a flat netlist."""
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    match = re.search(r"^ *\w+ +" + re.escape(escaped) + r" *\(", text, re.M)
    if not match:
        raise SystemExit(f"instance {name} not found in the netlist")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def reconnect(text, instance, pin, net):
    start, end = instance_span(text, instance)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", statement)
    if count != 1:
        raise SystemExit(f"pin {pin} of {instance} found {count} times")
    return text[:start] + changed + text[end:]


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def chain_flops(inputs, port):
    tracer = scan_chains.Tracer(inputs.netlist())
    flops, end, _, error = tracer.trace(port)
    if error:
        raise SystemExit(f"chain from {port} does not trace on the good netlist: {error}")
    return [flop for flop, _ in flops]


def scan_data_tied(inputs, folder):
    flops = chain_flops(inputs, "adc_i[2]")
    flop = flops[len(flops) // 2]
    path = write(os.path.join(folder, "final.v"), reconnect(inputs.text(), flop, "SCD", "1'b0"))
    return {"FINAL_NETLIST": path}, f"SCD of {flop}, flip-flop {len(flops) // 2 + 1} of {len(flops)} on the " \
        f"chain from adc_i[2], tied low"


def scan_enable_low(inputs, folder):
    flops = chain_flops(inputs, "adc_i[0]")
    flop = flops[len(flops) // 2]
    path = write(os.path.join(folder, "final.v"), reconnect(inputs.text(), flop, "SCE", "1'b0"))
    return {"FINAL_NETLIST": path}, f"SCE of {flop}, flip-flop {len(flops) // 2 + 1} of {len(flops)} on the " \
        f"chain from adc_i[0], tied low"


def wake_register(netlist):
    """The flip-flop behind the wake_n pad, through inverters and buffers."""
    pad = scan_chains.Tracer(netlist).pad_of_port("wake_n")
    net = netlist.net(pad, "c2p")
    for _ in range(8):
        cell, _ = netlist.driver[net]
        master = netlist.master_of(cell)
        if scan_chains.FLOP.match(master):
            return cell
        if not (scan_chains.BUFFER.match(master) or scan_chains.INVERTER.match(master)):
            break
        net = netlist.net(cell, "A")
    raise SystemExit("no flip-flop found behind the wake_n pad")


def wake_without_reset(inputs, folder):
    flop = wake_register(inputs.netlist())
    path = write(os.path.join(folder, "final.v"), reconnect(inputs.text(), flop, "RESET_B", "1'b1"))
    return {"FINAL_NETLIST": path}, f"RESET_B of {flop}, the wake_n register, tied high"


def ram_bit_stuck(inputs, folder):
    ram, bit = "u_core.u_pilot.u_ram.u_ram", 5
    text = inputs.text()
    start, end = instance_span(text, ram)
    statement = text[start:end]
    match = re.search(r"\.A_DOUT\(\{([^}]*)\}\)", statement)
    nets = [net.strip() for net in match.group(1).split(",")]
    net = nets[len(nets) - 1 - bit]
    nets[len(nets) - 1 - bit] = OPEN_NAME
    statement = statement[:match.start(1)] + ",\n    ".join(nets) + statement[match.end(1):]
    tie = f" wire {OPEN_NAME};\n sg13g2_tiehi {TIE_NAME} (.L_HI({net}));\n"
    path = write(os.path.join(folder, "final.v"), text[:start] + tie + statement + text[end:])
    return {"FINAL_NETLIST": path}, f"A_DOUT[{bit}] of the pilot RAM ({ram}) left open and its net {net} " \
        f"driven by a tie-high cell, so the read data bit is stuck at 1"


def net_capacitance(spef, wanted):
    """Total capacitance in pF of the nets of the parasitics whose names match wanted."""
    names = {}
    unit = 1.0
    found = {}
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2]]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                if wanted.match(name):
                    found[name] = float(words[2]) * unit
            elif line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                index, name = line.split()
                if index[1:].isdigit():
                    names[index] = name
    return found


def weak_clock_driver(inputs, folder):
    netlist = inputs.netlist()
    capacitance = net_capacitance(inputs.args.spef.replace("{corner}", "slow"), re.compile(r"clknet_"))
    drivers = []
    for net, value in capacitance.items():
        cell, _ = netlist.driver.get(net, (None, None))
        master = netlist.master_of(cell) if cell else ""
        if scan_chains.BUFFER.match(master) and master != "sg13g2_buf_1":
            drivers.append((value, net, cell, master))
    value, net, name, master = max(drivers)
    start, end = instance_span(inputs.text(), name)
    statement = inputs.text()[start:end].replace(master, "sg13g2_buf_1", 1)
    path = write(os.path.join(folder, "final.v"), inputs.text()[:start] + statement + inputs.text()[end:])
    constraints = clock_path_limits(os.path.join(folder, "constraints"))
    return {"FINAL_NETLIST": path, "CONSTRAINTS_DIR": constraints}, \
        f"{name}, the buffer that drives the clock net of largest capacitance ({net}, {value:.3f} pF at slow), " \
        f"changed from {master} to sg13g2_buf_1, with a clock-path limit of {CLOCK_PATH_LIMIT_NS} ns on every clock"


def clock_path_limits(folder):
    """A copy of the constraints with a clock-path slew limit on every clock in each mode."""
    for name in sorted(os.listdir(os.path.join(ROOT, "constraints"))):
        if name.endswith(".sdc"):
            text = open(os.path.join(ROOT, "constraints", name)).read()
            write(os.path.join(folder, name),
                  text + f"\n# clock slew\nset_max_transition -clock_path {CLOCK_PATH_LIMIT_NS} [all_clocks]\n")
    return folder


def early_frame_end(inputs, folder):
    for name in sorted(os.listdir(os.path.join(ROOT, "constraints"))):
        if name.endswith(".sdc"):
            text = open(os.path.join(ROOT, "constraints", name)).read()
            if name == "func.sdc":
                text += f"\n# spi frame end\nset_input_delay -clock spi_sclk -min -{EARLY_FRAME_END_NS} " \
                    f"[get_ports spi_cs_n]\n"
            write(os.path.join(folder, "constraints", name), text)
    return {"CONSTRAINTS_DIR": os.path.join(folder, "constraints")}, \
        f"functional constraints with a minimum input delay of -{EARLY_FRAME_END_NS} ns on spi_cs_n, so that the end " \
        f"of a frame may come before the hold of its last rising edge"


# parasitics

def slowed_adc_leaf(inputs, folder):
    netlist = inputs.netlist()
    tracer = scan_chains.Tracer(netlist)
    flops = sorted(flop for flop in tracer.flops() if tracer.clock_source(flop)[0] == "adc_clk")
    leaf = netlist.net(flops[0], "CLK")
    source = inputs.args.spef.replace("{corner}", "slow")
    target = os.path.join(folder, "final_slow.spef")
    index = None
    scaled = 0
    in_net = in_resistance = False
    os.makedirs(folder, exist_ok=True)
    with open(source) as spef, open(target, "w") as copy:
        for line in spef:
            if index is None and line.rstrip().endswith(" " + leaf) and line.startswith("*"):
                index = line.split()[0]
            elif line.startswith("*D_NET "):
                in_net = index is not None and line.split()[1] == index
            elif line.startswith("*RES"):
                in_resistance = in_net
            elif line.startswith("*END"):
                in_net = in_resistance = False
            elif in_resistance and line.strip():
                words = line.split()
                words[3] = f"{float(words[3]) * LEAF_RESISTANCE_FACTOR:g}"
                line = " ".join(words) + "\n"
                scaled += 1
            copy.write(line)
    if not scaled:
        raise SystemExit(f"no resistance of {leaf} found in {source}")
    for corner in CORNERS[1:]:
        link = os.path.join(folder, f"final_{corner}.spef")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(inputs.args.spef.replace("{corner}", corner)), link)
    return {"FINAL_SPEF": os.path.join(folder, "final_{corner}.spef")}, \
        f"the {scaled} resistances of {leaf}, the adc_clk leaf of {flops[0]}, times {LEAF_RESISTANCE_FACTOR} " \
        f"in the slow parasitics"


# floorplan

def components(path):
    text = open(path).read()
    start = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = text.index("END COMPONENTS", start.end())
    return text, start, end


def overfull_core(inputs, folder):
    masters = layout_data.read_lef(layout_data.kit_lefs())
    text, start, end = components(inputs.args.floorplan_def)
    added = []
    for line in text[start.end():end].splitlines():
        words = line.split()
        master = masters.get(words[2]) if len(words) > 2 else None
        if master and master.kind.startswith("CORE") and not re.match(r"sg13g2_(fill|decap)", master.name):
            added.append(line.replace(f"- {words[1]} ", f"- {words[1]}_copy ", 1))
    count = int(start.group(1)) + len(added)
    copy = text[:start.start()] + f"COMPONENTS {count} ;\n" + text[start.end():end] + "\n".join(added) + "\n" \
        + text[end:]
    path = write(os.path.join(folder, "1_floorplan.def"), copy)
    return {"FLOORPLAN_DEF": path}, f"every one of the {len(added)} standard cells placed twice in the same core"


def macro_outside(inputs, folder):
    ram = "u_core.u_pilot.u_ram.u_ram"
    design = layout_data.read_def(inputs.args.floorplan_def, with_nets=False)
    height = round(layout_data.read_lef(layout_data.kit_lefs())["sg13g2_inv_1"].height * design.dbu)
    core_top = max(y + row_count * height for _, _, _, y, _, row_count, _, _ in design.rows)
    text, _, _ = components(inputs.args.floorplan_def)
    pattern = re.compile(r"^(    - " + re.escape(ram) + r" \S+ \+ FIXED \( -?\d+ )(-?\d+)( \) \w+ ;)$", re.M)
    copy, count = pattern.subn(lambda match: match.group(1) + str(core_top) + match.group(3), text)
    if count != 1:
        raise SystemExit(f"{ram} found {count} times in {inputs.args.floorplan_def}")
    path = write(os.path.join(folder, "1_floorplan.def"), copy)
    return {"FLOORPLAN_DEF": path}, f"the pilot RAM ({ram}) moved up to start at the top of the core " \
        f"(y {core_top / 1000:.2f} um)"


# layout

def close_topmetal2_line(inputs, folder):
    import klayout.db as db

    layout = db.Layout()
    layout.read(inputs.args.gds)
    top = layout.top_cells()[0]
    layer = layout.find_layer(134, 0)
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    centre = top.bbox().center()

    # the horizontal strap nearest the middle of the die, with a line 10 um wide 2 um below it over 100 um
    straps = [polygon.bbox() for polygon in metal.each()
              if polygon.bbox().width() > 500 / dbu and 4 / dbu < polygon.bbox().height() <= 10 / dbu]
    strap = min(straps, key=lambda box: abs(box.center().x - centre.x) + abs(box.center().y - centre.y))
    x = strap.center().x
    line = db.Box(x - round(50 / dbu), strap.bottom - round(12 / dbu),
                  x + round(50 / dbu), strap.bottom - round(2 / dbu))
    if not (metal & db.Region(line).sized(round(1 / dbu))).is_empty():
        raise SystemExit("the added TopMetal2 line would touch another shape")
    top.shapes(layer).insert(line)
    path = os.path.join(folder, "final.gds")
    os.makedirs(folder, exist_ok=True)
    layout.write(path)
    return {"FINAL_GDS": path}, f"a TopMetal2 line 10 um wide and 100 um long added 2 um below the " \
        f"{strap.height() * dbu:g} um strap at y {strap.bottom * dbu:.1f} to {strap.top * dbu:.1f} um, " \
        f"from x {line.left * dbu:.1f} to {line.right * dbu:.1f} um"


# check, writer, expected pending keys, expected report lines, and expected lines of other files of the check
# (BIST_FAIL bit 11 is the pilot RAM)
CASES = {
    "scan_data_tied": ("scan_shift", scan_data_tied, {"scan_shift_trace", "scan_shift_chains"},
                       [r"^FAIL  adc_i\[2\]: chain stops without reaching an output after \d+ flip-flops",
                        r"^FAIL  \d+ of \d+ flip-flops on the 19 chains"]),
    "scan_enable_low": ("scan_shift", scan_enable_low, {"scan_shift_chains"},
                        [r"^ok    \d+ of \d+ flip-flops on the 20 chains",
                         r"^adc_i\[0\] +demod_i\[0\] +\d+ +\d+ +\d+ +[1-9]\d*$",
                         r"^FAIL  every chain shifts its pattern through: adc_i\[0\] fail$"]),
    "wake_without_reset": ("reset_x", wake_without_reset, {"reset_x_netlist", "reset_x_netlist_errors"},
                           [r"^ok    rtl: no control output or clock-gate enable unknown after reset",
                            r"^      unknown wake_n",
                            r"^FAIL  netlist: no control output or clock-gate enable unknown after reset"]),
    "slowed_adc_leaf": ("adc_skew", slowed_adc_leaf, {"adc_skew"},
                        [r"^ok    pass-through latency 2 sample clocks",
                         r"^FAIL  adc_clk skew \d+\.\d+ ns, limit 0.8 ns"]),
    "overfull_core": ("utilization", overfull_core, {"utilization_start"},
                      [r"^ok    every macro inside the core", r"^FAIL  utilization \d+\.\d%, planned 53% \+- 3"]),
    "macro_outside": ("utilization", macro_outside, {"utilization_macros"},
                      [r"^FAIL  every macro inside the core: u_core\.u_pilot\.u_ram\.u_ram"]),
    "close_topmetal2_line": ("tm2", close_topmetal2_line, {"tm2_spacing"},
                             [r"^      \d\.\d\d um apart near",
                              r"^FAIL  [1-9]\d* places where a TopMetal2 line wider than 5 um runs closer"]),
    "ram_bit_stuck": ("bist_netlist", ram_bit_stuck, {"bist_netlist"},
                      [r"^      BENCH FAIL test bist", r"^FAIL  bench run test=bist passes on the netlist"],
                      {"bist_netlist/bist.log": [r"first BIST, BIST_FAIL: BIST_FAIL reads 0800, expected 0000"]}),
    "weak_clock_driver": ("clock_slew", weak_clock_driver, {"clock_slew"},
                          [r"^FAIL  [1-9]\d* clock pins over the clock-path slew limit of their clock, "
                           r"in [1-6] of 6 modes"]),
    "early_frame_end": ("preset_clear", early_frame_end, {"preset_clear_hold", "preset_clear_frame"},
                        [r"^FAIL  worst hold of the chip with clear and preset arcs -\d+\.\d+ ns",
                         r"^FAIL  worst hold from spi_cs_n through a clear pin -\d+\.\d+ ns .*, "
                         r"negative at [a-z, ]*fast$",
                         r"^ok    worst setup from spi_cs_n through a clear pin"]),
}


def run_check(check, variables, out, log):
    command = ["make", "--no-print-directory", f"check_{check}", f"CHECKS_OUT={out}"] + \
        [f"{name}={value}" for name, value in variables.items()]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    report = os.path.join(out, f"{check}.txt")
    text = open(report).read() if os.path.exists(report) else ""
    pending = os.path.join(out, "pending.txt")
    rows = [row for row in open(pending).read().splitlines() if row.strip()] if os.path.exists(pending) else []
    return result.returncode, text, rows


def own_rows(check, rows):
    return [row for row in rows if row.split()[0] == check or row.split()[0].startswith(check + "_")]


def judge(check, status, text, rows, keys, patterns):
    faults = []
    if status == 0:
        faults.append("the check passed")
    if not re.search(rf"^{check}: FAIL$", text, re.M):
        faults.append(f"no line '{check}: FAIL' in the report")
    if "check could not run" in text:
        faults.append("the check could not run")
    found = {row.split()[0] for row in own_rows(check, rows)}
    if found != keys:
        faults.append(f"pending keys {sorted(found)}, expected {sorted(keys)}")
    for pattern in patterns:
        if not re.search(pattern, text, re.M):
            faults.append(f"no line matching '{pattern}'")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/tpsmon/final.v")
    parser.add_argument("--floorplan-def", default="build/tpsmon/1_floorplan.def")
    parser.add_argument("--gds", default="build/tpsmon/final.gds")
    parser.add_argument("--spef", default="build/tpsmon/final_{corner}.spef", help="{corner} for slow, typ and fast")
    parser.add_argument("--work", default="build/check_faults")
    parser.add_argument("--only", action="append", choices=sorted(CASES), help="run only these cases")
    args = parser.parse_args()
    os.chdir(ROOT)
    names = args.only or list(CASES)
    checks = {CASES[name][0] for name in names}
    needed = [args.netlist] + [args.spef.replace("{corner}", corner) for corner in CORNERS]
    needed += [args.floorplan_def] if "utilization" in checks else []
    needed += [args.gds] if "tm2" in checks else []
    for path in needed:
        if not os.path.exists(path):
            print(f"FAIL  missing input {path}")
            return 1
    inputs = Inputs(args)
    work = os.path.abspath(args.work)
    models = os.path.join(work, "models", "sg13g2_stdcell.v")
    good = {"FINAL_NETLIST": args.netlist, "FLOORPLAN_DEF": args.floorplan_def, "FINAL_GDS": args.gds,
            "FINAL_SPEF": args.spef, "CELL_MODELS": models}
    results = []
    summary = []

    # each bad input, then the good input beside it in a folder of its own, since a bench build is reused while it
    # is newer than its netlist
    for name in names:
        check, writer, keys, patterns, *logs = CASES[name]
        folder = os.path.join(work, name)
        variables, fault = writer(inputs, folder)
        print(f"{name}: {fault}", flush=True)
        out = os.path.join(folder, "checks")
        status, text, rows = run_check(check, {**good, **variables}, out, os.path.join(folder, "bad.log"))
        faults = judge(check, status, text, rows, keys, patterns)
        for relative, lines in (logs[0] if logs else {}).items():
            path = os.path.join(out, relative)
            log_text = open(path).read() if os.path.exists(path) else ""
            faults += [f"no line matching '{line}' in {relative}" for line in lines
                       if not re.search(line, log_text, re.M)]
        write(os.path.join(folder, f"{check}_bad.txt"), text)
        failed = [line for line in text.splitlines() if line.startswith("FAIL  ")]
        print(f"{'pass' if not faults else 'FAIL'}  {check} fails on {name}")
        for line in failed[:3] + own_rows(check, rows):
            print(f"      {line}")
        for item in faults:
            print(f"      {item}")
        results.append(not faults)
        summary.append(f"{name}\t{check}\t{fault}\t{'; '.join(own_rows(check, rows))}")

        # clock_slew measures only where a clock-path limit is set, so its good run keeps the limits
        kept = {key: value for key, value in variables.items() if key == "CONSTRAINTS_DIR" and check == "clock_slew"}
        folders = [os.path.join(folder, "good")]
        # a later run must replace the rows of the bad one in its pending list
        if check == "utilization":
            folders.append(out)
        for place in folders:
            status, text, rows = run_check(check, {**good, **kept}, place, os.path.join(place + ".log"))
            passed = status == 0 and re.search(rf"^{check}: PASS$", text, re.M) and not own_rows(check, rows)
            print(f"{'pass' if passed else 'FAIL'}  {check} passes on the good input in {os.path.relpath(place, work)}"
                  + ("" if passed else f" (exit {status}, rows {own_rows(check, rows)})"), flush=True)
            results.append(bool(passed))

    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print(f"{sum(results)} of {len(results)} runs as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
