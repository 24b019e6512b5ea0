#!/usr/bin/env python3
"""Short excerpt of a sign-off run's report.json for the run records: the verdict, each check's status, the
worst setup and hold slack of every mode and corner, and the run's figures. It fails when the report, its verdict
or a timing item that it looks for is missing."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--title", required=True, help="the run's name, printed at the top")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    if "verdict" not in report or "checks" not in report:
        print(f"signoff_summary: FAIL, {arguments.report} has no verdict or no checks")
        return 1

    lines = [f"Sign-off excerpt: {arguments.title}",
             f"Written by scripts/signoff_summary.py from {arguments.report}; do not edit.", "",
             f"verdict: {report['verdict']}", ""]
    for name, check in report["checks"].items():
        failed = [item["name"] for item in check.get("items", []) if item.get("status") == "fail"]
        pending = [item["name"] for item in check.get("items", []) if item.get("pending")]
        lines.append(f"{check.get('status', '?'):8s} {name:12s} {check.get('seconds', 0):7.0f} s"
                     + (f"  failed: {', '.join(failed)}" if failed else "")
                     + (f"  pending: {', '.join(pending)}" if pending else ""))

    slack = report["checks"].get("slack", {}).get("items", [])
    rows = []
    for item in slack:
        found = re.match(r"^(setup|hold)/(\w+)/(\S+)$", item["name"])
        if not found:
            continue
        value = re.match(r"^(-?[0-9.e+-]+) ns", item.get("text", ""))
        total = re.search(r"by ([0-9.e+-]+) ns in all", item.get("text", ""))
        if not value:
            print(f"signoff_summary: FAIL, no slack in '{item['name']}': {item.get('text')}")
            return 1
        rows.append((found.group(2), found.group(3), found.group(1), float(value.group(1)),
                     -float(total.group(1)) if total else 0.0, item.get("text", "").split(", ", 1)[-1].split(";")[0]))
    if not rows:
        print("signoff_summary: FAIL, the report has no setup or hold items")
        return 1
    lines += ["", f"{'mode':6s} {'corner':16s} {'check':6s} {'WNS ns':>9s} {'TNS ns':>9s}  worst path"]
    for mode, corner, kind, worst, total, path in sorted(rows):
        lines.append(f"{mode:6s} {corner:16s} {kind:6s} {worst:9.4f} {total:9.4f}  {path}")

    lines += ["", "figures:"]
    for name, value in sorted(report.get("figures", {}).items()):
        lines.append(f"  {name} = {value}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
