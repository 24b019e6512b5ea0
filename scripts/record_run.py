#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import pathlib
import re
import sys

COLUMNS = ["run", "date", "commit", "rtl", "stage", "cells", "area_um2", "utilization_pct", "setup_wns_ns",
           "setup_tns_ns", "hold_wns_ns", "overflow", "drc", "note"]


def values(path):
    found = {}
    if path.exists():
        for line in path.read_text().splitlines():
            parts = line.split()
            if len(parts) == 2:
                found[parts[0]] = parts[1]
    return found


def main():
    parser = argparse.ArgumentParser(description="Appends one run's figures to the run table.")
    parser.add_argument("run")
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--table", default="runs/runs.csv")
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    reports = build / "reports"
    stages = [stage for stage in ("synth", "floorplan", "pdn", "global", "place")
              if (build / (f"{stage}.v" if stage == "synth" else f"{stage}.odb")).exists()]
    if not stages:
        sys.exit("record_run: nothing built")
    timing = values(reports / "place_timing.txt") if stages[-1] == "place" else {}
    synthesis = values(reports / "synth_cells.txt")
    area = (reports / "place_area.txt").read_text() if (reports / "place_area.txt").exists() else ""
    design_area = re.search(r"Design area ([\d.]+) um\^2 ([\d.]+)% utilization", area)
    rtl = hashlib.sha256()
    for line in (build / "synth.hash").read_text().splitlines():
        if " rtl/" in line:
            rtl.update(line.encode())
    stamp = build / "logs" / f"{stages[-1]}.log.commit"
    commit = stamp.read_text().strip() if stamp.exists() else ""
    row = {
        "run": arguments.run,
        "date": datetime.date.today().isoformat(),
        "commit": commit,
        "rtl": rtl.hexdigest()[:10],
        "stage": stages[-1],
        "cells": synthesis.get("cells_without_buffers", ""),
        "area_um2": design_area.group(1) if design_area and stages[-1] == "place" else "",
        "utilization_pct": design_area.group(2) if design_area and stages[-1] == "place" else "",
        "setup_wns_ns": timing.get("setup_wns_ns", ""),
        "setup_tns_ns": timing.get("setup_tns_ns", ""),
        "hold_wns_ns": timing.get("hold_wns_ns", ""),
        "overflow": "",
        "drc": "",
        "note": arguments.note,
    }
    table = pathlib.Path(arguments.table)
    new = not table.exists()
    with table.open("a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[column] for column in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
