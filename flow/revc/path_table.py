"""Writes the path-class table of revision C's trial from the class reports.

Usage: path_table.py SLICE_REPORTS TOP_REPORTS [SLICE_RELEASE_REPORTS TOP_RELEASE_REPORTS]

Each folder holds paths.STAGE.tsv from flow/revc/path_classes.tcl. The release
folders give release 2.1's routed layouts at 8.5106 ns; the others the trial at
placement (4_place) and after the clock tree (5_clock).
"""
import csv
import sys
from pathlib import Path


def read_classes(folder, stage):
    path = Path(folder) / f"paths.{stage}.tsv"
    if not path.exists():
        sys.exit(f"path_table: missing {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"path_table: no classes in {path}")
    return {row["class"]: row for row in rows}


def cell(rows, name, key):
    if rows is None:
        return ""
    if name not in rows:
        sys.exit(f"path_table: class '{name}' missing")
    return rows[name][key]


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    levels = [("rsw_slice", sys.argv[1]), ("downhaul_rsw", sys.argv[2])]
    releases = sys.argv[3:5] if len(sys.argv) == 5 else [None, None]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Level", "Path class"]
    if releases[0]:
        header.append("Release 2.1, routed, 8.5106 ns")
    header += ["Trial, placed", "Trial, clock tree", "Hold slow", "Hold fast", "Worst endpoint, clock tree"]
    print("   * - " + "\n     - ".join(header))
    for (level, folder), release in zip(levels, releases):
        placed = read_classes(folder, "4_place")
        tree = read_classes(folder, "5_clock")
        before = read_classes(release, "7_finish") if release else None
        for name, row in tree.items():
            values = [f"``{level}``", name]
            if release:
                values.append(cell(before, name, "setup_slow"))
            values += [cell(placed, name, "setup_slow"), row["setup_slow"], row["hold_slow"], row["hold_fast"],
                       f"``{row['setup_end']}``"]
            print("   * - " + "\n     - ".join(values))


if __name__ == "__main__":
    main()
