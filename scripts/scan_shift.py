#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of the scan-inserted netlist
# ============================================================================
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT         = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CHAIN_COUNT  = 16
CHAIN_HEADER = ["chain", "position", "instance", "cell", "inverting"]
FLAVORS      = ("R", "L", "SL")
MACRO_MODELS = ("fakeram_256x128.v", "fakeram_256x64.v", "fakeram7_64x28.v")
OUTPUT_PINS  = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")

# A flop's output changes 50 ps after its clock edge. The kit models have no
# delay at all, so a flop behind a deeper clock buffer tree would otherwise
# take its neighbour's new value in the same edge.
CLOCK_TO_OUTPUT = "0.05"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def kit_models():
    flow_home = os.environ.get("FLOW_HOME", "")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(folder, "empty.v"))
    if not flow_home or len(files) < 6 or not all(os.path.isfile(f) for f in files):
        raise CheckError("no ASAP7 cell models under FLOW_HOME=%r" % flow_home)
    return files


def tie_delayed(match):
    lines = []
    for net in match.group(1).split(","):
        net = net.strip()
        if net.endswith("__bar"):
            lines.append("\twire %s;" % net)
        else:
            lines.append("\twire %s = %s;" % (net, net[len("delayed_"):]))
    return "\n".join(lines)


def build_cell_library(folder):
    os.makedirs(folder, exist_ok=True)
    sources = kit_models()
    text = "".join(open(path).read() + "\n" for path in sources)

    text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\)",
                          r"buf #(%s) (\1, \2)" % CLOCK_TO_OUTPUT, text)
    if count < 20:
        raise CheckError("sequential cell outputs not found in the kit models")

    # The models take their inputs through the delayed nets of $setuphold,
    # which some Icarus releases leave undriven. The nets are tied to their
    # pins instead, and the zero-delay specify blocks are dropped.
    text = re.sub(r"^[ \t]*wire (delayed_[^;]*);", tie_delayed, text, flags=re.M)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    paths = []
    for flavor in FLAVORS:
        path = os.path.join(folder, "cells_%s.v" % flavor)
        with open(path, "w") as handle:
            handle.write("// Derived from the ASAP7 RVT models, renamed to the %s flavor\n" % flavor)
            handle.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavor))
        paths.append(path)
    return paths


def macro_models():
    paths = [os.path.join(ROOT, "models", name) for name in MACRO_MODELS]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("missing macro model %s" % path)
    return paths


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
INSTANCE_PATTERN = re.compile(
    r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
    re.S | re.M)
