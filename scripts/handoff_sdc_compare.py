#!/usr/bin/env python3
import csv
import os
import sys

COLUMNS = ["level", "mode", "corner", "name", "kind", "setup_ns", "hold_ns"]
KINDS = ("input", "output", "inout", "endpoint")
TOLERANCE_PS = 1.0


def fail(text):
    sys.exit(f"handoff_sdc_compare: {text}")


def read_slacks(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as channel:
        rows = list(csv.reader(channel, delimiter="\t"))
    if not rows or rows[0] != COLUMNS:
        fail(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    slacks = {}
    for row in rows[1:]:
        if len(row) != len(COLUMNS) or row[4] not in KINDS:
            fail(f"unparsed line in {path}: {row}")
        entry = dict(zip(COLUMNS, row))
        for side in ("setup_ns", "hold_ns"):
            if entry[side] not in ("none", "clock"):
                try:
                    float(entry[side])
                except ValueError:
                    fail(f"unparsed slack in {path}: {row}")
        slacks[(entry["corner"], entry["kind"] == "endpoint", entry["name"])] = entry
    return slacks


def seconds(folder, name):
    path = os.path.join(folder, name + ".seconds")
    if not os.path.isfile(path):
        return "-"
    with open(path) as channel:
        return channel.read().strip()


# The largest difference in ps of the two sides, and the problems found.
def compare(label, ours, theirs):
    difference = 0.0
    problems = []
    for side in ("setup_ns", "hold_ns"):
        a, b = ours[side], theirs[side]
        if a not in ("none", "clock") and b not in ("none", "clock"):
            difference = max(difference, abs(float(a) - float(b)) * 1000.0)
        elif a != b:
            problems.append(f"{label} {side[:-3]}: {a} with the project's SDC, {b} with the hand-off")
    if difference > TOLERANCE_PS:
        problems.append(f"{label}: differs by {difference:.3f} ps (setup {ours['setup_ns']} / {theirs['setup_ns']}, "
                        f"hold {ours['hold_ns']} / {theirs['hold_ns']} ns)")
    return difference, problems


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: handoff_sdc_compare.py FOLDER LEVEL MODES CORNERS")
    folder, level, modes, corners = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4].split()
    port_rows = []
    endpoint_rows = []
    summary = []
    problems = []
    for mode in modes:
        project = read_slacks(os.path.join(folder, f"project.{mode}.tsv"))
        for corner in corners:
            handoff = read_slacks(os.path.join(folder, f"handoff.{mode}.{corner}.tsv"))
            failures = 0
            figures = {}
            for endpoints in (False, True):
                names = sorted({key[2] for key in project if key[:2] == (corner, endpoints)})
                other = {key[2] for key in handoff if key[:2] == (corner, endpoints)}
                kind = "endpoint" if endpoints else "port"
                for name in sorted(set(names) - other):
                    failures += 1
                    problems.append(f"{level} {mode} {corner} {kind} {name}: timed with the project's SDC only")
                for name in sorted(other - set(names)):
                    failures += 1
                    problems.append(f"{level} {mode} {corner} {kind} {name}: timed with the hand-off SDC only")
                largest = 0.0
                timed = 0
                for name in names:
                    if (corner, endpoints, name) not in handoff:
                        continue
                    ours = project[(corner, endpoints, name)]
                    theirs = handoff[(corner, endpoints, name)]
                    difference, found = compare(f"{level} {mode} {corner} {kind} {name}", ours, theirs)
                    problems += found
                    failures += bool(found)
                    largest = max(largest, difference)
                    timed += any(value not in ("none", "clock") for value in (ours["setup_ns"], ours["hold_ns"]))
                    row = [level, mode, corner, name, ours["kind"], ours["setup_ns"], theirs["setup_ns"],
                           ours["hold_ns"], theirs["hold_ns"], f"{difference:.3f}", "FAIL" if found else "same"]
                    (endpoint_rows if endpoints else port_rows).append(row)
                figures[kind] = (len(names), timed, largest)
            if not figures["port"][1] or not figures["endpoint"][1]:
                failures += 1
                problems.append(f"{level} {mode} {corner}: nothing is timed")
            summary.append([level, mode, corner, str(figures["port"][0]), str(figures["port"][1]),
                            f"{figures['port'][2]:.3f}", str(figures["endpoint"][1]), f"{figures['endpoint'][2]:.3f}",
                            "FAIL" if failures else "PASS", seconds(folder, f"handoff.{mode}.{corner}"),
                            seconds(folder, f"project.{mode}")])

    header = "level\tmode\tcorner\tname\tkind\tsetup_project_ns\tsetup_handoff_ns\thold_project_ns\thold_handoff_ns\tdifference_ps\tstatus\n"
    for name, rows in (("ports.tsv", port_rows), ("endpoints.tsv", endpoint_rows)):
        with open(os.path.join(folder, name), "w") as channel:
            channel.write(header)
            for row in rows:
                channel.write("\t".join(row) + "\n")
    with open(os.path.join(folder, "summary.tsv"), "w") as channel:
        channel.write("level\tmode\tcorner\tports\tports_timed\tports_largest_ps\tendpoints\tendpoints_largest_ps\t"
                      "status\thandoff_s\tproject_s\n")
        for row in summary:
            channel.write("\t".join(row) + "\n")

    print(f"{'level':<13} {'mode':<6} {'corner':<6} {'ports':>5} {'timed':>5} {'largest':>10} "
          f"{'endpoints':>9} {'largest':>10}  status")
    for row in summary:
        print(f"{row[0]:<13} {row[1]:<6} {row[2]:<6} {row[3]:>5} {row[4]:>5} {row[5]:>7} ps "
              f"{row[6]:>9} {row[7]:>7} ps  {row[8]}")
    for problem in problems[:20]:
        print(problem)
    if len(problems) > 20:
        print(f"... {len(problems) - 20} more in {folder}/ports.tsv and endpoints.tsv")
    if problems:
        print(f"handoff_sdc {level}: FAIL")
        sys.exit(1)
    print(f"handoff_sdc {level}: PASS, every port and endpoint within {TOLERANCE_PS:g} ps")


if __name__ == "__main__":
    main()
