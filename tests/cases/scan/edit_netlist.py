#!/usr/bin/env python3
# ============================================================================
# edit_netlist.py : bad scan and reset cases from the real netlist
# ============================================================================
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from scan_shift import CheckError, Netlist, read_chains


def raw_pin(netlist, instance, pin):
    item = netlist.instances[instance]
    block = netlist.text[item["start"]:item["end"]]
    match = re.search(r"\.%s\s*\((\s*[^()]*?\s*)\)" % pin, block)
    if match is None:
        raise CheckError("%s has no pin %s" % (instance, pin))
    return match.group(1)


def set_pin(netlist, instance, pin, connection):
    item = netlist.instances[instance]
    block = netlist.text[item["start"]:item["end"]]
    block, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, lambda _: ".%s(%s)" % (pin, connection), block)
    if count != 1:
        raise CheckError("%s has no pin %s" % (instance, pin))
    return netlist.text[:item["start"]] + block + netlist.text[item["end"]:]


def scan_input(netlist, instance):
    return "SI" if netlist.instances[instance]["cell"].startswith("SDF") else "D"


def element(chains, chain, position):
    elements = chains.get(chain, [])
    if position >= len(elements):
        raise CheckError("chain %d has no position %d" % (chain, position))
    return elements[position][1]


def add_wire(text, wire):
    head = text.index(";", text.index("module ")) + 1
    return text[:head] + "\n  wire %s;\n" % wire + text[head:]


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# rewire-si: the flop takes the scan input of the element before it, so the
# chain skips one element. tie-se: the flop captures its D input in shift.
# cut-reset: the flop behind an output port takes its D from an open net.
def edit(arguments, netlist, chains):
    text = netlist.text
    kept = dict(chains)

    if arguments.edit == "rewire-si":
        chain, position = arguments.values
        target = element(chains, chain, position)
        before = element(chains, chain, position - 1)
        connection = raw_pin(netlist, before, scan_input(netlist, before))
        text = set_pin(netlist, target, scan_input(netlist, target), connection)
        print("%s SI now %s" % (target, connection.strip()))

    elif arguments.edit == "tie-se":
        chain, position = arguments.values
        target = element(chains, chain, position)
        text = set_pin(netlist, target, "SE", "1'b0")
        print("%s SE tied low" % target)

    elif arguments.edit == "drop-chain":
        chain, = arguments.values
        del kept[chain]
        print("chain %d left out of the chain file" % chain)

    elif arguments.edit == "truncate":
        text = text[:len(text) // 2]
        print("netlist cut after %d characters" % len(text))

    elif arguments.edit == "cut-reset":
        flop = netlist.trace_flop(arguments.port)
        text = set_pin(netlist, flop, "D", "scan_case_open")
        text = add_wire(text, "scan_case_open")
        print("%s (behind %s) D now open" % (flop, arguments.port))

    return text, kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=("rewire-si", "tie-se", "drop-chain", "truncate", "cut-reset"))
    parser.add_argument("values", nargs="*", type=int)
    parser.add_argument("--port")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        chains = read_chains(arguments.chains)
        text, kept = edit(arguments, netlist, chains)
    except (CheckError, KeyError, ValueError) as error:
        print("EDIT FAIL %s" % error)
        sys.exit(1)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "netlist.v"), "w") as handle:
        handle.write(text)
    if kept == chains:
        shutil.copyfile(arguments.chains, os.path.join(arguments.out, "chains.tsv"))
        return
    with open(os.path.join(arguments.out, "chains.tsv"), "w") as handle:
        handle.write("chain\tposition\tinstance\tcell\tinverting\n")
        for chain, elements in sorted(kept.items()):
            for position, instance, cell, inverting in elements:
                handle.write("%d\t%d\t%s\t%s\t%d\n" % (chain, position, instance, cell, inverting))


if __name__ == "__main__":
    main()