PIN_PATTERN    = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN_PATTERN = re.compile(r"^[ \t]*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
KEYWORDS       = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def normal_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError("netlist %s not found" % path)
        self.path = path
        self.text = open(path).read()
        self.instances = {}
        self.drivers = {}

        for match in INSTANCE_PATTERN.finditer(self.text):
            cell = match.group(1)
            if cell in KEYWORDS:
                continue
            name = normal_name(match.group(2))
            pins = dict((pin, normal_name(net)) for pin, net in PIN_PATTERN.findall(match.group(3)))
            self.instances[name] = {
                "cell":  cell,
                "pins":  pins,
                "start": match.start(),
                "end":   match.end(),
            }
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = (name, pin)

        for target, source in ASSIGN_PATTERN.findall(self.text):
            self.drivers[normal_name(target)] = ("assign", normal_name(source))

    def trace_flop(self, net):
        # Follows buffers, inverters and assigns back to the driving flop
        for _ in range(64):
            if net not in self.drivers:
                raise CheckError("net %s has no driver" % net)
            name, pin = self.drivers[net]
            if name == "assign":
                net = pin
                continue
            cell = self.instances[name]["cell"]
            if re.match(r"(DFF|SDF)", cell):
                return name
            if re.match(r"(BUF|INV|HB)", cell):
                net = self.instances[name]["pins"]["A"]
                continue
            raise CheckError("net %s is driven by %s (%s), not a flop" % (net, name, cell))
        raise CheckError("no flop found behind net %s" % net)


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError("chain file %s not found" % path)
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != CHAIN_HEADER:
        raise CheckError("chain file header is not %s" % "\\t".join(CHAIN_HEADER))

    chains = {}
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or not re.fullmatch(r"\d+", fields[0]) \
           or not re.fullmatch(r"\d+", fields[1]) or fields[4] not in ("0", "1"):
            raise CheckError("chain file line %d not understood: %r" % (number, line))
        chain = int(fields[0])
        position = int(fields[1])
        instance = normal_name(fields[2])
        cell = fields[3]
        inverting = int(fields[4])
        if chain >= CHAIN_COUNT:
            raise CheckError("chain file line %d: chain %d out of range" % (number, chain))
        if inverting and not cell.startswith("SDFH"):
            raise CheckError("chain file line %d: inverting element %s is not SDFH" % (number, cell))
        if not inverting and not cell.startswith("DLL"):
            raise CheckError("chain file line %d: non-inverting element %s is not DLL" % (number, cell))
        if instance in seen:
            raise CheckError("chain file line %d: %s listed twice" % (number, instance))
        seen.add(instance)
        chains.setdefault(chain, []).append((position, instance, cell, inverting))

    for chain, elements in chains.items():
        elements.sort()
        if [element[0] for element in elements] != list(range(len(elements))):
            raise CheckError("chain %d positions are not 0 to %d" % (chain, len(elements) - 1))
    return chains


def check_elements(chains, netlist):
    problems = []
    for chain, elements in sorted(chains.items()):
        for position, instance, cell, inverting in elements:
            found = netlist.instances.get(instance)
            family = "SDFH" if inverting else "DLL"
            if found is None:
                problems.append("chain %d position %d: %s not in the netlist" % (chain, position, instance))
            elif not found["cell"].startswith(family):
                problems.append("chain %d position %d: %s is %s in the netlist" % (chain, position, instance, found["cell"]))
    return problems


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def need_tools():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError("%s not found" % tool)


def fill_template(template, fields, output):
    text = open(template).read()
    for key, value in fields.items():
        text = text.replace("@%s@" % key, value)
    left = re.findall(r"@[A-Z_]+@", text)
    if left:
        raise CheckError("template fields not filled: %s" % " ".join(left))
    with open(output, "w") as handle:
        handle.write(text)


def compile_bench(folder, top, sources, timeout):
    started = time.time()
    binary = os.path.join(folder, top + ".vvp")
    log = os.path.join(folder, "compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", top] + sources
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        errors = [line for line in open(log) if re.search(r"error|unknown module", line, re.I)]
        raise CheckError("netlist does not compile (%s)" % (errors[0].strip() if errors else "see " + log))
    return binary, time.time() - started


def run_bench(binary, arguments, timeout, log):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", binary] + arguments,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode, time.time() - started


def shift(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    need_tools()
    chains = read_chains(arguments.chains)
    netlist = Netlist(arguments.netlist)

    problems = check_elements(chains, netlist)
    for line in problems[:10]:
        print("FAIL %s" % line)
    missing = [chain for chain in range(CHAIN_COUNT) if chain not in chains]

    lengths = {}
    setup = []
    for chain in range(CHAIN_COUNT):
        elements = chains.get(chain, [])
        length = sum(element[3] for element in elements)
        lengths[chain] = length
        setup.append("    length[%d] = %d;" % (chain, length))
        setup.append("    active[%d] = %d;" % (chain, 1 if length else 0))

    longest = max(lengths.values()) if lengths else 0
    cycles = longest + max(longest, 256)
    flops_in_netlist = sum(1 for item in netlist.instances.values() if re.match(r"(DFF|SDF)", item["cell"]))
    flops_on_chains = sum(lengths.values())
    print("INFO netlist %s" % arguments.netlist)
    print("INFO %d flops in the netlist, %d on chains, %d shift cycles" % (flops_in_netlist, flops_on_chains, cycles))

    bench = os.path.join(arguments.out, "tb_scan_shift.sv")
    fill_template(arguments.template, {"CYCLES": str(cycles), "CHAIN_SETUP": "\n".join(setup)}, bench)
    cells = build_cell_library(os.path.join(arguments.out, "cells"))
    sources = [bench, arguments.netlist] + macro_models() + cells
    log = os.path.join(arguments.out, "scan_shift.log")
    binary, compile_time = compile_bench(arguments.out, "tb_scan_shift", sources, arguments.timeout)
    status, run_time = run_bench(binary, ["+seed=%d" % arguments.seed], arguments.timeout, log)

    results = {}
    for line in open(log):
        match = re.match(r"^chain\s+(\d+)\s+(PASS|FAIL)\b", line)
        if match:
            results[int(match.group(1))] = match.group(2)
            if int(match.group(1)) not in missing:
                print(line.rstrip())
    verdict = any(line.strip() == "SCAN PASS" for line in open(log))

    for chain in missing:
        print("chain %2d  FAIL  missing from the chain file" % chain)
    print("INFO compile %.0f s, simulation %.0f s" % (compile_time, run_time))

    passed = (status == 0 and verdict and not missing and not problems
              and len(results) == CHAIN_COUNT
              and all(results[chain] == "PASS" for chain in chains))
    return passed


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--template", default=os.path.join(ROOT, "tests", "scan", "tb_scan_shift.sv"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        passed = shift(arguments)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print("FAIL %s" % error)
        passed = False
    print("SCAN PASS" if passed else "SCAN FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
