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
    arguments = parser.parse_args()

    with open(arguments.table, newline="") as handle:
        rows = {row["unit"]: row for row in csv.DictReader(handle, delimiter="\t")}
    missing = [unit for unit in UNITS if not rows.get(unit, {}).get("slack_ns")]
    if missing:
        print(f"unit_paths: FAIL, no timed path into {', '.join(missing)}")
        return 1

    slacks = {unit: float(rows[unit]["slack_ns"]) for unit in UNITS}
    for unit in UNITS:
        row = rows[unit]
        print(f"unit_paths: {unit:12s} slack {slacks[unit]:7.3f} ns  arrival {float(row['arrival_ns']):7.3f} ns  "
              f"{row['startpoint']} -> {row['endpoint']}")
    spread = max(slacks.values()) - min(slacks.values())
    slowest = min(slacks, key=slacks.get)
    print(f"unit_paths: spread {spread:.3f} ns, slowest unit {slowest}")
    if arguments.stage == "placed":
        print(f"unit_paths: REPORTED (the {arguments.limit} ns limit applies after routing)")
        return 0
    failed = spread > arguments.limit
    print(f"unit_paths: {'FAIL' if failed else 'PASS'} (limit {arguments.limit} ns)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
