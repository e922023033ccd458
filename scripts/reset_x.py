#!/usr/bin/env python3
# ============================================================================
# reset_x.py : four-state reset simulation of the netlist
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

from scan_shift import (ROOT, CheckError, Netlist, build_cell_library, compile_bench,
                        fill_template, macro_models, need_tools, run_bench)

# Data outputs may be unknown while they are not valid
DATA_PORTS = ("m_axis_tdata", "m_axis_tuser", "prdata")


def output_ports(netlist):
    ports = []
    for width, name in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", netlist.text, re.M):
        ports.append((name, width.strip()))
    if not ports:
        raise CheckError("no output ports found in the netlist")
    return ports


def grant_flop(netlist):
    # The grant is the D input of the clk_hi side's first synchronizer flop
    for name, instance in netlist.instances.items():
        if "u_grant_sync_hi" in name and re.match(r"(DFF|SDF)", instance["cell"]):
            return netlist.trace_flop(instance["pins"]["D"])
    raise CheckError("clock mux synchronizer u_grant_sync_hi not found in the netlist")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def reset_x(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    need_tools()
    netlist = Netlist(arguments.netlist)

    checked = [(name, width) for name, width in output_ports(netlist) if name not in DATA_PORTS]
    print("INFO netlist %s" % arguments.netlist)
    print("INFO control outputs checked: %s" % " ".join(name + width for name, width in checked))
    print("INFO data outputs not checked: %s" % " ".join(DATA_PORTS))

    grant = grant_flop(netlist)
    print("INFO grant flop %s" % grant)

    checks = ["    note(%d, \"%s\", ^%s, $sformatf(\"%%b\", %s));" % (index, name, name, name)
              for index, (name, width) in enumerate(checked)]
    fields = {
        "PORT_COUNT":   str(len(checked)),
        "CHECKS":       "\n".join(checks),
        "GRANT_OUTPUT": "dut.%s.QN" % escaped(grant),
    }
    bench = os.path.join(arguments.out, "tb_reset_x.sv")
    fill_template(arguments.template, fields, bench)
    cells = build_cell_library(os.path.join(arguments.out, "cells"))
    sources = [bench, arguments.netlist] + macro_models() + cells
    binary, compile_time = compile_bench(arguments.out, "tb_reset_x", sources, arguments.timeout)
    print("INFO compile %.0f s" % compile_time)

    # One run from each power-up level of the grant flop's output
    passed = True
    levels = ("0", "1") if arguments.hold_grant else ("none",)
    for level in levels:
        log = os.path.join(arguments.out, "reset_x_grant_%s.log" % level)
        status, run_time = run_bench(binary, ["+grant=%s" % level], arguments.timeout, log)
        lines = [line.rstrip() for line in open(log)]
        states = [line for line in lines if re.match(r"^(KNOWN|UNKNOWN) ", line)]
        verdict = "RESET-X PASS" in lines
        held = "held at %s until mid-reset" % level if arguments.hold_grant else "not held"
        print("run with the grant flop %s: %s, %.0f s" % (held, "PASS" if verdict else "FAIL", run_time))
        for line in states:
            print("  " + line)
        passed = passed and status == 0 and len(states) == len(checked) and verdict
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--template", default=os.path.join(ROOT, "tests", "scan", "tb_reset_x.sv"))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--no-grant-hold", dest="hold_grant", action="store_false")
    arguments = parser.parse_args()

    try:
        passed = reset_x(arguments)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print("FAIL %s" % error)
        passed = False
    print("RESET-X PASS" if passed else "RESET-X FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
