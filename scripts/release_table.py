#!/usr/bin/env python3
"""Writes the before-and-after table of two releases of each level, from their
sign-off reports and final DEFs."""
import argparse
import json
import re
import sys

REPAIR = re.compile(r"^(hold\d|rebuffer\d|load_slew\d|fanout\d|input\d|output\d|max_cap\d|split\d|wire\d|"
                    r"clone_|placed_|routed_|reset_delay|.*_port_buffer|.*_buffered|remap\d|eco2_)")
CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
MODES = ["func", "shift", "capture"]
KINDS = ["logic", "spare cells", "tie cells", "clock", "repair", "antenna diodes"]


def fail(message):
    sys.exit(f"release_table: {message}")


def read_lefs(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE":
                        sizes[macro] = float(words[1]) * float(words[3])
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    return sizes


def read_def(path, sizes):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    components = {}
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no COMPONENTS in {path}")
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = words[2]
    clock_drivers = set()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail(f"no NETS in {path}")
    for entry in text[start:end].split(";")[1:]:
        if "+ USE CLOCK" not in entry:
            continue
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if pin in ("X", "Y", "GCLK", "Q"):
                clock_drivers.add(cell)
    counts = {kind: [0, 0.0] for kind in KINDS}
    for name, master in components.items():
        if master not in sizes:
            fail(f"no LEF size for {master} in {path}")
        if re.match(r"sg13g2_(fill|decap)", master) or master.startswith("RM_IHPSG13") or master == "rsw_slice":
            continue
        if name.startswith("spare_"):
            kind = "spare cells"
        elif re.match(r"sg13g2_tie(lo|hi)$", master):
            kind = "tie cells"
        elif master == "sg13g2_antennanp":
            kind = "antenna diodes"
        elif name in clock_drivers and not re.match(r"sg13g2_s?df", master):
            kind = "clock"
        elif REPAIR.match(name):
            kind = "repair"
        else:
            kind = "logic"
        counts[kind][0] += 1
        counts[kind][1] += sizes[master]
    return counts


def figures(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return report["figures"], report.get("verdict", "?")


def number(value, digits):
    return "n/a" if value is None else f"{value:,.{digits}f}"


parser = argparse.ArgumentParser()
parser.add_argument("--pair", nargs=5, action="append", required=True,
                    metavar=("LEVEL", "BEFORE_REPORT", "BEFORE_DEF", "AFTER_REPORT", "AFTER_DEF"))
parser.add_argument("--labels", nargs=2, default=["release 1.2", "revision B"])
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--target", default="revb-table", help="the make target, for the file's note")
arguments = parser.parse_args()
sizes = read_lefs(arguments.lef)

lines = [f".. Written by scripts/release_table.py (make {arguments.target}) from each level's sign-off",
         ".. report and final DEF; do not edit.", ""]
for level, before_report, before_def, after_report, after_def in arguments.pair:
    rows = []
    sides = []
    for report, definition in ((before_report, before_def), (after_report, after_def)):
        values, verdict = figures(report)
        sides.append((values, verdict, read_def(definition, sizes)))
    for kind in KINDS:
        rows.append((f"{kind}, cells (um2)",) + tuple(
            f"{counts[kind][0]:,} ({counts[kind][1]:,.0f})" for _, _, counts in sides))
    for key, label, digits in (("cell_area_um2", "cell area, um2", 0), ("utilisation_pct", "utilization, %", 1),
                               ("power_mw", "power, mW", 2), ("clock_latency_ns", "clock insertion, ns", 3),
                               ("clock_skew_ns", "clock skew, ns", 3), ("ir_drop_pct", "IR drop, %", 3)):
        rows.append((label,) + tuple(number(values.get(key), digits) for values, _, _ in sides))
    for mode in MODES:
        for corner, name in CORNERS:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{name}_ns"
                rows.append((f"{check} {mode} {corner}, ns",) + tuple(
                    number(values.get(key), 3) for values, _, _ in sides))
    rows.append(("sign-off verdict",) + tuple(verdict for _, verdict, _ in sides))
    header = ("figure",) + tuple(arguments.labels)
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(3)]
    rule = " ".join("=" * width for width in widths)
    lines += [f"``{level}``", "", rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]

with open(arguments.output, "w") as output:
    output.write("\n".join(lines))
print(f"wrote {arguments.output}")
