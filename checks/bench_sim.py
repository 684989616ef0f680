import json
import os
import re
import shlex
import subprocess

from check_report import CheckFailed

CHECKS = os.path.dirname(os.path.abspath(__file__))


def kit_models():
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    return [os.path.join(sram, name) for name in (
        "RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def gate_models(cell_models):
    return [cell_models] + [os.path.join(CHECKS, "cells", name) for name in
                            ("clock_gates.v", "pads.v", "bondpad.v")] + kit_models()


def bench(design_path="design.json"):
    if not os.path.exists(design_path):
        raise CheckFailed(f"missing input: {design_path}")
    design = json.load(open(design_path))
    entry = design.get("bench") or {}
    if not entry.get("files"):
        raise CheckFailed(f"no bench in {design_path}")
    for path in entry["files"]:
        if not os.path.exists(path):
            raise CheckFailed(f"missing input: bench file {path}")
    return design, entry


def data_root(design_path="design.json"):
    """Folder that the bench runs in: that of its design description, which holds the test cases that the bench
    reads, the patched copy's on an ECO level."""
    return os.path.dirname(os.path.abspath(design_path))


def newer(target, sources):
    if not os.path.exists(target):
        return True
    stamp = os.path.getmtime(target)
    return any(os.path.getmtime(path) > stamp for path in sources if os.path.exists(path))


def build(verilator, entry, dut_files, directory, saif=False, timeout=1800, log=None):
    """Verilator build of the bench around dut_files; returns the binary."""
    os.makedirs(directory, exist_ok=True)
    binary = os.path.join(directory, "bench")
    sources = list(entry["files"]) + list(dut_files)
    if not newer(binary, sources + [os.path.join(CHECKS, "saif_main.cpp")]):
        return binary
    top = entry["top"]
    command = shlex.split(verilator) + [
        "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
        "-DFUNCTIONAL", "--top-module", top, "-Mdir", os.path.join(directory, "obj"), "-o", "../bench", "-j", "4"]
    command += [f"-I{path}" for path in entry.get("inc", [])]
    if saif:
        command += ["--cc", "--exe", "--build", "--trace-saif", "--trace-underscore",
                    "-CFLAGS", f'-DBENCH_HEADER=\\"V{top}.h\\" -DBENCH_CLASS=V{top}',
                    os.path.join(CHECKS, "saif_main.cpp")]
    else:
        command += ["--binary"]
    command += sources
    log = log or os.path.join(directory, "build.log")
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"bench build timed out after {timeout} s (log {log})")
    if result.returncode or not os.path.exists(binary):
        errors = [line.strip() for line in open(log, errors="replace") if "%Error" in line][:2]
        raise CheckFailed(f"bench build failed (log {log}): {' '.join(errors)[:300]}")
    return binary


def start(binary, plusargs, log, root="."):
    handle = open(log, "w")
    return subprocess.Popen([os.path.abspath(binary)] + plusargs, stdout=handle, stderr=subprocess.STDOUT, cwd=root)


def wait(process, timeout):
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        return None


def verdict(log):
    """(passed, figures, last lines) of a bench log."""
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    # the simulator's own closing report starts with a dash
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    figures = {}
    for match in re.finditer(r"^FIGURE\s+(\S+)\s+(\S+)", text, re.M):
        figures[match.group(1)] = float(match.group(2))
    failed = "BENCH FAIL" in text or re.search(r"%Error|\$error|Assertion failed", text) is not None
    passed = bool(lines) and any(line.strip() == "BENCH PASS" for line in lines[-5:]) and not failed
    return passed, figures, lines[-3:]
