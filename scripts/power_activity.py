#!/usr/bin/env python3
# ============================================================================
# power_activity.py : workload switching activity of a gate netlist
# ============================================================================
import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

from scan_shift import ROOT, CheckError, macro_models

BENCH       = os.path.join(ROOT, "tb", "geo_assembler_tb.sv")
WRAPPER     = os.path.join(ROOT, "scripts", "power_bench.sv")
MACRO_NAMES = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x28")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise CheckError("unbalanced braces in Liberty text")


def groups(text, kind):
    # Top-level groups of one kind inside text, as (name, body)
    found = []
    position = 0
    pattern = re.compile(r"\b%s\s*\(([^)]*)\)\s*\{" % kind)
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = block_end(text, match.end() - 1)
        found.append((match.group(1).strip().strip('"'), text[match.end():end]))
        position = end + 1


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";\n]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for name, body in groups(text, "cell"):
            if name not in wanted or name in cells:
                continue
            pins = []
            for pin, pin_body in groups(body, "pin"):
                direction = attribute(pin_body, "direction")
                pins.append((pin, direction, attribute(pin_body, "function")))
            cell = {"pins": pins, "gate": attribute(body, "clock_gating_integrated_cell")}
            for kind in ("ff", "latch"):
                found = groups(body, kind)
                if found:
                    cell[kind] = (found[0][0], found[0][1])
            cells[name] = cell
    return cells


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def expression(function, cell):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    if re.search(r"[^\w\s()~&|^']", text):
        raise CheckError("function %r of %s not understood" % (function, cell))
    return text


def edge(signal, cell):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", signal)
    if not match:
        raise CheckError("clock or reset %r of %s not understood" % (signal, cell))
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def cell_model(name, cell):
    inputs  = [pin for pin, direction, _ in cell["pins"] if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in cell["pins"] if direction == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(inputs + [pin for pin, _ in outputs]))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin, _ in outputs]

    # Integrated clock gates carry a state table, which holds a latch open while CLK is low
    if cell["gate"]:
        if not cell["gate"].startswith("latch_posedge") or set(inputs) != {"CLK", "ENA", "SE"}:
            raise CheckError("clock gate %s is not a posedge latch gate on CLK, ENA, SE" % name)
        lines += ["  reg IQ;",
                  "  always_latch if (!CLK) IQ = ENA | SE;",
                  "  assign GCLK = CLK & IQ;",
                  "endmodule"]
        return "\n".join(lines)

    if "ff" in cell:
        states, body = cell["ff"]
        state, inverse = [item.strip() for item in states.split(",")]
        clock = attribute(body, "clocked_on")
        after = expression(attribute(body, "next_state"), name)
        clear, preset = attribute(body, "clear"), attribute(body, "preset")
        sensitivity = [edge(clock, name)] + [edge(item, name) for item in (clear, preset) if item]
        lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state),
                  "  always @(%s)" % " or ".join(sensitivity)]
        branches = []
        if clear:
            branches.append("if (%s) %s <= 1'b0;" % (expression(clear, name), state))
        if preset:
            branches.append("if (%s) %s <= 1'b1;" % (expression(preset, name), state))
        branches.append("%s <= %s;" % (state, after))
        lines.append("    " + "\n    else ".join(branches))
    elif "latch" in cell:
        states, body = cell["latch"]
        state, inverse = [item.strip() for item in states.split(",")]
        lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state),
                  "  always_latch if (%s) %s = %s;" % (expression(attribute(body, "enable"), name), state,
                                                       expression(attribute(body, "data_in"), name))]

    for pin, function in outputs:
        if function is None:
            raise CheckError("output %s of %s has no function" % (pin, name))
        lines.append("  assign %s = %s;" % (pin, expression(function, name)))
    lines.append("endmodule")
    return "\n".join(lines)


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*?)\)\s*;", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def netlist_masters(path):
    text = open(path).read()
    masters = {}
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        entry = masters.setdefault(master, {"count": 0, "connected": False})
        entry["count"] += 1
        entry["connected"] |= "." in match.group(3)
    if not masters:
        raise CheckError("no instances found in %s" % path)
    return masters


