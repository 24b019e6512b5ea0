#!/usr/bin/env python3
import argparse
import csv
import sys

UNITS = ("whitening", "lag_product", "accumulate", "cordic")


def main():
    parser = argparse.ArgumentParser(description="Worst setup path of each unit and their spread.")
    parser.add_argument("table", help="the table that unit_paths.tcl writes")
    parser.add_argument("--stage", choices=("placed", "routed"), required=True)
    parser.add_argument("--limit", type=float, default=1.5, help="largest spread allowed after routing, in ns")
    parser.add_argument("--hold", help="the same table of hold paths, reported beside the setup paths")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    hold_rows = read_table(arguments.hold) if arguments.hold else {}
    missing = [unit for unit in UNITS if not rows.get(unit, {}).get("slack_ns")]
    missing += [f"{unit} (hold)" for unit in UNITS if arguments.hold and not hold_rows.get(unit, {}).get("slack_ns")]
    if missing:
        print(f"unit_paths: FAIL, no timed path into {', '.join(missing)}")
        return 1

    slacks = {unit: float(rows[unit]["slack_ns"]) for unit in UNITS}
    for unit in UNITS:
        print_path(unit, "slack" if not arguments.hold else "setup", rows[unit])
        if arguments.hold:
            print_path(unit, "hold", hold_rows[unit])
    spread = max(slacks.values()) - min(slacks.values())
    slowest = min(slacks, key=slacks.get)
    print(f"unit_paths: spread {spread:.3f} ns, slowest unit {slowest}")
    if arguments.stage == "placed":
        print(f"unit_paths: REPORTED (the {arguments.limit} ns limit applies after routing)")
        return 0
    failed = spread > arguments.limit
    print(f"unit_paths: {'FAIL' if failed else 'PASS'} (limit {arguments.limit} ns)")
    return 1 if failed else 0


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "slack_ns" not in reader.fieldnames:
            sys.exit(f"unit_paths: FAIL, {path} has no slack_ns column")
        return {row["unit"]: row for row in reader}


def print_path(unit, check, row):
    print(f"unit_paths: {unit:12s} {check:5s} {float(row['slack_ns']):7.3f} ns  arrival {float(row['arrival_ns']):7.3f} ns  "
          f"{row['startpoint']} -> {row['endpoint']}")


if __name__ == "__main__":
    sys.exit(main())
