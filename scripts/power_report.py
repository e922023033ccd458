#!/usr/bin/env python3
# ============================================================================
# power_report.py : table of power by class for each rate mode
# ============================================================================
import argparse
import csv
import os
import re
import sys

CLASSES = ("clock", "register", "logic", "hold", "macro")
NAMES   = {"clock": "clock tree", "register": "registers", "logic": "logic",
           "hold": "hold buffers", "macro": "macros"}
COLUMNS = ("cells", "internal_mw", "switching_mw", "leakage_mw", "macro_figure_mw", "total_mw")


class ReportError(Exception):
    pass


def read_table(path, mode):
    if not os.path.isfile(path):
        raise ReportError("no table %s" % path)
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["mode"] != mode:
                raise ReportError("%s holds mode %s, not %s" % (path, row["mode"], mode))
            rows[row["class"]] = row
    missing = [name for name in CLASSES if name not in rows]
    if missing:
        raise ReportError("%s has no row for %s" % (path, ", ".join(missing)))
    return rows


def log_line(path, pattern):
    with open(path) as handle:
        for line in handle:
            match = re.match(pattern, line)
            if match:
                return match
    raise ReportError("no line matching %r in %s" % (pattern, path))


def mode_table(mode, rows):
    header = ("Class", "Cells", "Internal", "Switching", "Leakage", "Macro figure", "Total")
    lines = []
    total = [0] + [0.0] * 5
    for name in CLASSES:
        values = [rows[name][column] for column in COLUMNS]
        total = [total[0] + int(values[0])] + [sum_ + float(value) for sum_, value in zip(total[1:], values[1:])]
        lines.append([NAMES[name], values[0]] + ["%.3f" % float(value) for value in values[1:]])
    lines.append(["total", str(total[0])] + ["%.3f" % value for value in total[1:]])
    widths = [max(len(header[index]), max(len(line[index]) for line in lines)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(header[index].ljust(widths[index]) for index in range(len(header))).rstrip(), rule]
    for line in lines:
        if line[0] == "total":
            text.append(rule)
        text.append("  ".join(line[0].ljust(widths[0]) if index == 0 else line[index].rjust(widths[index])
                              for index in range(len(line))))
    text.append(rule)
    return "\n".join(text), total[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        activity_log = os.path.join(arguments.build, "activity.log")
        sections = []
        summary = []
        for mode in arguments.modes:
            rows = read_table(os.path.join(arguments.build, "%s.tsv" % mode), mode)
            log = os.path.join(arguments.build, "%s.log" % mode)
            annotation = log_line(log, r"^POWER activity %s: (.*)$" % mode).group(1)
            parasitics = log_line(log, r"^POWER %s parasitics: (.*)$" % mode).group(1)
            workload = log_line(log, r"^POWER %s activity: (\S+)$" % mode).group(1)
            test = os.path.splitext(os.path.basename(workload))[0]
            run = log_line(activity_log, r"^ACTIVITY %s \S+ (.*)$" % test).group(1)
            table, total = mode_table(mode, rows)
            sections.append("\n".join([
                "Mode %s" % mode, "-" * len("Mode %s" % mode), "",
                "Activity of the testbench run %s (%s). Parasitics: %s. "
                "Pins annotated: %s. Power in mW:" % (test, run, parasitics, annotation),
                "", table, ""]))
            summary.append("%s %.3f mW" % (mode, total))
    except (ReportError, OSError, KeyError, ValueError) as error:
        print("POWER FAIL: %s" % error)
        sys.exit(1)

    title = "Power by class in each rate mode"
    text = "\n".join([
        "..", "   Written by scripts/power_report.py (make power-modes). Do not edit.", "",
        "=" * len(title), title, "=" * len(title), "",
        "%sDatabase %s at the typical corner. The activity is that of a zero-delay simulation of the "
        "database's own netlist under the testbench, with cell models from the Liberty functions. "
        "Each macro counts with its Liberty power and the figure of the specification's IR drop "
        "target. Totals: %s." % ("Run %s. " % arguments.run if arguments.run else "", arguments.database,
                                 ", ".join(summary)), "",
    ] + sections)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