def write_models(netlist, libraries, path):
    masters = netlist_masters(netlist)
    kit = {name: count for name, count in masters.items() if name not in MACRO_NAMES}
    cells = read_cells(libraries, set(kit))
    models = ["// Cell models from the Liberty functions, written by scripts/power_activity.py"]
    empty = []
    for name in sorted(kit):
        if name in cells:
            models.append(cell_model(name, cells[name]))
        elif not masters[name]["connected"]:
            # taps, fill and decaps have no signal pins
            models.append("module %s;\nendmodule" % name)
            empty.append(name)
        else:
            raise CheckError("no Liberty cell for %s, which has connected pins" % name)
    with open(path, "w") as handle:
        handle.write("\n\n".join(models) + "\n")
    instances = sum(entry["count"] for entry in masters.values())
    return len(kit), instances, empty


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def bench_period():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    return float(design["clocks"][0]["period_ns"])


def compile_bench(folder, sources, threads, timeout):
    if shutil.which("verilator") is None:
        raise CheckError("verilator not found")
    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "--trace-saif", "--trace-underscore", "--top-module", "power_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-Wno-TIMESCALEMOD", "-Wno-LATCH", "-Wno-COMBDLY",
               # Verilator 5.046 stops with an internal error on the bench's
               # reset_read task, whose fork branches read the task's automatic
               # variables; no workload of this check runs that task
               "-DGA_BENCH_NO_RESET_READ",
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "--build-jobs", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "--Mdir", objects, "-o", "power_bench"] + sources
    started = time.time()
    log = os.path.join(folder, "compile.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=folder)
    binary = os.path.join(objects, "power_bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        errors = [line.strip() for line in open(log) if re.search(r"%Error|error:", line)]
        raise CheckError("the bench does not compile (%s)" % (errors[0] if errors else "see " + log))
    return binary, time.time() - started


def run_workload(binary, test, folder, period, timeout):
    saif = os.path.join(folder, "%s.saif" % test)
    log = os.path.join(folder, "%s.log" % test)
    if os.path.exists(saif):
        os.remove(saif)
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run([binary, "+test=%s" % test, "+saif=%s" % saif, "+period_ns=%g" % period],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    lines = [line.rstrip() for line in open(log)]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    passed = result.returncode == 0 and bench_lines and bench_lines[-1] == "BENCH PASS" \
        and not any(line.startswith("BENCH FAIL") for line in lines)
    if not passed:
        failure = next((line for line in lines if line.startswith("BENCH FAIL")), "no BENCH PASS line")
        raise CheckError("%s on the netlist: %s (see %s)" % (test, failure, log))
    if not os.path.isfile(saif) or os.path.getsize(saif) == 0:
        raise CheckError("%s wrote no activity file %s" % (test, saif))
    with open(saif) as handle:
        head = handle.read(4096)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration:
        raise CheckError("%s has no TIMESCALE or DURATION" % saif)
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    length_ns = int(duration.group(1)) * int(scale.group(1)) * units[scale.group(2)]
    return saif, length_ns, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tests", nargs="+", default=["workload_full", "workload_reduced"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        for path in [arguments.netlist, BENCH, WRAPPER] + arguments.liberty:
            if not os.path.isfile(path):
                raise CheckError("missing input %s" % path)
        out = os.path.abspath(arguments.out)
        os.makedirs(out, exist_ok=True)

        models = os.path.join(out, "cells.v")
        masters, instances, empty = write_models(arguments.netlist, arguments.liberty, models)
        print("INFO netlist %s: %d instances of %d kit cells, %s without pins"
              % (arguments.netlist, instances, masters, len(empty)))

        sources = [WRAPPER, BENCH, os.path.abspath(arguments.netlist), models] + macro_models()
        binary, seconds = compile_bench(out, sources, arguments.threads, arguments.timeout)
        print("INFO compile %.0f s" % seconds)

        period = bench_period()
        for test in arguments.tests:
            saif, length_ns, seconds = run_workload(binary, test, out, period, arguments.timeout)
            print("ACTIVITY %s %s %.1f ns of the run, +period_ns=%g, simulation %.0f s"
                  % (test, saif, length_ns, period, seconds))
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print("ACTIVITY FAIL %s" % error)
        sys.exit(1)
    print("ACTIVITY PASS")


if __name__ == "__main__":
    main()
