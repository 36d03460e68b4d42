#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import math
import os
import sys

SCHEDULE_COLUMNS = ["level", "clock", "pins", "offset_ns", "reason"]


def fail(text):
    sys.exit(f"bank_schedule: FAIL: {text}")


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            rows = list(reader)
            return reader.fieldnames or [], rows
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        fail(f"cannot read {path}: {error}")


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{what} is {text!r}, not a number")
    if not math.isfinite(value):
        fail(f"{what} is {text}")
    return value


def main():
    parser = argparse.ArgumentParser(description="Replace the shared ring bank row of a skew schedule by one row a bank.")
    parser.add_argument("schedule")
    parser.add_argument("offsets", help="bank offsets from the top's global route (bank, offset_ns, and balance_ns)")
    parser.add_argument("output")
    parser.add_argument("--level", default="downhaul_rsw")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--pins", default="u_bank_*.u_sram/B_CLK")
    arguments = parser.parse_args()

    columns, schedule = read_rows(arguments.schedule)
    if columns != SCHEDULE_COLUMNS:
        fail(f"{arguments.schedule} has columns {','.join(columns)}, expected {','.join(SCHEDULE_COLUMNS)}")
    key = (arguments.level, arguments.clock, arguments.pins)
    shared = [index for index, row in enumerate(schedule) if (row["level"], row["clock"], row["pins"]) == key]
    if len(shared) != 1:
        fail(f"{arguments.schedule} has {len(shared)} rows for {arguments.pins} ({arguments.clock}), expected one")

    # OFFSETS
    columns, offsets = read_rows(arguments.offsets)
    if "bank" not in columns or "offset_ns" not in columns:
        fail(f"{arguments.offsets} has columns {','.join(columns)}, expected bank,balance_ns,offset_ns")
    if not offsets:
        fail(f"{arguments.offsets} lists no bank")
    instance, pin = arguments.pins.rsplit("/", 1)
    banks = {}
    for line, row in enumerate(offsets, start=2):
        if None in row or any(value is None for value in row.values()):
            fail(f"line {line} of {arguments.offsets} does not have {len(columns)} fields")
        bank = row["bank"].strip()
        if not fnmatch.fnmatchcase(bank, instance):
            fail(f"line {line} of {arguments.offsets} names {bank!r}, which is no {instance}")
        if bank in banks:
            fail(f"{bank} is listed twice in {arguments.offsets}")
        offset = number(row["offset_ns"].strip(), f"the offset of {bank}")
        balance = number(row["balance_ns"].strip(), f"the balance of {bank}") if "balance_ns" in row else None
        banks[bank] = (offset, balance)

    # A bank whose channel could not come early enough for its balance says so.
    base = schedule[shared[0]]
    rows = []
    for bank, (offset, balance) in sorted(banks.items()):
        reason = f"{base['reason']} (balanced with its address)"
        if balance is not None and abs(offset - balance) >= 0.0005:
            reason = f"{base['reason']} (limited by its channel from a balance of {balance:+.3f})"
        rows.append({"level": base["level"], "clock": base["clock"], "pins": f"{bank}/{pin}",
                     "offset_ns": f"{offset:.3f}", "reason": reason})
    schedule[shared[0]:shared[0] + 1] = rows

    # The clock check splits its lines at every comma and takes no quotes.
    for row in schedule:
        if any("," in value or '"' in value for value in row.values()):
            fail(f"a field of {row['pins']} holds a comma or a quote")

    partial = f"{arguments.output}.partial"
    with open(partial, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=SCHEDULE_COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(schedule)
    os.replace(partial, arguments.output)
    for row in rows:
        print(f"bank_schedule: {row['pins']} {row['offset_ns']} ns")
    print(f"bank_schedule: {arguments.output} written, {len(rows)} banks")


main()
