"""Writes revision C's closure tables: the path classes at global route and after
routing beside the trial's, and each ring bank's B_CLK pair.

Usage: closure_table.py TRIAL_RECORD SLICE_REPORTS TOP_REPORTS

TRIAL_RECORD is the trial's record, whose class table gives the trial's setup
slack after the clock tree. Each reports folder holds paths.6_global.tsv and
paths.7_finish.tsv from flow/revc/path_classes.tcl; the top's also holds
6_global.bank_pairs.csv and bank_pairs.7_finish.csv.
"""
import csv
import re
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"closure_table: {text}")


def read_tsv(folder, stage):
    path = Path(folder) / f"paths.{stage}.tsv"
    if not path.exists():
        fail(f"missing {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no classes in {path}")
    return {row["class"]: row for row in rows}


def read_pairs(path):
    path = Path(path)
    if not path.exists():
        fail(f"missing {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"no banks in {path}")
    return {row["bank"]: row for row in rows}


# The trial's list-table rows: level, class, release, placed, tree, hold slow,
# hold fast, endpoint
def read_trial(path):
    text = Path(path).read_text()
    rows = {}
    for block in re.split(r"\n   \* - ", text)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", block)]
        if len(cells) < 8 or not cells[0].startswith("``"):
            continue
        rows[(cells[0].strip("`"), cells[1])] = cells
    if not rows:
        fail(f"no class rows in {path}")
    return rows


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + "\n     - ".join(row))
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    trial = read_trial(sys.argv[1])
    rows = []
    for level, folder in (("rsw_slice", sys.argv[2]), ("downhaul_rsw", sys.argv[3])):
        routed_global = read_tsv(folder, "6_global")
        routed = read_tsv(folder, "7_finish")
        for name, row in routed.items():
            if name not in routed_global:
                fail(f"class '{name}' missing at global route")
            before = trial.get((level, name))
            rows.append([f"``{level}``", name, before[4] if before else "",
                         routed_global[name]["setup_slow"], routed_global[name]["hold_slow"],
                         routed_global[name]["hold_fast"], row["setup_slow"], row["hold_slow"], row["hold_fast"]])
    print(table(["Level", "Path class", "Trial, clock tree", "Global route", "Hold slow", "Hold fast",
                 "Routed", "Hold slow", "Hold fast"], rows))
    print()
    pairs_global = read_pairs(Path(sys.argv[3]) / "6_global.bank_pairs.csv")
    pairs_routed = read_pairs(Path(sys.argv[3]) / "bank_pairs.7_finish.csv")
    bank_rows = []
    for bank, row in sorted(pairs_routed.items()):
        if bank not in pairs_global:
            fail(f"bank {bank} missing at global route")
        early = pairs_global[bank]
        bank_rows.append([f"``{bank}``", early["dout_ns"], early["address_ns"], early["sum_ns"], row["balance_ns"],
                          row["planned_ns"], row["dout_ns"], row["address_ns"], row["sum_ns"], row["offset_ns"]])
    print(table(["Bank", "DOUT, global route", "Address, global route", "Sum", "Balance offset",
                 "Planned offset", "DOUT, routed", "Address, routed", "Sum", "Routed offset"], bank_rows))


if __name__ == "__main__":
    main()
