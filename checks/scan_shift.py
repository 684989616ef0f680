#!/usr/bin/env python3
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bench_sim
import check_report
import layout_data
import netlist_reader
import scan_chains
from check_report import CheckFailed

PERIOD_NS = 40.0
LAUNCH_NS = 10.0
SAMPLE_NS = 35.0
EXTRA_CYCLES = 64


def arguments(parser):
    parser.add_argument("--netlist", required=True, help="netlist with the chains stitched")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--top", default="tpsmon_chip")
    parser.add_argument("--seed", type=int, default=1)


def latency(edges):
    """Cycles from launching a bit on the scan input to sampling it at the scan output."""
    time = LAUNCH_NS
    for falling in edges:
        cycle = int(time // PERIOD_NS)
        edge = (cycle + 0.5) * PERIOD_NS if falling else cycle * PERIOD_NS
        if edge <= time:
            edge += PERIOD_NS
        time = edge
    sample = 0
    while sample * PERIOD_NS + SAMPLE_NS <= time:
        sample += 1
    return sample


# the SPI frame logic is reset by spi_cs_n high even in test mode, so the tester holds spi_cs_n low while shifting
def bench_text(chains, cycles, top):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines += ["    reg clk = 1'b1;", "    reg [9:0] adc_i = 10'd0;", "    reg [9:0] adc_q = 10'd0;",
              "    wire [9:0] demod_i;", "    wire [9:0] demod_q;", "    wire demod_clk;", "    wire spi_miso;",
              "    wire wake_n;", "    integer cycle;", "    integer errors [0:19];", "    integer index;", ""]
    lines += [f"    {top} dut (",
              "        .adc_clk   (clk),", "        .adc_i     (adc_i),", "        .adc_q     (adc_q),",
              "        .demod_clk (demod_clk),", "        .demod_i   (demod_i),", "        .demod_q   (demod_q),",
              "        .clk_sys   (clk),", "        .rst_n     (1'b1),", "        .spi_sclk  (clk),",
              "        .spi_cs_n  (1'b0),", "        .spi_mosi  (1'b0),", "        .spi_miso  (spi_miso),",
              "        .wake_n    (wake_n),", "        .scan_en   (1'b1),", "        .test_mode (1'b1)", "    );", ""]
    for index, chain in enumerate(chains):
        lines.append(f"    localparam [{cycles - 1}:0] pattern_{index} = {cycles}'b{chain['bits'][::-1]};")
        lines.append(f"    localparam [{cycles - 1}:0] expect_{index} = {cycles}'b{chain['expect'][::-1]};")
    lines += ["", f"    always #{PERIOD_NS / 2} clk = ~clk;", ""]
    lines += ["    initial begin", "        for (index = 0; index < 20; index = index + 1) errors[index] = 0;",
              f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"            #{LAUNCH_NS};"]
    for index, chain in enumerate(chains):
        lines.append(f"            {chain['input']} = pattern_{index}[cycle];")
    lines.append(f"            #{SAMPLE_NS - LAUNCH_NS};")
    for index, chain in enumerate(chains):
        lines += [f"            if (cycle >= {chain['latency']} && {chain['output']} !== expect_{index}[cycle])",
                  f"                errors[{index}] = errors[{index}] + 1;"]
    lines += [f"            #{PERIOD_NS - SAMPLE_NS};", "        end"]
    for index, chain in enumerate(chains):
        lines.append(f"        $display(\"chain {index} errors %0d\", errors[{index}]);")
    lines += ["        $display(\"shift done\");", "        $finish;", "    end", "", "endmodule", ""]
    return "\n".join(lines)


def main(report, args):
    report.require(args.netlist, "stitched netlist")
    report.require(args.cell_models, "cell models")
    os.makedirs(args.work, exist_ok=True)
    report.say(f"netlist {args.netlist}")

    design = netlist_reader.read_netlist(args.netlist, args.top)
    masters = layout_data.read_lef(layout_data.kit_lefs())
    tracer = scan_chains.Tracer(layout_data.Netlist(design, masters))

    # chains as the netlist connects them
    rng = random.Random(args.seed)
    chains = []
    for port in scan_chains.CHAIN_INPUTS:
        if port not in design.ports:
            continue
        flops, end, inversions, error = tracer.trace(port)
        if error:
            if flops or "stops" not in error:
                report.check(False, f"{port}: {error} after {len(flops)} flip-flops", key="scan_shift_trace",
                             figure=f"{port}: {error}")
            continue
        edges = [tracer.clock_source(flop)[1] % 2 == 1 for flop, _ in flops]
        chains.append({"input": port, "output": end, "length": len(flops), "inversions": inversions % 2,
                       "latency": latency(edges)})
    if not chains:
        report.check(False, "no scan chain found from the adc pads", key="scan_shift_chains",
                     figure="no scan chain found in the netlist")
        return
    flops = tracer.flops()
    chained = sum(chain["length"] for chain in chains)
    report.check(chained == len(flops), f"{chained} of {len(flops)} flip-flops on the {len(chains)} chains",
                 key="scan_shift_chains", figure=f"{len(flops) - chained} flip-flops on no chain")

    cycles = max(chain["latency"] for chain in chains) + EXTRA_CYCLES
    for chain in chains:
        bits = "".join(rng.choice("01") for _ in range(cycles))
        expect = ""
        for cycle in range(cycles):
            source = cycle - chain["latency"]
            bit = int(bits[source]) ^ chain["inversions"] if source >= 0 else 0
            expect += str(bit)
        chain["bits"], chain["expect"] = bits, expect

    bench = os.path.join(args.work, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(bench_text(chains, cycles, args.top))

    # build and run
    binary = os.path.join(args.work, "scan_shift.vvp")
    log = os.path.join(args.work, "scan_shift.log")
    sources = [bench, args.netlist] + bench_sim.gate_models(args.cell_models)
    command = shlex.split(args.iverilog) + ["-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary] + sources
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        if built.returncode:
            handle.flush()
            first = next((line.strip() for line in open(log) if ": error:" in line), "")
            raise CheckFailed(f"scan shift bench did not build (log {log}): {first[:200]}")
        handle.flush()
        ran = subprocess.run(shlex.split(args.vvp) + ["-n", binary], stdout=handle, stderr=subprocess.STDOUT,
                             timeout=3600)
    text = open(log).read()
    if ran.returncode or "shift done" not in text:
        raise CheckFailed(f"scan shift run did not finish (log {log})")
    errors = {int(index): int(count) for index, count in re.findall(r"^chain (\d+) errors (\d+)", text, re.M)}
    if len(errors) != len(chains):
        raise CheckFailed(f"scan shift run reported {len(errors)} of {len(chains)} chains (log {log})")

    rows = []
    failed = []
    for index, chain in enumerate(chains):
        checked = cycles - chain["latency"]
        rows.append([chain["input"], chain["output"], chain["length"], chain["latency"], checked, errors[index]])
        if errors[index]:
            failed.append(chain["input"])
    report.say()
    report.say(f"{cycles} shift cycles at {PERIOD_NS:g} ns, scan_en and test_mode high")
    report.table(["scan in", "scan out", "flip-flops", "latency", "bits checked", "errors"], rows)
    report.check(not failed, "every chain shifts its pattern through" +
                 (f": {', '.join(failed[:5])} fail" if failed else ""), key="scan_shift_chains",
                 figure=f"{len(failed)} of {len(chains)} chains lose their pattern, first {failed[0] if failed else ''}")


if __name__ == "__main__":
    check_report.run("scan_shift", sys.modules[__name__])
