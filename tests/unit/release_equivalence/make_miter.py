"""Writes a miter that holds the outputs of two copies of a module equal after a reset in the first cycle."""

import re
import sys


def ports(path, module):
    text = open(path).read()
    header = re.search(r"module\s+%s\s*(?:#\s*\(.*?\))?\s*\((.*?)\);" % module, text, re.S)
    if not header:
        sys.exit("no module %s in %s" % (module, path))
    found = []
    for line in header.group(1).splitlines():
        match = re.match(r"\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)", line)
        if match:
            found.append((match.group(1), match.group(2) or "", match.group(3)))
    return found


def main(gold_path, gate_path, module, output):
    gold = ports(gold_path, module)
    gate = ports(gate_path, module)
    gold_names = {name for _, _, name in gold}
    extra_inputs = [port for port in gate if port[2] not in gold_names and port[0] == "input"]
    lines = ["module %s_miter (" % module]
    inputs = [port for port in gold if port[0] == "input"] + extra_inputs
    lines.append(",\n".join("    input wire %s %s" % (width, name) for _, width, name in inputs))
    lines.append(");")
    for _, width, name in gold:
        if _ == "output":
            lines.append("    wire %s gold_%s;" % (width, name))
            lines.append("    wire %s gate_%s;" % (width, name))
    for copy, listing in (("gold", gold), ("gate", gate)):
        connections = []
        for direction, _, name in listing:
            if direction == "input":
                connections.append("        .%s(%s)" % (name, name))
            elif name in gold_names:
                connections.append("        .%s(%s_%s)" % (name, copy, name))
            else:
                connections.append("        .%s()" % name)
        lines.append("    %s_%s %s (\n%s\n    );" % (module, copy, copy, ",\n".join(connections)))
    lines.append("    reg first = 1'b1;")
    lines.append("    always @(posedge clk) first <= 1'b0;")
    lines.append("    always @* begin")
    lines.append("        if (first) assume (!rst_n);")
    lines.append("        if (!first) begin")
    for direction, _, name in gold:
        if direction == "output":
            lines.append("            assert (gold_%s == gate_%s);" % (name, name))
    lines.append("        end")
    lines.append("    end")
    lines.append("endmodule")
    open(output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:])
