#!/usr/bin/env python3
import argparse
import csv
import os
import sys


def fail(text):
    sys.exit(f"skew_schedule: {text}")


def read_rows(path, delimiter):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter=delimiter))
    except OSError as error:
        fail(str(error))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


# Two decimals, or three where the schedule gives them
def offset_text(value):
    return f"{value:+.2f}" if abs(value * 100 - round(value * 100)) < 1e-6 else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", default="Downhaul-RSW skew schedule")
    parser.add_argument("--origin", help="what the schedule was written from, if not SCHEDULE alone")
    parser.add_argument("schedule")
    parser.add_argument("targets")
    parser.add_argument("output")
    parser.add_argument("results", nargs="+", help="clock check folders")
    arguments = parser.parse_args()
    schedule_path, targets_path, output = arguments.schedule, arguments.targets, arguments.output
    schedule = read_rows(schedule_path, ",")
    tolerance = {(row["level"], row["clock"]): float(row["schedule_ns"]) for row in read_rows(targets_path, ",")}

    measured = {}
    sources = []
    for folder in arguments.results:
        rows = read_rows(os.path.join(folder, "clock_tree.tsv"), "\t")
        if not rows:
            fail(f"no results in {folder}")
        for row in rows:
            measured[(row["level"], row["clock"], row["group"])] = row
        try:
            netlists, parasitics = open(os.path.join(folder, "clock_tree.source")).read().splitlines()[:2]
        except (OSError, ValueError):
            fail(f"no record of the inputs in {folder}")
        parasitics = " ".join(dict.fromkeys(entry.split("=")[-1] for entry in parasitics.split()))
        sources.append([rows[0]["level"], f"``{netlists}``", f"``{parasitics}``"])

    reference = []
    for key, row in measured.items():
        if key[2].startswith("registers"):
            group = "all" if key[2] == "registers" else key[2].split()[-1]
            reference.append([row["level"], f"``{row['clock']}``", group, row["pins"], row["earliest_ns"],
                              row["latest_ns"], row["mean_ns"]])

    offsets = []
    for entry in schedule:
        key = (entry["level"], entry["clock"], entry["pins"])
        if key not in measured:
            fail(f"{entry['pins']} ({entry['level']}, {entry['clock']}) was not measured")
        row = measured[key]
        planned = float(entry["offset_ns"])
        error = float(row["worst_error_ns"])
        within = "yes" if abs(error) <= tolerance[(entry["level"], entry["clock"])] else "no"
        offsets.append([
            entry["level"], f"``{entry['clock']}``", f"``{entry['pins']}``", row["pins"], offset_text(planned),
            row["planned_ns"], f"{row['mean_ns']} ({row['earliest_ns']} to {row['latest_ns']})",
            f"{error:+.3f}", within, entry["reason"]])

    limit_ps = sorted({round(1000 * value) for value in tolerance.values()})
    lines = [
        f".. Written by scripts/skew_schedule.py from {arguments.origin or schedule_path} and the clock tree checks. "
        "Edit those, not this file.",
        "",
        arguments.title,
        "=" * len(arguments.title),
        "",
        "The SRAM clock pins below are clocked early on purpose, each for the reason given",
        "in its row. Every other register of a clock is balanced to the mean arrival of",
        "that clock's registers at its level. Arrivals are late rising arrivals at the",
        "slow corner (1.08 V, 125 C) with propagated clocks and extracted parasitics. At",
        "the top, the slices are read from their own netlists and parasitics, so that the",
        "arrivals run from the top's clock ports to the slices' registers.",
        "",
        "Reference arrivals",
        "------------------",
        "",
    ]
    lines += table(["Level", "Clock", "Held in", "Registers", "Earliest (ns)", "Latest (ns)", "Mean (ns)"], reference)
    lines += [
        "Offsets",
        "-------",
        "",
        "A pin's planned latency is the mean arrival of the registers of its clock in the",
        "same level or slice copy, plus the planned offset. The table gives the average",
        "over the group. The difference is that of the pin furthest from its planned",
        "latency, which must stay",
        f"within {' or '.join(str(value) for value in limit_ps)} ps.",
        "",
    ]
    lines += table(["Level", "Clock", "Pins", "Count", "Planned offset (ns)", "Planned latency (ns)",
                    "Routed latency (ns)", "Difference (ns)", "Within", "Reason"], offsets)
    lines += ["Measured layouts", "----------------", ""]
    lines += table(["Level", "Netlists or database", "Parasitics"], sources)
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    if any(row[8] == "no" for row in offsets):
        print(f"skew_schedule: {output} written, with offsets outside their tolerance")
    else:
        print(f"skew_schedule: {output} written")


main()
