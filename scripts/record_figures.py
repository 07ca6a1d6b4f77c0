#!/usr/bin/env python3
"""Renew the figures of runs/signoff.csv from the report of one whole sign-off run.

A release run compares its figures with the record but may not write it, so the record is renewed
from that run's report afterwards. Only figures already in the record are renewed, and every one of
them must be in the report.
"""

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--record", default="runs/signoff.csv")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    if report.get("not_run"):
        print(f"record_figures: the run left out {', '.join(report['not_run'])}, so it is not a whole run")
        return 2
    figures = report.get("figures", {})
    rows = list(csv.DictReader(open(arguments.record)))
    missing = [row["figure"] for row in rows if row["figure"] not in figures]
    if missing:
        print(f"record_figures: the report has no {', '.join(missing)}")
        return 2

    for row in rows:
        value = figures[row["figure"]]
        row["value"] = f"{value:.6g}" if isinstance(value, float) else str(value)
    with open(arguments.record, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"record_figures: {len(rows)} figures renewed from {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
