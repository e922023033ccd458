# ============================================================================
# count_cells.py : cells of each unit from a hierarchical Yosys stat
# ============================================================================
import re
import sys

UNITS = [
    ("ingress", "u_ingress", "ga_ingress"),
    ("row tracker", "u_row_tracker", "ga_row_tracker"),
    ("sequencer", "u_sequencer", "ga_sequencer"),
    ("banks and port arbitration", "u_banks", "ga_banks"),
    ("gather", "u_gather", "ga_gather"),
    ("lanes (8)", "u_lanes", "ga_lanes"),
    ("transposer", "u_transposer", "ga_transposer"),
    ("egress", "u_egress", "ga_egress"),
    ("APB registers", "u_regs", "ga_regs"),
    ("core registers", "u_core_regs", "ga_core_regs"),
    ("clocking", "u_clocking", "ga_clocking"),
    ("rate control", "u_rate_ctrl", "ga_rate_ctrl"),
]
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x28")
SUMMARY = ("wires", "ports", "submodules", "cells", "memories", "processes")


def parse(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===", line)
        if header:
            name = header[1].lstrip("\\")
            modules[name] = {}
            continue
        cell = re.match(r"^\s+(\d+)\s+(?:[\d.Ee+-]+\s+)?\\?\$?(\S+)\s*$", line)
        if name == "design hierarchy":
            continue
        if name and cell and cell[2] not in SUMMARY:
            modules[name][cell[2].lstrip("\\")] = int(cell[1])
    return modules


def total(modules, name, seen=()):
    count = 0
    for cell, number in modules[name].items():
        if cell in modules and cell not in seen:
            count += number * total(modules, cell, seen + (name,))
        elif cell not in MACROS:
            count += number
    return count


def main():
    modules = parse(sys.argv[1])
    if "geo_assembler" not in modules:
        sys.exit("count_cells: no geo_assembler module in the stat report")
    top = modules["geo_assembler"]
    rows = []
    for label, instance, module in UNITS:
        names = [key for key in modules if key.split("$")[0] == module]
        if not names:
            sys.exit(f"count_cells: module {module} missing from the stat report")
        rows.append((label, sum(total(modules, key) for key in names)))
    own = sum(number for cell, number in top.items() if cell not in modules and cell not in MACROS)
    rows.append(("top-level glue", own))
    width = max(len(label) for label, _ in rows)
    for label, count in rows:
        print(f"{label:<{width}}  {count:>7}")
    print(f"{'total':<{width}}  {sum(count for _, count in rows):>7}")


main()
